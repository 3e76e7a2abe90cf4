// Line store driven port by port and compared with a row-delay model
module tb_line_store #(
  parameter int COLS   = 960,
  parameter int LAYOUT = 0
);
  import tb_unit_pkg::*;

  localparam int ROWS   = 32;
  localparam int WIDTH  = 18;
  localparam int COL_W  = $clog2(COLS);
  localparam int ROW_W  = $clog2(ROWS + 1);
  localparam int RD_LAT = 2 + LAYOUT;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                     rd_en = 1'b0;
  logic [COL_W-1:0]         rd_col = '0;
  logic [ROWS:1][WIDTH-1:0] rd_data;
  logic                     shift_en = 1'b0;
  logic [COL_W-1:0]         shift_col = '0;
  logic [WIDTH-1:0]         shift_in = '0;
  logic                     copy_en = 1'b0;
  logic [ROW_W-1:0]         copy_row = '0;

  line_store #(.COLS(COLS), .LAYOUT(LAYOUT), .ROWS(ROWS), .WIDTH(WIDTH)) dut (
    .clk, .rd_en, .rd_col, .rd_data, .shift_en, .shift_col, .shift_in, .copy_en, .copy_row
  );

  // READS IN FLIGHT
  // Entry RD_LAT - 1 is the read whose words are on rd_data.
  logic [RD_LAT-1:0] read_valid = '0;
  logic [COL_W-1:0]  read_col [RD_LAT];

  always_ff @(posedge clk) begin
    read_valid  <= {read_valid[RD_LAT-2:0], rd_en};
    read_col[0] <= rd_col;
    for (int k = 1; k < RD_LAT; k++) read_col[k] <= read_col[k-1];
  end

  // CHECK
  int expect_fd;
  int e_step, e_col;
  logic [ROWS-1:0]       e_known;
  logic [ROWS*WIDTH-1:0] e_data;

  function automatic int next_expected();
    return $fscanf(expect_fd, "%d %d %h %h\n", e_step, e_col, e_known, e_data);
  endfunction

  task automatic check_read();
    if (!read_valid[RD_LAT-1]) return;
    if (next_expected() != 4) begin
      fail($sformatf("read of column %0d has no expected line", read_col[RD_LAT-1]));
      return;
    end
    if (e_col != int'(read_col[RD_LAT-1]))
      fail($sformatf("step %0d: read order differs, column %0d against %0d",
                     e_step, read_col[RD_LAT-1], e_col));
    for (int j = 1; j <= ROWS; j++)
      if (e_known[j-1])
        check(rd_data[j] == e_data[(j-1)*WIDTH +: WIDTH],
              $sformatf("step %0d col %0d row %0d: got %05h expected %05h",
                        e_step, e_col, j, rd_data[j], e_data[(j-1)*WIDTH +: WIDTH]));
  endtask

  // STIMULUS
  int stim_fd;
  int fields;
  int clocks;
  logic [31:0] count, s_rd_en, s_rd_col, s_shift_en, s_shift_col, s_shift_in, s_copy_en, s_copy_row;

  initial begin
    stim_fd   = open_named("stim");
    expect_fd = open_named("expect");
    clocks    = 0;

    repeat (4) @(negedge clk);

    forever begin
      fields = $fscanf(stim_fd, "%d %h %h %h %h %h %h %h\n",
                       count, s_rd_en, s_rd_col, s_shift_en, s_shift_col, s_shift_in, s_copy_en, s_copy_row);
      if (fields != 8) begin
        if (!$feof(stim_fd)) begin
          $display("ERROR unparsed stimulus line after %0d clocks", clocks);
          $fatal(1);
        end
        break;
      end

      repeat (int'(count)) begin
        rd_en     = s_rd_en[0];
        rd_col    = COL_W'(s_rd_col);
        shift_en  = s_shift_en[0];
        shift_col = COL_W'(s_shift_col);
        shift_in  = WIDTH'(s_shift_in);
        copy_en   = s_copy_en[0];
        copy_row  = ROW_W'(s_copy_row);
        @(negedge clk);
        check_read();
        clocks++;
      end
    end

    // drain the reads in flight
    rd_en    = 1'b0;
    shift_en = 1'b0;
    repeat (RD_LAT + 2) begin
      @(negedge clk);
      check_read();
    end
    if (next_expected() == 4) fail($sformatf("expected read of step %0d col %0d never happened", e_step, e_col));

    report();
    $finish;
  end

endmodule
