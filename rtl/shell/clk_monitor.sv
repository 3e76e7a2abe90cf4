// Sensor clock monitor counting toggles of a free-running rx_sclk flop in osc.
module clk_monitor (
  input  logic osc_clk,
  input  logic osc_rst,
  input  logic sclk_toggle,  // asynchronous, never reset
  output logic present,
  output logic lost          // one clock when a present clock goes away
);

  localparam int LOST_CYCLES    = 256;   // 3.45 us without a toggle
  localparam int PRESENT_CYCLES = 4096;  // 55.2 us of toggles without a gap

  // TOGGLE DETECTION
  // The toggle rate is above the osc Nyquist rate in A. Only changes of the
  // sampled level are used, and aliasing still gives a change every few clocks.
  logic toggle_sync;
  logic toggle_last;
  logic seen;

  sync_2ff u_sync (
    .clk (osc_clk),
    .d   (sclk_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge osc_clk) toggle_last <= toggle_sync;

  assign seen = toggle_sync ^ toggle_last;

  // GAP AND RUN COUNTERS
  logic [$clog2(LOST_CYCLES+1)-1:0]    gap;
  logic [$clog2(PRESENT_CYCLES+1)-1:0] run;
  logic                                gap_long;

  assign gap_long = gap == LOST_CYCLES[$bits(gap)-1:0];

  always_ff @(posedge osc_clk or posedge osc_rst) begin
    if (osc_rst) begin
      gap     <= LOST_CYCLES[$bits(gap)-1:0];
      run     <= '0;
      present <= 1'b0;
      lost    <= 1'b0;
    end else begin
      lost <= 1'b0;

      if (seen) gap <= '0;
      else if (!gap_long) gap <= gap + 1'b1;

      if (gap_long) begin
        run     <= '0;
        present <= 1'b0;
        lost    <= present;
      end else if (run != PRESENT_CYCLES[$bits(run)-1:0]) begin
        run <= run + 1'b1;
      end else begin
        present <= 1'b1;
      end
    end
  end

endmodule
