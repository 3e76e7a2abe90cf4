// Receive FIFO between unrelated clocks with each side's reset swept across the other side's clock
`timescale 1ps/1ps
/* verilator lint_off INITIALDLY */
module tb_async_fifo;
  import tb_unit_pkg::*;

  localparam int WIDTH      = 32;
  localparam int DEPTH_LOG2 = 4;

  // WRITER PATTERN
  localparam int LINE_WORDS   = 40;
  localparam int WORD_CLOCKS  = 3;
  localparam int BLANK_CLOCKS = 60;

  // BOUNDS
  localparam int DELIVER_CLOCKS = 16;     // read clocks from a take to its read
  localparam int OPEN_CLOCKS    = 24;     // write clocks from the read side's return to open writes
  localparam int RESUME_WORDS   = 12;     // words read after a release before the next reset
  localparam int RESUME_LIMIT   = 4000;   // write clocks allowed for them

  // DUT
  logic                wr_clk = 1'b0;
  logic                wr_rst;
  logic                wr_en;
  logic [WIDTH-1:0]    wr_data;
  logic                wr_ready;
  logic                wr_open;
  logic [DEPTH_LOG2:0] wr_level;
  logic                rd_clk = 1'b0;
  logic                rd_rst;
  logic                rd_en;
  logic                rd_valid;
  logic [WIDTH-1:0]    rd_data;
  logic [DEPTH_LOG2:0] rd_level;
  logic                rd_resync;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // CLOCKS
  // Clock edges fall on even picoseconds and reset assertions on odd ones,
  // so that no assertion shares a time step with an edge of either clock.
  real wr_period;
  real rd_period;
  real rd_phase;
  bit  clocks_set = 1'b0;

  function automatic time even(real at);
    time whole;
    whole = time'(at);
    return whole - whole % 2;
  endfunction

  function automatic time odd_delay(real offset);
    time delay;
    delay = time'(offset);
    if (($time + delay) % 2 == 0) delay++;
    return delay;
  endfunction

  initial begin
    real next;
    wait (clocks_set);
    next = wr_period / 2.0;
    forever begin
      #(even(next) - $time);
      wr_clk = ~wr_clk;
      next += wr_period / 2.0;
    end
  end

  initial begin
    real next;
    wait (clocks_set);
    next = rd_phase + rd_period / 2.0;
    forever begin
      #(even(next) - $time);
      rd_clk = ~rd_clk;
      next += rd_period / 2.0;
    end
  end

  // OUTPUT CHANGES
  // Each side's outputs may change only at its own clock edge or reset
  // assertion, because a change between edges can reach the pointer flops
  // inside their setup window. An output settles in the deltas after the
  // edge, within the same time step, so a change is judged by its time.
  time wr_edge = 0;
  time wr_assert = 0;
  time rd_edge = 0;
  time rd_assert = 0;
  int  changes = 0;
  int  between_edges = 0;

  always @(posedge wr_clk) wr_edge = $time;
  always @(posedge wr_rst) wr_assert = $time;
  always @(posedge rd_clk) rd_edge = $time;
  always @(posedge rd_rst) rd_assert = $time;

  always @(wr_ready, wr_open, wr_level) begin
    changes++;
    if ($time != wr_edge && $time != wr_assert) begin
      between_edges++;
      fail($sformatf("%0t ps: write side changed between wr_clk edges, wr_ready %b wr_open %b wr_level %0d, %0t ps after the edge",
                     $time, wr_ready, wr_open, wr_level, $time - wr_edge));
    end
  end

  always @(rd_valid, rd_data, rd_level, rd_resync) begin
    changes++;
    if ($time != rd_edge && $time != rd_assert) begin
      between_edges++;
      fail($sformatf("%0t ps: read side changed between rd_clk edges, rd_valid %b rd_resync %b rd_level %0d, %0t ps after the edge",
                     $time, rd_valid, rd_resync, rd_level, $time - rd_edge));
    end
  end

  // RETURN OF BOTH SIDES
  // Words taken from the read side's return on are owed to the reader.
  // Those taken earlier, or still unread at a reset, may be dropped.
  typedef struct {
    int unsigned number;
    time         taken;
    bit          owed;
    bit          reported;
  } entry_t;

  entry_t pending [$];
  bit     up = 1'b0;
  time    up_time;

  always @(posedge wr_rst or posedge rd_rst) begin
    up = 1'b0;
    foreach (pending[i]) pending[i].owed = 1'b0;
  end

  always @(negedge rd_resync) begin
    if (!wr_rst && !rd_rst && !up) begin
      up = 1'b1;
      up_time = $time;
    end
  end

  // WRITER
  // An entry every third write clock in a line, as the receiver writes, and
  // the next word of the sequence is offered until it is taken.
  int unsigned next_number = 1;
  int          slot = 0;
  int          blocked = 0;

  always @(posedge wr_clk) begin
    if (wr_en && wr_ready) begin
      pending.push_back('{next_number, $time, up, 1'b0});
      next_number++;
    end else if (wr_en && up && real'($time - up_time) > OPEN_CLOCKS * wr_period) begin
      blocked++;
      fail($sformatf("%0t ps: write of word %0d refused %0.0f ps after the read side returned, wr_open %b wr_level %0d",
                     $time, next_number, real'($time - up_time), wr_open, wr_level));
    end
    slot = (slot + 1) % (LINE_WORDS * WORD_CLOCKS + BLANK_CLOCKS);
    wr_en   <= slot < LINE_WORDS * WORD_CLOCKS && slot % WORD_CLOCKS == 0;
    wr_data <= WIDTH'(next_number);
  end

  // READER
  // Every valid word is taken, and its number must be the next unread one or
  // a later one that skips only words that may be dropped.
  int words = 0;
  int owed_read = 0;
  int lost = 0;
  int stale = 0;
  int late = 0;

  always @(posedge rd_clk) begin
    longint index;
    if (rd_en && rd_valid) begin
      index = pending.size() == 0 ? -1 : longint'(rd_data) - longint'(pending[0].number);
      if (index < 0 || index >= pending.size()) begin
        stale++;
        fail($sformatf("%0t ps: read word %0d, which is not an unread word (next unread %0d, last written %0d)",
                       $time, rd_data, pending.size() == 0 ? next_number : pending[0].number, next_number - 1));
      end else begin
        repeat (int'(index)) begin
          if (pending[0].owed && !pending[0].reported) begin
            lost++;
            fail($sformatf("%0t ps: word %0d lost, word %0d read in its place", $time, pending[0].number, rd_data));
          end
          void'(pending.pop_front());
        end
        words++;
        if (pending[0].owed) owed_read++;
        void'(pending.pop_front());
      end
    end

    foreach (pending[i]) begin
      if (pending[i].owed && !pending[i].reported && real'($time - pending[i].taken) > DELIVER_CLOCKS * rd_period) begin
        late++;
        pending[i].reported = 1'b1;
        fail($sformatf("%0t ps: word %0d not read %0d read clocks after it was written", $time, pending[i].number,
                       DELIVER_CLOCKS));
      end
    end
  end

  // SEQUENCER
  int resets = 0;
  int not_resumed = 0;

  task automatic release_both();
    repeat (8) @(posedge rd_clk);
    rd_rst <= 1'b0;
    repeat (8) @(posedge wr_clk);
    wr_rst <= 1'b0;
  endtask

  // Owed words must keep arriving after a release. A FIFO that does not
  // resume is reset on both sides, so that the sweep can go on.
  task automatic resume();
    int mark, clocks;
    mark = owed_read;
    clocks = 0;
    while (owed_read < mark + RESUME_WORDS && clocks < RESUME_LIMIT) begin
      @(posedge wr_clk);
      clocks++;
    end
    if (owed_read < mark + RESUME_WORDS) begin
      not_resumed++;
      fail($sformatf("%0t ps: %0d words read in %0d write clocks after reset %0d, wr_ready %b wr_open %b wr_level %0d rd_resync %b",
                     $time, owed_read - mark, RESUME_LIMIT, resets, wr_ready, wr_open, wr_level, rd_resync));
      @(posedge wr_clk);
      #(odd_delay(wr_period / 2.0));
      wr_rst = 1'b1;
      rd_rst = 1'b1;
      release_both();
    end
  endtask

  initial begin
    int stim_fd, expect_fd, fields, side, wait_clocks, hold, expected, violations;
    real offset;
    string word, verdict;

    stim_fd   = open_named("stim");
    expect_fd = open_named("expect");
    fields = $fscanf(stim_fd, "%s %f %f %f\n", word, wr_period, rd_period, rd_phase);
    if (fields != 4 || word != "clocks") begin
      $display("ERROR stimulus does not begin with the clocks");
      $fatal(1);
    end

    wr_rst  = 1'b1;
    rd_rst  = 1'b1;
    wr_en   = 1'b0;
    wr_data = '0;
    rd_en   = 1'b1;
    clocks_set = 1'b1;
    release_both();
    resume();

    // Read resets land at a step of the write clock period after a write
    // edge, write resets at a step of the read clock period after a read
    // edge. Each is held a few read clocks and released on its own clock.
    forever begin
      fields = $fscanf(stim_fd, "%s %d %f %d %d\n", word, side, offset, wait_clocks, hold);
      if (fields != 5 || word != "reset") break;
      repeat (wait_clocks) @(posedge wr_clk);
      if (side == 0) begin
        @(posedge wr_clk);
        #(odd_delay(offset));
        rd_rst = 1'b1;
        repeat (hold) @(posedge rd_clk);
        rd_rst <= 1'b0;
      end else begin
        @(posedge rd_clk);
        #(odd_delay(offset));
        wr_rst = 1'b1;
        repeat (hold) @(posedge rd_clk);
        @(posedge wr_clk);
        wr_rst <= 1'b0;
      end
      resets++;
      resume();
    end
    if (!$feof(stim_fd)) begin
      $display("ERROR unparsed stimulus line after reset %0d", resets);
      $fatal(1);
    end
    repeat (4 * DELIVER_CLOCKS) @(posedge rd_clk);

    fields = $fscanf(expect_fd, "%s %h\n", word, expected);
    check(fields == 2 && word == "resets" && resets == expected,
          $sformatf("%0d resets swept, %0d expected", resets, expected));
    check(words > 0, "no word read");

    violations = between_edges + lost + stale + late + blocked + not_resumed;
    verdict = $sformatf("%s %0d resets swept, %0d words checked, %0d output changes checked, %0d violations",
                        violations == 0 && mismatches == 0 ? "PASS" : "FAIL", resets, words, changes, violations);
    $display("SUMMARY %s (%0d between edges, %0d lost, %0d stale or out of order, %0d late, %0d writes blocked, %0d not resumed)",
             verdict, between_edges, lost, stale, late, blocked, not_resumed);
    compared += words + changes;
    report();
    $finish;
  end

endmodule
