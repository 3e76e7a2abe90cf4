// Surround filter bank: line store, vertical and horizontal sums at every scale
module surround_bank
  import ltm_pkg::*;
  import ltm_weights_pkg::NS;
  import ltm_weights_pkg::RMAX;
#(
  parameter int PPC    = 2,
  parameter int COLS   = 960,   // columns per lane
  parameter int LAYOUT = 0,
  localparam int LATENCY = surround_pkg::latency(PPC, LAYOUT)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [11:0]                        h_active,

  input  logic                               in_valid,
  input  logic                               in_sol,
  input  logic                               in_eol,
  input  logic                               in_row,
  input  logic                               in_first,
  input  logic                               in_last,
  input  logic [PPC-1:0][LIN_W-1:0]          in_l,

  output logic                               out_valid,
  output logic                               out_sol,
  output logic                               out_eol,
  output logic                               out_row,
  output logic                               out_first,
  output logic                               out_last,
  output logic [PPC-1:0][NS-1:0][SUR_W-1:0]  out_s,
  output logic                               out_first_next   // next beat is the first of row 0
);

  localparam int ROWS       = 2 * RMAX;
  localparam int COL_W      = $clog2(COLS);
  localparam int ROW_W      = $clog2(ROWS + 1);
  localparam int LS_LAT     = surround_pkg::ls_read_latency(LAYOUT);
  localparam int START      = surround_pkg::seq_start(PPC);
  localparam int LANE_SHIFT = PPC == 2 ? 1 : 0;
  localparam int BUF_W      = 6;    // incoming buffer of 64 words per lane

  if (PPC != 1 && PPC != 2) begin : g_bad_ppc
    $error("surround_bank: PPC must be 1 or 2");
  end
  if (!surround_pkg::WEIGHTS_OK) begin : g_bad_weights
    $error("surround_bank: weight terms do not add up to the weights and powers of two");
  end
  if (RMAX != 16) begin : g_bad_reach
    $error("surround_bank: the line store is sized for a reach of 16");
  end

  // GEOMETRY
  // Virtual columns run from -16 to h_active + 15, and the last 16 real
  // columns but one are read again for the right border.
  logic signed [13:0] last_col, mirror_sum, defer_low, defer_high, seq_last_x;

  always_ff @(posedge clk) begin
    last_col   <= 14'(h_active) - 14'sd1;
    mirror_sum <= 14'(h_active) * 2 - 14'sd2;
    defer_low  <= 14'(h_active) - 14'sd17;
    defer_high <= 14'(h_active) - 14'sd2;
    seq_last_x <= 14'(h_active) + 14'sd16 - 14'(PPC);
  end

  // STEP STATE
  typedef struct packed {
    logic       shift;       // rows move down one place in this step
    logic       flush;       // incoming row is taken from stored row 2 * (flush_sel + 1)
    logic [3:0] flush_sel;
    logic       top;         // incoming row is also written into stored row 2 * top_row + 1
    logic [3:0] top_row;
    logic       top16;       // tap 32 reads the incoming row
  } step_ctl_t;

  logic       step_start;
  logic       framed;
  logic [4:0] row_number;     // saturates at 17
  logic [4:0] row_next;
  logic [4:0] flush_left;
  step_ctl_t  step_ctl;
  logic       flag_row, flag_first, flag_last;
  logic [BUF_W-1:0] in_ptr, step_base;

  assign step_start = in_valid && in_sol;
  assign row_next   = in_first ? 5'd0 : (row_number >= 5'd17 ? 5'd17 : row_number + 5'd1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      framed     <= 1'b0;
      row_number <= 5'd17;
      flush_left <= '0;
      step_ctl   <= '0;
      flag_row   <= 1'b0;
      flag_first <= 1'b0;
      flag_last  <= 1'b0;
      step_base  <= '0;
    end else if (step_start) begin
      step_ctl   <= '0;
      flag_row   <= 1'b0;
      flag_first <= 1'b0;
      flag_last  <= 1'b0;
      step_base  <= in_ptr;

      if (in_row) begin
        row_number <= row_next;
        flush_left <= 5'd0;
        if (in_first) framed <= 1'b1;

        // Rows after a reset and before the next frame start are ignored,
        // their last row too.
        if (framed || in_first) begin
          if (in_last) flush_left <= 5'd16;
          step_ctl.shift   <= 1'b1;
          step_ctl.top     <= row_next >= 5'd1 && row_next <= 5'd15;
          step_ctl.top_row <= row_next[3:0];
          step_ctl.top16   <= row_next == 5'd16;
          flag_row         <= row_next >= 5'd16;
          flag_first       <= row_next == 5'd16;
        end
      end else if (flush_left != 5'd0) begin
        flush_left         <= flush_left - 5'd1;
        step_ctl.shift     <= 1'b1;
        step_ctl.flush     <= 1'b1;
        step_ctl.flush_sel <= 4'(5'd16 - flush_left);
        flag_row           <= 1'b1;
        flag_last          <= flush_left == 5'd1;
      end
    end
  end

  // SEQUENCER
  // A step is read as h_active / PPC + 32 / PPC beats, with both border
  // passes. In B that uses up the whole 32-clock gap between steps, so the
  // next step may start in the clock after the last beat.
  logic [START-4:0]   sol_pipe;
  logic               seq_run;
  logic signed [13:0] seq_x [PPC];    // virtual column of each lane
  step_ctl_t          seq_ctl;
  logic [BUF_W-1:0]   seq_base;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sol_pipe <= '0;
      seq_run  <= 1'b0;
      seq_ctl  <= '0;
      seq_base <= '0;
      for (int lane = 0; lane < PPC; lane++) seq_x[lane] <= '0;
    end else begin
      sol_pipe <= {sol_pipe[START-5:0], step_start};

      if (sol_pipe[START-4]) begin
        seq_run  <= 1'b1;
        seq_ctl  <= step_ctl;
        seq_base <= step_base;
        for (int lane = 0; lane < PPC; lane++) seq_x[lane] <= 14'(lane) - 14'sd16;
      end else if (seq_run) begin
        for (int lane = 0; lane < PPC; lane++) seq_x[lane] <= seq_x[lane] + 14'(PPC);
        if (seq_x[0] == seq_last_x) seq_run <= 1'b0;
      end
    end
  end

  // REFLECT
  // Columns re-read by the right border are shifted on that pass and not on
  // the first.
  logic               refl_run;
  step_ctl_t          refl_ctl;
  logic [BUF_W-1:0]   refl_base;
  logic [PPC-1:0]     refl_left, refl_right, refl_defer;
  logic signed [13:0] refl_x [PPC];
  logic signed [13:0] refl_mirror [PPC];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refl_run <= 1'b0;
      refl_ctl <= '0;
    end else begin
      refl_run <= seq_run;
      refl_ctl <= seq_ctl;
    end
  end

  always_ff @(posedge clk) begin
    refl_base <= seq_base;
    for (int lane = 0; lane < PPC; lane++) begin
      refl_left[lane]   <= seq_x[lane] < 0;
      refl_right[lane]  <= seq_x[lane] > last_col;
      refl_defer[lane]  <= seq_x[lane] >= defer_low && seq_x[lane] <= defer_high;
      refl_x[lane]      <= seq_x[lane];
      refl_mirror[lane] <= mirror_sum - seq_x[lane];
    end
  end

  // READ STAGE AND CONTROL PIPELINE
  typedef struct packed {
    logic             write;
    logic [COL_W-1:0] word;
  } lane_ctl_t;

  logic      rd_en;
  step_ctl_t ctl_pipe [LS_LAT+2];
  lane_ctl_t lane_pipe [PPC][LS_LAT+2];
  logic [COL_W-1:0] refl_word [PPC];
  logic [PPC-1:0][BUF_W-1:0] buf_addr;

  always_comb begin
    for (int lane = 0; lane < PPC; lane++) begin
      logic signed [13:0] col;
      if (refl_left[lane]) col = -refl_x[lane];
      else if (refl_right[lane]) col = refl_mirror[lane];
      else col = refl_x[lane];
      refl_word[lane] = COL_W'(col >>> LANE_SHIFT);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_en <= 1'b0;
      for (int i = 0; i < LS_LAT + 2; i++) begin
        ctl_pipe[i] <= '0;
        for (int lane = 0; lane < PPC; lane++) lane_pipe[lane][i] <= '0;
      end
    end else begin
      rd_en       <= refl_run;
      ctl_pipe[0] <= refl_ctl;
      for (int i = 1; i < LS_LAT + 2; i++) ctl_pipe[i] <= ctl_pipe[i-1];

      for (int lane = 0; lane < PPC; lane++) begin
        lane_pipe[lane][0].write <= refl_run && refl_ctl.shift
                                    && (refl_right[lane] || !(refl_left[lane] || refl_defer[lane]));
        lane_pipe[lane][0].word  <= refl_word[lane];
        for (int i = 1; i < LS_LAT + 2; i++) lane_pipe[lane][i] <= lane_pipe[lane][i-1];
      end
    end
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < PPC; lane++)
      buf_addr[lane] <= refl_base + BUF_W'(refl_word[lane]);

  // LANES
  logic [PPC-1:0][NS-1:0][SUR_W-1:0] v;
  logic enc_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      enc_valid <= 1'b0;
      in_ptr    <= '0;
    end else begin
      enc_valid <= in_valid;
      if (enc_valid) in_ptr <= in_ptr + 1'b1;
    end
  end

  for (genvar lane = 0; lane < PPC; lane++) begin : g_lane
    // ENCODE
    logic [LS_W-1:0] enc;
    logic [2:0]      exponent;

    always_comb begin
      exponent = 3'd0;
      for (int e = 1; e <= 5; e++)
        if (in_l[lane][14 + e]) exponent = 3'(e);
    end

    always_ff @(posedge clk) enc <= {exponent, 15'(in_l[lane] >> exponent)};

    // INCOMING BUFFER
    // Holds the incoming row long enough for both border passes.
    logic [LS_W-1:0] in_buf [2**BUF_W];
    logic [LS_W-1:0] in_q [LS_LAT];

    always_ff @(posedge clk) begin
      if (enc_valid) in_buf[in_ptr] <= enc;
      in_q[0] <= in_buf[buf_addr[lane]];
      for (int i = 1; i < LS_LAT; i++) in_q[i] <= in_q[i-1];
    end

    // LINE STORE
    logic [ROWS:1][LS_W-1:0] stored;
    logic [ROWS:0][LS_W-1:0] taps;

    line_store #(.COLS(COLS), .LAYOUT(LAYOUT), .ROWS(ROWS), .WIDTH(LS_W)) u_store (
      .clk,
      .rd_en,
      .rd_col    (lane_pipe[lane][0].word),
      .rd_data   (stored),
      .shift_en  (lane_pipe[lane][LS_LAT+1].write),
      .shift_col (lane_pipe[lane][LS_LAT+1].word),
      .shift_in  (taps[0]),
      .copy_en   (ctl_pipe[LS_LAT+1].top),
      .copy_row  (ROW_W'({ctl_pipe[LS_LAT+1].top_row, 1'b1}))
    );

    // BORDER TAPS
    // A flush step feeds the reflected row back in as the incoming row, and
    // row 16 of a frame is also its own reflection at tap 32. In rows 1 to
    // 15 of a frame the incoming row is also copied two places further down
    // for each step, which leaves the rows above the frame reflected in the
    // store by the time row 16 arrives.
    always_ff @(posedge clk) begin
      taps[0] <= ctl_pipe[LS_LAT].flush ? stored[2 * (int'(ctl_pipe[LS_LAT].flush_sel) + 1)]
                                        : in_q[LS_LAT-1];
      for (int j = 1; j < ROWS; j++) taps[j] <= stored[j];
      taps[ROWS] <= ctl_pipe[LS_LAT].top16 ? in_q[LS_LAT-1] : stored[ROWS];
    end

    // VERTICAL SUMS
    surround_vertical u_vertical (
      .clk,
      .taps,
      .v (v[lane])
    );
  end

  // HORIZONTAL DELAY LINE
  // Newest column first. It shifts every clock because the sequencer beats
  // of a step are gapless.
  logic [NS-1:0][SUR_W-1:0] hline [32 + PPC];

  always_ff @(posedge clk) begin
    for (int i = PPC; i < 32 + PPC; i++) hline[i] <= hline[i-PPC];
    for (int lane = 0; lane < PPC; lane++) hline[PPC-1-lane] <= v[lane];
  end

  for (genvar lane = 0; lane < PPC; lane++) begin : g_out
    localparam int CENTER = 16 + PPC - 1 - lane;
    logic [2*RMAX:0][NS-1:0][SUR_W-1:0] window;

    always_comb
      for (int k = 0; k <= 2 * RMAX; k++) window[k] = hline[CENTER + RMAX - k];

    surround_horizontal u_horizontal (
      .clk,
      .window,
      .s (out_s[lane])
    );
  end

  // FRAMING
  logic [LATENCY-1:0] valid_pipe, sol_out_pipe, eol_pipe;
  logic [LATENCY-2:0] row_pipe, first_pipe, last_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_pipe   <= '0;
      sol_out_pipe <= '0;
      eol_pipe     <= '0;
      row_pipe     <= '0;
      first_pipe   <= '0;
      last_pipe    <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[LATENCY-2:0], in_valid};
      sol_out_pipe <= {sol_out_pipe[LATENCY-2:0], step_start};
      eol_pipe     <= {eol_pipe[LATENCY-2:0], in_valid && in_eol};
      row_pipe     <= {row_pipe[LATENCY-3:0], flag_row};
      first_pipe   <= {first_pipe[LATENCY-3:0], flag_first};
      last_pipe    <= {last_pipe[LATENCY-3:0], flag_last};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_sol   = sol_out_pipe[LATENCY-1];
  assign out_eol   = eol_pipe[LATENCY-1];
  assign out_row   = row_pipe[LATENCY-2];
  assign out_first = first_pipe[LATENCY-2];
  assign out_last  = last_pipe[LATENCY-2];

  // One clock ahead of the output, for the frame registers of scale selection
  assign out_first_next = valid_pipe[LATENCY-2] && sol_out_pipe[LATENCY-2] &&
                          row_pipe[LATENCY-3] && first_pipe[LATENCY-3];

endmodule
