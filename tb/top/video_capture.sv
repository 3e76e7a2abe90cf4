// Output port capture that rebuilds frames and compares them with the model
/* verilator coverage_off */
`timescale 1ps/1ps
module video_capture #(
  parameter int PORT = 0
) (
  input logic        clk,
  input logic [23:0] data,
  input logic        hs,
  input logic        vs,
  input logic        de,
  input logic        flag
);
  import tb_pkg::*;

  localparam int MAX_WIDTH = 4096;
  localparam int MAX_ALTS = 4;

  // CONFIGURATION
  string name;
  int    mode;                 // 0 unused, 1 pins held low, 2 video
  int    camera;
  int    h_active, h_total, v_active, v_total, hfp, hsw, vfp, vsw;
  real   line_ps;              // nominal sensor line time
  real   latency_min_ps, latency_max_ps, latency_tolerance_ps;
  real   latency_limit_lines;  // zero for none
  int    steer_tolerance;      // port clocks, frame to frame while locked
  bit    sample_falling;
  real   setup_min_ps, hold_min_ps;
  real   osc_ppm;
  real   return_limit_ps;      // video after a sensor return or receiver release
  int    alternatives;
  int    max_print;
  int    expected_fd [MAX_ALTS];
  int    dump_fd;              // captured pixels of mapped frames
  byte   frame_mode  [int];    // E exact, O optional, B black, S skipped
  int    frame_index [int];

  // STATE
  bit     armed, arm_request, expect_low;
  bit     in_frame;
  longint cycle;
  logic   hs_q, vs_q, de_q;
  longint hs_rise_cycle = -1, de_fall_cycle = -1;
  real    hs_rise_time;
  real    last_change, last_sample;
  bit     line_had_de;
  int     hs_since_vs, lines_in_vs, lines_after_de;
  int     de_lines, pixel;
  int     irregular_lines, irregular_deviation;
  int     sensor_frame;
  byte    expect_mode;
  real    first_de_time;
  bit     previous_mapped;
  int     previous_frame;      // sensor frame of the last mapped video frame
  longint frame_mismatch [MAX_ALTS];
  longint frame_black_mismatch;
  int     flag_wrong;
  string  problems [$];        // this frame
  string  held_problems [$];   // last unmapped frame, forgiven if the next frame relocks
  bit     frame_seen [int];
  int     last_case_frame = -1000000;
  byte unsigned expected_row [0:MAX_ALTS*3*MAX_WIDTH-1];

  // RESULTS
  int     frames_seen, frames_exact, frames_black, frames_skipped;
  longint pixels_compared;
  longint total_mismatch [MAX_ALTS];
  longint black_mismatch;
  int     printed;
  int     timing_errors;
  int     relock_notes;
  real    latency_low = 1.0e18, latency_high = -1.0;
  int     returns_checked;
  real    return_delay_max;

  initial begin
    string prefix, path;
    prefix = $sformatf("v%0d_", PORT);
    name = $sformatf("port%0d", PORT);
    mode = arg_int({prefix, "mode"}, 0);
    camera = arg_int({prefix, "camera"}, PORT);
    h_active = arg_int({prefix, "h_active"}, 128);
    h_total = arg_int({prefix, "h_total"}, 192);
    v_active = arg_int({prefix, "v_active"}, 32);
    v_total = arg_int({prefix, "v_total"}, 56);
    hfp = arg_int({prefix, "hfp"}, 8);
    hsw = arg_int({prefix, "hsw"}, 8);
    vfp = arg_int({prefix, "vfp"}, 2);
    vsw = arg_int({prefix, "vsw"}, 2);
    line_ps = arg_real({prefix, "line_ps"}, 1.0e6);
    latency_min_ps = arg_real({prefix, "latency_min_ps"}, 19.0 * line_ps);
    latency_max_ps = arg_real({prefix, "latency_max_ps"}, 21.0 * line_ps);
    latency_tolerance_ps = arg_real({prefix, "latency_tolerance_ps"}, 30000.0);
    latency_limit_lines = arg_real({prefix, "latency_limit_lines"}, 0.0);
    steer_tolerance = arg_int({prefix, "steer_tolerance"}, 4);
    sample_falling = arg_int({prefix, "falling"}, 0) != 0;
    setup_min_ps = arg_real({prefix, "setup_min_ps"}, 1000.0);
    hold_min_ps = arg_real({prefix, "hold_min_ps"}, 1000.0);
    osc_ppm = arg_real("osc_ppm", 0.0);
    return_limit_ps = arg_real({prefix, "return_limit_ps"}, 2.0 * v_total * line_ps);
    alternatives = arg_int({prefix, "alternatives"}, 1);
    max_print = arg_int({prefix, "max_print"}, 10);
    expect_low = mode == 1;
    path = arg_string({prefix, "dump"}, "");
    if (path != "") dump_fd = $fopen(path, "wb");

    if (mode == 2) begin
      if (alternatives < 1 || alternatives > MAX_ALTS) fail(name, "bad number of alternatives");
      if (h_active > MAX_WIDTH) fail(name, "H_ACTIVE too large");
      path = arg_string({prefix, "frames"}, "");
      load_frames(path);
      for (int alt = 0; alt < alternatives; alt++) begin
        path = $sformatf("%s_alt%0d.bin", arg_string({prefix, "expected"}, ""), alt);
        expected_fd[alt] = $fopen(path, "rb");
        if (expected_fd[alt] == 0) fail(name, {"cannot open expected file ", path});
      end
    end
  end

  task automatic load_frames(string path);
    int fd, count, frame, index;
    string text;
    byte code;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(name, {"cannot open frame table ", path});
      return;
    end
    while ($fgets(text, fd) > 0) begin
      count = $sscanf(text, "%d %c %d", frame, code, index);
      if (count != 3 || !(code inside {"E", "O", "B", "S"})) begin
        fail(name, {"bad line in ", path, ": ", text});
        continue;
      end
      frame_mode[frame] = code;
      frame_index[frame] = index;
    end
    $fclose(fd);
  endtask

  // Problems of a frame are held until it closes. Those of a frame that no
  // input frame maps to are forgiven when the next frame relocks, because the
  // generator may cut the frame in which it relocks.
  function automatic void problem(string message);
    timing_errors++;
    problems.push_back(message);
  endfunction

  function automatic void fail_all(ref string list [$]);
    foreach (list[index]) fail(name, list[index]);
    list.delete();
  endfunction

  // PINS HELD LOW
  always @(data or hs or vs or de) begin
    if (expect_low && (data != 0 || hs || vs || de))
      fail(name, $sformatf("output active while held low (de %b hs %b vs %b data %06h)", de, hs, vs, data));
    if (mode == 2 && armed && $realtime - last_sample < hold_min_ps)
      fail(name, $sformatf("output changed %0.0f ps after the sampling edge", $realtime - last_sample));
    last_change = $realtime;
  end

  // FRAME MAPPING
  function automatic int map_frame(real when);
    int frame;
    if (!frame_start[camera].last(frame)) return -1;
    do begin
      if (frame_start[camera][frame] <= when - latency_min_ps) begin
        if (when - frame_start[camera][frame] <= latency_max_ps) return frame;
        return -1;
      end
    end while (frame_start[camera].prev(frame));
    return -1;
  endfunction

  // The generator follows the input frame start, so a locked frame is
  // steered by the lateness of that start against the previous one plus a
  // nominal frame. A stall before line 0 makes this lateness.
  function automatic int input_frame_excess(int frame);
    real interval;
    if (frame - 1 != previous_frame || !frame_start[camera].exists(frame - 1)) return 0;
    interval = frame_start[camera][frame] - frame_start[camera][frame - 1];
    return int'((interval - v_total * line_ps) * h_total / line_ps);
  endfunction

  task automatic load_row(int row);
    int status;
    longint offset;
    offset = (longint'(frame_index[sensor_frame - base_frame[camera]]) * v_active + row) * h_active * 3;
    for (int alt = 0; alt < alternatives; alt++) begin
      status = $fseek(expected_fd[alt], offset, 0);
      status = $fread(expected_row, expected_fd[alt], alt * 3 * MAX_WIDTH, 3 * h_active);
      if (status != 3 * h_active) begin
        fail(name, $sformatf("expected file short at frame %0d row %0d", sensor_frame, row));
        expect_mode = "S";
      end
    end
  endtask

  task automatic open_frame();
    in_frame = 1'b1;
    frames_seen++;
    de_lines = 0;
    hs_since_vs = 0;
    irregular_lines = 0;
    irregular_deviation = 0;
    sensor_frame = -1;
    expect_mode = "B";
    frame_black_mismatch = 0;
    flag_wrong = 0;
    for (int alt = 0; alt < MAX_ALTS; alt++) frame_mismatch[alt] = 0;
  endtask

  task automatic close_frame();
    string result;
    bit mapped;
    int case_frame;
    in_frame = 1'b0;
    mapped = sensor_frame >= 0;
    case_frame = mapped ? sensor_frame - base_frame[camera] : -1;

    // A black frame that began just before the sensor returned is cut after
    // its current line, so it may have fewer active lines.
    if (de_lines < v_active && expect_mode != "E" && expect_mode != "O" && de_lines > 0)
      note(name, $sformatf("black frame cut after %0d active lines", de_lines));
    else if (de_lines != v_active)
      problem($sformatf("frame has %0d active lines, expected %0d", de_lines, v_active));
    if (irregular_lines > 1)
      problem($sformatf("%0d blanking lines of irregular length in one frame", irregular_lines));
    if (mapped && previous_mapped && irregular_lines == 1) begin
      int steer_error;
      steer_error = irregular_deviation - input_frame_excess(sensor_frame);
      if (steer_error > steer_tolerance || steer_error < -steer_tolerance)
        problem($sformatf("locked frame steered by %0d clocks, input frame start %0d clocks late",
                          irregular_deviation, input_frame_excess(sensor_frame)));
    end
    if (frame_black_mismatch > 0)
      problem($sformatf("black frame carries data in %0d pixels", frame_black_mismatch));
    if (flag_wrong > 0)
      problem($sformatf("FLAG %s in %0d lines", expect_mode == "B" ? "clear" : "set", flag_wrong));

    case (expect_mode)
      "E", "O": begin
        real latency;
        frames_exact++;
        frame_seen[case_frame] = 1'b1;
        latency = first_de_time - frame_start[camera][sensor_frame];
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
        if (video_return[camera] >= 0.0 && first_de_time > video_return[camera]) begin
          real delay;
          delay = first_de_time - video_return[camera];
          returns_checked++;
          if (delay > return_delay_max) return_delay_max = delay;
          if (delay > return_limit_ps)
            fail(name, $sformatf("video back %0.2f frames after the sensor returned, limit %0.2f",
                                 delay / (v_total * line_ps), return_limit_ps / (v_total * line_ps)));
          video_return[camera] = -1.0;
        end
        for (int alt = 0; alt < alternatives; alt++) total_mismatch[alt] += frame_mismatch[alt];
      end
      "B": frames_black++;
      default: frames_skipped++;
    endcase

    result = "";
    for (int alt = 0; alt < alternatives; alt++)
      result = {result, $sformatf(" alt%0d=%0d", alt, frame_mismatch[alt])};
    if (dump_fd != 0 && mapped) $fflush(dump_fd);
    $display("FRAME %s case_frame=%0d mode=%s latency_ps=%0.0f lines=%0d irregular=%0d/%0d problems=%0d mismatches%s",
             name, case_frame, string'(expect_mode),
             mapped ? first_de_time - frame_start[camera][sensor_frame] : -1.0,
             de_lines, irregular_lines, irregular_deviation, problems.size(), result);
    $fflush();

    if (mapped) begin
      if (held_problems.size() > 0) begin
        relock_notes++;
        foreach (held_problems[index]) note(name, {"forgiven in the relock frame: ", held_problems[index]});
        held_problems.delete();
      end
      fail_all(problems);
      last_case_frame = case_frame;
    end else begin
      fail_all(held_problems);
      held_problems = problems;
      problems.delete();
    end
    previous_mapped = mapped && (expect_mode == "E" || expect_mode == "O");
    previous_frame = sensor_frame;
  endtask

  // PIXELS
  task automatic compare_pixel(int row, int column);
    logic [23:0] expected;
    bit any_match;
    if (expect_mode == "S" || row >= v_active || column >= h_active) return;
    pixels_compared++;

    if (expect_mode == "B") begin
      if (data != 24'h0) begin
        black_mismatch++;
        frame_black_mismatch++;
        if (printed < max_print) begin
          printed++;
          $display("MISMATCH %s case_frame=%0d row=%0d column=%0d got=%06h expected=000000 (black)",
                   name, sensor_frame - base_frame[camera], row, column, data);
        end
      end
      return;
    end

    any_match = 1'b0;
    for (int alt = 0; alt < alternatives; alt++) begin
      int base;
      base = alt * 3 * MAX_WIDTH + 3 * column;
      expected = {expected_row[base], expected_row[base + 1], expected_row[base + 2]};
      if (data == expected) any_match = 1'b1;
      else frame_mismatch[alt]++;
    end
    if (!any_match && printed < max_print) begin
      printed++;
      expected = {expected_row[3 * column], expected_row[3 * column + 1], expected_row[3 * column + 2]};
      $display("MISMATCH %s case_frame=%0d row=%0d column=%0d got=%06h expected=%06h",
               name, sensor_frame - base_frame[camera], row, column, data, expected);
    end
  endtask

  // SAMPLING
  task automatic sample();
    cycle++;
    if (mode != 2) return;

    if (armed && $realtime - last_change < setup_min_ps && last_change > last_sample)
      fail(name, $sformatf("output changed %0.0f ps before the sampling edge", $realtime - last_change));
    last_sample = $realtime;

    // frame boundary
    if (vs && !vs_q) begin
      if (in_frame) begin
        if (lines_after_de != vfp) begin
          problem($sformatf("%0d front porch lines, expected %0d", lines_after_de, vfp));
        end
        close_frame();
      end
      if (arm_request) begin
        armed = 1'b1;
        arm_request = 1'b0;
        previous_mapped = 1'b0;
      end
      if (armed) open_frame();
      lines_in_vs = 0;
    end
    if (!vs && vs_q && in_frame && lines_in_vs != vsw) begin
      problem($sformatf("VS high for %0d lines, expected %0d", lines_in_vs, vsw));
    end

    // line boundary
    if (hs && !hs_q) begin
      if (hs_rise_cycle >= 0 && armed) begin
        longint period;
        period = cycle - hs_rise_cycle;
        if (period != h_total) begin
          if (line_had_de) begin
            problem($sformatf("active line lasts %0d clocks, expected %0d", period, h_total));
          end else begin
            irregular_lines++;
            irregular_deviation = int'(period) - h_total;
          end
        end else if (line_had_de) begin
          real error_ps;
          error_ps = $realtime - hs_rise_time - line_ps;
          if (error_ps < 0.0) error_ps = -error_ps;
          if (error_ps > line_ps * (20.0 + (osc_ppm < 0.0 ? -osc_ppm : osc_ppm)) * 1.0e-6 + 20.0) begin
            problem($sformatf("line time %0.0f ps, expected %0.0f ps", $realtime - hs_rise_time, line_ps));
          end
        end
        if (line_had_de && cycle - de_fall_cycle != hfp) begin
          problem($sformatf("front porch %0d clocks, expected %0d", cycle - de_fall_cycle, hfp));
        end
      end
      hs_rise_cycle = cycle;
      hs_rise_time = $realtime;
      line_had_de = 1'b0;
      hs_since_vs++;
      lines_after_de++;
      if (vs) lines_in_vs++;
    end
    if (!hs && hs_q && armed && hs_rise_cycle >= 0 && cycle - hs_rise_cycle != hsw) begin
      problem($sformatf("HS lasts %0d clocks, expected %0d", cycle - hs_rise_cycle, hsw));
    end

    // active pixels
    if (de && !de_q) begin
      line_had_de = 1'b1;
      lines_after_de = 0;
      pixel = 0;
      if (in_frame) begin
        if (de_lines == 0) begin
          int vbp;
          vbp = v_total - v_active - vfp - vsw;
          first_de_time = $realtime;
          sensor_frame = map_frame(first_de_time);
          if (sensor_frame < 0) expect_mode = "B";
          else if (frame_mode.exists(sensor_frame - base_frame[camera]))
            expect_mode = frame_mode[sensor_frame - base_frame[camera]];
          else expect_mode = "S";

          // The generator may add blanking lines before the frame it relocks on.
          if (hs_since_vs != vsw + vbp + 1) begin
            if (sensor_frame >= 0 && (!previous_mapped || video_return[camera] >= 0.0)) begin
              relock_notes++;
              note(name, $sformatf("relock frame starts after %0d lines", hs_since_vs));
            end else if (sensor_frame < 0 && hs_since_vs == vsw + vbp + 1 + 2 * v_total) begin
              // a wait for a frame start that ended after two frame times
              note(name, $sformatf("free-running black frame after %0d lines without a frame start", hs_since_vs));
            end else begin
              problem($sformatf("first active line after %0d lines, expected %0d", hs_since_vs, vsw + vbp + 1));
            end
          end
        end
        if ((expect_mode == "E" || expect_mode == "O") && de_lines < v_active) load_row(de_lines);
        if ((expect_mode == "E" || expect_mode == "O") && flag) flag_wrong++;
        if (expect_mode == "B" && !flag) flag_wrong++;
      end
    end
    if (de && in_frame) begin
      if (dump_fd != 0 && sensor_frame >= 0 && de_lines < v_active && pixel < h_active)
        $fwrite(dump_fd, "%c%c%c", data[23:16], data[15:8], data[7:0]);
      compare_pixel(de_lines, pixel);
      pixel++;
    end
    if (!de && de_q) begin
      de_fall_cycle = cycle;
      if (in_frame) begin
        if (pixel != h_active) begin
          problem($sformatf("line %0d has %0d pixels, expected %0d", de_lines, pixel, h_active));
        end
        de_lines++;
      end
    end

    hs_q = hs;
    vs_q = vs;
    de_q = de;
  endtask

  always @(posedge clk) if (!sample_falling) sample();
  always @(negedge clk) if (sample_falling) sample();

  // CONTROL FROM THE SEQUENCER
  task automatic arm();
    arm_request = 1'b1;
  endtask

  task automatic disarm();
    armed = 1'b0;
    arm_request = 1'b0;
    in_frame = 1'b0;
    previous_mapped = 1'b0;
    held_problems.delete();
    problems.delete();
    last_case_frame = -1000000;
  endtask

  task automatic hold_low(bit value);
    expect_low = value;
    if (expect_low && (data != 0 || hs || vs || de))
      fail(name, $sformatf("output active when held low (de %b hs %b vs %b data %06h)", de, hs, vs, data));
  endtask

  task automatic wait_frame(int case_frame);
    wait (last_case_frame >= case_frame);
  endtask

  // SUMMARY
  function automatic void report();
    string result;
    int best;
    if (mode == 0) return;
    if (mode == 1) begin
      $display("CAPTURE %s held_low", name);
      return;
    end

    best = -1;
    result = "";
    for (int alt = 0; alt < alternatives; alt++) begin
      result = {result, $sformatf(" alt%0d=%0d", alt, total_mismatch[alt])};
      if (total_mismatch[alt] == 0 && best < 0) best = alt;
    end
    $display("CAPTURE %s frames=%0d exact=%0d black=%0d skipped=%0d pixels=%0d black_mismatches=%0d problems=%0d relocks=%0d mismatches%s matching_alt=%0d",
             name, frames_seen, frames_exact, frames_black, frames_skipped, pixels_compared,
             black_mismatch, timing_errors, relock_notes, result, best);
    if (frames_exact > 0)
      $display("LATENCY %s min_ps=%0.0f max_ps=%0.0f min_lines=%0.3f max_lines=%0.3f spread_ps=%0.0f",
               name, latency_low, latency_high, latency_low / line_ps, latency_high / line_ps,
               latency_high - latency_low);
    if (returns_checked > 0)
      $display("RETURN %s checked=%0d worst_frames=%0.2f", name, returns_checked,
               return_delay_max / (v_total * line_ps));

    fail_all(held_problems);
    foreach (frame_mode[frame])
      if (frame_mode[frame] == "E" && !frame_seen.exists(frame))
        fail(name, $sformatf("video frame %0d never seen", frame));
    if (frames_exact == 0) fail(name, "no frame compared");
    if (best < 0) fail(name, "output differs from the model");
    if (frames_exact > 1 && latency_high - latency_low > latency_tolerance_ps)
      fail(name, $sformatf("latency varies by %0.0f ps", latency_high - latency_low));
    if (latency_limit_lines > 0.0 && latency_high > latency_limit_lines * line_ps)
      fail(name, $sformatf("latency %0.3f lines exceeds %0.0f", latency_high / line_ps, latency_limit_lines));
    if (video_return[camera] >= 0.0) fail(name, "no video after the sensor returned");
  endfunction

endmodule
