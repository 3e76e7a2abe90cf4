// Shifting row store of the surround bank, in one of two block RAM layouts
module line_store #(
  parameter int COLS   = 960,
  parameter int LAYOUT = 0,   // 0: one RAM per row, 1: 1024 columns per row and two rows of the rest in one RAM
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

  end else begin : g_split

    if (COLS > 1280 || COL_W != 11) begin : g_bad_cols
      $error("line_store: layout 1 holds 1025 to 1280 columns");
    end
    if (ROWS % 2 != 0) begin : g_bad_rows
      $error("line_store: layout 1 needs an even number of rows");
    end

    // Columns 0 to 1023 of a row sit in its own RAM, and columns 1024 to
    // 1279 of two rows share one RAM of 256 words by 36 bits. Every RAM then
    // sees at most one read and one write a cycle without any rotation, and
    // a row's word comes from one of two places.
    localparam int PAIRS = ROWS / 2;

    // READ
    logic [ROWS-1:0][WIDTH-1:0]      low_q, low_q_reg;
    logic [PAIRS-1:0][2*WIDTH-1:0]   high_q, high_q_reg;
    logic                            rd_high_q;

    always_ff @(posedge clk) begin
      low_q_reg  <= low_q;
      high_q_reg <= high_q;
      rd_high_q  <= rd_col[10];
    end

    // Every row has its own copy of the select, kept apart in synthesis, so
    // that no select net spans the store.
    for (genvar row = 1; row <= ROWS; row++) begin : g_read
      logic high_copy;

      always_ff @(posedge clk) begin
        high_copy     <= rd_high_q;
        rd_data[row] <= high_copy ? high_q_reg[(row-1)/2][((row-1)%2)*WIDTH +: WIDTH] : low_q_reg[row-1];
      end
    end

    // WRITE
    // Row j takes the word that row j - 1 held at the same column.
    logic [ROWS-1:1][WIDTH-1:0] rd_data_q;
    logic [ROWS-1:0][WIDTH-1:0] word;

    always_ff @(posedge clk) rd_data_q <= rd_data[ROWS-1:1];

    always_comb begin
      word[0] = shift_in;
      for (int row = 2; row <= ROWS; row++)
        word[row-1] = copy_en && copy_row == ROW_W'(row) ? shift_in : rd_data_q[row-1];
    end

    // RAMS
    for (genvar row = 0; row < ROWS; row++) begin : g_low
      sdp_ram #(.WIDTH(WIDTH), .DEPTH(1024)) u_ram (
        .clk,
        .wr_en   (shift_en && !shift_col[10]),
        .wr_addr (shift_col[9:0]),
        .wr_data (word[row]),
        .rd_en,
        .rd_addr (rd_col[9:0]),
        .rd_data (low_q[row])
      );
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_high
      sdp_ram #(.WIDTH(2 * WIDTH), .DEPTH(256)) u_ram (
        .clk,
        .wr_en   (shift_en && shift_col[10]),
        .wr_addr (shift_col[7:0]),
        .wr_data ({word[2*pair+1], word[2*pair]}),
        .rd_en,
        .rd_addr (rd_col[7:0]),
        .rd_data (high_q[pair])
      );
    end

  end

endmodule
