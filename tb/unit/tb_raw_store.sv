// Raw store with its three row views compared with a row-delay model
module tb_raw_store #(
  parameter int PPC      = 2,
  parameter int COLS     = 960,
  parameter int LAYOUT   = 0,
  parameter int PORT_REG = LAYOUT
);
  import ltm_pkg::RAW_W;
  import tb_unit_pkg::*;

  // same late offset as the core
  localparam int LATE   = 7 + surround_pkg::latency(PPC, LAYOUT) + 5;
  localparam int BEAT_W = PPC * RAW_W;
  localparam int VIEW_W = PPC * 3 * RAW_W;
  localparam int ROWS   = 23;   // u1 .. u4, c1 .. c19

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                           rst;
  logic                           u_valid, u_sol, u_eol, u_row, u_first, u_last;
  logic [PPC-1:0][RAW_W-1:0]      u_data;
  logic                           ud_valid, ud_sol, ud_eol, ud_row, ud_first, ud_last;
  logic [PPC-1:0][2:0][RAW_W-1:0] ud_rows;
  logic                           c_valid, c_sol, c_eol, c_row, c_first, c_last;
  logic [PPC-1:0][RAW_W-1:0]      c_data;
  logic                           cd_valid, cd_sol, cd_eol, cd_row, cd_first, cd_last;
  logic [PPC-1:0][2:0][RAW_W-1:0] cd_rows;
  logic                           ld_valid, ld_sol, ld_eol, ld_row, ld_first, ld_last;
  logic [PPC-1:0][2:0][RAW_W-1:0] ld_rows;

  raw_store #(.PPC(PPC), .COLS(COLS), .LAYOUT(LAYOUT), .PORT_REG(PORT_REG), .LATE(LATE)) dut (.*);

  // SPLIT TAIL WRITE
  // With +split_tail=<row>, the first tail write of that row is forced to
  // another column for one clock. The store's own two-columns check must then
  // stop the run, which shows that the check counts as a failure.
  function automatic int split_request();
    int row = -1;
    void'($value$plusargs("split_tail=%d", row));
    return row;
  endfunction

  int split_row = split_request();
  bit split_done = 1'b0;
  logic [10:0] split_column;

  for (genvar r = 0; r < ROWS; r++) begin : g_split
    initial begin
      if (split_row == r) begin
        do @(negedge clk); while (!(dut.we[r] && dut.wa[r][10]));
        split_column = dut.wa[r] ^ 11'd1;
        $display("forcing row %0d to write column %0d instead of %0d", r, split_column, dut.wa[r]);
        force dut.wa[r] = split_column;
        split_done = 1'b1;
        @(negedge clk);
        release dut.wa[r];
      end
    end
  end

  // CHECK
  // Views are told apart by the first field of an expected line: 0 for the
  // defect window, 1 for the first color window, 2 for the late view. Each
  // view reads the file on its own handle and skips the other lines.
  int view_fd [3];
  string view_name [3] = '{"defect", "color", "late"};

  task automatic check_view(int view, logic [4:0] got_flags, logic [PPC-1:0][2:0][RAW_W-1:0] got);
    int fields, tag, step, col;
    logic [4:0] e_flags;
    logic [2:0] e_known;
    logic [VIEW_W-1:0] e_data;
    do begin
      fields = $fscanf(view_fd[view], "%d %d %d %h %h %h\n", tag, step, col, e_flags, e_known, e_data);
    end while (fields == 6 && tag != view);
    if (fields != 6) begin
      fail($sformatf("%s view beat without an expected line", view_name[view]));
      return;
    end
    check(got_flags == e_flags, $sformatf("%s view step %0d col %0d: flags sol,eol,row,first,last %05b expected %05b",
                                          view_name[view], step, col, got_flags, e_flags));
    for (int lane = 0; lane < PPC; lane++)
      for (int k = 0; k < 3; k++)
        if (e_known[k])
          check(got[lane][k] == e_data[(lane * 3 + k) * RAW_W +: RAW_W],
                $sformatf("%s view step %0d col %0d row %0d: got %03h expected %03h", view_name[view], step,
                          col + lane, k, got[lane][k], e_data[(lane * 3 + k) * RAW_W +: RAW_W]));
  endtask

  task automatic check_beats();
    if (ud_valid) check_view(0, {ud_sol, ud_eol, ud_row, ud_first, ud_last}, ud_rows);
    if (cd_valid) check_view(1, {cd_sol, cd_eol, cd_row, cd_first, cd_last}, cd_rows);
    if (ld_valid) check_view(2, {ld_sol, ld_eol, ld_row, ld_first, ld_last}, ld_rows);
  endtask

  // STIMULUS
  int stim_fd;
  int repeat_left;
  int fields;
  logic [31:0] count, s_rst, s_u_flags, s_c_flags;
  logic [BEAT_W-1:0] s_u_data, s_c_data;

  initial begin
    stim_fd = open_named("stim");
    for (int view = 0; view < 3; view++) view_fd[view] = open_named("expect");
    repeat_left = 0;
    rst = 1'b1;
    {u_valid, u_sol, u_eol, u_row, u_first, u_last, u_data} = '0;
    {c_valid, c_sol, c_eol, c_row, c_first, c_last, c_data} = '0;
    repeat (2) @(negedge clk);

    forever begin
      @(negedge clk);
      check_beats();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h %h %h\n", count, s_rst, s_u_flags, s_u_data, s_c_flags, s_c_data);
        if (fields != 6) begin
          if (!$feof(stim_fd)) begin
            $display("ERROR unparsed stimulus line");
            $fatal(1);
          end
          break;
        end
        repeat_left = int'(count);
      end
      repeat_left--;
      rst = s_rst[0];
      {u_valid, u_sol, u_eol, u_row, u_first, u_last} = s_u_flags[5:0];
      u_data = s_u_data;
      {c_valid, c_sol, c_eol, c_row, c_first, c_last} = s_c_flags[5:0];
      c_data = s_c_data;
    end

    u_valid = 1'b0;
    c_valid = 1'b0;
    repeat (LATE + 20) begin
      @(negedge clk);
      check_beats();
    end
    for (int view = 0; view < 3; view++) begin
      int tag, step, col;
      logic [31:0] flags, known;
      logic [VIEW_W-1:0] data;
      do fields = $fscanf(view_fd[view], "%d %d %d %h %h %h\n", tag, step, col, flags, known, data);
      while (fields == 6 && tag != view);
      if (fields == 6) fail($sformatf("%s view step %0d col %0d never came out", view_name[view], step, col));
    end
    if (split_row >= 0 && !split_done) fail($sformatf("row %0d never wrote a tail word to split", split_row));

    report();
    $finish;
  end

endmodule

// Read and write of one address in one clock, which the RAM leaves undefined
module tb_raw_store_collision #(
  parameter int ADDR_W = 10
) (
  input logic              clk,
  input logic              wr_en,
  input logic [ADDR_W-1:0] wr_addr,
  input logic              rd_en,
  input logic [ADDR_W-1:0] rd_addr
);
  always_ff @(posedge clk)
    if (wr_en && rd_en && wr_addr == rd_addr)
      tb_unit_pkg::fail($sformatf("%m: address %0d read and written in one clock", wr_addr));
endmodule

bind sdp_ram tb_raw_store_collision #(.ADDR_W(ADDR_W)) u_collision (.*);
