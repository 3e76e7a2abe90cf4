// Frame statistics: sum and count of the log luminance, and their mean.
module frame_stats
  import ltm_pkg::LOG_W;
#(
  parameter int PPC = 2
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        in_valid,
  input  logic                        in_sol,
  input  logic                        in_row,
  input  logic                        in_first,
  input  logic [PPC-1:0][LOG_W-1:0]   in_log,

  input  logic                        close,        // after the last beat of the frame

  output logic [LOG_W-1:0]            mean,         // Q5.12, floor(sum / count)
  output logic                        mean_valid,   // one clock, mean updated
  output logic                        busy
);

  localparam int SUM_W   = 39;
  localparam int COUNT_W = 21;
  localparam int BEAT_W  = LOG_W + $clog2(PPC + 1);

  // BEAT SUM
  logic              beat_take;
  logic              beat_restart;
  logic              close_hold;
  logic [BEAT_W-1:0] beat_sum;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_take    <= 1'b0;
      beat_restart <= 1'b0;
      close_hold   <= 1'b0;
    end else begin
      beat_take    <= in_valid && in_row;
      beat_restart <= in_valid && in_row && in_sol && in_first;
      close_hold   <= close;
    end
  end

  always_ff @(posedge clk) begin
    logic [BEAT_W-1:0] total;
    total = '0;
    for (int lane = 0; lane < PPC; lane++) total += BEAT_W'(in_log[lane]);
    beat_sum <= total;
  end

  // ACCUMULATE
  // Row 0 of a frame restarts the sums, so a frame cut short by a lost
  // sensor never leaks into the next one.
  logic [SUM_W-1:0]   sum;
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum   <= '0;
      count <= '0;
    end else if (beat_take) begin
      sum   <= (beat_restart ? '0 : sum) + SUM_W'(beat_sum);
      count <= (beat_restart ? '0 : count) + COUNT_W'(PPC);
    end else if (close_hold) begin
      sum   <= '0;
      count <= '0;
    end
  end

  // DIVIDE
  // Restoring division, one quotient bit per clock. The mean is below 2^17
  // because every log is, so 17 steps are enough.
  logic [SUM_W-1:0]   remainder;
  logic [SUM_W-1:0]   divisor;
  logic [LOG_W-2:0]   quotient;      // the last bit goes straight to mean
  logic [4:0]         step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      step       <= '0;
      remainder  <= '0;
      divisor    <= '0;
      quotient   <= '0;
      mean       <= '0;
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= 1'b0;
      if (!busy) begin
        if (close_hold && count != '0) begin
          busy      <= 1'b1;
          step      <= 5'(LOG_W - 1);
          remainder <= sum;
          divisor   <= SUM_W'(count) << (LOG_W - 1);
          quotient  <= '0;
        end
      end else begin
        if (remainder >= divisor) begin
          remainder <= remainder - divisor;
          quotient  <= {quotient[LOG_W-3:0], 1'b1};
        end else begin
          quotient  <= {quotient[LOG_W-3:0], 1'b0};
        end
        divisor <= divisor >> 1;
        step    <= step - 5'd1;
        if (step == '0) busy <= 1'b0;
      end

      if (busy && step == '0) begin
        mean       <= {quotient, remainder >= divisor};
        mean_valid <= 1'b1;
      end
    end
  end

endmodule
