// Compression: every channel times the gain 1 / (A + V), as a Q0.12 display value.
module compress
  import ltm_pkg::LIN_W;
  import ltm_pkg::SUR_W;
  import ltm_pkg::DISP_W;
#(
  parameter int PPC = 2
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [SUR_W-1:0]                  a_key,     // taken at the first beat of row 0

  input  logic                              in_valid,
  input  logic                              in_sol,
  input  logic                              in_eol,
  input  logic                              in_row,
  input  logic                              in_first,
  input  logic                              in_last,
  input  logic [PPC-1:0][SUR_W-1:0]         in_v,
  input  logic [PPC-1:0][2:0][LIN_W-1:0]    in_rgb,    // R in [2], B in [0]

  output logic                              out_valid,
  output logic                              out_sol,
  output logic                              out_eol,
  output logic                              out_row,
  output logic                              out_first,
  output logic                              out_last,
  output logic [PPC-1:0][2:0][DISP_W-1:0]   out_rgb
);

  localparam int LATENCY = 12;
  localparam int D_W     = SUR_W + 1;   // A + V
  localparam int M_W     = 17;          // normalized D, 2^16 <= M < 2^17
  localparam int X_W     = 17;          // seed and refined reciprocal
  localparam int ERR_W   = 12;          // 2^17 - t, within -1014 .. 1016 for every M
  localparam int SH_W    = 5;           // output shift, 0 .. 25
  localparam int P_W     = M_W + X_W;

  // SEED TABLE
  // round(2^33 / (2^16 + 1024 i + 512)), rounded half up, held in LUTs
  function automatic logic [63:0][X_W-1:0] seed_table();
    logic [63:0][X_W-1:0] seeds;
    for (int i = 0; i < 64; i++) begin
      longint divisor;
      divisor  = 64'd66048 + 64'd1024 * longint'(i);
      seeds[i] = X_W'(((longint'(1) << 34) / divisor + 1) >> 1);
    end
    return seeds;
  endfunction

  localparam logic [63:0][X_W-1:0] SEED = seed_table();

  // FRAMING
  logic [LATENCY-1:0][5:0] frame_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) frame_pipe <= '0;
    else frame_pipe <= {frame_pipe[LATENCY-2:0], {in_valid, in_sol, in_eol, in_row, in_first, in_last}};
  end

  assign {out_valid, out_sol, out_eol, out_row, out_first, out_last} = frame_pipe[LATENCY-1];

  // FRAME KEY
  // A is copied one clock behind the key unit, which writes it long before
  // row 0 arrives here. The frame register is reset to 1 so that D never
  // reaches 0 before the first key arrives.
  logic [SUR_W-1:0] a_copy;
  logic [SUR_W-1:0] a_frame;

  always_ff @(posedge clk) a_copy <= a_key;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) a_frame <= SUR_W'(1);
    else if (in_valid && in_sol && in_row && in_first) a_frame <= a_copy;
  end

  // INPUT
  logic [PPC-1:0][SUR_W-1:0]      v_in;
  logic [PPC-1:0][2:0][LIN_W-1:0] rgb_in;

  always_ff @(posedge clk) begin
    v_in   <= in_v;
    rgb_in <= in_rgb;
  end

  for (genvar lane = 0; lane < PPC; lane++) begin : g_lane

    // RECIPROCAL
    logic [D_W-1:0]          d_sum;
    logic [D_W-1:0]          d_hold;
    logic [4:0]              n;
    logic [M_W-1:0]          m_norm;
    logic [M_W-1:0]          m_seed;
    logic [X_W-1:0]          x0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [P_W-1:0]          first_product;     // only t = product >> 16 is used
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [ERR_W-1:0] error;
    logic [X_W-1:0]          x0_hold [2];
    logic signed [ERR_W+X_W:0] second_product;
    logic [X_W-1:0]          x1;

    always_ff @(posedge clk) begin
      d_sum <= D_W'(a_frame) + D_W'(v_in[lane]);
    end

    // leading one
    always_ff @(posedge clk) begin
      logic [4:0] position;
      position = '0;
      for (int b = 0; b < D_W; b++) if (d_sum[b]) position = 5'(b);
      n      <= position;
      d_hold <= d_sum;
    end

    // Left-justify D and keep the top 17 bits. That is D << (16 - n) for
    // n <= 16 and D >> (n - 16) above, in one shifter.
    always_ff @(posedge clk) begin
      m_norm <= M_W'((d_hold << (5'(D_W - 1) - n)) >> (D_W - M_W));
    end

    always_ff @(posedge clk) begin
      x0     <= SEED[m_norm[15:10]];
      m_seed <= m_norm;
    end

    // Newton-Raphson step
    always_ff @(posedge clk) begin
      first_product <= m_seed * x0;
      x0_hold[0]    <= x0;
    end

    always_ff @(posedge clk) begin
      error      <= ERR_W'(20'sd131072 - $signed({2'b00, first_product[P_W-1:16]}));
      x0_hold[1] <= x0_hold[0];
    end

    always_ff @(posedge clk) begin
      second_product <= error * $signed({1'b0, x0_hold[1]});
      x1             <= x0_hold[1];
    end

    logic [X_W-1:0] x1_final;

    always_ff @(posedge clk) begin
      logic signed [X_W+1:0] refined;
      refined = $signed({2'b00, x1}) + (X_W+2)'(second_product >>> 17);
      x1_final <= (refined > $signed((X_W+2)'(2**X_W - 1))) ? X_W'(2**X_W - 1) : X_W'(refined);
    end

    // n waits for the reciprocal
    logic [5:0][4:0] n_pipe;

    always_ff @(posedge clk) begin
      n_pipe <= {n_pipe[4:0], n};
    end

    // CHANNELS
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic [M_W-1:0]      mantissa;
      logic [1:0]          exponent;
      logic [6:0][M_W-1:0] mantissa_pipe;
      logic [6:0][1:0]     exponent_pipe;
      logic [SH_W-1:0]     shift;
      logic [P_W-1:0]      product;
      logic [P_W:0]        scaled;

      // 17-bit mantissa and block exponent
      always_ff @(posedge clk) begin
        logic [LIN_W-1:0] x;
        x = rgb_in[lane][channel];
        if (x[19])      begin exponent <= 2'd3; mantissa <= x[19:3]; end
        else if (x[18]) begin exponent <= 2'd2; mantissa <= x[18:2]; end
        else if (x[17]) begin exponent <= 2'd1; mantissa <= x[17:1]; end
        else            begin exponent <= 2'd0; mantissa <= x[16:0]; end
      end

      always_ff @(posedge clk) begin
        mantissa_pipe <= {mantissa_pipe[5:0], mantissa};
        exponent_pipe <= {exponent_pipe[5:0], exponent};
      end

      always_ff @(posedge clk) begin
        shift   <= SH_W'(n_pipe[5]) + SH_W'(3) - SH_W'(exponent_pipe[6]);
        product <= mantissa_pipe[6] * x1_final;
      end

      // (p + 2^(sh-1)) >> sh equals ((2p >> sh) + 1) >> 1, which also
      // covers sh = 0 without a rounding term.
      always_ff @(posedge clk) begin
        scaled <= {product, 1'b0} >> shift;
      end

      always_ff @(posedge clk) begin
        out_rgb[lane][channel] <= (scaled >= (P_W+1)'(8191)) ? DISP_W'(4095) : DISP_W'((scaled + 1'b1) >> 1);
      end
    end
  end

endmodule
