// Pipelined shift-add sum of one scale's weighted pair sums, rounded
module surround_tree
  import surround_pkg::*;
  import ltm_weights_pkg::RMAX;
  import ltm_weights_pkg::KSH;
#(
  parameter int SCALE    = 0,
  parameter int VALUE_W  = 20,  // width of the filtered values
  parameter int FRACTION = 2,   // fraction bits kept in the result
  parameter int STAGES   = 6,   // adder levels, padded to match the other scales
  localparam int PAIR_W  = VALUE_W + 1,
  localparam int OUT_W   = VALUE_W + FRACTION
) (
  input  logic                        clk,
  // Taps beyond the reach of this scale carry no term.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RMAX:0][PAIR_W-1:0]   pair,   // pair[0] is the center, pair[d] the sum at +-d
  // verilator lint_on UNUSEDSIGNAL
  output logic [OUT_W-1:0]            sum
);

  localparam int K      = KSH[SCALE];
  localparam int SUM_W  = VALUE_W + K;
  localparam int DROP   = K - FRACTION;
  localparam int TERMS  = term_count(SCALE);
  localparam int LEVELS = tree_levels(TERMS);
  localparam leaf_table_t LEAVES = leaf_table(SCALE);
  localparam node_table_t NODES  = node_table(SCALE, PAIR_W, SUM_W);

  if (STAGES < LEVELS) begin : g_bad_stages
    $error("surround_tree: STAGES below the tree depth of scale %0d", SCALE);
  end
  if (LEAVES[0][10]) begin : g_bad_first_leaf
    $error("surround_tree: scale %0d starts with a negative term", SCALE);
  end
  if (DROP < 1) begin : g_bad_drop
    $error("surround_tree: scale %0d has too few weight bits", SCALE);
  end

  // ADDER LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = level_count(TERMS, level);
    localparam int BASE  = node_index(TERMS, level, 0);
    localparam int BELOW = level > 0 ? node_index(TERMS, level - 1, 0) : 0;

    for (genvar index = 0; index < COUNT; index++) begin : g_node
      localparam logic [13:0] NODE = NODES[BASE + index];
      localparam int ZERO  = int'(NODE[4:0]);
      localparam int WIDTH = int'(NODE[11:5]);
      logic [WIDTH-1:0] u;

      if (level == 0) begin : g_leaf
        assign u = WIDTH'(pair[leaf_tap(LEAVES, index)]);

      end else if (2 * index + 1 == level_count(TERMS, level - 1)) begin : g_pass
        always_ff @(posedge clk) u <= g_level[level-1].g_node[2*index].u;

      end else begin : g_add
        localparam logic [13:0] LEFT_NODE  = NODES[BELOW + 2 * index];
        localparam logic [13:0] RIGHT_NODE = NODES[BELOW + 2 * index + 1];
        localparam int LEFT_SHIFT  = int'(LEFT_NODE[4:0]) - ZERO;
        localparam int RIGHT_SHIFT = int'(RIGHT_NODE[4:0]) - ZERO;
        localparam bit SUBTRACT    = LEFT_NODE[13] != RIGHT_NODE[13];
        logic signed [63:0] left_wide, right_wide;
        logic [WIDTH-1:0] left, right;

        // extend, then align to this node's zero bits
        always_comb begin
          left_wide  = LEFT_NODE[12] ? 64'($signed(g_level[level-1].g_node[2*index].u))
                                     : 64'(g_level[level-1].g_node[2*index].u);
          right_wide = RIGHT_NODE[12] ? 64'($signed(g_level[level-1].g_node[2*index+1].u))
                                      : 64'(g_level[level-1].g_node[2*index+1].u);
          left  = WIDTH'(left_wide <<< LEFT_SHIFT);
          right = WIDTH'(right_wide <<< RIGHT_SHIFT);
        end

        always_ff @(posedge clk) u <= SUBTRACT ? left - right : left + right;
      end
    end
  end

  // ROUNDING
  localparam int ROOT_ZERO = int'(NODES[node_index(TERMS, LEVELS, 0)][4:0]);

  // The root is never negative, so it is zero-extended. Bits below the
  // rounding bit only matter through the carries already taken.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] root;
  // verilator lint_on UNUSEDSIGNAL
  logic [OUT_W-1:0] rounded;

  assign root    = 64'(g_level[LEVELS].g_node[0].u) << ROOT_ZERO;
  assign rounded = root[SUM_W-1:DROP] + OUT_W'(root[DROP-1]);

  // PADDING
  logic [OUT_W-1:0] delay [STAGES - LEVELS + 1];

  always_ff @(posedge clk) begin
    delay[0] <= rounded;
    for (int i = 1; i <= STAGES - LEVELS; i++) delay[i] <= delay[i-1];
  end

  assign sum = delay[STAGES - LEVELS];

endmodule
