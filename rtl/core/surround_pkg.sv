// Elaboration helpers for the surround filter trees and the bank latency
package surround_pkg;

  import ltm_weights_pkg::*;

  localparam int MAX_TERMS = (RMAX + 1) * NTERM;

  // One leaf per nonzero weight term, packed as {negative, shift[4:0], tap[4:0]}
  typedef logic [MAX_TERMS-1:0][10:0] leaf_table_t;

  // LEAVES
  function automatic int term_count(int scale);
    int count = 0;
    if (scale < 0 || scale >= NS) return 0;
    for (int d = 0; d <= RMAX; d++)
      for (int t = 0; t < NTERM; t++)
        if (TERM_SIGN[scale][d][t] != 0) count++;
    return count;
  endfunction

  // Leaves are sorted by shift, highest first, so that neighbours in the
  // tree share their zero low bits. The first leaf is then the leading digit
  // of some weight and is always positive. Each weight table entry is read
  // once because constant evaluation of the unpacked tables is slow.
  function automatic leaf_table_t leaf_table(int scale);
    leaf_table_t found = '0;
    leaf_table_t sorted = '0;
    int count = 0;
    int placed = 0;
    if (scale < 0 || scale >= NS) return sorted;

    for (int d = 0; d <= RMAX; d++)
      for (int t = 0; t < NTERM; t++) begin
        int sign = TERM_SIGN[scale][d][t];
        if (sign != 0) begin
          found[count] = {sign < 0, 5'(TERM_SHIFT[scale][d][t]), 5'(d)};
          count++;
        end
      end

    for (int shift = 31; shift >= 0; shift--)
      for (int k = 0; k < count; k++)
        if (int'(found[k][9:5]) == shift) begin
          sorted[placed] = found[k];
          placed++;
        end
    return sorted;
  endfunction

  function automatic int leaf_tap(leaf_table_t leaves, int leaf);
    return int'(leaves[leaf][4:0]);
  endfunction

  // The trees rely on every weight being the sum of its terms and on every
  // scale summing to 2**KSH, which keeps the root in range.
  function automatic bit weights_consistent();
    for (int s = 0; s < NS; s++) begin
      longint total = 0;
      for (int d = 0; d <= RMAX; d++) begin
        longint weight = 0;
        for (int t = 0; t < NTERM; t++) begin
          int sign = TERM_SIGN[s][d][t];
          if (sign != 0) weight += longint'(sign) << TERM_SHIFT[s][d][t];
        end
        if (weight != longint'(WEIGHT[s][d]) || weight < 0) return 1'b0;
        total += d == 0 ? weight : 2 * weight;
      end
      if (total != longint'(1) << KSH[s]) return 1'b0;
    end
    return 1'b1;
  endfunction

  localparam bit WEIGHTS_OK = weights_consistent();

  // TREE SHAPE
  function automatic int tree_levels(int terms);
    int levels = 0;
    int width = terms;
    while (width > 1) begin
      width = (width + 1) / 2;
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_count(int terms, int level);
    int width = terms;
    for (int l = 0; l < level; l++) width = (width + 1) / 2;
    return width;
  endfunction

  function automatic int deepest_tree();
    int levels = 0;
    for (int s = 0; s < NS; s++) begin
      int depth = tree_levels(term_count(s));
      if (depth > levels) levels = depth;
    end
    return levels;
  endfunction

  // Every tree is padded to the deepest one so that all scales line up.
  localparam int MAX_LEVELS = deepest_tree();

  // NODE FORMAT
  // A node holds u with value = sign * u * 2**zero, where sign is that of
  // its first leaf and zero the lowest shift below it. Its width covers the
  // range of u, capped at sum_w - zero because the whole tree works modulo
  // 2**sum_w.
  localparam int MAX_NODES = 2 * MAX_TERMS;

  // {negative, signed, width[6:0], zero[4:0]} per node, level by level
  typedef logic [MAX_NODES-1:0][13:0] node_table_t;

  function automatic int node_index(int terms, int level, int index);
    int base = 0;
    for (int l = 0; l < level; l++) base += level_count(terms, l);
    return base + index;
  endfunction

  function automatic int bits_of(longint value);
    int bits = 0;
    while (value > 0) begin
      value = value >> 1;
      bits++;
    end
    return bits;
  endfunction

  function automatic node_table_t node_table(int scale, int pair_w, int sum_w);
    node_table_t nodes = '0;
    leaf_table_t leaves = leaf_table(scale);
    int terms = term_count(scale);
    longint pair_max = (longint'(1) << pair_w) - 1;
    int slot = 0;

    for (int level = 0; level <= tree_levels(terms); level++) begin
      for (int index = 0; index < level_count(terms, level); index++) begin
        int first = index << level;
        int last = ((index + 1) << level) < terms ? ((index + 1) << level) - 1 : terms - 1;
        int zero = 31;
        longint upper = 0;
        longint lower = 0;
        int width;

        for (int k = first; k <= last; k++)
          if (int'(leaves[k][9:5]) < zero) zero = int'(leaves[k][9:5]);
        for (int k = first; k <= last; k++)
          if (leaves[k][10] == leaves[first][10]) upper += pair_max << (int'(leaves[k][9:5]) - zero);
          else lower += pair_max << (int'(leaves[k][9:5]) - zero);

        if (lower == 0) width = bits_of(upper);
        else width = 1 + (bits_of(upper) > bits_of(lower - 1) ? bits_of(upper) : bits_of(lower - 1));
        if (width > sum_w - zero) width = sum_w - zero;

        nodes[slot] = {leaves[first][10], lower != 0, 7'(width), 5'(zero)};
        slot++;
      end
    end
    return nodes;
  endfunction

  // LATENCY
  function automatic int ls_read_latency(int layout);
    return 2 + layout;
  endfunction

  // Clocks from the first input beat of a step to the first sequencer beat.
  // The left border needs the incoming word of column 16 before it starts.
  function automatic int seq_start(int ppc);
    return 16 / ppc + 2;
  endfunction

  function automatic int vertical_latency();
    return 3 + MAX_LEVELS;
  endfunction

  function automatic int horizontal_latency();
    return 2 + MAX_LEVELS;
  endfunction

  function automatic int latency(int ppc, int layout);
    return seq_start(ppc) + 32 / ppc + ls_read_latency(layout) + 1 + vertical_latency() + 1
           + horizontal_latency();
  endfunction

endpackage
