// One tone-mapping pipeline, from the receive FIFO of one sensor to gamma-coded RGB.
module ltm_core
  import ltm_pkg::*;
  import ltm_weights_pkg::NS;
#(
  parameter int VARIANT   = VARIANT_A,
  parameter int PPC       = ppc_of(VARIANT),
  parameter int COLS      = lane_cols_of(VARIANT),  // columns per lane
  parameter int KEY_SHIFT = 3                       // smoothing shift K of the frame key
) (
  input  logic                      clk,
  input  logic                      rst,
  input  settings_t                 settings,
  // The sync positions belong to the output generator.
  /* verilator lint_off UNUSEDSIGNAL */
  input  geometry_t                 geometry,
  /* verilator lint_on UNUSEDSIGNAL */

  // RECEIVE FIFO
  input  logic                      rx_restart,   // receiver in reset or resynchronizing
  input  logic                      rxq_valid,
  output logic                      rxq_rd,
  input  logic [5:0]                rxq_level,
  input  logic                      rxq_sol,
  input  logic                      rxq_first,
  input  logic                      rxq_last,
  input  logic [PPC-1:0][RAW_W-1:0] rxq_pix,

  // OUTPUT STREAM
  output logic                      out_valid,
  output logic                      out_sol,
  output logic                      out_eol,
  output logic                      out_row,
  output logic                      out_first,
  output logic                      out_last,
  output logic [PPC-1:0][23:0]      out_rgb,      // {R, G, B} per lane

  // EVENTS AND STATUS
  output logic                      frame_start,
  output logic                      frame_drop,
  output logic                      frame_done,
  output logic [LOG_W-1:0]          log_mean,     // Q5.12, valid with frame_done
  output logic                      sync_err,
  output logic                      fifo_err
);

  localparam int LAYOUT = (VARIANT == VARIANT_B) ? 1 : 0;

  // The second color instance reads the raw store this many clocks behind the
  // first, which is the delay of luminance, surround and selection.
  localparam int LUMA_LATENCY     = 7;
  localparam int SURROUND_LATENCY = surround_pkg::latency(PPC, LAYOUT);
  localparam int SELECT_LATENCY   = 5;     // scale_select, checked below in simulation
  localparam int LATE             = LUMA_LATENCY + SURROUND_LATENCY + SELECT_LATENCY;

  typedef struct packed {
    logic valid;
    logic sol;
    logic eol;
    logic row;
    logic first;
    logic last;
  } frame_t;

  // CORE RESET ON A GLOBAL LINE
  // The reset reaches about 3,800 flip-flops across a half of B. Routed
  // through the fabric it took more than a core clock in a congested
  // placement, so it is driven onto a global line, which leaves the fabric
  // for data.
  logic reset;

  DCCA u_reset_line (
    .CLKI (rst),
    .CE   (1'b1),
    .CLKO (reset)
  );

  // ROW SEQUENCER
  frame_t                    raw_frame;
  logic [PPC-1:0][RAW_W-1:0] raw_data;
  logic                      underflow;

  row_sequencer #(.PPC(PPC)) u_sequencer (
    .clk         (clk),
    .rst         (reset),
    .h_active    (geometry.h_active),
    .h_total     (geometry.h_total),
    .v_active    (geometry.v_active),
    .rx_restart  (rx_restart),
    .rxq_valid   (rxq_valid),
    .rxq_rd      (rxq_rd),
    .rxq_level   (rxq_level),
    .rxq_sol     (rxq_sol),
    .rxq_first   (rxq_first),
    .rxq_last    (rxq_last),
    .rxq_pix     (rxq_pix),
    .out_valid   (raw_frame.valid),
    .out_sol     (raw_frame.sol),
    .out_eol     (raw_frame.eol),
    .out_row     (raw_frame.row),
    .out_first   (raw_frame.first),
    .out_last    (raw_frame.last),
    .out_data    (raw_data),
    .frame_start (frame_start),
    .frame_drop  (frame_drop),
    .sync_err    (sync_err),
    .underflow   (underflow)
  );

  assign fifo_err = underflow;

  // RAW STORE
  // The windowed stages count their own rows, so the row flag of their
  // column streams is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  frame_t                         defect_in, color_in, late_in;
  /* verilator lint_on UNUSEDSIGNAL */
  frame_t                         corrected;
  logic [PPC-1:0][2:0][RAW_W-1:0] defect_rows, color_rows, late_rows;
  logic [PPC-1:0][RAW_W-1:0]      corrected_data;

  raw_store #(
    .PPC    (PPC),
    .COLS   (COLS),
    .LAYOUT (LAYOUT),
    .LATE   (LATE)
  ) u_raw_store (
    .clk      (clk),
    .rst      (reset),
    .u_valid  (raw_frame.valid),
    .u_sol    (raw_frame.sol),
    .u_eol    (raw_frame.eol),
    .u_row    (raw_frame.row),
    .u_first  (raw_frame.first),
    .u_last   (raw_frame.last),
    .u_data   (raw_data),
    .ud_valid (defect_in.valid),
    .ud_sol   (defect_in.sol),
    .ud_eol   (defect_in.eol),
    .ud_row   (defect_in.row),
    .ud_first (defect_in.first),
    .ud_last  (defect_in.last),
    .ud_rows  (defect_rows),
    .c_valid  (corrected.valid),
    .c_sol    (corrected.sol),
    .c_eol    (corrected.eol),
    .c_row    (corrected.row),
    .c_first  (corrected.first),
    .c_last   (corrected.last),
    .c_data   (corrected_data),
    .cd_valid (color_in.valid),
    .cd_sol   (color_in.sol),
    .cd_eol   (color_in.eol),
    .cd_row   (color_in.row),
    .cd_first (color_in.first),
    .cd_last  (color_in.last),
    .cd_rows  (color_rows),
    .ld_valid (late_in.valid),
    .ld_sol   (late_in.sol),
    .ld_eol   (late_in.eol),
    .ld_row   (late_in.row),
    .ld_first (late_in.first),
    .ld_last  (late_in.last),
    .ld_rows  (late_rows)
  );

  // DEFECT CORRECTION
  defect_correct #(.PPC(PPC)) u_defect (
    .clk        (clk),
    .rst        (reset),
    .defect_thr (settings.defect_thr),
    .in_valid   (defect_in.valid),
    .in_sol     (defect_in.sol),
    .in_eol     (defect_in.eol),
    .in_first   (defect_in.first),
    .in_last    (defect_in.last),
    .in_rows    (defect_rows),
    .out_valid  (corrected.valid),
    .out_sol    (corrected.sol),
    .out_eol    (corrected.eol),
    .out_row    (corrected.row),
    .out_first  (corrected.first),
    .out_last   (corrected.last),
    .out_data   (corrected_data)
  );

  // COLOR FOR LUMINANCE
  frame_t                         rgb_frame;
  logic [PPC-1:0][2:0][LIN_W-1:0] rgb;

  color_recon #(.PPC(PPC)) u_color_luma (
    .clk       (clk),
    .rst       (reset),
    .settings  (settings),
    .in_valid  (color_in.valid),
    .in_sol    (color_in.sol),
    .in_eol    (color_in.eol),
    .in_first  (color_in.first),
    .in_last   (color_in.last),
    .in_rows   (color_rows),
    .out_valid (rgb_frame.valid),
    .out_sol   (rgb_frame.sol),
    .out_eol   (rgb_frame.eol),
    .out_row   (rgb_frame.row),
    .out_first (rgb_frame.first),
    .out_last  (rgb_frame.last),
    .out_rgb   (rgb)
  );

  // LUMINANCE AND LOG
  frame_t                    luma_frame;
  logic [PPC-1:0][LIN_W-1:0] luma;
  logic [PPC-1:0][LOG_W-1:0] luma_log2;

  luma_log #(.PPC(PPC)) u_luma_log (
    .clk       (clk),
    .rst       (reset),
    .in_valid  (rgb_frame.valid),
    .in_sol    (rgb_frame.sol),
    .in_eol    (rgb_frame.eol),
    .in_row    (rgb_frame.row),
    .in_first  (rgb_frame.first),
    .in_last   (rgb_frame.last),
    .in_rgb    (rgb),
    .out_valid (luma_frame.valid),
    .out_sol   (luma_frame.sol),
    .out_eol   (luma_frame.eol),
    .out_row   (luma_frame.row),
    .out_first (luma_frame.first),
    .out_last  (luma_frame.last),
    .out_l     (luma),
    .out_log   (luma_log2)
  );

  // FRAME STATISTICS AND KEY
  logic                            stats_close;
  logic [LOG_W-1:0]                stats_mean;
  logic                            stats_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                            stats_busy, key_busy, key_default;
  logic [SUR_W-1:0]                key_lw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUR_W-1:0]                key_a;
  logic [NS-1:0][SUR_W-1:0]        key_beta;

  // A dropped frame still runs to its last row but closes no statistics, so
  // the smoothed key never takes a partial mean.
  logic dropped;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      dropped     <= 1'b0;
      stats_close <= 1'b0;
    end else begin
      if (frame_drop) dropped <= 1'b1;
      else if (frame_start) dropped <= 1'b0;
      stats_close <= luma_frame.valid && luma_frame.eol && luma_frame.row && luma_frame.last && !dropped;
    end
  end

  frame_stats #(.PPC(PPC)) u_frame_stats (
    .clk        (clk),
    .rst        (reset),
    .in_valid   (luma_frame.valid),
    .in_sol     (luma_frame.sol),
    .in_row     (luma_frame.row),
    .in_first   (luma_frame.first),
    .in_log     (luma_log2),
    .close      (stats_close),
    .mean       (stats_mean),
    .mean_valid (stats_valid),
    .busy       (stats_busy)
  );

  assign frame_done = stats_valid;
  assign log_mean   = stats_mean;

  // The key unit reads its settings 16 clocks after the frame start, so a
  // copy one clock behind the active set is in time.
  logic [15:0] key_recip_copy;
  logic [15:0] default_log_copy;

  always_ff @(posedge clk) begin
    key_recip_copy   <= settings.key_recip;
    default_log_copy <= settings.default_log;
  end

  frame_key #(.KEY_SHIFT(KEY_SHIFT)) u_frame_key (
    .clk         (clk),
    .rst         (reset),
    .frame_start (frame_start),
    .lost        (rx_restart),
    .stats_mean  (stats_mean),
    .stats_valid (stats_valid),
    .key_recip   (key_recip_copy),
    .default_log (default_log_copy),
    .lw          (key_lw),
    .a_key       (key_a),
    .beta        (key_beta),
    .key_default (key_default),
    .busy        (key_busy)
  );

  // SURROUND BANK
  frame_t                             surround_frame;
  logic [PPC-1:0][NS-1:0][SUR_W-1:0] surround;
  logic                               surround_first_next;

  surround_bank #(
    .PPC    (PPC),
    .COLS   (COLS),
    .LAYOUT (LAYOUT)
  ) u_surround (
    .clk            (clk),
    .rst            (reset),
    .h_active       (geometry.h_active),
    .in_valid       (luma_frame.valid),
    .in_sol         (luma_frame.sol),
    .in_eol         (luma_frame.eol),
    .in_row         (luma_frame.row),
    .in_first       (luma_frame.first),
    .in_last        (luma_frame.last),
    .in_l           (luma),
    .out_valid      (surround_frame.valid),
    .out_sol        (surround_frame.sol),
    .out_eol        (surround_frame.eol),
    .out_row        (surround_frame.row),
    .out_first      (surround_frame.first),
    .out_last       (surround_frame.last),
    .out_s          (surround),
    .out_first_next (surround_first_next)
  );

  // SCALE SELECTION
  frame_t                    select_frame;
  logic [PPC-1:0][SUR_W-1:0] selected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PPC-1:0][3:0]       selected_scale;
  /* verilator lint_on UNUSEDSIGNAL */

  scale_select #(.PPC(PPC)) u_scale_select (
    .clk        (clk),
    .rst        (reset),
    .eps_mant   (settings.eps_mant),
    .eps_shift  (settings.eps_shift),
    .beta       (key_beta),
    .first_next (surround_first_next),
    .in_valid   (surround_frame.valid),
    .in_sol     (surround_frame.sol),
    .in_eol     (surround_frame.eol),
    .in_row     (surround_frame.row),
    .in_first   (surround_frame.first),
    .in_last    (surround_frame.last),
    .in_s       (surround),
    .out_valid  (select_frame.valid),
    .out_sol    (select_frame.sol),
    .out_eol    (select_frame.eol),
    .out_row    (select_frame.row),
    .out_first  (select_frame.first),
    .out_last   (select_frame.last),
    .out_v      (selected),
    .out_sel    (selected_scale)
  );

  // COLOR FOR OUTPUT
  // Rows r - 1 .. r + 1 come from the late view of the raw store, so this
  // instance meets the selected surround of row r beat for beat.
  frame_t                         late_frame;
  logic [PPC-1:0][2:0][LIN_W-1:0] late_rgb;

  color_recon #(.PPC(PPC)) u_color_out (
    .clk       (clk),
    .rst       (reset),
    .settings  (settings),
    .in_valid  (late_in.valid),
    .in_sol    (late_in.sol),
    .in_eol    (late_in.eol),
    .in_first  (late_in.first),
    .in_last   (late_in.last),
    .in_rows   (late_rows),
    .out_valid (late_frame.valid),
    .out_sol   (late_frame.sol),
    .out_eol   (late_frame.eol),
    .out_row   (late_frame.row),
    .out_first (late_frame.first),
    .out_last  (late_frame.last),
    .out_rgb   (late_rgb)
  );

`ifndef SYNTHESIS
  // Both streams carry the same steps, so any latency drift shows at once.
  // The check starts once every stage has flushed its reset state.
  int settle;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) settle <= 0;
    else if (settle < 1024) settle <= settle + 1;
  end

  always_ff @(posedge clk) begin
    if (settle == 1024 && late_frame != select_frame)
      $error("ltm_core: second color stream %b and selected surround %b are out of step",
             late_frame, select_frame);
  end
`endif

  // COMPRESSION AND GAMMA
  frame_t                          display_frame;
  logic [PPC-1:0][2:0][DISP_W-1:0] display;

  compress #(.PPC(PPC)) u_compress (
    .clk       (clk),
    .rst       (reset),
    .a_key     (key_a),
    .in_valid  (select_frame.valid),
    .in_sol    (select_frame.sol),
    .in_eol    (select_frame.eol),
    .in_row    (select_frame.row),
    .in_first  (select_frame.first),
    .in_last   (select_frame.last),
    .in_v      (selected),
    .in_rgb    (late_rgb),
    .out_valid (display_frame.valid),
    .out_sol   (display_frame.sol),
    .out_eol   (display_frame.eol),
    .out_row   (display_frame.row),
    .out_first (display_frame.first),
    .out_last  (display_frame.last),
    .out_rgb   (display)
  );

  frame_t                   coded_frame;
  logic [PPC-1:0][2:0][7:0] coded;

  gamma_lut #(.PPC(PPC)) u_gamma (
    .clk       (clk),
    .rst       (reset),
    .in_valid  (display_frame.valid),
    .in_sol    (display_frame.sol),
    .in_eol    (display_frame.eol),
    .in_row    (display_frame.row),
    .in_first  (display_frame.first),
    .in_last   (display_frame.last),
    .in_rgb    (display),
    .out_valid (coded_frame.valid),
    .out_sol   (coded_frame.sol),
    .out_eol   (coded_frame.eol),
    .out_row   (coded_frame.row),
    .out_first (coded_frame.first),
    .out_last  (coded_frame.last),
    .out_rgb   (coded)
  );

  // BLACK ROWS AFTER AN EARLY END
  // A frame whose last row comes before V_ACTIVE - 1 still owes the port
  // its remaining rows. They are sent black, one nominal line time apart as
  // the flush steps are, so each one is ahead of its line at the port.
  localparam int PPC_SHIFT = $clog2(PPC);

  logic [11:0] black_beats, black_period;
  logic [10:0] black_final;

  always_ff @(posedge clk) begin
    black_beats  <= geometry.h_active >> PPC_SHIFT;
    black_period <= geometry.h_total >> PPC_SHIFT;
    black_final  <= geometry.v_active - 11'd1;
  end

  logic [10:0] coded_index;    // row index of the last row that left gamma
  logic [10:0] index_now;
  logic [10:0] black_left;
  logic [11:0] black_timer;
  logic [11:0] black_beat;
  logic        black_busy;
  logic        black_start;

  assign index_now   = coded_frame.first ? '0 : coded_index + 11'd1;
  assign black_start = black_left != '0 && black_timer == black_period - 12'd2 &&
                       !black_busy && !coded_frame.valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      coded_index <= '0;
      black_left  <= '0;
      black_timer <= '0;
      black_beat  <= '0;
      black_busy  <= 1'b0;
    end else begin
      if (black_timer != black_period - 12'd2) black_timer <= black_timer + 12'd1;

      if (coded_frame.valid && coded_frame.sol && coded_frame.row) begin
        coded_index <= index_now;
        black_timer <= '0;
        black_left  <= (coded_frame.last && index_now < black_final) ? black_final - index_now : '0;
      end

      if (black_start) begin
        black_busy  <= 1'b1;
        black_beat  <= '0;
        black_timer <= '0;
        black_left  <= black_left - 11'd1;
      end else if (black_busy) begin
        black_beat <= black_beat + 12'd1;
        if (black_beat == black_beats - 12'd1) black_busy <= 1'b0;
      end

      // A new frame cancels what is still owed, and its steps cut a black
      // row short rather than share the stream with it.
      if (frame_start) black_left <= '0;
      if (coded_frame.valid) black_busy <= 1'b0;
    end
  end

  // ROWS HELD BACK AFTER A RECEIVER HOLD
  // The port shows black from a receiver hold until it locks again, but a
  // frame that it had locked before the hold still takes rows, and with no
  // line left to show them its FIFO overflows. Rows that start between the
  // hold and the next frame start are therefore not passed on. The choice is
  // made at the first beat of each step and kept to its end.
  logic step_valid, step_sol, step_row;
  logic muted;          // receiver held since the last frame start
  logic step_muted;     // the current row step is not passed on
  logic mute_now;

  assign step_valid = coded_frame.valid || black_busy;
  assign step_sol   = coded_frame.valid ? coded_frame.sol : black_busy && black_beat == '0;
  assign step_row   = coded_frame.valid ? coded_frame.row : black_busy;
  assign mute_now   = step_sol ? (muted || rx_restart) && step_row : step_muted;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      muted      <= 1'b0;
      step_muted <= 1'b0;
    end else begin
      if (rx_restart) muted <= 1'b1;
      else if (frame_start) muted <= 1'b0;
      if (step_valid && step_sol) step_muted <= mute_now;
    end
  end

  assign out_valid = step_valid && !mute_now;
  assign out_sol   = step_sol;
  assign out_eol   = coded_frame.valid ? coded_frame.eol : black_busy && black_beat == black_beats - 12'd1;
  assign out_row   = step_row;
  assign out_first = coded_frame.valid && coded_frame.first;
  assign out_last  = coded_frame.valid && coded_frame.last;
  assign out_rgb   = coded_frame.valid ? coded : '0;

endmodule
