// Toggle synchronizer carrying single-cycle events between clocks.
module sync_toggle (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // SOURCE SIDE
  // Events closer together than three destination clocks merge into one.
  // A source reset while the toggle is high gives one spurious event.
  logic src_toggle;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  // DESTINATION SIDE
  logic dst_toggle;
  logic dst_toggle_last;

  sync_2ff u_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_toggle)
  );

  // The last value keeps tracking in reset, so a release gives no event.
  always_ff @(posedge dst_clk) dst_toggle_last <= dst_toggle;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_pulse <= 1'b0;
    else dst_pulse <= dst_toggle ^ dst_toggle_last;
  end

endmodule
