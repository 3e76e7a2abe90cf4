// Defect correction: a pixel beyond the range of its same-color neighbours is clamped to that range.
module defect_correct
  import ltm_pkg::*;
#(
  parameter int PPC = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [11:0]                    defect_thr,   // host setting, latched at row 0

  // COLUMN STREAM
  input  logic                           in_valid,
  input  logic                           in_sol,
  input  logic                           in_eol,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic [PPC-1:0][2:0][RAW_W-1:0] in_rows,   // rows n, n-2, n-4 of input step n

  // CORRECTED STREAM
  output logic                           out_valid,
  output logic                           out_sol,
  output logic                           out_eol,
  output logic                           out_row,
  output logic                           out_first,
  output logic                           out_last,
  output logic [PPC-1:0][RAW_W-1:0]      out_data
);

  localparam int REACH   = 2;
  localparam int RB      = (PPC == 2) ? 1 : 2;   // horizontal reach in beats
  localparam int SPAN    = (2 * RB + 1) * PPC;   // window width in pixels
  localparam int LATENCY = RB + 5;

  typedef logic [RAW_W-1:0] pixel_t;

  // ROW TRACKING
  logic        active, ended;
  logic [10:0] count, final_row;
  logic        active_now, ended_now;
  logic [10:0] count_now, final_now;
  logic        row_now, first_now, last_now;
  logic [1:0]  top_now, bottom_now;

  always_comb begin
    active_now = active | in_first;
    count_now  = in_first ? '0 : count + 11'(count != '1);
    ended_now  = in_first ? in_last : (ended | in_last);
    final_now  = in_last ? count_now : final_row;
    row_now    = active_now && count_now >= 11'(REACH) &&
                 (!ended_now || count_now - 11'(REACH) <= final_now);
    first_now  = active_now && count_now == 11'(REACH);
    last_now   = ended_now && count_now - 11'(REACH) == final_now;

    // row m - 2: reflected for m = 0 and 1
    top_now = 2'd0;
    if (count_now == 11'(REACH))     top_now = 2'd1;
    if (count_now == 11'(REACH + 1)) top_now = 2'd2;

    // row m + 2: reflected in the two flush steps
    bottom_now = 2'd0;
    if (ended_now && count_now == final_now + 11'd1) bottom_now = 2'd1;
    if (ended_now && count_now == final_now + 11'd2) bottom_now = 2'd2;
  end

  logic       step_row, step_first, step_last;
  logic [1:0] step_top, step_bottom;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active      <= 1'b0;
      ended       <= 1'b0;
      count       <= '1;
      final_row   <= '0;
      step_row    <= 1'b0;
      step_first  <= 1'b0;
      step_last   <= 1'b0;
      step_top    <= '0;
      step_bottom <= '0;
    end else if (in_valid && in_sol) begin
      active      <= active_now;
      ended       <= ended_now;
      count       <= count_now;
      final_row   <= final_now;
      step_row    <= row_now;
      step_first  <= first_now;
      step_last   <= last_now;
      step_top    <= top_now;
      step_bottom <= bottom_now;
    end
  end

  // SETTINGS
  // Own copy of the threshold, one clock behind the active set
  logic [11:0] threshold_copy;
  logic [11:0] threshold;
  logic        latch;

  always_ff @(posedge clk) threshold_copy <= defect_thr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      latch     <= 1'b0;
      threshold <= SETTINGS_DEFAULT.defect_thr;
    end else begin
      latch <= in_valid && in_sol && first_now;
      if (latch) threshold <= threshold_copy;
    end
  end

  // VERTICAL TAPS
  // The beat waits one clock so that the row selects come from the step
  // registers.
  logic [PPC-1:0][2:0][RAW_W-1:0] rows_q;
  logic                           sol_q, eol_q;
  pixel_t                         window [2*RB+1][PPC][3];   // beats, newest first; rows m - 2, m, m + 2
  logic                           win_sol [2*RB+1];
  logic                           win_eol [2*RB+1];

  always_ff @(posedge clk) begin
    rows_q <= in_rows;
    for (int l = 0; l < PPC; l++) begin
      case (step_top)
        2'd1:    window[0][l][0] <= rows_q[l][0];
        2'd2:    window[0][l][0] <= rows_q[l][1];
        default: window[0][l][0] <= rows_q[l][2];
      endcase
      window[0][l][1] <= rows_q[l][1];
      case (step_bottom)
        2'd1:    window[0][l][2] <= rows_q[l][1];
        2'd2:    window[0][l][2] <= rows_q[l][2];
        default: window[0][l][2] <= rows_q[l][0];
      endcase
    end
    for (int k = 1; k <= 2 * RB; k++) window[k] <= window[k-1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sol_q   <= 1'b0;
      eol_q   <= 1'b0;
      win_sol <= '{default: 1'b0};
      win_eol <= '{default: 1'b0};
    end else begin
      sol_q      <= in_valid && in_sol;
      eol_q      <= in_valid && in_eol;
      win_sol[0] <= sol_q;
      win_eol[0] <= eol_q;
      for (int k = 1; k <= 2 * RB; k++) begin
        win_sol[k] <= win_sol[k-1];
        win_eol[k] <= win_eol[k-1];
      end
    end
  end

  // HORIZONTAL TAPS
  // Columns -1 and -2 read columns 1 and 2, and the same at the right edge,
  // so a reflected tap is always another tap of the same window.
  pixel_t pixels [3][SPAN];     // oldest column first
  pixel_t near   [PPC][8];
  pixel_t centre [PPC];

  always_comb begin
    for (int k = 0; k <= 2 * RB; k++)
      for (int l = 0; l < PPC; l++)
        for (int r = 0; r < 3; r++)
          pixels[r][(2 * RB - k) * PPC + l] = window[k][l][r];

    for (int l = 0; l < PPC; l++) begin
      logic   col0, col1, col_w2, col_w1;
      pixel_t left [3];
      pixel_t mid  [3];
      pixel_t right [3];

      if (PPC == 2) begin
        col0   = win_sol[RB] && l == 0;
        col1   = win_sol[RB] && l == 1;
        col_w2 = win_eol[RB] && l == 0;
        col_w1 = win_eol[RB] && l == 1;
      end else begin
        col0   = win_sol[RB];
        col1   = win_sol[RB+1];
        col_w2 = win_eol[RB-1];
        col_w1 = win_eol[RB];
      end

      for (int r = 0; r < 3; r++) begin
        mid[r]   = pixels[r][RB * PPC + l];
        left[r]  = pixels[r][RB * PPC + l - 2];
        right[r] = pixels[r][RB * PPC + l + 2];
        if (col0)   left[r]  = pixels[r][RB * PPC + l + 2];
        if (col1)   left[r]  = mid[r];
        if (col_w1) right[r] = pixels[r][RB * PPC + l - 2];
        if (col_w2) right[r] = mid[r];
      end

      near[l]   = '{left[0], mid[0], right[0], left[1], right[1], left[2], mid[2], right[2]};
      centre[l] = mid[1];
    end
  end

  // RANGE OF NEIGHBOURS
  pixel_t pair_low  [PPC][4];
  pixel_t pair_high [PPC][4];
  pixel_t centre_1  [PPC];
  pixel_t centre_2  [PPC];
  pixel_t low       [PPC];
  pixel_t high      [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      for (int p = 0; p < 4; p++) begin
        pair_low[l][p]  <= (near[l][2*p] < near[l][2*p+1]) ? near[l][2*p] : near[l][2*p+1];
        pair_high[l][p] <= (near[l][2*p] < near[l][2*p+1]) ? near[l][2*p+1] : near[l][2*p];
      end
      centre_1[l] <= centre[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      pixel_t low_a, low_b, high_a, high_b;
      low_a  = (pair_low[l][0] < pair_low[l][1]) ? pair_low[l][0] : pair_low[l][1];
      low_b  = (pair_low[l][2] < pair_low[l][3]) ? pair_low[l][2] : pair_low[l][3];
      high_a = (pair_high[l][0] > pair_high[l][1]) ? pair_high[l][0] : pair_high[l][1];
      high_b = (pair_high[l][2] > pair_high[l][3]) ? pair_high[l][2] : pair_high[l][3];
      low[l]      <= (low_a < low_b) ? low_a : low_b;
      high[l]     <= (high_a > high_b) ? high_a : high_b;
      centre_2[l] <= centre_1[l];
    end
  end

  // CLAMP
  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      if ({1'b0, centre_2[l]} > {1'b0, high[l]} + {1'b0, threshold})
        out_data[l] <= high[l];
      else if ({1'b0, centre_2[l]} + {1'b0, threshold} < {1'b0, low[l]})
        out_data[l] <= low[l];
      else
        out_data[l] <= centre_2[l];
    end
  end

  // FRAMING
  logic [5:0] frame_pipe [LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_pipe <= '{default: '0};
    end else begin
      frame_pipe[0] <= {in_valid, in_sol, in_eol,
                        in_sol ? {row_now, first_now, last_now} : {step_row, step_first, step_last}};
      for (int i = 1; i < LATENCY; i++) frame_pipe[i] <= frame_pipe[i-1];
    end
  end

  assign {out_valid, out_sol, out_eol, out_row, out_first, out_last} = frame_pipe[LATENCY-1];

endmodule
