// Vertical sums of every scale over the 33 decoded taps of one column
module surround_vertical
  import ltm_pkg::LS_W;
  import ltm_pkg::LIN_W;
  import ltm_pkg::SUR_W;
  import ltm_weights_pkg::NS;
  import ltm_weights_pkg::RMAX;
(
  input  logic                          clk,
  input  logic [2*RMAX:0][LS_W-1:0]     taps,   // tap 0 is the incoming row, tap j stored row j
  output logic [NS-1:0][SUR_W-1:0]      v
);

  localparam int STAGES = surround_pkg::MAX_LEVELS;

  // DECODE
  logic [2*RMAX:0][LIN_W-1:0] linear;

  always_ff @(posedge clk) begin
    for (int j = 0; j <= 2 * RMAX; j++)
      linear[j] <= LIN_W'(taps[j][14:0]) << taps[j][17:15];
  end

  // PAIR SUMS
  logic [RMAX:0][LIN_W:0] pair;

  always_ff @(posedge clk) begin
    pair[0] <= (LIN_W + 1)'(linear[RMAX]);
    for (int d = 1; d <= RMAX; d++)
      pair[d] <= (LIN_W + 1)'(linear[RMAX - d]) + (LIN_W + 1)'(linear[RMAX + d]);
  end

  // SCALES
  for (genvar s = 0; s < NS; s++) begin : g_scale
    surround_tree #(
      .SCALE    (s),
      .VALUE_W  (LIN_W),
      .FRACTION (2),
      .STAGES   (STAGES)
    ) u_tree (
      .clk,
      .pair,
      .sum (v[s])
    );
  end

endmodule
