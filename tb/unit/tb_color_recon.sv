// Color reconstruction on short frames with borders and flush against the bit-exact model
module tb_color_recon #(
  parameter int PPC = 2
);
  import ltm_pkg::*;
  import tb_unit_pkg::*;

  localparam int IN_W  = PPC * 3 * RAW_W;
  localparam int OUT_W = PPC * 3 * LIN_W;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                           rst;
  settings_t                      settings;
  logic                           in_valid, in_sol, in_eol, in_first, in_last;
  logic [PPC-1:0][2:0][RAW_W-1:0] in_rows;
  logic                           out_valid, out_sol, out_eol, out_row, out_first, out_last;
  logic [PPC-1:0][2:0][LIN_W-1:0] out_rgb;
  longint                         cycle = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  color_recon #(.PPC(PPC)) dut (.*);

  // CHECK
  int expect_fd;
  int e_frame, e_row, e_col;
  logic [4:0]       e_flags;
  logic [OUT_W-1:0] e_data;

  task automatic check_beat();
    int fields;
    logic [4:0] got_flags;
    if (!out_valid) return;
    fields = $fscanf(expect_fd, "%d %d %d %h %h\n", e_frame, e_row, e_col, e_flags, e_data);
    if (fields != 5) begin
      fail($sformatf("output beat at clock %0d has no expected line", cycle));
      return;
    end
    got_flags = {out_sol, out_eol, out_row, out_first, out_last};
    check(got_flags == e_flags,
          $sformatf("frame %0d row %0d col %0d: flags sol,eol,row,first,last %05b expected %05b",
                    e_frame, e_row, e_col, got_flags, e_flags));
    if (!e_flags[2]) return;
    for (int lane = 0; lane < PPC; lane++)
      for (int c = 2; c >= 0; c--)
        check(out_rgb[lane][c] == e_data[(lane * 3 + c) * LIN_W +: LIN_W],
              $sformatf("frame %0d row %0d col %0d channel %s: got %0d expected %0d", e_frame, e_row, e_col + lane,
                        c == 2 ? "R" : (c == 1 ? "G" : "B"), out_rgb[lane][c], e_data[(lane * 3 + c) * LIN_W +: LIN_W]));
  endtask

  // STIMULUS
  int stim_fd;
  int repeat_left;
  int fields;
  logic [31:0] count, s_rst, s_flags;
  settings_t   s_settings;
  logic [IN_W-1:0] s_data;

  initial begin
    stim_fd     = open_named("stim");
    expect_fd   = open_named("expect");
    repeat_left = 0;
    rst         = 1'b1;
    settings    = SETTINGS_DEFAULT;
    {in_valid, in_sol, in_eol, in_first, in_last} = '0;
    in_rows     = '0;

    // the reset may not see an edge at time zero, so hold it for a clock first
    repeat (2) @(negedge clk);

    forever begin
      @(negedge clk);
      check_beat();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h %h\n", count, s_rst, s_flags, s_settings, s_data);
        if (fields != 5) begin
          if (!$feof(stim_fd)) begin
            $display("ERROR unparsed stimulus line at clock %0d", cycle);
            $fatal(1);
          end
          break;
        end
        repeat_left = int'(count);
      end
      repeat_left--;
      rst      = s_rst[0];
      settings = s_settings;
      {in_valid, in_sol, in_eol, in_first, in_last} = {s_flags[5:3], s_flags[1:0]};
      in_rows  = s_data;
    end

    {in_valid, in_sol, in_eol, in_first, in_last} = '0;
    repeat (40) begin
      @(negedge clk);
      check_beat();
    end
    fields = $fscanf(expect_fd, "%d %d %d %h %h\n", e_frame, e_row, e_col, e_flags, e_data);
    if (fields == 5) fail($sformatf("frame %0d row %0d col %0d: expected beat never came out", e_frame, e_row, e_col));

    report();
    $finish;
  end

endmodule
