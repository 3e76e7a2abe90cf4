// Top-level testbench of ltm_top driven by a per-case command script
/* verilator coverage_off */
`timescale 1ps/1ps
module tb_top #(
  parameter int VARIANT = 0,
  parameter int POR_CYCLES = 64
);
  import tb_pkg::*;

  // PINS
  logic       osc_clk;
  logic       reset_n;
  logic       s0_clk, s1_clk;
  logic [3:0] s0_d, s1_d;
  wire        s0_scl, s0_sda, s1_scl, s1_sda;
  logic       s0_xclr, s1_xclr;
  logic        v0_clk, v1_clk;
  logic [23:0] v0_data, v1_data;
  logic        v0_hs, v0_vs, v0_de, v1_hs, v1_vs, v1_de;
  logic       spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic       irq;
  logic [1:0] flag;

  pullup (s0_scl);
  pullup (s0_sda);
  pullup (s1_scl);
  pullup (s1_sda);

  ltm_top #(
    .VARIANT    (VARIANT),
    .POR_CYCLES (POR_CYCLES)
  ) dut (
    .osc_clk  (osc_clk),
    .reset_n  (reset_n),
    .s0_clk   (s0_clk),
    .s0_d     (s0_d),
    .s0_scl   (s0_scl),
    .s0_sda   (s0_sda),
    .s0_xclr  (s0_xclr),
    .s1_clk   (s1_clk),
    .s1_d     (s1_d),
    .s1_scl   (s1_scl),
    .s1_sda   (s1_sda),
    .s1_xclr  (s1_xclr),
    .v0_clk   (v0_clk),
    .v0_data  (v0_data),
    .v0_hs    (v0_hs),
    .v0_vs    (v0_vs),
    .v0_de    (v0_de),
    .v1_clk   (v1_clk),
    .v1_data  (v1_data),
    .v1_hs    (v1_hs),
    .v1_vs    (v1_vs),
    .v1_de    (v1_de),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .flag     (flag)
  );

  // BOARD OSCILLATOR
  real osc_ppm;
  real osc_half_ps;

  initial begin
    real next;
    osc_ppm = arg_real("osc_ppm", 0.0);
    osc_half_ps = 1.0e12 / 74.25e6 / 2.0 / (1.0 + osc_ppm * 1.0e-6);
    osc_clk = 1'b0;
    next = arg_real("osc_start_ps", 3000.0);
    forever begin
      #(next - $realtime);
      osc_clk = ~osc_clk;
      next += osc_half_ps;
    end
  end

  // MODELS
  logic [1:0] sensor_awake;
  logic [1:0] sensor_run;

  sensor_lvds #(.CAMERA(0)) sensor0 (.run(sensor_run[0]), .clk_p(s0_clk), .data_p(s0_d));
  sensor_lvds #(.CAMERA(1)) sensor1 (.run(sensor_run[1]), .clk_p(s1_clk), .data_p(s1_d));

  spi_host host (
    .osc_clk (osc_clk),
    .sck     (spi_sck),
    .cs_n    (spi_cs_n),
    .mosi    (spi_mosi),
    .miso    (spi_miso),
    .miso_oe (dut.miso_oe)
  );

  i2c_sensor #(.BUS(0)) i2c0 (.awake(sensor_awake[0]), .scl(s0_scl), .sda(s0_sda));
  i2c_sensor #(.BUS(1)) i2c1 (.awake(sensor_awake[1]), .scl(s1_scl), .sda(s1_sda));

  // SENSOR RESET AND STREAMING
  // A sensor with the xclr option is in reset while its XCLR pin is low. Its
  // I2C slave answers from the start-up time after XCLR rises, and its LVDS
  // port runs while XCLR is high and the slave's streaming bit is set. Other
  // sensors answer and stream from time zero.
  logic [1:0] xclr_pins;

  assign xclr_pins = {s1_xclr, s0_xclr};
  assign sensor_run = xclr_pins & {i2c1.streaming, i2c0.streaming};

  for (genvar n = 0; n < 2; n++) begin : g_sensor_reset
    real rise;
    int  falls;

    always @(posedge xclr_pins[n]) rise = $realtime;
    always @(negedge xclr_pins[n]) falls++;

    // The start-up time runs from the rising edge that this process waits
    // for, because the edge block may run after it in the same time step.
    // A pulse low during the start-up restarts it from the latest rise.
    initial begin
      bit  gated;
      real startup, start;
      sensor_awake[n] = 1'b0;
      if (n == 0) wait (sensor0.configured);
      else wait (sensor1.configured);
      gated = n == 0 ? sensor0.xclr_mode : sensor1.xclr_mode;
      startup = n == 0 ? sensor0.xclr_startup_ps : sensor1.xclr_startup_ps;
      sensor_awake[n] = !gated;
      start = $realtime;
      while (gated) begin
        int seen;
        sensor_awake[n] = 1'b0;
        if (xclr_pins[n] !== 1'b1) begin
          @(posedge xclr_pins[n]);
          start = $realtime;
        end
        seen = falls;
        if (start + startup > $realtime) #(start + startup - $realtime);
        if (falls == seen && xclr_pins[n] === 1'b1) begin
          sensor_awake[n] = 1'b1;
          wait (xclr_pins[n] !== 1'b1);
        end else begin
          start = rise;
        end
      end
    end
  end

  video_capture #(.PORT(0)) capture0 (
    .clk(v0_clk), .data(v0_data), .hs(v0_hs), .vs(v0_vs), .de(v0_de), .flag(flag[0])
  );
  video_capture #(.PORT(1)) capture1 (
    .clk(v1_clk), .data(v1_data), .hs(v1_hs), .vs(v1_vs), .de(v1_de), .flag(flag[1])
  );

  // PROBES
  // Internal resets and core frame starts, named as in ltm_top. They time
  // accesses against a release and check the first cycles after it.
  localparam int CAMERAS = VARIANT == 1 ? 2 : 1;

  real  core_frame_offset [2];
  logic rx_reset [2];
  logic rx_sclk [2];
  logic port_clk, port_rst;

  assign port_clk = VARIANT == 1 ? dut.core_clk : dut.pix_clk;
  assign port_rst = VARIANT == 1 ? dut.core_rst : dut.pix_rst;

  task automatic wait_release(string domain);
    case (domain)
      "osc": @(negedge dut.osc_rst);
      "core": @(negedge dut.core_rst);
      "pix": @(negedge dut.pix_rst);
      "rx0": @(negedge rx_reset[0]);
      "rx1": begin
        if (VARIANT == 1) @(negedge rx_reset[1]);
        else fail("script", "variant A has no receiver 1");
      end
      default: fail("script", {"unknown domain ", domain});
    endcase
  endtask

  task automatic wait_domain_edge(string domain);
    case (domain)
      "osc": @(posedge osc_clk);
      "core": @(posedge dut.core_clk);
      "pix": @(posedge dut.pix_clk);
      "rx0": @(posedge rx_sclk[0]);
      "rx1": @(posedge rx_sclk[1]);
      default: fail("script", {"unknown domain ", domain});
    endcase
  endtask

  // OSC RELEASE
  // The osc reset ends POR_CYCLES + 3 osc clocks after RESET_N rises: two for
  // the pin synchronizer and one for the register that ends the count.
  int osc_clocks;

  always @(posedge osc_clk) osc_clocks++;
  always @(posedge reset_n) osc_clocks = 0;

  always @(negedge dut.osc_rst) begin
    $display("RELEASE osc at %0.3f us: %0d osc clocks after RESET_N rose, CS_N %b",
             $realtime / 1.0e6, osc_clocks, spi_cs_n);
    if (osc_clocks != POR_CYCLES + 3)
      fail("osc release", $sformatf("%0d osc clocks after RESET_N rose, expected %0d", osc_clocks, POR_CYCLES + 3));
  end

  // Returns just after the osc edge that opens the given clock of a
  // release: 1 is the first clock out of reset, 0 the last one in it.
  task automatic wait_osc_cycle(int cycle);
    if (cycle >= 1) begin
      @(negedge dut.osc_rst);
      repeat (cycle - 1) @(posedge osc_clk);
    end else begin
`ifdef GATE_LEVEL
      fail("script", "a release clock before the first needs the power-on count of the RTL");
`else
      wait (dut.u_reset.osc_rst && dut.u_reset.por_count == POR_CYCLES + cycle);
`endif
    end
  endtask

  // GEOMETRY
  // The copy that each camera feeds to its core and port must not move while
  // those domains run. The check compares it with its value at the previous
  // edge of the same clock.
`ifdef GATE_LEVEL
  initial begin
    if (arg_int("geometry_poke", 0) != 0) fail("geometry poke", "the netlist has no whole geometry copy");
  end
`else
  initial begin
    if (arg_int("geometry_poke", 0) != 0) begin
      ltm_pkg::geometry_t poked;
      wait (base_set[0]);
      #(5.0e6);
      if (dut.core_rst) @(negedge dut.core_rst);
      poked = dut.g_camera[0].g_live.geometry_copy;
      poked.hfp += 12'd1;
      note("geometry poke", "HFP of the camera 0 copy changed while the core runs");
      force dut.g_camera[0].g_live.geometry_copy = poked;
      @(posedge osc_clk);
      release dut.g_camera[0].g_live.geometry_copy;
    end
  end
`endif

  // SENSOR AT A RELEASE
  // A sensor in vertical blanking begins its next frame at once, so the
  // first bit of that frame's SAV is on the pins in the first cycle after
  // the release.
  task automatic start_frame_at_release(string domain, int camera, string where);
    int frame;
    real released, next_edge;
    wait_release(domain);
    released = $realtime;
    if (current_line(camera) < (camera == 0 ? sensor0.v_active : sensor1.v_active)) begin
      fail(where, $sformatf("sensor %0d in active line %0d at the release", camera, current_line(camera)));
      return;
    end
    frame = current_frame(camera) + 1;
    if (camera == 0) sensor0.place_streams(frame, 0, 0);
    else sensor1.place_streams(frame, 0, 0);
    wait_domain_edge(domain);
    next_edge = $realtime;
    while (!frame_start[camera].exists(frame)) @(posedge osc_clk);
    $display("STEP %0.3f us sensor %0d starts frame %0d %0.0f ps after the %s release, first cycle ends after %0.0f ps",
             $realtime / 1.0e6, camera, frame - base_frame[camera], frame_start[camera][frame] - released,
             domain, next_edge - released);
    if (frame_start[camera][frame] > next_edge)
      fail(where, "the SAV missed the first cycle after the release");
  endtask

  // Steps that run beside the script are handed to these processes, since
  // a fork in the sequencer breaks the waits that Verilator builds around it.
  string frame_domain [2];
  string frame_where [2];
  bit    frame_request [2];
  bit    async_request;
  logic [6:0]  async_address;
  logic [15:0] async_data;

  for (genvar n = 0; n < 2; n++) begin : g_frame_request
    initial forever begin
      wait (frame_request[n]);
      frame_request[n] = 1'b0;
      start_frame_at_release(frame_domain[n], n, frame_where[n]);
    end
  end

  initial forever begin
    logic [15:0] unused;
    wait (async_request);
    async_request = 1'b0;
    host.transfer(1'b0, async_address, async_data, unused, -1.0, $realtime);
  end

  // CORE LATENCY PER CAMERA
  // The figure comes from the case generator, which quotes the output
  // timing note, and every frame must measure it. A case may also hold the
  // figure that the port is built with to it (+core_latency_built=1).
  int core_latency_expected = arg_int("core_latency", -1);
  bit core_latency_built_check = arg_int("core_latency_built", 0) != 0;
  int core_latency_built [2];
  int core_latency_frames [2];
  int core_latency_low [2], core_latency_high [2];
  int core_nominal_low [2], core_nominal_high [2];    // less 19 nominal lines instead

  function automatic void record_core_latency(int camera, int core, int nominal);
    bit first;
    first = core_latency_frames[camera] == 0;
    if (first || core < core_latency_low[camera]) core_latency_low[camera] = core;
    if (first || core > core_latency_high[camera]) core_latency_high[camera] = core;
    if (first || nominal < core_nominal_low[camera]) core_nominal_low[camera] = nominal;
    if (first || nominal > core_nominal_high[camera]) core_nominal_high[camera] = nominal;
    core_latency_frames[camera]++;
  endfunction

  // CAMERAS
  // After a core reset the FIFO read side copies the write pointer for four
  // clocks, dropping what the reset left behind, and the row sequencer keeps
  // its least line gap before the first line. So the first read comes at
  // FIRST_LINE_CLOCK at the earliest, once a line with F set is at the head
  // with START_LEVEL beats. After a receiver reset the first beat read must
  // also start a line with F set.
  localparam int FIRST_LINE_CLOCK = 33;
  localparam int START_LEVEL = 8;

  int  fifo_held [2];          // FIFO entries left at the last core reset
  bit  rx_waiting [2];         // no beat read since the last receiver release
  int  rx_first_frame [2];     // sensor frame when that beat was read
  int  rx_first_line [2];
  bit  rx_first_taken [2];     // and started a line instead of being dropped

  for (genvar n = 0; n < CAMERAS; n++) begin : g_watch
    assign rx_reset[n] = dut.g_camera[n].g_live.u_rx.rx_rst;
    assign rx_sclk[n]  = dut.g_camera[n].g_live.u_rx.rx_sclk;

    // Samples that the IDDRX2F models took inside their setup and hold
    // window, printed on the RTL only, where the cells have these names.
    // +tap_log=1 also prints them at every DELAYF step.
`ifndef GATE_LEVEL
    int window [4];
    bit tap_log;

    assign window[0] = dut.g_camera[n].g_live.u_rx.g_lane[0].u_iddr.unsettled;
    assign window[1] = dut.g_camera[n].g_live.u_rx.g_lane[1].u_iddr.unsettled;
    assign window[2] = dut.g_camera[n].g_live.u_rx.g_lane[2].u_iddr.unsettled;
    assign window[3] = dut.g_camera[n].g_live.u_rx.g_lane[3].u_iddr.unsettled;

    initial tap_log = arg_int("tap_log", 0) != 0;

    always @(dut.g_camera[n].g_live.u_rx.g_lane[0].u_delayf.taps)
      if (tap_log) $display("TAP %0.3f us camera %0d taps=%0d window_samples=%0d %0d %0d %0d", $realtime / 1.0e6, n,
                            dut.g_camera[n].g_live.u_rx.g_lane[0].u_delayf.taps, window[0], window[1], window[2],
                            window[3]);

    final $display("IDDR camera %0d window_samples=%0d %0d %0d %0d", n, window[0], window[1], window[2], window[3]);
`endif

    always @(negedge rx_reset[n]) begin
      rx_waiting[n] = 1'b1;
      @(posedge rx_sclk[n]);
      $display("RELEASE rx%0d at %0.3f us: sensor %0d at frame %0d line %0d word %0d", n, $realtime / 1.0e6, n,
               current_frame(n) - base_frame[n], current_line(n),
               n == 0 ? sensor0.position_word : sensor1.position_word);
    end

    // The FIFO read port, the sequencer and most of the geometry copy lose
    // their names or bits in synthesis, so these checks run on the RTL only.
`ifndef GATE_LEVEL
    logic       rd, valid, sol, first, last, restart, take;
    logic [5:0] level;
    logic [4:0] wr_pointer, rd_pointer;
    int         cycle;
    bit         waiting;

    assign rd         = dut.g_camera[n].g_live.rxq_rd;
    assign valid      = dut.g_camera[n].g_live.rxq_valid;
    assign sol        = dut.g_camera[n].g_live.rxq_sol;
    assign first      = dut.g_camera[n].g_live.rxq_first;
    assign last       = dut.g_camera[n].g_live.rxq_last;
    assign level      = dut.g_camera[n].g_live.rxq_level;
    assign restart    = dut.g_camera[n].g_live.restart;
    assign take       = dut.g_camera[n].g_live.u_core.u_sequencer.take;
    assign wr_pointer = dut.g_camera[n].g_live.u_rx.u_fifo.wr_bin;
    assign rd_pointer = dut.g_camera[n].g_live.u_rx.u_fifo.rd_bin;

    // sampled before the reset clears the read pointer
    always @(posedge dut.core_rst) fifo_held[n] = int'(5'(wr_pointer - rd_pointer));

    always @(posedge dut.core_clk) begin
      string where;
      bit allowed;
      where = $sformatf("core release camera %0d", n);
      if (dut.core_rst) begin
        cycle = 0;
        waiting = 1'b1;
      end else if (waiting) begin
        cycle++;
        if (cycle == 1) begin
          $display("RELEASE core at %0.3f us: camera %0d FIFO holds %0d entries from before the reset, first cycle rxq_valid %b rxq_rd %b",
                   $realtime / 1.0e6, n, fifo_held[n], valid, rd);
          if (valid || rd) fail(where, "FIFO read port active in the first core clock");
        end
        if (cycle <= 4 && valid) fail(where, $sformatf("FIFO shows data in core clock %0d", cycle));
        if (valid && !(sol && first)) fail(where, "the first beat shown is not the start of a line with F set");
        allowed = valid && !restart && (last || (cycle >= FIRST_LINE_CLOCK && level >= 6'(START_LEVEL)));
        if (rd != allowed)
          fail(where, $sformatf("clock %0d: rxq_rd %b, level %0d, expected the first read %s", cycle, rd, level,
                                allowed ? string'("now") : string'("later")));
        if (rd) begin
          waiting = 1'b0;
          $display("RELEASE core camera %0d: first beat read in core clock %0d at level %0d, sensor at frame %0d line %0d",
                   n, cycle, level, current_frame(n) - base_frame[n], current_line(n));
          if (!take && !last) fail(where, "the first beat after the core reset was dropped");
        end
      end
    end

    always @(posedge dut.core_clk) begin
      if (rx_waiting[n] && rd && valid && !dut.core_rst) begin
        rx_waiting[n] = 1'b0;
        rx_first_frame[n] = current_frame(n) - base_frame[n];
        rx_first_line[n] = current_line(n);
        rx_first_taken[n] = take;
        $display("RELEASE rx%0d: first beat %s at %0.3f us, sensor at frame %0d line %0d", n,
                 take ? string'("taken") : string'("dropped"), $realtime / 1.0e6, rx_first_frame[n], rx_first_line[n]);
        if (!(sol && first)) fail($sformatf("receiver release camera %0d", n),
                                  "the first beat read is not the start of a line with F set");
      end
    end

    // Both clocks of A are checked, B's port runs on core.
    ltm_pkg::geometry_t core_last, port_last;

    bit core_seen, port_seen;   // registers start random, so checks wait for a reset

    always @(posedge dut.core_clk) begin
      if (dut.core_rst) core_seen = 1'b1;
      else if (core_seen && dut.g_camera[n].g_live.geometry_copy != core_last)
        fail("geometry_static", $sformatf("camera %0d geometry copy changed under the running core", n));
      core_last = dut.g_camera[n].g_live.geometry_copy;
    end

    if (VARIANT == 0) begin : g_pix
      always @(posedge dut.pix_clk) begin
        if (dut.pix_rst) port_seen = 1'b1;
        else if (port_seen && dut.g_camera[n].g_live.geometry_copy != port_last)
          fail("geometry_static", $sformatf("camera %0d geometry copy changed under the running pix domain", n));
        port_last = dut.g_camera[n].g_live.geometry_copy;
      end
    end
`endif

    // TAKEN WORDS
    // Rows as the row sequencer issues them, which is what the pipeline and
    // the frame statistics see. Damaged words and the zeros put in for a
    // missing word are in them, stray words between lines are not.
`ifdef GATE_LEVEL
    initial begin
      if (arg_string($sformatf("taken%0d", n), "") != "")
        fail("taken words", "the netlist has no row sequencer outputs");
    end
`else
    localparam int PPC = ltm_pkg::ppc_of(VARIANT);

    logic                 step_valid, step_sol, step_eol, step_row, step_first, step_last, step_drop;
    logic [PPC-1:0][11:0] step_data;
    int                   taken_fd;
    int                   taken_frame;
    int                   taken_row;
    bit                   taken_early;     // started before frame 0 of the case
    int                   early_frames;
    logic [11:0]          taken_words [$];

    assign step_valid = dut.g_camera[n].g_live.u_core.raw_frame.valid;
    assign step_sol   = dut.g_camera[n].g_live.u_core.raw_frame.sol;
    assign step_eol   = dut.g_camera[n].g_live.u_core.raw_frame.eol;
    assign step_row   = dut.g_camera[n].g_live.u_core.raw_frame.row;
    assign step_first = dut.g_camera[n].g_live.u_core.raw_frame.first;
    assign step_last  = dut.g_camera[n].g_live.u_core.raw_frame.last;
    assign step_data  = dut.g_camera[n].g_live.u_core.raw_data;
    assign step_drop  = dut.g_camera[n].g_live.frame_drop;

    initial begin
      string path;
      path = arg_string($sformatf("taken%0d", n), "");
      if (path != "") begin
        taken_fd = $fopen(path, "w");
        if (taken_fd == 0) fail("taken words", {"cannot open ", path});
      end
    end

    // A frame takes the number of the sensor frame in progress when its
    // first row starts, which is while line 0 still arrives. Frames that
    // start before frame 0 of the case are counted apart as early frames,
    // in the order in which the core starts them, so that the model can
    // rebuild the key state that they leave. Each early frame also records
    // whether its key came from DEFAULT_LOG and whether the default
    // settings were active.
    always @(posedge dut.core_clk) begin
      string prefix;
      prefix = taken_early ? "early_" : "";
      if (taken_fd != 0 && step_valid && step_row) begin
        if (step_sol) begin
          if (step_first) begin
            taken_frame = base_set[n] ? current_frame(n) - base_frame[n] : -1;
            taken_early = taken_frame < 0;
            if (taken_early) begin
              taken_frame = early_frames;
              early_frames++;
            end
            prefix = taken_early ? "early_" : "";
            taken_row = 0;
          end
          taken_words.delete();
        end
        for (int p = 0; p < PPC; p++) taken_words.push_back(step_data[p]);
        if (step_eol) begin
          $fwrite(taken_fd, "%srow %0d %0d", prefix, taken_frame, taken_row);
          foreach (taken_words[column]) $fwrite(taken_fd, " %03h", taken_words[column]);
          $fwrite(taken_fd, "\n");
          taken_row++;
          if (step_last) begin
            $fwrite(taken_fd, "%slast %0d\n", prefix, taken_frame);
            if (taken_early)
              $fwrite(taken_fd, "early_key %0d %0d %0d\n", taken_frame, dut.g_camera[n].g_live.u_core.key_default,
                      dut.g_camera[n].g_live.settings == ltm_pkg::SETTINGS_DEFAULT);
            $fflush(taken_fd);
          end
        end
      end
      if (taken_fd != 0 && step_drop) $fwrite(taken_fd, "%sdrop %0d\n", prefix, taken_frame);
    end

    // CORE LATENCY
    // Clocks from frame_start to the first beat of row 0 at the port's
    // input, less the time between the steps of rows 0 and 19. That time is
    // the sensor's own 19 lines, which drift, stalls and B's lines of whole
    // and half words move by a few clocks, so it is taken as measured.
    logic port_valid, port_sol, port_row, port_first, core_frame_start;
    int   latency_clock;
    int   latency_start;
    int   latency_step0;
    int   latency_step19;
    int   latency_steps;     // row steps since frame_start, -1 while no frame is open
    int   line_clocks;

    assign port_valid       = dut.g_camera[n].g_live.out_valid;
    assign port_sol         = dut.g_camera[n].g_live.out_sol;
    assign port_row         = dut.g_camera[n].g_live.out_row;
    assign port_first       = dut.g_camera[n].g_live.out_first;
    assign core_frame_start = dut.g_camera[n].g_live.frame_start;
    assign line_clocks      = int'(dut.g_camera[n].g_live.geometry_copy.h_total) / PPC;

    initial begin
      core_latency_built[n] = dut.g_camera[n].g_live.CORE_LATENCY;
      latency_steps = -1;
    end

    always @(posedge dut.core_clk) begin
      int total, core;
      latency_clock++;
      if (dut.core_rst[n]) begin
        latency_steps = -1;
      end else begin
        if (core_frame_start) begin
          latency_start = latency_clock;
          latency_steps = 0;
        end
        if (step_valid && step_sol && step_row && latency_steps >= 0) begin
          if (latency_steps == 0) latency_step0 = latency_clock;
          if (latency_steps == 19) latency_step19 = latency_clock;
          latency_steps++;
        end
        if (port_valid && port_sol && port_row && port_first && latency_steps >= 0) begin
          total = latency_clock - latency_start;
          core = total - (latency_step19 - latency_step0);
          if (latency_steps <= 19)
            fail($sformatf("core latency camera %0d", n), $sformatf("row 0 at the port after %0d row steps", latency_steps));
          else if (core != core_latency_expected)
            fail($sformatf("core latency camera %0d", n),
                 $sformatf("%0d core clocks from frame_start to row 0, %0d between the steps of rows 0 and 19, so %0d against the specification's %0d",
                           total, latency_step19 - latency_step0, core, core_latency_expected));
          if (latency_steps > 19) record_core_latency(n, core, total - 19 * line_clocks);
          latency_steps = -1;
        end
      end
    end
`endif
  end

  // Bit offset of each lane's words in the receiver's nibbles, for the
  // deskew cases, whose limit depends on it.
  logic [1:0] lane_offset [2][4];
  logic       lane_locked [2][4];

`ifndef GATE_LEVEL
  for (genvar n = 0; n < CAMERAS; n++) begin : g_lane_offset
    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign lane_offset[n][j] = dut.g_camera[n].g_live.u_rx.g_lane[j].u_lane.offset;
      assign lane_locked[n][j] = dut.g_camera[n].g_live.u_rx.g_lane[j].u_lane.locked;
    end
  end
`endif

  // Osc clocks from a receiver hold to the end of the load pending at it
  int  hold_done [2];
  bit  hold_pending [2];
  int  hold_clear [2];     // -1 while still pending

`ifndef GATE_LEVEL
  for (genvar n = 0; n < CAMERAS; n++) begin : g_hold
    always @(posedge dut.rx_hold[n]) begin
      hold_pending[n] = dut.u_regs.pending[n];
      hold_clear[n] = -1;
      for (int count = 1; hold_pending[n] && hold_clear[n] < 0 && count <= 64; count++) begin
        @(posedge osc_clk);
        if (!dut.u_regs.pending[n]) hold_clear[n] = count;
      end
      if (hold_pending[n])
        $display("STEP %0.3f us receiver %0d held with a load pending, cleared after %0d osc clocks",
                 $realtime / 1.0e6, n, hold_clear[n]);
      hold_done[n]++;
    end
  end
`endif

  if (VARIANT == 0) begin : g_absent
    assign rx_reset[1] = 1'b1;
    assign rx_sclk[1] = 1'b0;
  end

  always @(posedge dut.core_clk) begin
    if (dut.g_camera[0].g_live.frame_start && sensor0.frames_started > 0)
      core_frame_offset[0] = $realtime - frame_start[0][sensor0.position_frame];
  end

  if (VARIANT == 1) begin : g_probe1
    always @(posedge dut.core_clk) begin
      if (dut.g_camera[1].g_live.frame_start && sensor1.frames_started > 0)
        core_frame_offset[1] = $realtime - frame_start[1][sensor1.position_frame];
    end
  end

  // PORT RELEASE
  // The I/O registers of a port leave reset two port clocks after the port
  // itself, so every pin is low in the first two clocks after the release
  // and the forwarded clock first rises in the middle of the third. HS, VS
  // and DE are still low then, because the timing generator has yet to take
  // the geometry. FLAG is checked only when a case asks for it.
  bit flag_check;

  function automatic void port_pins(int port, output logic clock, output logic [26:0] pins);
    clock = port == 0 ? v0_clk : v1_clk;
    pins = port == 0 ? {v0_de, v0_hs, v0_vs, v0_data} : {v1_de, v1_hs, v1_vs, v1_data};
  endfunction

  always @(negedge port_rst) begin
    logic clock;
    logic [26:0] pins;
    bit check_flag;
    int hs_cycle [2];
    check_flag = flag_check;
    flag_check = 1'b0;
    for (int cycle = 1; cycle <= 3; cycle++) begin
      for (int half = 0; half < 2; half++) begin
        if (half == 0) @(posedge port_clk);
        else @(negedge port_clk);
        #(1.0);
        for (int port = 0; port < 2; port++) begin
          string where;
          where = $sformatf("port %0d release, clock %0d", port, cycle);
          port_pins(port, clock, pins);
          if (pins != '0) fail(where, $sformatf("DE, HS, VS or data active (%07h)", pins));
          if (clock != (port < CAMERAS && cycle == 3 && half == 1))
            fail(where, $sformatf("forwarded clock %b in the %s half", clock,
                                  half == 0 ? string'("first") : string'("second")));
          if (check_flag && port < CAMERAS && !flag[port]) fail(where, "FLAG low while the port shows no video");
        end
      end
    end
    hs_cycle = '{-1, -1};
    for (int cycle = 4; cycle < 200 && (hs_cycle[0] < 0 || (CAMERAS > 1 && hs_cycle[1] < 0)); cycle++) begin
      @(posedge port_clk);
      #(1.0);
      if (hs_cycle[0] < 0 && v0_hs) hs_cycle[0] = cycle;
      if (hs_cycle[1] < 0 && v1_hs) hs_cycle[1] = cycle;
    end
    $display("RELEASE port at %0.3f us: first HS in port clock %0d (port 0) and %0d (port 1)",
             $realtime / 1.0e6, hs_cycle[0], hs_cycle[1]);
  end

  // The first line 0 after a port reset must follow a VS, as every line 0
  // must. This too is checked only when a case asks for it.
  bit vs_check;

  always @(negedge port_rst) begin
    bit [1:0] vs_seen, done, live;
    live = CAMERAS > 1 ? 2'b11 : 2'b01;
    if (vs_check) begin
      vs_check = 1'b0;
      vs_seen = '0;
      done = ~live;
      while (done != 2'b11) begin
        @(posedge port_clk);
        for (int port = 0; port < 2; port++) begin
          if (!done[port] && (port == 0 ? v0_vs : v1_vs)) vs_seen[port] = 1'b1;
          if (!done[port] && (port == 0 ? v0_de : v1_de)) begin
            done[port] = 1'b1;
            if (!vs_seen[port])
              fail($sformatf("port %0d release", port), "line 0 of the first frame after the port reset has no VS before it");
          end
        end
      end
    end
  end

  // SEQUENCER HELPERS
  // Frames in the script count from the base frame of each sensor.
  task automatic wait_position(int camera, int frame, int line, int word);
    if (camera == 0) sensor0.wait_position(frame + base_frame[0], line, word);
    else sensor1.wait_position(frame + base_frame[1], line, word);
  endtask

  function automatic bit passed(int camera, int frame, int line, int word);
    longint key;
    key = stream_key(frame + base_frame[camera], line, word);
    return (camera == 0 ? sensor0.position : sensor1.position) >= key;
  endfunction

  function automatic real predicted_time(int camera, int frame, int line, int word);
    frame += base_frame[camera];
    return camera == 0 ? sensor0.time_to(frame, line, word) : sensor1.time_to(frame, line, word);
  endfunction

  function automatic int current_frame(int camera);
    return camera == 0 ? sensor0.position_frame : sensor1.position_frame;
  endfunction

  function automatic int current_line(int camera);
    return camera == 0 ? sensor0.position_line : sensor1.position_line;
  endfunction

  // Waits until a sensor position plus an offset, which may be negative.
  task automatic wait_until_position(int camera, int frame, int line, int word, real offset_ps, string where);
    real target;
    if (passed(camera, frame, line, word)) begin
      fail(where, "sensor already past the position");
      return;
    end
    target = predicted_time(camera, frame, line, word) + offset_ps;
    if (target < $realtime) begin
      fail(where, "position too close for the offset");
      return;
    end
    #(target - $realtime);
  endtask

  task automatic capture_arm(int port);
    if (port == 0) capture0.arm();
    else capture1.arm();
  endtask

  task automatic capture_disarm(int port);
    if (port == 0) capture0.disarm();
    else capture1.disarm();
  endtask

  task automatic set_expect_low(int port, bit value);
    if (port == 0) capture0.hold_low(value);
    else capture1.hold_low(value);
  endtask

  function automatic logic pin_value(string pin);
    case (pin)
      "irq": return irq;
      "flag0": return flag[0];
      "flag1": return flag[1];
      "xclr0": return s0_xclr;
      "xclr1": return s1_xclr;
      default: begin
        fail("script", {"unknown pin ", pin});
        return 1'bx;
      end
    endcase
  endfunction

  // A read during which MISO was released carries no data.
  function automatic void check_read(string where, logic [6:0] address, logic [15:0] data, logic [15:0] value,
                                     logic [15:0] mask);
    if (host.released_samples != 0)
      fail(where, $sformatf("MISO released while register 0x%02h was read", address));
    else if ((data & mask) != (value & mask))
      fail(where, $sformatf("register 0x%02h reads %04h, expected %04h under mask %04h", address, data, value, mask));
  endfunction

  task automatic poll_register(logic [6:0] address, logic [15:0] value, logic [15:0] mask,
                               real timeout_us, string where);
    logic [15:0] data;
    real limit;
    limit = $realtime + timeout_us * 1.0e6;
    forever begin
      host.read(address, data);
      if (host.released_samples == 0 && (data & mask) == value) return;
      if ($realtime > limit) begin
        fail(where, $sformatf("register 0x%02h reads %04h, waiting for %04h under mask %04h",
                              address, data, value, mask));
        return;
      end
    end
  endtask

  task automatic i2c_probe(int bus, logic [6:0] address, bit expect_ack, string where);
    logic [15:0] status;
    host.write(7'h11, {8'h00, address, 1'b0});
    host.write(7'h10, 16'h0003 | (16'(bus) << 4));
    poll_register(7'h12, 16'h0000, 16'h0001, 200.0, where);
    host.read(7'h12, status);
    if (status[1] != expect_ack)
      fail(where, $sformatf("I2C bus %0d address 0x%02h: ACK %b, expected %b", bus, address, status[1], expect_ack));
  endtask

  // Every camera that shows video must have measured row 0 of a frame.
  function automatic void report_core_latency();
`ifdef GATE_LEVEL
    note("core latency", "not measured, the netlist has no core stream nets");
`else
    for (int camera = 0; camera < CAMERAS; camera++) begin
      string where;
      where = $sformatf("core latency camera %0d", camera);
      if (core_latency_expected < 0) begin
        fail(where, "no +core_latency figure given");
        continue;
      end
      if (core_latency_built_check && core_latency_built[camera] != core_latency_expected)
        fail(where, $sformatf("the port is built with CORE_LATENCY = %0d, the specification gives %0d",
                              core_latency_built[camera], core_latency_expected));
      if (core_latency_frames[camera] == 0) begin
        if (arg_int($sformatf("v%0d_mode", camera), 0) == 2) fail(where, "no frame brought row 0 to the port");
        $display("CORE_LATENCY camera%0d frames=0 expected=%0d built=%0d", camera, core_latency_expected,
                 core_latency_built[camera]);
        continue;
      end
      $display("CORE_LATENCY camera%0d frames=%0d measured=%0d..%0d expected=%0d built=%0d less_nominal_lines=%0d..%0d",
               camera, core_latency_frames[camera], core_latency_low[camera], core_latency_high[camera],
               core_latency_expected, core_latency_built[camera], core_nominal_low[camera],
               core_nominal_high[camera]);
    end
`endif
  endfunction

  // BRING-UP HOST
  // Delay search and choice rule of the host. Every decision comes from a
  // register read, and every wait is counted in line times of the geometry
  // that the host wrote, never from the sensor model.
  localparam int SEARCH_POINTS = 33;
  localparam int DELAY_STEP = 4;
  localparam int CLOSED_TAPS = 55;     // closed part of the eye, LVDS receive budget
  localparam int WINDOW_TRIES = 4;     // a window and three repeats

  string search_rule;                  // "spec", or "middle" for the longest clean run
  bit    search_ignore_lost;           // count every window, as a host without the clock checks
  int    search_setting [2] = '{-1, -1};
  bit    search_clean [2][SEARCH_POINTS];
  int    search_choice [2] = '{-1, -1};
  int    stop_setting [2] = '{-1, -1};  // clock stop planned in the window of this setting
  bit    stop_request [2];
  real   stop_offset_ps [2];
  real   stop_length_ps [2];

  initial begin
    search_rule = arg_string("search_rule", "spec");
    search_ignore_lost = arg_int("search_ignore_lost", 0) != 0;
    if (search_rule != "spec" && search_rule != "middle") fail("search", {"unknown rule ", search_rule});
  end

  function automatic int search_point(int index);
    return index == SEARCH_POINTS - 1 ? 127 : DELAY_STEP * index;
  endfunction

  // Candidates: the middle of a clean run with errors at both ends, half an
  // open eye from the errors for a run that reaches an end of the range.
  // The candidate farthest from the nearest errored setting wins, the lower
  // one on a tie.
  function automatic int search_decide(int camera, real bit_taps, output string detail);
    int first [SEARCH_POINTS], last [SEARCH_POINTS];
    bit kind [SEARCH_POINTS];
    int runs, clean_count, closed, best, best_distance, longest;
    real eye;

    runs = 0;
    clean_count = 0;
    for (int index = 0; index < SEARCH_POINTS; index++) begin
      clean_count += search_clean[camera][index];
      if (index == 0 || search_clean[camera][index] != kind[runs - 1]) begin
        kind[runs] = search_clean[camera][index];
        first[runs] = index;
        runs++;
      end
      last[runs - 1] = index;
    end
    if (clean_count == 0) begin
      detail = "no clean setting";
      return -1;
    end
    if (clean_count == SEARCH_POINTS) begin
      detail = "no errored setting";
      return 64;
    end

    if (search_rule == "middle") begin
      longest = -1;
      for (int run = 0; run < runs; run++)
        if (kind[run] && (longest < 0 || last[run] - first[run] > last[longest] - first[longest])) longest = run;
      detail = "middle of the longest clean run";
      return (search_point(first[longest]) + search_point(last[longest])) / 2;
    end

    // an errored run spans one step more than its outer settings
    closed = -1;
    for (int run = 1; run < runs - 1; run++)
      if (!kind[run] && search_point(last[run]) - search_point(first[run]) + DELAY_STEP > closed)
        closed = search_point(last[run]) - search_point(first[run]) + DELAY_STEP;
    if (closed < 0) closed = CLOSED_TAPS;
    eye = bit_taps - closed;

    best = -1;
    best_distance = -1;
    for (int run = 0; run < runs; run++) begin
      int candidate, distance;
      if (!kind[run]) continue;
      if (run > 0 && run < runs - 1)
        candidate = (search_point(first[run]) + search_point(last[run])) / 2;
      else if (run == 0)
        candidate = $rtoi($floor(search_point(last[run] + 1) - eye / 2.0 + 0.5));
      else
        candidate = $rtoi($floor(search_point(first[run] - 1) + eye / 2.0 + 0.5));
      if (candidate < 0) candidate = 0;
      if (candidate > 127) candidate = 127;
      distance = 1000;
      for (int index = 0; index < SEARCH_POINTS; index++) begin
        int gap;
        gap = search_point(index) - candidate;
        if (gap < 0) gap = -gap;
        if (!search_clean[camera][index] && gap < distance) distance = gap;
      end
      if (distance > best_distance) begin
        best = candidate;
        best_distance = distance;
      end
    end
    detail = $sformatf("closed %0d taps%s, eye %0.1f taps, %0d taps from the nearest errored setting", closed,
                       closed == CLOSED_TAPS ? string'(" from the budget") : string'(""), eye, best_distance);
    return best;
  endfunction

  // SENSOR SET-UP OVER I2C
  // One byte through I2C_DATA and I2C_CMD, waiting for I2C_STATUS bit 0.
  // Returns 0 when a written byte found no ACK.
  task automatic i2c_byte(int bus, logic [4:0] command, logic [7:0] data, output logic [7:0] received,
                          output bit acked, input string where);
    logic [15:0] status, value;
    if (!command[2]) host.write(7'h11, {8'h00, data});
    host.write(7'h10, {11'd0, command | (5'(bus) << 4)});
    poll_register(7'h12, 16'h0000, 16'h0001, 200.0, where);
    host.read(7'h12, status);
    acked = command[2] || status[1];
    received = 8'h00;
    if (command[2]) begin
      host.read(7'h11, value);
      received = value[7:0];
    end
  endtask

  // SENSOR REGISTER ACCESS
  // A register access of the script runs in its own process, handed over
  // like the steps above, so the sequencer stays small.
  bit          i2c_request;
  string       i2c_kind;
  string       i2c_where;
  string       i2c_bytes;      // data as hex pairs
  int          i2c_bus;
  logic [6:0]  i2c_device;
  logic [15:0] i2c_register;

  task automatic register_byte(logic [4:0] command, logic [7:0] data, bit expect_ack, output logic [7:0] received);
    string where;
    bit acked;
    where = $sformatf("%s, I2C_CMD %02h", i2c_where, command);
    i2c_byte(i2c_bus, command, data, received, acked, where);
    if (!command[2] && acked != expect_ack)
      fail(where, $sformatf("byte %02h on bus %0d: ACK %b, expected %b", data, i2c_bus, acked, expect_ack));
  endtask

  // Address and 16-bit register index, then the data bytes
  localparam logic [7:0] SENSOR_WRITE = 8'h34;    // address 0x1A
  localparam logic [7:0] SENSOR_READ = 8'h35;

  task automatic i2c_write_registers(int bus, logic [15:0] index, logic [7:0] data [$], output bit acked,
                                     input string where);
    logic [7:0] unused;
    bit ack;
    i2c_byte(bus, 5'b00001, SENSOR_WRITE, unused, acked, where);
    i2c_byte(bus, 5'b00000, index[15:8], unused, ack, where);
    acked &= ack;
    i2c_byte(bus, 5'(data.size() == 0 ? 2 : 0), index[7:0], unused, ack, where);
    acked &= ack;
    foreach (data[i]) begin
      i2c_byte(bus, 5'(i == data.size() - 1 ? 2 : 0), data[i], unused, ack, where);
      acked &= ack;
    end
  endtask

  task automatic i2c_read_registers(int bus, logic [15:0] index, int count, output logic [7:0] data [$],
                                    output bit acked, input string where);
    logic [7:0] received;
    bit ack;
    data.delete();
    i2c_byte(bus, 5'b00001, SENSOR_WRITE, received, acked, where);
    i2c_byte(bus, 5'b00000, index[15:8], received, ack, where);
    acked &= ack;
    i2c_byte(bus, 5'b00000, index[7:0], received, ack, where);
    acked &= ack;
    i2c_byte(bus, 5'b00001, SENSOR_READ, received, ack, where);
    acked &= ack;
    for (int i = 0; i < count; i++) begin
      i2c_byte(bus, i == count - 1 ? 5'b01110 : 5'b00100, 8'h00, received, ack, where);
      data.push_back(received);
    end
  endtask

  // Step 6 for each camera: model ID, format registers written and read
  // back, then streaming. A NACK or a wrong read-back stops that sensor.
  task automatic sensor_setup(bit [1:0] cameras, logic [15:0] format [4], string where);
    for (int n = 0; n < CAMERAS; n++) begin
      logic [7:0] data [$], written [$];
      bit acked;
      if (!cameras[n]) continue;
      i2c_read_registers(n, 16'h0000, 2, data, acked, where);
      $display("STEP %0.3f us sensor %0d model ID %02h%02h", $realtime / 1.0e6, n, data[0], data[1]);
      if (!acked || data[0] != 8'h0C || data[1] != (n == 0 ? 8'h31 : 8'h32)) begin
        fail(where, $sformatf("sensor %0d: model ID %02h%02h, ACK %b", n, data[0], data[1], acked));
        continue;
      end
      written.delete();
      foreach (format[i]) begin
        written.push_back(format[i][15:8]);
        written.push_back(format[i][7:0]);
      end
      i2c_write_registers(n, 16'h0200, written, acked, where);
      i2c_read_registers(n, 16'h0200, written.size(), data, acked, where);
      foreach (written[i]) if (data[i] != written[i]) acked = 1'b0;
      if (!acked) begin
        fail(where, $sformatf("sensor %0d: format registers read back wrong or not acknowledged", n));
        continue;
      end
      written = '{8'h01};
      i2c_write_registers(n, 16'h0100, written, acked, where);
      if (!acked) fail(where, $sformatf("sensor %0d: streaming write not acknowledged", n));
    end
  endtask

  // A window counts only if the sensor clock was present when it began and
  // at its end with no loss between. An uncounted window is repeated once
  // the clock is present again. After an errored or uncounted window the
  // settle wait lasts a whole frame, because the core reports a frame that
  // the last setting damaged only at its end or at the next frame start.
  task automatic delay_search(bit [1:0] cameras, real line_ps, int blank_lines, int total_lines);
    int index [2], repeats [2];
    bit [1:0] active, started, disturbed;
    real settle_ps, count_ps, bit_taps, began;
    logic [15:0] status, irq, clear, errors [2];

    count_ps = (blank_lines + 8) * line_ps;
    disturbed = '0;
    bit_taps = (VARIANT == 1 ? 1.0e12 / 222.75e6 : 1.0e12 / 445.5e6) / 25.0;
    active = cameras & (CAMERAS > 1 ? 2'b11 : 2'b01);
    index = '{0, 0};
    repeats = '{0, 0};
    began = $realtime;

    while (active != 0) begin
      for (int n = 0; n < 2; n++)
        if (active[n]) begin
          search_setting[n] = search_point(index[n]);
          if (search_setting[n] == stop_setting[n]) begin
            stop_setting[n] = -1;
            stop_request[n] = 1'b1;
          end
          host.write(7'h0E + 7'(n), 16'(search_point(index[n])));
        end
      settle_ps = ((active & disturbed) != 0 ? total_lines + 2 : blank_lines + 2) * line_ps;
      #(settle_ps);

      clear = '0;
      for (int n = 0; n < 2; n++) if (active[n]) clear |= 16'h0009 << n;
      host.write(7'h03, clear);
      for (int n = 0; n < 2; n++) if (active[n]) host.write(7'h08 + 7'(n), 16'h0000);
      host.read(7'h02, status);
      for (int n = 0; n < 2; n++) started[n] = status[2 + n];
      #(count_ps);

      for (int n = 0; n < 2; n++) if (active[n]) host.read(7'h08 + 7'(n), errors[n]);
      host.read(7'h02, status);
      host.read(7'h03, irq);

      for (int n = 0; n < 2; n++) begin
        bit counted, clean;
        if (!active[n]) continue;
        counted = search_ignore_lost || (started[n] && status[2 + n] && !irq[n]);
        clean = errors[n] == 16'h0000 && status[4 + n];
        $display("WINDOW camera %0d setting %0d at %0.3f us: SYNC_ERR %0d, clock %b%b lost %b, aligned %b, %s", n,
                 search_point(index[n]), $realtime / 1.0e6, errors[n], started[n], status[2 + n], irq[n],
                 status[4 + n], !counted ? string'("not counted") : clean ? string'("clean") : string'("errored"));
        disturbed[n] = !(counted && clean);
        if (counted) begin
          search_clean[n][index[n]] = clean;
          repeats[n] = 0;
          index[n]++;
        end else if (++repeats[n] == WINDOW_TRIES) begin
          $display("SEARCH camera %0d fault sensor clock lost at setting %0d", n, search_point(index[n]));
          search_choice[n] = -1;
          active[n] = 1'b0;
        end
        if (index[n] == SEARCH_POINTS) begin
          string detail;
          search_choice[n] = search_decide(n, bit_taps, detail);
          active[n] = 1'b0;
          if (search_choice[n] >= 0)
            $display("SEARCH camera %0d chose %0d by the %s rule, %s, after %0.1f us", n, search_choice[n],
                     search_rule, detail, ($realtime - began) / 1.0e6);
          else
            $display("SEARCH camera %0d fault %s, after %0.1f us", n, detail, ($realtime - began) / 1.0e6);
        end
      end

      // wait up to one window for a lost clock before its repeat
      if (active != 0) begin
        real limit;
        limit = $realtime + count_ps;
        forever begin
          bit [1:0] waiting;
          waiting = '0;
          for (int n = 0; n < 2; n++) waiting[n] = active[n] && repeats[n] != 0 && !status[2 + n];
          if (waiting == 0 || $realtime > limit) break;
          host.read(7'h02, status);
        end
      end
    end

    // set the choice, or hold the receiver of a link without a clean setting
    for (int n = 0; n < 2; n++) begin
      if (!cameras[n] || n >= CAMERAS) continue;
      search_setting[n] = -1;
      if (search_choice[n] >= 0) begin
        host.write(7'h0E + 7'(n), 16'(search_choice[n]));
      end else begin
        logic [15:0] control;
        host.read(7'h05, control);
        host.write(7'h05, control | (16'h0002 << n));
        $display("SEARCH camera %0d link fault, RX%0d_RESET held", n, n);
      end
    end
    #((blank_lines + 2) * line_ps);
  endtask

  // A clock stop in the window of one setting, timed from its RXn_DELAY write
  for (genvar n = 0; n < 2; n++) begin : g_search_stop
    initial forever begin
      int frame;
      wait (stop_request[n]);
      stop_request[n] = 1'b0;
      #(stop_offset_ps[n]);
      note("search", $sformatf("sensor %0d clock stopped during the search", n));
      if (n == 0) sensor0.stop(-1);
      else sensor1.stop(-1);
      #(stop_length_ps[n]);
      frame = n == 0 ? sensor0.position_frame : sensor1.position_frame;
      if (n == 0) sensor0.restart(frame + 1, 3, 0);
      else sensor1.restart(frame + 1, 3, 0);
    end
  end

  task automatic poll_note(logic [6:0] address, logic [15:0] value, logic [15:0] mask, real timeout_us);
    logic [15:0] data;
    real limit;
    limit = $realtime + timeout_us * 1.0e6;
    forever begin
      host.read(address, data);
      if ((host.released_samples == 0 && (data & mask) == value) || $realtime > limit) break;
    end
    $display("STEP %0.3f us register 0x%02h reads %04h, %s %04h under mask %04h", $realtime / 1.0e6, address, data,
             (data & mask) == value ? string'("reached") : string'("timed out waiting for"), value, mask);
  endtask

  // Step 13: counters cleared, then FLAG low and the port locked for every
  // camera with a link, FLAG high for one without.
  task automatic bringup_video(bit [1:0] cameras, real timeout_us, string where);
    logic [15:0] value, mask, status;
    host.write(7'h03, 16'hFFFF);
    value = '0;
    mask = '0;
    for (int n = 0; n < CAMERAS; n++) begin
      if (!cameras[n]) continue;
      host.write(7'h08 + 7'(n), 16'h0000);
      host.write(7'h0A + 7'(n), 16'h0000);
      if (search_choice[n] >= 0) begin
        value |= 16'h0400 << n;
        mask |= 16'h0500 << n;
      end
    end
    poll_register(7'h02, value, mask, timeout_us, where);
    host.read(7'h02, status);

    // A clock return during the search is not a video return to be timed.
    for (int n = 0; n < 2; n++) if (cameras[n]) video_return[n] = -1.0;
    for (int n = 0; n < CAMERAS; n++)
      if (cameras[n] && search_choice[n] < 0 && !(status[8 + n] && flag[n]))
        fail(where, $sformatf("camera %0d has no link but FLAG is low", n));
    $display("STEP %0.3f us bring-up done, STATUS %04h", $realtime / 1.0e6, status);
  endtask

  // Bring-up steps run in their own process and the sequencer waits for
  // them, because Verilator 5.046 emits C++ that does not compile when they
  // are expanded into the sequencer.
  string job_kind = "";
  string job_text, job_where;

  initial forever begin
    string command;
    int a, b, c;
    logic [15:0] value, mask;
    real number, length;
    wait (job_kind != "");
    case (job_kind)
      "spi_poll_note": begin
        // as spi_poll, but a time-out is only noted
        fields(job_where, job_text, $sscanf(job_text, "%s %h %h %h %f", command, a, value, mask, number), 5);
        poll_note(a[6:0], value, mask, number);
      end
      "delay_search": begin
        // cameras as a mask, line time in ns, vertical blanking and V_TOTAL in lines
        fields(job_where, job_text, $sscanf(job_text, "%s %h %f %d %d", command, a, number, b, c), 5);
        delay_search(a[1:0], number * 1000.0, b, c);
      end
      "sensor_setup": begin
        // cameras as a mask, then H_ACTIVE, H_TOTAL, V_ACTIVE and V_TOTAL for the format registers
        logic [15:0] format [4];
        int d, e;
        fields(job_where, job_text, $sscanf(job_text, "%s %h %d %d %d %d", command, a, b, c, d, e), 6);
        format = '{16'(b), 16'(c), 16'(d), 16'(e)};
        sensor_setup(a[1:0], format, job_where);
      end
      "search_clock_stop": begin
        // camera, setting, from its RXn_DELAY write and for how long in us
        fields(job_where, job_text, $sscanf(job_text, "%s %d %d %f %f", command, a, b, number, length), 5);
        stop_offset_ps[a] = number * 1.0e6;
        stop_length_ps[a] = length * 1.0e6;
        stop_setting[a] = b;
      end
      default: begin
        fields(job_where, job_text, $sscanf(job_text, "%s %h %f", command, a, number), 3);
        bringup_video(a[1:0], number, job_where);
      end
    endcase
    job_kind = "";
  end

  initial forever begin
    logic [7:0] data [$];
    logic [7:0] received;
    int value;
    wait (i2c_request);
    data.delete();
    for (int index = 0; index + 1 < i2c_bytes.len(); index += 2) begin
      if ($sscanf(i2c_bytes.substr(index, index + 1), "%h", value) != 1) fail(i2c_where, {"bad byte in ", i2c_bytes});
      data.push_back(value[7:0]);
    end
    if (data.size() == 0 || i2c_bytes.len() % 2 != 0) fail(i2c_where, {"bad bytes ", i2c_bytes});
    case (i2c_kind)
      "i2c_write_reg": begin
        register_byte(5'h01, {i2c_device, 1'b0}, 1'b1, received);
        register_byte(5'h00, i2c_register[15:8], 1'b1, received);
        register_byte(5'h00, i2c_register[7:0], 1'b1, received);
        foreach (data[index]) register_byte(index + 1 == data.size() ? 5'h02 : 5'h00, data[index], 1'b1, received);
      end
      "i2c_read_reg": begin
        register_byte(5'h01, {i2c_device, 1'b0}, 1'b1, received);
        register_byte(5'h00, i2c_register[15:8], 1'b1, received);
        register_byte(5'h00, i2c_register[7:0], 1'b1, received);
        register_byte(5'h01, {i2c_device, 1'b1}, 1'b1, received);
        foreach (data[index]) begin
          register_byte(index + 1 == data.size() ? 5'h0E : 5'h04, 8'h00, 1'b1, received);
          if (received != data[index])
            fail(i2c_where, $sformatf("register %04h reads %02h on bus %0d, expected %02h",
                                      i2c_register + 16'(index), received, i2c_bus, data[index]));
        end
      end
      default: begin
        // refused address, ended by a byte that carries the stop
        register_byte(5'h01, {i2c_device, 1'b0}, 1'b0, received);
        register_byte(5'h02, data[0], 1'b0, received);
      end
    endcase
    i2c_request = 1'b0;
  end

  bit finished;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    capture0.report();
    capture1.report();
    report_core_latency();
    for (int camera = 0; camera < 2; camera++) begin
      int count;
      count = camera == 0 ? sensor0.frames_started : sensor1.frames_started;
      if (count > 0) $display("SENSOR %0d frames_started=%0d", camera, count);
    end
    $display("SPI transfers=%0d setup_failures=%0d worst_slack_ps=%0.0f",
             host.transfers, host.setup_failures, host.worst_slack_ps);
    $display("I2C bus0 addressed=%0d nacked=%0d written=%0d registers_written=%0d registers_read=%0d ignored=%0d bus1 addressed=%0d nacked=%0d written=%0d registers_written=%0d registers_read=%0d ignored=%0d",
             i2c0.addressed, i2c0.nacked, i2c0.bytes_written, i2c0.registers_written, i2c0.registers_read,
             i2c0.starts_ignored, i2c1.addressed, i2c1.nacked, i2c1.bytes_written, i2c1.registers_written,
             i2c1.registers_read, i2c1.starts_ignored);
    $display("TB_RESULT %s errors=%0d time_us=%0.1f", errors == 0 ? "PASS" : "FAIL", errors, $realtime / 1.0e6);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real limit;
    limit = arg_real("timeout_us", 20000.0);
    #(limit * 1.0e6);
    fail("watchdog", $sformatf("simulation passed %0.0f us", limit));
    $display("TIMEOUT");
    finish_run();
  end

  // SEQUENCER
  // A step that does not parse is an error, never a step with stale values.
  function automatic void fields(string where, string text, int count, int need);
    if (count < need) fail(where, {"cannot parse: ", text});
  endfunction

  initial begin
    int fd, count, line_number;
    string path, text, command, where, word;
    int a, b, c, d;
    logic [15:0] data, value, mask;
    real number;

    reset_n = 1'b0;
    path = arg_string("script", "");
    fd = $fopen(path, "r");
    if (fd == 0) fail("script", {"cannot open ", path});

    line_number = 0;
    while (fd != 0 && $fgets(text, fd) > 0) begin
      line_number++;
      count = $sscanf(text, "%s", command);
      if (count < 1 || command.substr(0, 0) == "#") continue;
      where = $sformatf("script line %0d (%s)", line_number, command);

      case (command)
        "echo": $display("STEP %0.3f us %s", $realtime / 1.0e6, text.substr(5, text.len() - 2));
        "reset_n": begin
          fields(where, text, $sscanf(text, "%s %d", command, a), 2);
          reset_n = a[0];
        end
        "wait_ns": begin
          fields(where, text, $sscanf(text, "%s %f", command, number), 2);
          #(number * 1000.0);
        end
        "wait_sensor": begin
          fields(where, text, $sscanf(text, "%s %d %d %d %d", command, a, b, c, d), 5);
          wait_position(a, b, c, d);
        end
        "at_sensor": begin
          fields(where, text, $sscanf(text, "%s %d %d %d %d %f", command, a, b, c, d, number), 6);
          wait_until_position(a, b, c, d, number * 1000.0, where);
        end
        "expect_before": begin
          fields(where, text, $sscanf(text, "%s %d %d %d %d", command, a, b, c, d), 5);
          if (passed(a, b, c, d))
            fail(where, $sformatf("sensor %0d already at frame %0d line %0d", a, b, c));
        end
        "wait_line": begin
          // next time the sensor reaches this line, in any frame
          fields(where, text, $sscanf(text, "%s %d %d", command, a, b), 3);
          c = current_frame(a) - base_frame[a];
          if (current_line(a) >= b) c++;
          wait_position(a, c, b, 0);
        end
        "set_base": begin
          // the first frame that starts from now on becomes frame 0
          for (int camera = 0; camera < 2; camera++) begin
            base_frame[camera] = current_frame(camera) + 1;
            base_set[camera] = 1'b1;
          end
          $display("STEP %0.3f us base frames %0d %0d", $realtime / 1.0e6, base_frame[0], base_frame[1]);
        end
        "spi_write": begin
          fields(where, text, $sscanf(text, "%s %h %h", command, a, data), 3);
          host.write(a[6:0], data);
        end
        "spi_write_at": begin
          real target;
          int camera, frame, line, position;
          fields(where, text, $sscanf(text, "%s %d %d %d %d %f %h %h", command, camera, frame, line, position, number, a, data), 8);
          if (passed(camera, frame, line, position))
            fail(where, "sensor already past the position");
          target = predicted_time(camera, frame, line, position) + number * 1000.0;
          host.write(a[6:0], data, target);
        end
        "spi_read": begin
          fields(where, text, $sscanf(text, "%s %h %h %h", command, a, value, mask), 4);
          host.read(a[6:0], data);
          check_read(where, a[6:0], data, value, mask);
        end
        "spi_range": begin
          fields(where, text, $sscanf(text, "%s %h %h %h", command, a, value, mask), 4);
          host.read(a[6:0], data);
          if (host.released_samples != 0) fail(where, "MISO released during the read");
          else if (data < value || data > mask)
            fail(where, $sformatf("register 0x%02h reads %04h, expected %04h to %04h", a, data, value, mask));
        end
        "spi_print": begin
          fields(where, text, $sscanf(text, "%s %h", command, a), 2);
          host.read(a[6:0], data);
          $display("REGISTER 0x%02h = %04h at %0.3f us", a, data, $realtime / 1.0e6);
        end
        "spi_poll": begin
          fields(where, text, $sscanf(text, "%s %h %h %h %f", command, a, value, mask, number), 5);
          poll_register(a[6:0], value, mask, number, where);
        end
        "spi_sweep": begin
          // reads at phases spread over one osc period
          fields(where, text, $sscanf(text, "%s %h %h %d", command, a, value, b), 4);
          host.phase_random = 1'b0;
          for (int step = 0; step < b; step++) begin
            host.phase_ps = 2.0 * osc_half_ps * step / b;
            host.read(a[6:0], data);
            if (data != value || host.released_samples != 0)
              fail(where, $sformatf("phase %0.0f ps: register 0x%02h reads %04h, expected %04h",
                                    host.phase_ps, a, data, value));
          end
          host.phase_random = 1'b1;
        end
        "sensor_stop": begin
          fields(where, text, $sscanf(text, "%s %d", command, a), 2);
          if ($sscanf(text, "%s %d %d", command, a, b) != 3) b = -1;
          if (a == 0) sensor0.stop(b);
          else sensor1.stop(b);
        end
        "sensor_restart": begin
          fields(where, text, $sscanf(text, "%s %d %d %d %d", command, a, b, c, d), 5);
          if (a == 0) sensor0.restart(b + base_frame[0], c, d);
          else sensor1.restart(b + base_frame[1], c, d);
        end
        "wait_release": begin
          fields(where, text, $sscanf(text, "%s %s", command, word), 2);
          wait_release(word);
        end
        "spi_write_core": begin
          // last SCK edge at an offset from the core frame start of a coming frame
          real target;
          int camera, frame;
          fields(where, text, $sscanf(text, "%s %d %d %f %h %h", command, camera, frame, number, a, data), 6);
          if (passed(camera, frame, 0, 0)) fail(where, "sensor already past the frame");
          target = predicted_time(camera, frame, 0, 0) + core_frame_offset[camera] + number * 1000.0;
          $display("STEP %0.3f us commit aimed %0.1f ns from the core frame start of frame %0d (offset %0.1f ns)",
                   $realtime / 1.0e6, number, frame, core_frame_offset[camera] / 1000.0);
          host.write(a[6:0], data, target);
        end
        "spi_write_now": begin
          // CS_N falls at once, without waiting for an osc phase
          fields(where, text, $sscanf(text, "%s %h %h", command, a, data), 3);
          host.write(a[6:0], data, $realtime + 23.5 * host.period_ps);
        end
        "spi_write_async": begin
          // the transfer runs on while the script goes on
          fields(where, text, $sscanf(text, "%s %h %h", command, a, data), 3);
          async_address = a[6:0];
          async_data = data;
          async_request = 1'b1;
          wait (!async_request);
        end
        "spi_read_at_release": begin
          // CS_N falls in osc clock b of the release, 1 being the first one
          // out of reset and 0 the last one in it
          fields(where, text, $sscanf(text, "%s %d %h %h %h", command, b, a, value, mask), 5);
          wait_osc_cycle(b);
          $display("STEP %0.3f us CS_N falls in osc clock %0d of the release", $realtime / 1.0e6, b);
          host.transfer(1'b1, a[6:0], 16'h0000, data, -1.0, $realtime + 100.0);
          check_read(where, a[6:0], data, value, mask);
        end
        "spi_write_at_release": begin
          fields(where, text, $sscanf(text, "%s %d %h %h", command, b, a, data), 4);
          wait_osc_cycle(b);
          $display("STEP %0.3f us CS_N falls in osc clock %0d of the release", $realtime / 1.0e6, b);
          host.transfer(1'b0, a[6:0], data, value, -1.0, $realtime + 100.0);
        end
        "spi_ignored_at_release": begin
          // a write that the slave must ignore, with MISO released throughout
          fields(where, text, $sscanf(text, "%s %d %h %h", command, b, a, data), 4);
          wait_osc_cycle(b);
          $display("STEP %0.3f us CS_N falls in osc clock %0d of the release", $realtime / 1.0e6, b);
          host.transfer(1'b0, a[6:0], data, value, -1.0, $realtime + 100.0, 1'b1);
        end
        "start_frame_at_release": begin
          fields(where, text, $sscanf(text, "%s %s %d", command, word, a), 3);
          frame_domain[a] = word;
          frame_where[a] = where;
          frame_request[a] = 1'b1;
        end
        "expect_flag_release": begin
          // FLAG stays high through the first clocks of the next port release
          flag_check = 1'b1;
        end
        "expect_vs_release": begin
          vs_check = 1'b1;
        end
`ifdef GATE_LEVEL
        "expect_fifo_held", "expect_rx_first": fail(where, "needs the receive FIFO probes of the RTL");
`else
        "expect_fifo_held": begin
          // entries left in the receive FIFO by the last core reset
          fields(where, text, $sscanf(text, "%s %d", command, a), 2);
          if (fifo_held[a] == 0) fail(where, $sformatf("camera %0d FIFO was empty at the core reset", a));
        end
        "expect_rx_first": begin
          // first beat after the last receiver release, from line 0 of this frame
          fields(where, text, $sscanf(text, "%s %d %d", command, a, b), 3);
          wait (!rx_waiting[a]);
          if (rx_first_frame[a] != b || rx_first_line[a] != 0 || !rx_first_taken[a])
            fail(where, $sformatf("first beat %s in frame %0d line %0d, expected taken in frame %0d line 0",
                                  rx_first_taken[a] ? string'("taken") : string'("dropped"), rx_first_frame[a],
                                  rx_first_line[a], b));
        end
`endif
        "spi_read_now": begin
          fields(where, text, $sscanf(text, "%s %h %h %h", command, a, value, mask), 4);
          host.transfer(1'b1, a[6:0], 16'h0000, data, $realtime + 23.5 * host.period_ps);
          check_read(where, a[6:0], data, value, mask);
        end
        "note_return": begin
          fields(where, text, $sscanf(text, "%s %d", command, a), 2);
          video_return[a] = $realtime;
        end
        "arm": begin
          fields(where, text, $sscanf(text, "%s %d", command, a), 2);
          capture_arm(a);
        end
        "disarm": begin
          fields(where, text, $sscanf(text, "%s %d", command, a), 2);
          capture_disarm(a);
        end
        "expect_low": begin
          fields(where, text, $sscanf(text, "%s %d %d", command, a, b), 3);
          set_expect_low(a, b[0]);
        end
        "wait_frame": begin
          // until the port has closed the output of this case frame or a later one
          fields(where, text, $sscanf(text, "%s %d %d", command, a, b), 3);
          if (a == 0) capture0.wait_frame(b);
          else capture1.wait_frame(b);
        end
        "check_pin": begin
          fields(where, text, $sscanf(text, "%s %s %d", command, word, a), 3);
          if (pin_value(word) !== a[0])
            fail(where, $sformatf("pin %s is %b, expected %0d", word, pin_value(word), a));
        end
        "i2c_probe": begin
          fields(where, text, $sscanf(text, "%s %d %h %d", command, a, b, c), 4);
          i2c_probe(a, b[6:0], c[0], where);
        end
        // LINK BRING-UP
        "i2c_write_reg", "i2c_read_reg", "i2c_write_refused": begin
          // <bus> <device> <register> <bytes as hex pairs>
          fields(where, text, $sscanf(text, "%s %d %h %h %s", command, i2c_bus, a, b, i2c_bytes), 5);
          i2c_kind = command;
          i2c_where = where;
          i2c_device = a[6:0];
          i2c_register = b[15:0];
          i2c_request = 1'b1;
          wait (!i2c_request);
        end
        "sensor_skew": begin
          // skew of each lane in bit times, taken at the next sensor_restart
          real skew [4];
          fields(where, text, $sscanf(text, "%s %d %f %f %f %f", command, a, skew[0], skew[1], skew[2], skew[3]), 6);
          if (a == 0) begin
            sensor0.skew_next = skew;
            sensor0.skew_change = 1'b1;
          end else begin
            sensor1.skew_next = skew;
            sensor1.skew_change = 1'b1;
          end
        end
`ifdef GATE_LEVEL
        "expect_lane_offset", "expect_load_on_hold": fail(where, "needs the lane and commit probes of the RTL");
`else
        "expect_lane_offset": begin
          fields(where, text, $sscanf(text, "%s %d %d %d", command, a, b, c), 4);
          $display("STEP %0.3f us camera %0d lane offsets %0d %0d %0d %0d", $realtime / 1.0e6, a,
                   lane_offset[a][0], lane_offset[a][1], lane_offset[a][2], lane_offset[a][3]);
          if (!lane_locked[a][b])
            fail(where, $sformatf("camera %0d lane %0d not locked", a, b));
          else if (lane_offset[a][b] != 2'(c))
            fail(where, $sformatf("camera %0d lane %0d words end at bit offset %0d, expected %0d", a, b,
                                  lane_offset[a][b], c));
        end
        "expect_load_on_hold": begin
          // the next receiver hold of the camera finds a load pending, which
          // clears within the given number of osc clocks
          fields(where, text, $sscanf(text, "%s %d %d", command, a, b), 3);
          c = hold_done[a];
          wait (hold_done[a] != c);
          if (!hold_pending[a]) fail(where, $sformatf("no load pending for camera %0d at the hold", a));
          else if (hold_clear[a] < 0 || hold_clear[a] > b)
            fail(where, $sformatf("camera %0d load still pending %0d osc clocks after the hold", a, b));
        end
`endif
        // BRING-UP
        "spi_poll_note", "sensor_setup", "delay_search", "search_clock_stop", "bringup_video": begin
          job_text = text;
          job_where = where;
          job_kind = command;
          wait (job_kind == "");
        end
        "end": break;
        default: fail(where, {"unknown command: ", text});
      endcase
    end
    if (command != "end") fail("script", "script ended without an end command");
    finish_run();
  end

endmodule
