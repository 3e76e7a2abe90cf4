// Top-level testbench of ltm_top driven by a per-case command script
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
  sensor_lvds #(.CAMERA(0)) sensor0 (.clk_p(s0_clk), .data_p(s0_d));
  sensor_lvds #(.CAMERA(1)) sensor1 (.clk_p(s1_clk), .data_p(s1_d));

  spi_host host (
    .osc_clk (osc_clk),
    .sck     (spi_sck),
    .cs_n    (spi_cs_n),
    .mosi    (spi_mosi),
    .miso    (spi_miso)
  );

  i2c_sensor #(.BUS(0)) i2c0 (.scl(s0_scl), .sda(s0_sda));
  i2c_sensor #(.BUS(1)) i2c1 (.scl(s1_scl), .sda(s1_sda));

  video_capture #(.PORT(0)) capture0 (
    .clk(v0_clk), .data(v0_data), .hs(v0_hs), .vs(v0_vs), .de(v0_de), .flag(flag[0])
  );
  video_capture #(.PORT(1)) capture1 (
    .clk(v1_clk), .data(v1_data), .hs(v1_hs), .vs(v1_vs), .de(v1_de), .flag(flag[1])
  );

  // PROBES
  // Internal resets and core frame starts, named as in ltm_top. They time
  // accesses against a release and report what the first cycle after it saw.
  real  core_frame_offset [2];
  logic rx1_reset;

  task automatic wait_release(string domain);
    case (domain)
      "osc": @(negedge dut.osc_rst);
      "core": @(negedge dut.core_rst);
      "pix": @(negedge dut.pix_rst);
      "rx0": @(negedge dut.g_camera[0].g_live.u_rx.rx_rst);
      "rx1": begin
        if (VARIANT == 1) @(negedge rx1_reset);
        else fail("script", "variant A has no receiver 1");
      end
      default: fail("script", {"unknown domain ", domain});
    endcase
  endtask

  always @(negedge dut.core_rst) begin
    @(posedge dut.core_clk);
    $display("RELEASE core at %0.3f us: first cycle rxq_valid %b, load request %b done %b",
             $realtime / 1.0e6, dut.g_camera[0].g_live.rxq_valid, dut.load_request[0], dut.load_done[0]);
  end

  always @(negedge dut.g_camera[0].g_live.u_rx.rx_rst) begin
    @(posedge dut.g_camera[0].g_live.u_rx.rx_sclk);
    $display("RELEASE rx0 at %0.3f us: sensor 0 at frame %0d line %0d word %0d",
             $realtime / 1.0e6, sensor0.position_frame - base_frame[0], sensor0.position_line, sensor0.position_word);
  end

  always @(negedge dut.osc_rst)
    $display("RELEASE osc at %0.3f us: CS_N %b", $realtime / 1.0e6, spi_cs_n);

  always @(posedge dut.core_clk) begin
    if (dut.g_camera[0].g_live.frame_start && sensor0.frames_started > 0)
      core_frame_offset[0] = $realtime - frame_start[0][sensor0.position_frame];
  end

  if (VARIANT == 1) begin : g_probe1
    assign rx1_reset = dut.g_camera[1].g_live.u_rx.rx_rst;

    always @(posedge dut.core_clk) begin
      if (dut.g_camera[1].g_live.frame_start && sensor1.frames_started > 0)
        core_frame_offset[1] = $realtime - frame_start[1][sensor1.position_frame];
    end

    always @(negedge dut.g_camera[1].g_live.u_rx.rx_rst) begin
      @(posedge dut.g_camera[1].g_live.u_rx.rx_sclk);
      $display("RELEASE rx1 at %0.3f us: sensor 1 at frame %0d line %0d word %0d",
               $realtime / 1.0e6, sensor1.position_frame - base_frame[1], sensor1.position_line,
               sensor1.position_word);
    end
  end else begin : g_probe0
    assign rx1_reset = 1'b1;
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

  task automatic poll_register(logic [6:0] address, logic [15:0] value, logic [15:0] mask,
                               real timeout_us, string where);
    logic [15:0] data;
    real limit;
    limit = $realtime + timeout_us * 1.0e6;
    forever begin
      host.read(address, data);
      if ((data & mask) == value) return;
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

  bit finished;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    capture0.report();
    capture1.report();
    for (int camera = 0; camera < 2; camera++) begin
      int count;
      count = camera == 0 ? sensor0.frames_started : sensor1.frames_started;
      if (count > 0) $display("SENSOR %0d frames_started=%0d", camera, count);
    end
    $display("SPI transfers=%0d setup_failures=%0d worst_slack_ps=%0.0f",
             host.transfers, host.setup_failures, host.worst_slack_ps);
    $display("I2C bus0 addressed=%0d nacked=%0d written=%0d bus1 addressed=%0d nacked=%0d written=%0d",
             i2c0.addressed, i2c0.nacked, i2c0.bytes_written, i2c1.addressed, i2c1.nacked, i2c1.bytes_written);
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
          if ((data & mask) != (value & mask))
            fail(where, $sformatf("register 0x%02h reads %04h, expected %04h under mask %04h", a, data, value, mask));
        end
        "spi_range": begin
          fields(where, text, $sscanf(text, "%s %h %h %h", command, a, value, mask), 4);
          host.read(a[6:0], data);
          if (data < value || data > mask)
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
            if (data != value)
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
        "spi_read_now": begin
          fields(where, text, $sscanf(text, "%s %h %h %h", command, a, value, mask), 4);
          host.transfer(1'b1, a[6:0], 16'h0000, data, $realtime + 23.5 * host.period_ps);
          if ((data & mask) != (value & mask))
            fail(where, $sformatf("register 0x%02h reads %04h, expected %04h under mask %04h", a, data, value, mask));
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
        "end": break;
        default: fail(where, {"unknown command: ", text});
      endcase
    end
    if (command != "end") fail("script", "script ended without an end command");
    finish_run();
  end

endmodule
