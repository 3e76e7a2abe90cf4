// Reset synchronizer, asserted at once and released after two clocks.
module sync_reset (
  input  logic clk,
  input  logic rst_in,   // asynchronous, from a register in any domain
  output logic rst_out
);

  logic meta;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) begin
      meta    <= 1'b1;
      rst_out <= 1'b1;
    end else begin
      meta    <= 1'b0;
      rst_out <= meta;
    end
  end

endmodule
