// Scale selection on random and boundary surrounds against the bit-exact model
module tb_scale_select #(
  parameter int PPC = 2
);
  import ltm_pkg::SUR_W;
  import ltm_weights_pkg::NS;
  import tb_unit_pkg::*;

  localparam int IN_W  = PPC * NS * SUR_W;
  localparam int OUT_W = PPC * (SUR_W + 4);

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                              rst;
  logic [3:0]                        eps_mant, eps_shift;
  logic [NS-1:0][SUR_W-1:0]          beta;
  logic                              first_next;
  logic                              in_valid, in_sol, in_eol, in_row, in_first, in_last;
  logic [PPC-1:0][NS-1:0][SUR_W-1:0] in_s;
  logic                              out_valid, out_sol, out_eol, out_row, out_first, out_last;
  logic [PPC-1:0][SUR_W-1:0]         out_v;
  logic [PPC-1:0][3:0]               out_sel;

  scale_select #(.PPC(PPC)) dut (.*);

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
    for (int lane = 0; lane < PPC; lane++) begin
      logic [SUR_W+3:0] want;
      want = e_data[lane * (SUR_W + 4) +: SUR_W + 4];
      check({out_sel[lane], out_v[lane]} == want,
            $sformatf("frame %0d pixel %0d: got scale %0d V %0d, expected scale %0d V %0d",
                      e_frame, e_index + lane, out_sel[lane], out_v[lane], want[SUR_W+3:SUR_W], want[SUR_W-1:0]));
    end
  endtask

  // STIMULUS
  // Each stimulus line reaches the unit one clock after it is read, so that
  // first_next can be driven from the beat that follows.
  int stim_fd;
  int repeat_left;
  int fields;
  logic [31:0] count, s_rst, s_flags, s_eps;
  logic [NS*SUR_W-1:0] s_beta;
  logic [IN_W-1:0]     s_data;
  logic [31:0]         held_rst   = 32'd1;
  logic [31:0]         held_flags = '0;
  logic [31:0]         held_eps   = '0;
  logic [NS*SUR_W-1:0] held_beta  = '0;
  logic [IN_W-1:0]     held_data  = '0;

  initial begin
    stim_fd     = open_named("stim");
    expect_fd   = open_named("expect");
    repeat_left = 0;
    rst         = 1'b1;
    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    {eps_mant, eps_shift, beta, in_s} = '0;
    first_next  = 1'b0;
    repeat (2) @(negedge clk);

    forever begin
      @(negedge clk);
      check_beat();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h %h %h\n", count, s_rst, s_flags, s_eps, s_beta, s_data);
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
      rst = held_rst[0];
      {in_valid, in_sol, in_eol, in_row, in_first, in_last} = held_flags[5:0];
      {eps_shift, eps_mant} = held_eps[7:0];
      beta = held_beta;
      in_s = held_data;
      first_next = s_flags[5] && s_flags[4] && s_flags[2] && s_flags[1];
      {held_rst, held_flags, held_eps, held_beta, held_data} = {s_rst, s_flags, s_eps, s_beta, s_data};
    end

    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    first_next = 1'b0;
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
