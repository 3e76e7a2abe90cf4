// Line store wired as a shifting row store and compared with a row-delay model
module tb_line_store #(
  parameter int COLS   = 960,
  parameter int LAYOUT = 0
);
  import tb_unit_pkg::*;

  localparam int ROWS    = 32;
  localparam int WIDTH   = 18;
  localparam int COL_W   = $clog2(COLS);
  localparam int RD_LAT  = 2 + LAYOUT;
  localparam int MAX_LAG = 3;
  localparam int DEPTH   = RD_LAT + MAX_LAG;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                     rd_en, wr_en;
  logic [COL_W-1:0]         rd_col, wr_col;
  logic [ROWS:1][WIDTH-1:0] rd_data, wr_data;

  line_store #(.COLS(COLS), .LAYOUT(LAYOUT), .ROWS(ROWS), .WIDTH(WIDTH)) dut (
    .clk, .rd_en, .rd_col, .rd_data, .wr_en, .wr_col, .wr_data
  );

  // READ HISTORY
  // Entry k holds the read request of k + 1 clocks ago, so entry RD_LAT - 1
  // lines up with rd_data.
  typedef struct packed {
    logic             valid;
    logic [COL_W-1:0] col;
    logic [WIDTH-1:0] word;
  } request_t;

  request_t                 request;
  request_t                 history [DEPTH];
  logic [ROWS:1][WIDTH-1:0] data_history [1:MAX_LAG];
  int                       lag;

  always_ff @(posedge clk) begin
    history[0] <= request;
    for (int k = 1; k < DEPTH; k++) history[k] <= history[k-1];
    data_history[1] <= rd_data;
    for (int k = 2; k <= MAX_LAG; k++) data_history[k] <= data_history[k-1];
  end

  assign rd_en  = request.valid;
  assign rd_col = request.col;

  // SHIFT WRITE
  // Row j is written with the word read from row j - 1, lag clocks after it
  // left the RAM. Row 1 takes the incoming word.
  always_comb begin
    request_t source;
    logic [ROWS:1][WIDTH-1:0] above;
    source = history[RD_LAT - 1 + lag];
    above  = (lag == 0) ? rd_data : data_history[lag];
    wr_en  = source.valid;
    wr_col = source.col;
    wr_data[1] = source.word;
    for (int j = 2; j <= ROWS; j++) wr_data[j] = above[j-1];
  end

  // CHECK
  int expect_fd;
  int e_step, e_col, e_known;
  logic [ROWS*WIDTH-1:0] e_data;

  task automatic check_read();
    int fields;
    if (!history[RD_LAT-1].valid) return;
    fields = $fscanf(expect_fd, "%d %d %d %h\n", e_step, e_col, e_known, e_data);
    if (fields != 4) begin
      fail($sformatf("read of column %0d has no expected line", history[RD_LAT-1].col));
      return;
    end
    if (e_col != int'(history[RD_LAT-1].col))
      fail($sformatf("step %0d: read order differs, column %0d against %0d",
                     e_step, history[RD_LAT-1].col, e_col));
    for (int j = 1; j <= e_known; j++)
      check(rd_data[j] == e_data[(j-1)*WIDTH +: WIDTH],
            $sformatf("step %0d col %0d row %0d: got %05h expected %05h",
                      e_step, e_col, j, rd_data[j], e_data[(j-1)*WIDTH +: WIDTH]));
  endtask

  // STIMULUS
  int stim_fd;
  int repeat_left;
  int fields;
  int beat_count;
  logic [31:0] count, s_valid, s_col, s_word, s_lag;

  initial begin
    stim_fd     = open_named("stim");
    expect_fd   = open_named("expect");
    request     = '0;
    lag         = 0;
    repeat_left = 0;
    beat_count  = 0;

    // empty the read history before the first check
    repeat (DEPTH + 1) @(negedge clk);

    forever begin
      @(negedge clk);
      check_read();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h %h\n", count, s_valid, s_col, s_word, s_lag);
        if (fields != 5) begin
          if (!$feof(stim_fd)) begin
            $display("ERROR unparsed stimulus line after %0d beats", beat_count);
            $fatal(1);
          end
          break;
        end
        repeat_left = int'(count);
      end
      repeat_left--;
      request = '{valid: s_valid[0], col: COL_W'(s_col), word: WIDTH'(s_word)};
      if (s_valid[0]) begin
        lag = int'(s_lag);
        beat_count++;
      end
    end

    // drain the reads in flight
    request = '0;
    repeat (DEPTH + 2) begin
      @(negedge clk);
      check_read();
    end
    fields = $fscanf(expect_fd, "%d %d %d %h\n", e_step, e_col, e_known, e_data);
    if (fields == 4) fail($sformatf("expected read of step %0d col %0d never happened", e_step, e_col));

    report();
    $finish;
  end

endmodule
