// Color reconstruction: decompanding, bilinear demosaic, white balance and color matrix.
module color_recon
  import ltm_pkg::*;
#(
  parameter int PPC = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  // Only the decompanding, white balance and matrix fields are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t                      settings,
  /* verilator lint_on UNUSEDSIGNAL */

  // COLUMN STREAM
  input  logic                           in_valid,
  input  logic                           in_sol,
  input  logic                           in_eol,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic [PPC-1:0][2:0][RAW_W-1:0] in_rows,   // rows n, n-1, n-2 of input step n

  // RGB STREAM
  output logic                           out_valid,
  output logic                           out_sol,
  output logic                           out_eol,
  output logic                           out_row,
  output logic                           out_first,
  output logic                           out_last,
  output logic [PPC-1:0][2:0][LIN_W-1:0] out_rgb    // R in [2], so a lane reads as {R, G, B}
);

  localparam int REACH   = 1;
  localparam int LATENCY = 16;
  localparam int LIN_MAX = (1 << LIN_W) - 1;

  typedef logic [LIN_W-1:0] linear_t;

  // ROW TRACKING
  logic        active, ended;
  logic [10:0] count, final_row;
  logic        active_now, ended_now;
  logic [10:0] count_now, final_now;
  logic        row_now, first_now, last_now, odd_now;
  logic        top_now, bottom_now;

  always_comb begin
    active_now = active | in_first;
    count_now  = in_first ? '0 : count + 11'(count != '1);
    ended_now  = in_first ? in_last : (ended | in_last);
    final_now  = in_last ? count_now : final_row;
    row_now    = active_now && count_now >= 11'(REACH) &&
                 (!ended_now || count_now - 11'(REACH) <= final_now);
    first_now  = active_now && count_now == 11'(REACH);
    last_now   = ended_now && count_now - 11'(REACH) == final_now;
    odd_now    = !count_now[0];                                   // parity of row m = n - 1
    top_now    = count_now == 11'(REACH);                         // row -1 reads row 1
    bottom_now = ended_now && count_now == final_now + 11'd1;     // row H reads row H - 2
  end

  logic step_row, step_first, step_last, step_odd, step_top, step_bottom;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active      <= 1'b0;
      ended       <= 1'b0;
      count       <= '1;
      final_row   <= '0;
      step_row    <= 1'b0;
      step_first  <= 1'b0;
      step_last   <= 1'b0;
      step_odd    <= 1'b0;
      step_top    <= 1'b0;
      step_bottom <= 1'b0;
    end else if (in_valid && in_sol) begin
      active      <= active_now;
      ended       <= ended_now;
      count       <= count_now;
      final_row   <= final_now;
      step_row    <= row_now;
      step_first  <= first_now;
      step_last   <= last_now;
      step_odd    <= odd_now;
      step_top    <= top_now;
      step_bottom <= bottom_now;
    end
  end

  // FRAMING
  // valid, sol, eol, row, first, last, odd row, odd column
  logic [7:0] frame_pipe [LATENCY];
  logic       col_odd;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      col_odd    <= 1'b0;
      frame_pipe <= '{default: '0};
    end else begin
      if (in_valid) col_odd <= in_sol ? 1'b1 : !col_odd;
      frame_pipe[0] <= {in_valid, in_sol, in_eol,
                        in_sol ? {row_now, first_now, last_now, odd_now}
                               : {step_row, step_first, step_last, step_odd},
                        !in_sol && col_odd};
      for (int i = 1; i < LATENCY; i++) frame_pipe[i] <= frame_pipe[i-1];
    end
  end

  assign {out_valid, out_sol, out_eol, out_row, out_first, out_last} = frame_pipe[LATENCY-1][7:2];

  // SETTINGS
  // The unit keeps its own registered copy of the fields that it reads, so
  // the active set is a short net to each copy. The copy follows the active
  // set one clock behind and holds the new set long before the first beat
  // of row 0, where the frame registers below take it.
  logic [2:0][11:0]   knee_copy;      // X1 .. X3
  logic [3:0][3:0]    shift_copy;
  logic [2:0][15:0]   gain_copy;
  logic [8:0][15:0]   matrix_copy;

  always_ff @(posedge clk) begin
    knee_copy   <= {settings.decomp_x3, settings.decomp_x2, settings.decomp_x1};
    shift_copy  <= {settings.decomp_s3, settings.decomp_s2, settings.decomp_s1, settings.decomp_s0};
    gain_copy   <= {settings.wb_b, settings.wb_g, settings.wb_r};
    matrix_copy <= settings.ccm;
  end

  // Knee bases follow the copy, which only changes after a frame start, and
  // are latched with the rest at row 0.
  logic signed [28:0] rise_1, rise_2, rise_3;
  logic signed [30:0] base_1, base_2, base_3;

  always_ff @(posedge clk) begin
    rise_1 <= 29'(signed'({1'b0, knee_copy[0]})) <<< shift_copy[0];
    rise_2 <= 29'(signed'({1'b0, knee_copy[1]}) - signed'({1'b0, knee_copy[0]})) <<< shift_copy[1];
    rise_3 <= 29'(signed'({1'b0, knee_copy[2]}) - signed'({1'b0, knee_copy[1]})) <<< shift_copy[2];
    base_1 <= 31'(rise_1);
    base_2 <= 31'(rise_1) + 31'(rise_2);
    base_3 <= base_2 + 31'(rise_3);
  end

  // FRAME REGISTERS
  // The first beat of row 0 is registered once for each group of frame
  // registers, all from the same source, so that no enable net reaches every
  // group. Each copy is asserted in the clock after that beat, because the
  // knees meet the beat's taps at the segment compare two clocks after it,
  // and an enable delayed once more would decompand beat 0 with the previous
  // curve.
  localparam int CURVE  = 0;
  localparam int BASES  = 1;
  localparam int GAINS  = 2;
  localparam int MATRIX = 3;   // one group per matrix row
  localparam int GROUPS = MATRIX + 3;

  logic              row_zero;
  logic [GROUPS-1:0] latch;

  assign row_zero = in_valid && in_sol && first_now;

  for (genvar g = 0; g < GROUPS; g++) begin : g_latch
    logic latch_copy;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) latch_copy <= 1'b0;
      else     latch_copy <= row_zero;
    end

    assign latch[g] = latch_copy;
  end

  logic [11:0]        knee  [4];
  logic [3:0]         shift [4];
  logic signed [30:0] base  [4];
  logic [15:0]        gain  [3];
  logic [8:0][15:0]   matrix;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      knee   <= '{12'd0, SETTINGS_DEFAULT.decomp_x1, SETTINGS_DEFAULT.decomp_x2, SETTINGS_DEFAULT.decomp_x3};
      shift  <= '{SETTINGS_DEFAULT.decomp_s0, SETTINGS_DEFAULT.decomp_s1,
                  SETTINGS_DEFAULT.decomp_s2, SETTINGS_DEFAULT.decomp_s3};
      base   <= '{31'sd0, 31'sd1024, 31'sd9216, 31'sd74752};
      gain   <= '{SETTINGS_DEFAULT.wb_r, SETTINGS_DEFAULT.wb_g, SETTINGS_DEFAULT.wb_b};
      matrix <= SETTINGS_DEFAULT.ccm;
    end else begin
      if (latch[CURVE]) begin
        knee  <= '{12'd0, knee_copy[0], knee_copy[1], knee_copy[2]};
        shift <= '{shift_copy[0], shift_copy[1], shift_copy[2], shift_copy[3]};
      end
      if (latch[BASES]) base <= '{31'sd0, base_1, base_2, base_3};
      if (latch[GAINS]) gain <= '{gain_copy[0], gain_copy[1], gain_copy[2]};
      for (int i = 0; i < 3; i++)
        if (latch[MATRIX + i]) matrix[3 * i +: 3] <= matrix_copy[3 * i +: 3];
    end
  end

  // VERTICAL TAPS
  // The beat waits one clock so that the row selects come from the step
  // registers.
  logic [PPC-1:0][2:0][RAW_W-1:0] rows_q;
  logic [RAW_W-1:0]               tap [PPC][3];   // rows m - 1, m, m + 1

  always_ff @(posedge clk) begin
    rows_q <= in_rows;
    for (int l = 0; l < PPC; l++) begin
      tap[l][0] <= step_top ? rows_q[l][0] : rows_q[l][2];
      tap[l][1] <= rows_q[l][1];
      tap[l][2] <= step_bottom ? rows_q[l][2] : rows_q[l][0];
    end
  end

  // DECOMPANDING
  // The segment is the number of knees at or below x, so knees out of order
  // give a negative offset that the clamp absorbs.
  // The offset is shifted by a product with the segment's power of two, which
  // takes a MULT18X18D in place of a barrel shifter.
  // The decompanded beat enters a window of three beats, centered on window[1].
  // The segment is registered before it selects the knee, shift and base,
  // because the compare, the choice and the subtraction in one clock missed
  // the core clock in a routed trial.
  linear_t            window     [3][PPC][3];
  logic [1:0]         dc_segment [PPC][3];
  logic [RAW_W-1:0]   dc_tap     [PPC][3];
  logic signed [12:0] dc_offset  [PPC][3];
  logic [3:0]         dc_shift   [PPC][3];
  logic signed [30:0] dc_base    [PPC][3];
  logic signed [29:0] dc_product [PPC][3];
  logic signed [30:0] dc_base2   [PPC][3];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      for (int r = 0; r < 3; r++) begin
        dc_segment[l][r] <= 2'(tap[l][r] >= knee[1]) + 2'(tap[l][r] >= knee[2]) + 2'(tap[l][r] >= knee[3]);
        dc_tap[l][r]     <= tap[l][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      for (int r = 0; r < 3; r++) begin
        dc_offset[l][r] <= signed'({1'b0, dc_tap[l][r]}) - signed'({1'b0, knee[dc_segment[l][r]]});
        dc_shift[l][r]  <= shift[dc_segment[l][r]];
        dc_base[l][r]   <= base[dc_segment[l][r]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      for (int r = 0; r < 3; r++) begin
        dc_product[l][r] <= dc_offset[l][r] * signed'({1'b0, 16'd1 << dc_shift[l][r]});
        dc_base2[l][r]   <= dc_base[l][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      for (int r = 0; r < 3; r++) begin
        logic signed [31:0] value;
        value = 32'(dc_base2[l][r]) + 32'(dc_product[l][r]);
        if (value[31])            window[0][l][r] <= '0;
        else if (|value[30:20])   window[0][l][r] <= LIN_MAX[LIN_W-1:0];
        else                      window[0][l][r] <= value[LIN_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    window[1] <= window[0];
    window[2] <= window[1];
  end

  // DEMOSAIC
  // Neighbour sums first, then the site picks its averages. Each pair sum
  // carries a 1, which rounds the pair average and, two pairs together, the
  // four-neighbour average.
  localparam int AT_WINDOW = 6;   // frame_pipe entry that lines up with window[1]
  localparam int AT_SUMS   = 7;

  logic [LIN_W:0] sum_ns [PPC], sum_ew [PPC], sum_up [PPC], sum_down [PPC];
  linear_t        centre [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      linear_t column [3][3];   // column c - 1, c, c + 1; rows m - 1, m, m + 1
      logic    at_left, at_right;

      for (int d = 0; d < 3; d++) begin
        int x;
        x = PPC + l + d - 1;
        for (int r = 0; r < 3; r++) column[d][r] = window[2 - x / PPC][x % PPC][r];
      end

      at_left  = frame_pipe[AT_WINDOW][6] && (PPC == 1 || l == 0);
      at_right = frame_pipe[AT_WINDOW][5] && (PPC == 1 || l == PPC - 1);
      if (at_left)  column[0] = column[2];
      if (at_right) column[2] = column[0];

      sum_ns[l]   <= {1'b0, column[1][0]} + {1'b0, column[1][2]} + 21'd1;
      sum_ew[l]   <= {1'b0, column[0][1]} + {1'b0, column[2][1]} + 21'd1;
      sum_up[l]   <= {1'b0, column[0][0]} + {1'b0, column[2][0]} + 21'd1;
      sum_down[l] <= {1'b0, column[0][2]} + {1'b0, column[2][2]} + 21'd1;
      centre[l]   <= column[1][1];
    end
  end

  linear_t demosaic [PPC][3];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      linear_t          sides, corners, horizontal, vertical;
      logic             row_odd, col_odd_here;

      sides      = LIN_W'(({1'b0, sum_ns[l]} + {1'b0, sum_ew[l]}) >> 2);
      corners    = LIN_W'(({1'b0, sum_up[l]} + {1'b0, sum_down[l]}) >> 2);
      horizontal = sum_ew[l][LIN_W:1];
      vertical   = sum_ns[l][LIN_W:1];

      row_odd      = frame_pipe[AT_SUMS][1];
      col_odd_here = (PPC == 1) ? frame_pipe[AT_SUMS][0] : (l == 1);

      case ({row_odd, col_odd_here})
        2'b00:   demosaic[l] <= '{centre[l], sides, corners};
        2'b01:   demosaic[l] <= '{horizontal, centre[l], vertical};
        2'b10:   demosaic[l] <= '{vertical, centre[l], horizontal};
        default: demosaic[l] <= '{corners, sides, centre[l]};
      endcase
    end
  end

  // PRODUCTS
  // A 20-bit value enters a multiplier as a 17-bit mantissa and an exponent.
  function automatic logic [1:0] exponent_of(logic [2:0] top);
    if (top[2])      return 2'd3;
    else if (top[1]) return 2'd2;
    else if (top[0]) return 2'd1;
    else             return 2'd0;
  endfunction

  function automatic linear_t clamp_linear(logic signed [25:0] x);
    if (x[25])              return '0;
    else if (|x[24:20])     return LIN_MAX[LIN_W-1:0];
    else                    return x[LIN_W-1:0];
  endfunction

  // WHITE BALANCE
  // ((p << e) + 2048) >> 12 is taken as ((p >> (11 - e)) + 1) >> 1, which is
  // the same value and needs only an incrementer after the shift.
  logic signed [17:0] wb_mant [PPC][3];
  logic [1:0]         wb_exp  [PPC][3];
  logic [32:0]        wb_prod [PPC][3];
  logic [1:0]         wb_exp2 [PPC][3];
  linear_t            balanced [PPC][3];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      for (int c = 0; c < 3; c++) begin
        logic [1:0]         e;
        // a 17-bit mantissa times a 16-bit gain fits 33 bits
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [35:0] product;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [24:0]        halves;
        logic [24:0]        rounded;
        e = exponent_of(demosaic[l][c][19:17]);
        wb_mant[l][c] <= signed'({1'b0, 17'(demosaic[l][c] >> e)});
        wb_exp[l][c]  <= e;

        product        = wb_mant[l][c] * signed'({2'b0, gain[c]});
        wb_prod[l][c] <= 33'(product);
        wb_exp2[l][c] <= wb_exp[l][c];

        halves  = 25'(wb_prod[l][c] >> (4'd11 - 4'(wb_exp2[l][c])));
        rounded = 25'(({1'b0, halves} + 26'd1) >> 1);
        balanced[l][c] <= (|rounded[24:20]) ? LIN_MAX[LIN_W-1:0] : rounded[LIN_W-1:0];
      end
    end
  end

  // COLOR MATRIX
  // One exponent, that of the largest channel, serves the whole pixel, so the
  // three products of a row add unshifted and only their sum is scaled.
  logic signed [17:0] cm_mant [PPC][3];
  logic [1:0]         cm_exp  [PPC];
  logic signed [32:0] cm_prod [PPC][3][3];
  logic [1:0]         cm_exp2 [PPC];
  logic signed [33:0] cm_pair [PPC][3];
  logic signed [33:0] cm_last [PPC][3];
  logic [1:0]         cm_exp3 [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      logic [1:0] e;
      e = exponent_of(balanced[l][0][19:17] | balanced[l][1][19:17] | balanced[l][2][19:17]);
      for (int c = 0; c < 3; c++) cm_mant[l][c] <= signed'({1'b0, 17'(balanced[l][c] >> e)});
      cm_exp[l] <= e;

      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++)
          cm_prod[l][i][j] <= 33'(cm_mant[l][j] * 18'(signed'(matrix[3 * i + j])));
      cm_exp2[l] <= cm_exp[l];

      // ((s << e) + 2048) >> 12 is taken as (s + (2048 >> e)) >> (12 - e). The
  // rounding term lies at bit 8 or above, so the low byte passes by.
      for (int i = 0; i < 3; i++) begin
        logic signed [25:0] upper;
        upper          = 26'(cm_prod[l][i][2] >>> 8) + signed'(26'(4'd8 >> cm_exp2[l]));
        cm_pair[l][i] <= 34'(cm_prod[l][i][0]) + 34'(cm_prod[l][i][1]);
        cm_last[l][i] <= {upper, cm_prod[l][i][2][7:0]};
      end
      cm_exp3[l] <= cm_exp2[l];

      for (int i = 0; i < 3; i++) begin
        logic signed [34:0] total;
        total = 35'(cm_pair[l][i]) + 35'(cm_last[l][i]);
        out_rgb[l][2-i] <= clamp_linear(26'(total >>> (4'd12 - 4'(cm_exp3[l]))));
      end
    end
  end

endmodule
