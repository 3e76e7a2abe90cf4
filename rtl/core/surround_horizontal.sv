// Horizontal sums of every scale for one output column
module surround_horizontal
  import ltm_pkg::SUR_W;
  import ltm_weights_pkg::NS;
  import ltm_weights_pkg::RMAX;
  import ltm_weights_pkg::REACH;
(
  input  logic                                  clk,
  input  logic [2*RMAX:0][NS-1:0][SUR_W-1:0]    window,  // columns x - 16 .. x + 16
  output logic [NS-1:0][SUR_W-1:0]              s
);

  localparam int STAGES = surround_pkg::MAX_LEVELS;

  for (genvar scale = 0; scale < NS; scale++) begin : g_scale
    logic [RMAX:0][SUR_W:0] pair;

    // PAIR SUMS
    always_ff @(posedge clk) begin
      pair <= '0;
      pair[0] <= (SUR_W + 1)'(window[RMAX][scale]);
      for (int d = 1; d <= REACH[scale]; d++)
        pair[d] <= (SUR_W + 1)'(window[RMAX - d][scale]) + (SUR_W + 1)'(window[RMAX + d][scale]);
    end

    surround_tree #(
      .SCALE    (scale),
      .VALUE_W  (SUR_W),
      .FRACTION (0),
      .STAGES   (STAGES)
    ) u_tree (
      .clk,
      .pair,
      .sum (s[scale])
    );
  end

endmodule
