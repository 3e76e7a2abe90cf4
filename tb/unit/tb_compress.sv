// Compression on edge and random operands against the bit-exact model, reciprocal included
module tb_compress #(
  parameter int PPC = 2
);
  import ltm_pkg::*;
  import tb_unit_pkg::*;

  localparam int RGB_W   = PPC * 3 * LIN_W;
  localparam int OUT_W   = PPC * 3 * DISP_W;
  localparam int RECIP_W = PPC * 22;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                              rst;
  logic [SUR_W-1:0]                  a_key;
  logic                              in_valid, in_sol, in_eol, in_row, in_first, in_last;
  logic [PPC-1:0][SUR_W-1:0]         in_v;
  logic [PPC-1:0][2:0][LIN_W-1:0]    in_rgb;
  logic                              out_valid, out_sol, out_eol, out_row, out_first, out_last;
  logic [PPC-1:0][2:0][DISP_W-1:0]   out_rgb;

  compress #(.PPC(PPC)) dut (.*);

  // RECIPROCAL PROBE
  // X1 and n are read inside the DUT where they enter the channel product,
  // three registers ahead of out_rgb. A change to that pipeline moves this probe.
  logic [PPC-1:0][16:0] x1_seen [3];
  logic [PPC-1:0][4:0]  n_seen  [3];

  for (genvar lane = 0; lane < PPC; lane++) begin : g_probe
    always_ff @(posedge clk) begin
      x1_seen[0][lane] <= dut.g_lane[lane].x1_final;
      n_seen[0][lane]  <= dut.g_lane[lane].n_pipe[5];
      for (int k = 1; k < 3; k++) begin
        x1_seen[k][lane] <= x1_seen[k-1][lane];
        n_seen[k][lane]  <= n_seen[k-1][lane];
      end
    end
  end

  // CHECK
  int expect_fd;
  int e_frame, e_index;
  logic [4:0]         e_flags;
  logic [RECIP_W-1:0] e_recip;
  logic [OUT_W-1:0]   e_data;

  task automatic check_beat();
    int fields;
    logic [4:0] got_flags;
    if (!out_valid) return;
    fields = $fscanf(expect_fd, "%d %d %h %h %h\n", e_frame, e_index, e_flags, e_recip, e_data);
    if (fields != 5) begin
      fail("output beat without an expected line");
      return;
    end
    got_flags = {out_sol, out_eol, out_row, out_first, out_last};
    check(got_flags == e_flags, $sformatf("frame %0d pixel %0d: flags %05b expected %05b",
                                          e_frame, e_index, got_flags, e_flags));
    if (!e_flags[2]) return;
    for (int lane = 0; lane < PPC; lane++) begin
      logic [21:0] recip;
      recip = e_recip[lane * 22 +: 22];
      check({n_seen[2][lane], x1_seen[2][lane]} == recip,
            $sformatf("frame %0d pixel %0d: reciprocal X1 %0d n %0d, expected X1 %0d n %0d", e_frame, e_index + lane,
                      x1_seen[2][lane], n_seen[2][lane], recip[16:0], recip[21:17]));
      for (int c = 2; c >= 0; c--) begin
        logic [DISP_W-1:0] want;
        want = e_data[(lane * 3 + c) * DISP_W +: DISP_W];
        check(out_rgb[lane][c] == want,
              $sformatf("frame %0d pixel %0d channel %s: got %0d expected %0d", e_frame, e_index + lane,
                        c == 2 ? "R" : (c == 1 ? "G" : "B"), out_rgb[lane][c], want));
      end
    end
  endtask

  // STIMULUS
  int stim_fd;
  int repeat_left;
  int fields;
  logic [31:0] count, s_rst, s_flags, s_key;
  logic [PPC*SUR_W-1:0] s_v;
  logic [RGB_W-1:0]     s_rgb;

  initial begin
    stim_fd     = open_named("stim");
    expect_fd   = open_named("expect");
    repeat_left = 0;
    rst         = 1'b1;
    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    {a_key, in_v, in_rgb} = '0;
    repeat (2) @(negedge clk);

    forever begin
      @(negedge clk);
      check_beat();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h %h %h\n", count, s_rst, s_flags, s_key, s_v, s_rgb);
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
      {in_valid, in_sol, in_eol, in_row, in_first, in_last} = s_flags[5:0];
      a_key  = SUR_W'(s_key);
      in_v   = s_v;
      in_rgb = s_rgb;
    end

    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    repeat (20) begin
      @(negedge clk);
      check_beat();
    end
    fields = $fscanf(expect_fd, "%d %d %h %h %h\n", e_frame, e_index, e_flags, e_recip, e_data);
    if (fields == 5) fail($sformatf("frame %0d pixel %0d never came out", e_frame, e_index));

    report();
    $finish;
  end

endmodule
