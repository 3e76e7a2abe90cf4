// Frame statistics feeding the frame key, means and keys against the bit-exact model
module tb_stats_key #(
  parameter int PPC       = 2,
  parameter int KEY_SHIFT = 3
);
  import ltm_pkg::*;
  import ltm_weights_pkg::NS;
  import tb_unit_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT
  logic                      rst;
  logic                      in_valid, in_sol, in_row, in_first;
  logic [PPC-1:0][LOG_W-1:0] in_log;
  logic                      close;
  logic [LOG_W-1:0]          mean;
  logic                      mean_valid, stats_busy;

  logic                      frame_start, lost;
  logic [15:0]               key_recip, default_log;
  logic [SUR_W-1:0]          lw, a_key;
  logic [NS-1:0][SUR_W-1:0]  beta;
  logic                      key_default, key_busy;

  frame_stats #(.PPC(PPC)) u_stats (
    .clk, .rst, .in_valid, .in_sol, .in_row, .in_first, .in_log, .close,
    .mean, .mean_valid, .busy (stats_busy)
  );

  frame_key #(.KEY_SHIFT(KEY_SHIFT)) u_key (
    .clk, .rst, .frame_start, .lost, .stats_mean (mean), .stats_valid (mean_valid),
    .key_recip, .default_log, .lw, .a_key, .beta, .key_default, .busy (key_busy)
  );

  // CHECK
  // Line types: 0 for a mean, 1 for a finished key.
  int expect_fd;
  int e_type, e_index;
  logic [31:0]           e_first, e_second, e_third;
  logic [NS*SUR_W-1:0]   e_data;
  logic                  busy_before = 1'b0;

  function automatic bit next_line(int kind);
    int fields;
    fields = $fscanf(expect_fd, "%d %d %h %h %h %h\n", e_type, e_index, e_first, e_second, e_third, e_data);
    if (fields != 6) begin
      fail($sformatf("%s without an expected line", kind == 0 ? "mean" : "key"));
      return 1'b0;
    end
    if (e_type != kind) begin
      fail($sformatf("event %0d: got a %s, expected a %s", e_index, kind == 0 ? "mean" : "key",
                     e_type == 0 ? "mean" : "key"));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_events();
    if (mean_valid && next_line(0))
      check(mean == LOG_W'(e_first), $sformatf("event %0d: mean %0d expected %0d", e_index, mean, e_first));

    if (busy_before && !key_busy && next_line(1)) begin
      check(lw == SUR_W'(e_first), $sformatf("event %0d: Lw %0d expected %0d", e_index, lw, e_first));
      check(a_key == SUR_W'(e_second), $sformatf("event %0d: A %0d expected %0d", e_index, a_key, e_second));
      check(key_default == e_third[0],
            $sformatf("event %0d: key_default %0d expected %0d", e_index, key_default, e_third[0]));
      for (int s = 0; s < NS; s++)
        check(beta[s] == e_data[s * SUR_W +: SUR_W],
              $sformatf("event %0d: beta[%0d] %0d expected %0d", e_index, s, beta[s], e_data[s * SUR_W +: SUR_W]));
    end
    busy_before = key_busy;
  endtask

  // STIMULUS
  int stim_fd;
  int repeat_left;
  int fields;
  logic [31:0] count, s_rst, s_flags, s_close, s_start, s_lost, s_recip, s_default;
  logic [PPC*LOG_W-1:0] s_log;

  initial begin
    stim_fd     = open_named("stim");
    expect_fd   = open_named("expect");
    repeat_left = 0;
    rst         = 1'b1;
    {in_valid, in_sol, in_row, in_first, close, frame_start, lost} = '0;
    {in_log, key_recip, default_log} = '0;
    repeat (2) @(negedge clk);

    forever begin
      @(negedge clk);
      check_events();

      if (repeat_left == 0) begin
        fields = $fscanf(stim_fd, "%d %h %h %h %h %h %h %h %h\n", count, s_rst, s_flags, s_log, s_close, s_start,
                         s_lost, s_recip, s_default);
        if (fields != 9) begin
          if (!$feof(stim_fd)) begin
            $display("ERROR unparsed stimulus line");
            $fatal(1);
          end
          break;
        end
        repeat_left = int'(count);
      end
      repeat_left--;
      rst         = s_rst[0];
      {in_valid, in_sol, in_row, in_first} = {s_flags[5], s_flags[4], s_flags[2], s_flags[1]};
      in_log      = s_log;
      close       = s_close[0];
      frame_start = s_start[0];
      lost        = s_lost[0];
      key_recip   = 16'(s_recip);
      default_log = 16'(s_default);
    end

    {in_valid, close, frame_start} = '0;
    repeat (600) begin
      @(negedge clk);
      check_events();
    end
    fields = $fscanf(expect_fd, "%d %d %h %h %h %h\n", e_type, e_index, e_first, e_second, e_third, e_data);
    if (fields == 6) fail($sformatf("event %0d never happened", e_index));

    report();
    $finish;
  end

endmodule
