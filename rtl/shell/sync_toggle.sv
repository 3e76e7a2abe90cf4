// Event synchronizer carrying single-cycle pulses between clocks as a gray count.
module sync_toggle (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // SOURCE SIDE
  // A two-bit gray count is used instead of a toggle, because two flips
  // between destination edges cancel. It holds three events between edges,
  // and no source here gives more than two. Events between the same two
  // destination edges give one pulse. A source reset can give up to two
  // spurious pulses.
  logic [1:0] src_count;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_count <= '0;
    else if (src_pulse) src_count <= {src_count[0], ~src_count[1]};
  end

  // DESTINATION SIDE
  logic [1:0] dst_count;
  logic [1:0] dst_count_last;

  sync_2ff #(.WIDTH(2)) u_sync (
    .clk (dst_clk),
    .d   (src_count),
    .q   (dst_count)
  );

  // The last value keeps tracking in reset, so a release gives no event.
  always_ff @(posedge dst_clk) dst_count_last <= dst_count;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_pulse <= 1'b0;
    else dst_pulse <= dst_count != dst_count_last;
  end

endmodule
