// Gamma table, every code in every lane and channel against the model table
module tb_gamma_lut #(
  parameter int PPC = 2
);
  import ltm_pkg::DISP_W;
  import tb_unit_pkg::*;

  localparam int IN_W  = PPC * 3 * DISP_W;
  localparam int OUT_W = PPC * 3 * 8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                              rst;
  logic                              in_valid, in_sol, in_eol, in_row, in_first, in_last;
  logic [PPC-1:0][2:0][DISP_W-1:0]   in_rgb;
  logic                              out_valid, out_sol, out_eol, out_row, out_first, out_last;
  logic [PPC-1:0][2:0][7:0]          out_rgb;

  gamma_lut #(.PPC(PPC)) dut (.*);

  // CHECK
  int expect_fd;
  int e_frame, e_index;
  logic [4:0]       e_flags;
  logic [OUT_W-1:0] e_data;

  task automatic check_beat();
    int fields;
    logic [4:0] got_flags;
    if (!out_valid) return;
    fields = $fscanf(expect_fd, "%d %d %h %h\n", e_frame, e_index, e_flags, e_data);
    if (fields != 4) begin
      fail("output beat without an expected line");
      return;
    end
    got_flags = {out_sol, out_eol, out_row, out_first, out_last};
    check(got_flags == e_flags, $sformatf("frame %0d pixel %0d: flags %05b expected %05b",
                                          e_frame, e_index, got_flags, e_flags));
    if (!e_flags[2]) return;
    for (int lane = 0; lane < PPC; lane++)
      for (int c = 2; c >= 0; c--)
        check(out_rgb[lane][c] == e_data[(lane * 3 + c) * 8 +: 8],
              $sformatf("frame %0d pixel %0d channel %s: got %0d expected %0d", e_frame, e_index + lane,
                        c == 2 ? "R" : (c == 1 ? "G" : "B"), out_rgb[lane][c], e_data[(lane * 3 + c) * 8 +: 8]));
  endtask

  // STIMULUS
  int stim_fd;
  int repeat_left;
  int fields;
  logic [31:0] count, s_rst, s_flags;
  logic [IN_W-1:0] s_data;

  initial begin
    stim_fd     = open_named("stim");
    expect_fd   = open_named("expect");
    repeat_left = 0;
    rst         = 1'b1;
    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    in_rgb = '0;
    repeat (2) @(negedge clk);

    forever begin
      @(negedge clk);
      check_beat();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h\n", count, s_rst, s_flags, s_data);
        if (fields != 4) begin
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
      {in_valid, in_sol, in_eol, in_row, in_first, in_last} = s_flags[5:0];
      in_rgb = s_data;
    end

    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    repeat (20) begin
      @(negedge clk);
      check_beat();
    end
    fields = $fscanf(expect_fd, "%d %d %h %h\n", e_frame, e_index, e_flags, e_data);
    if (fields == 4) fail($sformatf("frame %0d pixel %0d never came out", e_frame, e_index));

    report();
    $finish;
  end

endmodule
