// Shifting row store of the surround bank, in one of two block RAM layouts
module line_store #(
  parameter int COLS   = 960,
  parameter int LAYOUT = 0,   // 0: one RAM per row, 1: four rows in five RAMs
  parameter int ROWS   = 32,
  parameter int WIDTH  = 18,
  localparam int COL_W = $clog2(COLS),
  localparam int ROW_W = $clog2(ROWS + 1)
) (
  input  logic                        clk,

  input  logic                        rd_en,
  input  logic [COL_W-1:0]            rd_col,
  output logic [ROWS:1][WIDTH-1:0]    rd_data,     // 2 + LAYOUT clocks after rd_col

  // A shift of column c moves every row of that column down one place and
  // must come exactly 3 + LAYOUT clocks after the read of column c, whose
  // words it writes back.
  input  logic                        shift_en,
  input  logic [COL_W-1:0]            shift_col,
  input  logic [WIDTH-1:0]            shift_in,    // new word of row 1
  input  logic                        copy_en,     // shift_in also replaces the word moving into copy_row
  input  logic [ROW_W-1:0]            copy_row
);

  if (LAYOUT == 0) begin : g_row_per_ram

    if (COLS > 1024) begin : g_bad_cols
      $error("line_store: layout 0 holds at most 1024 columns");
    end

    // ONE RAM PER ROW
    logic [ROWS-1:1][WIDTH-1:0] rd_data_q;

    always_ff @(posedge clk) rd_data_q <= rd_data[ROWS-1:1];

    for (genvar row = 1; row <= ROWS; row++) begin : g_row
      logic [WIDTH-1:0] ram_q, word;

      if (row == 1) begin : g_first
        assign word = shift_in;
      end else begin : g_next
        assign word = copy_en && copy_row == ROW_W'(row) ? shift_in : rd_data_q[row-1];
      end

      sdp_ram #(.WIDTH(WIDTH), .DEPTH(COLS)) u_ram (
        .clk,
        .wr_en   (shift_en),
        .wr_addr (shift_col),
        .wr_data (word),
        .rd_en,
        .rd_addr (rd_col),
        .rd_data (ram_q)
      );

      always_ff @(posedge clk) rd_data[row] <= ram_q;
    end

  end else begin : g_rotated

    if (COLS > 1280 || COL_W != 11) begin : g_bad_cols
      $error("line_store: layout 1 holds 1025 to 1280 columns");
    end
    if (ROWS % 4 != 0) begin : g_bad_rows
      $error("line_store: layout 1 needs a multiple of four rows");
    end

    // Row j of a group sits in RAM (j + b) mod 5 for column block b, at
    // address {j, column[7:0]}. Block b leaves RAM (b + 4) mod 5 free.
    // A shift writes row j - 1 of the same column into row j, which is
    // always RAM k - 1 into RAM k, or for j = 0 RAM k + 3 of the group
    // above, so the write side needs no rotation mux.
    localparam int GROUPS = ROWS / 4;

    // Block numbers are kept to four bits here, because int arithmetic on
    // them would be synthesized as a 32-bit modulo.
    function automatic logic [2:0] ram_row(logic [2:0] ram, logic [2:0] block);
      logic [3:0] sum;
      sum = {1'b0, ram} + 4'd5 - {1'b0, block};
      return sum >= 4'd5 ? 3'(sum - 4'd5) : 3'(sum);
    endfunction

    function automatic logic [2:0] row_ram(logic [2:0] row, logic [2:0] block);
      logic [3:0] sum;
      sum = {1'b0, row} + {1'b0, block};
      return sum >= 4'd5 ? 3'(sum - 4'd5) : 3'(sum);
    endfunction

    // READ ADDRESSES
    logic [4:0][9:0] rd_addr;
    logic [2:0]      rd_block_q [3];

    always_comb
      for (int ram = 0; ram < 5; ram++) rd_addr[ram] = {ram_row(3'(ram), rd_col[10:8])[1:0], rd_col[7:0]};

    always_ff @(posedge clk) begin
      rd_block_q[0] <= rd_col[10:8];
      rd_block_q[1] <= rd_block_q[0];
      rd_block_q[2] <= rd_block_q[1];
    end

    // SELECT COPIES
    // Every group has its own registered row and RAM choices, formed a clock
    // ahead, so that no select net spans the whole store. Synthesis keeps
    // registers named *_copy apart. The write choice comes from the read
    // side, because a shift of column c follows its read by exactly four
    // clocks.
    logic [GROUPS-1:0][3:0][2:0] pick_copy;   // RAM of each row for the read mux
    logic [GROUPS-1:0][4:0][2:0] row_copy;    // row of each RAM for the write

    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int j = 0; j < 4; j++)   pick_copy[group][j] <= row_ram(3'(j), rd_block_q[0]);
        for (int ram = 0; ram < 5; ram++) row_copy[group][ram] <= ram_row(3'(ram), rd_block_q[2]);
      end
    end

`ifndef SYNTHESIS
    logic [2:0] shift_block_expected;
    int         settle;

    initial settle = 0;

    always_ff @(posedge clk) begin
      shift_block_expected <= rd_block_q[2];
      if (settle < 8) settle <= settle + 1;
      if (settle == 8 && shift_en && shift_col[10:8] != shift_block_expected)
        $error("line_store: shift of block %0d does not follow its read by four clocks", shift_col[10:8]);
    end
`endif

    // WRITE CONTROL PER RAM INDEX
    logic [4:0][9:0] wr_addr_q;
    logic [4:0]      wr_en_q;
    logic [4:0][1:0] shift_row;

    always_comb
      for (int ram = 0; ram < 5; ram++) shift_row[ram] = ram_row(3'(ram), shift_col[10:8])[1:0];

    always_ff @(posedge clk) begin
      for (int ram = 0; ram < 5; ram++) begin
        wr_addr_q[ram] <= {shift_row[ram], shift_col[7:0]};
        wr_en_q[ram]   <= shift_en && ram_row(3'(ram), shift_col[10:8]) != 3'd4;
      end
    end

    // RAMS
    logic [GROUPS-1:0][4:0][WIDTH-1:0] ram_q, ram_q_reg;
    logic [GROUPS-1:0][4:0][WIDTH-1:0] moved [2];   // read words aligned to the shift

    always_ff @(posedge clk) begin
      ram_q_reg <= ram_q;
      moved[0]  <= ram_q_reg;
      moved[1]  <= moved[0];
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [4:0][WIDTH-1:0] wr_word;
      logic [4:0]            take_in;

      for (genvar ram = 0; ram < 5; ram++) begin : g_ram
        localparam int LEFT  = (ram + 4) % 5;
        localparam int ABOVE = (ram + 3) % 5;

        // shift_in lands in row 1 and in the copy row
        always_comb begin
          if (group == 0) take_in[ram] = row_copy[group][ram] == 3'd0;
          else take_in[ram] = 1'b0;
          if (copy_en && copy_row == ROW_W'(4 * group + 1) + ROW_W'(row_copy[group][ram][1:0])) take_in[ram] = 1'b1;
        end

        always_ff @(posedge clk) begin
          if (take_in[ram]) wr_word[ram] <= shift_in;
          else if (row_copy[group][ram] == 3'd0) wr_word[ram] <= moved[1][group > 0 ? group - 1 : 0][ABOVE];
          else wr_word[ram] <= moved[1][group][LEFT];
        end

        sdp_ram #(.WIDTH(WIDTH), .DEPTH(1024)) u_ram (
          .clk,
          .wr_en   (wr_en_q[ram]),
          .wr_addr (wr_addr_q[ram]),
          .wr_data (wr_word[ram]),
          .rd_en,
          .rd_addr (rd_addr[ram]),
          .rd_data (ram_q[group][ram])
        );
      end

      // READ MUX
      for (genvar j = 0; j < 4; j++) begin : g_read
        always_ff @(posedge clk) rd_data[4 * group + 1 + j] <= ram_q_reg[group][pick_copy[group][j]];
      end
    end

  end

endmodule
