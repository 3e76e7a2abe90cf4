// Two-flop synchronizer for levels and gray codes.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,    // from a register in the source domain
  output logic [WIDTH-1:0] q
);

  // No reset, so the chain keeps tracking while the destination is held.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
