// Surround bank on short frames, every output beat against the bit-exact model
module tb_surround_bank #(
  parameter int PPC    = 2,
  parameter int COLS   = 960,
  parameter int LAYOUT = 0
);
  import ltm_pkg::*;
  import ltm_weights_pkg::NS;
  import tb_unit_pkg::*;

  localparam int IN_W  = PPC * LIN_W;
  localparam int OUT_W = PPC * NS * SUR_W;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                              rst;
  logic [11:0]                       h_active;
  logic                              in_valid, in_sol, in_eol, in_row, in_first, in_last;
  logic [PPC-1:0][LIN_W-1:0]         in_l;
  logic                              out_valid, out_sol, out_eol, out_row, out_first, out_last;
  logic [PPC-1:0][NS-1:0][SUR_W-1:0] out_s;
  logic                              out_first_next;

  surround_bank #(.PPC(PPC), .COLS(COLS), .LAYOUT(LAYOUT)) dut (.*);

  // EARLY ROW 0 FLAG
  // out_first_next must announce exactly the beats that open row 0.
  logic first_announced = 1'b0;

  always_ff @(posedge clk) begin
    first_announced <= out_first_next;
    if (first_announced || (out_valid && out_sol && out_row && out_first))
      check(first_announced == (out_valid && out_sol && out_row && out_first),
            $sformatf("out_first_next %0b one clock before a beat with valid, sol, row, first %0b%0b%0b%0b",
                      first_announced, out_valid, out_sol, out_row, out_first));
  end

  // LATENCY
  // Every output step must leave exactly LATENCY clocks after its input step.
  longint cycle = 0;
  longint sol_times [$];
  bit     started = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (started && in_valid && in_sol) sol_times.push_back(cycle);
    if (started && out_valid && out_sol) begin
      if (sol_times.size() == 0) fail($sformatf("output step at clock %0d without an input step", cycle));
      else check(cycle - sol_times.pop_front() == longint'(dut.LATENCY),
                 $sformatf("output step at clock %0d: latency differs from LATENCY = %0d", cycle, dut.LATENCY));
    end
  end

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
      for (int s = 0; s < NS; s++) begin
        logic [SUR_W-1:0] want;
        want = e_data[(lane * NS + s) * SUR_W +: SUR_W];
        check(out_s[lane][s] == want,
              $sformatf("frame %0d row %0d col %0d scale %0d: got %0d expected %0d",
                        e_frame, e_row, e_col + lane, s, out_s[lane][s], want));
      end
  endtask

  // STIMULUS
  int stim_fd;
  int repeat_left;
  int fields;
  logic [31:0] count, s_rst, s_h_active, s_flags;
  logic [IN_W-1:0] s_data;

  initial begin
    stim_fd     = open_named("stim");
    expect_fd   = open_named("expect");
    repeat_left = 0;
    rst         = 1'b1;
    h_active    = 12'd64;
    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    in_l        = '0;

    // the reset may not see an edge at time zero, so hold it for a clock first
    repeat (2) @(negedge clk);
    started = 1'b1;

    forever begin
      @(negedge clk);
      check_beat();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h %h\n", count, s_rst, s_h_active, s_flags, s_data);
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
      h_active = 12'(s_h_active);
      {in_valid, in_sol, in_eol, in_row, in_first, in_last} = {s_flags[5], s_flags[4:0]};
      in_l     = s_data;
    end

    {in_valid, in_sol, in_eol, in_row, in_first, in_last} = '0;
    repeat (dut.LATENCY + 8) begin
      @(negedge clk);
      check_beat();
    end
    fields = $fscanf(expect_fd, "%d %d %d %h %h\n", e_frame, e_row, e_col, e_flags, e_data);
    if (fields == 5) fail($sformatf("frame %0d row %0d col %0d: expected beat never came out", e_frame, e_row, e_col));

    report();
    $finish;
  end

endmodule
