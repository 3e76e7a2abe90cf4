// Shared types and sizes of the tone-mapping pipeline
package ltm_pkg;

  // VARIANTS
  localparam int VARIANT_A = 0;
  localparam int VARIANT_B = 1;

  // WORD WIDTHS
  localparam int RAW_W  = 12;  // companded raw
  localparam int LIN_W  = 20;  // linear R, G, B, L
  localparam int LS_W   = 18;  // line-store small float
  localparam int LOG_W  = 17;  // Q5.12
  localparam int SUR_W  = 22;  // Q20.2 surround, V, A, beta
  localparam int DISP_W = 12;  // Q0.12 before gamma

  // HOST SETTINGS
  // Copied as one set at a frame start. Every unit registers its own copy of
  // the fields that it reads and latches that copy at its own row 0.
  typedef struct packed {
    logic [11:0]       defect_thr;
    logic [11:0]       decomp_x1;
    logic [11:0]       decomp_x2;
    logic [11:0]       decomp_x3;
    logic [3:0]        decomp_s0;
    logic [3:0]        decomp_s1;
    logic [3:0]        decomp_s2;
    logic [3:0]        decomp_s3;
    logic [15:0]       wb_r;
    logic [15:0]       wb_g;
    logic [15:0]       wb_b;
    logic [8:0][15:0]  ccm;         // row-major, ccm[0] = CCM_00, signed Q3.12
    logic [3:0]        eps_mant;
    logic [3:0]        eps_shift;
    logic [15:0]       key_recip;   // Q4.12
    logic [15:0]       default_log; // Q5.11
  } settings_t;

  // Positional so that every simulator accepts it; order as in settings_t.
  localparam settings_t SETTINGS_DEFAULT = {
    12'd256,                           // defect_thr
    12'd1024, 12'd2048, 12'd3072,      // decomp_x1 .. x3
    4'd0, 4'd3, 4'd6, 4'd9,            // decomp_s0 .. s3
    16'd4096, 16'd4096, 16'd4096,      // wb_r, wb_g, wb_b
    16'd4096, 16'd0, 16'd0,            // ccm
    16'd0, 16'd4096, 16'd0,
    16'd0, 16'd0, 16'd4096,
    4'd13, 4'd8,                       // eps_mant, eps_shift
    16'd22756,                         // key_recip
    16'd20480                          // default_log
  };

  // GEOMETRY
  // Static, sampled when the core reset ends. Pixels and lines.
  typedef struct packed {
    logic [11:0] h_active;
    logic [11:0] h_total;
    logic [10:0] v_active;
    logic [10:0] v_total;
    logic [11:0] hfp;
    logic [11:0] hsw;
    logic [10:0] vfp;
    logic [10:0] vsw;
  } geometry_t;

  function automatic geometry_t geometry_default(int variant);
    geometry_t g;
    if (variant == VARIANT_A) begin
      g.h_active = 12'd1920;
      g.h_total  = 12'd2200;
      g.v_active = 11'd1080;
      g.v_total  = 11'd1125;
      g.hfp      = 12'd88;
      g.hsw      = 12'd44;
      g.vfp      = 11'd4;
      g.vsw      = 11'd5;
    end else begin
      g.h_active = 12'd1280;
      g.h_total  = 12'd1650;
      g.v_active = 11'd720;
      g.v_total  = 11'd750;
      g.hfp      = 12'd110;
      g.hsw      = 12'd40;
      g.vfp      = 11'd5;
      g.vsw      = 11'd5;
    end
    return g;
  endfunction

  // VARIANT SIZES
  function automatic int ppc_of(int variant);
    return (variant == VARIANT_A) ? 2 : 1;
  endfunction

  function automatic int cameras_of(int variant);
    return (variant == VARIANT_A) ? 1 : 2;
  endfunction

  // columns per lane held by the line and raw stores
  function automatic int lane_cols_of(int variant);
    return (variant == VARIANT_A) ? 960 : 1280;
  endfunction

endpackage
