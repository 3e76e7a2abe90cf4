// Bit-level model of one four-lane LVDS sensor port
/* verilator coverage_off */
`timescale 1ps/1ps
module sensor_lvds #(
  parameter int CAMERA = 0
) (
  input  logic       run,        // with the xclr option, streams only while high
  output logic       clk_p,
  output logic [3:0] data_p
);
  import tb_pkg::*;

  localparam int MAX_WIDTH = 4096;

  // CONFIGURATION
  string     name;
  bit        enabled;
  real       bit_ps;             // nominal bit time
  real       period_ps;          // bit time after the ppm offset
  real       ppm;
  real       jitter_ps;          // common to clock and data, peak
  real       lane_jitter_ps;     // per data edge, peak
  real       wander_ps;          // sinusoidal phase wander, peak
  real       wander_period_ps;
  real       clock_ui;           // clock edge within the bit, 0.5 is centered
  real       skew_ui [4];
  real       start_ps;
  int        h_active, h_total, v_active, v_total;
  int        raw_frames;
  int        raw_fd;
  longint unsigned random_state;
  bit        xclr_mode;          // XCLR and the streaming bit control the port
  real       xclr_startup_ps;    // from the rising XCLR to the first I2C answer
  bit        configured;

  // CORRUPTIONS, GAPS AND SHORT FRAMES
  int        corrupt_mode  [longint];
  int        corrupt_lanes [longint];
  int        frame_rows    [int];
  int        gap_words     [longint];
  int        gap_total     [int];      // words taken back from the last blanking line

  // LANE STREAMS
  int          lane_frame [4];
  int          lane_line  [4];
  int          lane_word  [4];
  int          bits_left  [4];
  int          delay_bits [4];
  int          idle_bits  [4];
  logic [11:0] shift_word [4];
  real         lane_offset_ps [4];
  int          whole_skew [4];

  // STANDBY
  bit        standby;
  bit        streamed;           // the port has streamed since time zero

  // PUBLISHED POSITION (lane 0)
  longint    position = -1;
  int        position_frame, position_line, position_word;
  real       position_time;
  bit        stopped;
  bit        stop_request;
  int        stop_level;
  bit        restart_request;
  int        restart_frame, restart_line, restart_word;
  int        frames_started;

  // ROW CACHE
  int          row_frame = -1;
  int          row_line = -1;
  byte unsigned row_bytes [0:2*MAX_WIDTH-1];

  // frames of the raw file, corruptions, gaps and short frames count from the base
  function automatic int case_frame(int frame);
    return frame - base_frame[CAMERA];
  endfunction

  // Gaps, damaged codes and short frames wait for the base. Before it every
  // frame would count from zero, and a line that took a gap could lose it
  // while the lanes are still sending it.
  function automatic int event_frame(int frame);
    return base_set[CAMERA] ? case_frame(frame) : -1;
  endfunction

  // An input gap delays its line and every later one, and is taken back from
  // the last blanking line, so the frame keeps its length. A stall is not
  // taken back in its own frame, so it also delays the next frame start.
  function automatic int line_gap(int frame, int line);
    longint key;
    key = (longint'(event_frame(frame)) << 16) | longint'(line);
    if (gap_words.exists(key)) return gap_words[key];
    return 0;
  endfunction

  function automatic int line_words(int frame, int line);
    int words;
    words = ((line + 1) * h_total) / 4 - (line * h_total) / 4 + line_gap(frame, line);
    if (line == v_total - 1 && gap_total.exists(event_frame(frame))) words -= gap_total[event_frame(frame)];
    return words;
  endfunction

  function automatic int active_rows(int frame);
    if (frame_rows.exists(event_frame(frame))) return frame_rows[event_frame(frame)];
    return v_active;
  endfunction

  function automatic longint corrupt_key(int frame, int line, int code);
    return (longint'(frame) << 20) | (longint'(line) << 2) | longint'(code);
  endfunction

  function automatic logic [11:0] pixel(int frame, int line, int column);
    int status;
    longint offset;
    if (frame != row_frame || line != row_line) begin
      offset = ((longint'(((case_frame(frame) % raw_frames) + raw_frames) % raw_frames) * v_active + line)
                * h_active) * 2;
      status = $fseek(raw_fd, offset, 0);
      status = $fread(row_bytes, raw_fd, 0, 2 * h_active);
      if (status != 2 * h_active)
        fail(name, $sformatf("raw file short at frame %0d line %0d", frame, line));
      row_frame = frame;
      row_line = line;
    end
    return {row_bytes[2*column+1][3:0], row_bytes[2*column]};
  endfunction

  function automatic logic [11:0] code_word(int lane, int frame, int line, int eav, int index);
    logic [11:0] word;
    longint key;
    int rows;

    rows = active_rows(frame);
    case (index)
      0: word = 12'hFFF;
      1, 2: word = 12'h000;
      default: word = {1'b1, line == 0, line == rows - 1, eav[0], 8'h00};
    endcase

    key = corrupt_key(event_frame(frame), line, eav);
    if (corrupt_mode.exists(key) && corrupt_lanes[key][lane]) begin
      case (corrupt_mode[key])
        1: if (index == 3) word[9] = 1'b0;              // L flag lost
        2: if (index == 3) word[10] = 1'b0;             // F flag lost
        3: if (index == 3) word = 12'h105;              // flag word invalid
        4: if (index == 0) word = 12'hF7F;              // preamble broken
        5: if (index == 3) word[8] = ~word[8];          // E flag flipped
        6: if (index == 3) word[4] = 1'b1;              // bit of the zero byte set
        default: ;
      endcase
    end
    return word;
  endfunction

  function automatic logic [11:0] word_at(int lane, int frame, int line, int word);
    int words;
    words = h_active / 4;
    word -= line_gap(frame, line);
    if (line >= active_rows(frame) || word < 0) return 12'h010;
    if (word < 4) return code_word(lane, frame, line, 0, word);
    if (word < 4 + words) return pixel(frame, line, 4 * (word - 4) + lane);
    if (word < 8 + words) return code_word(lane, frame, line, 1, word - 4 - words);
    return 12'h010;
  endfunction

  // NEXT BIT OF ONE LANE
  function automatic logic next_bit(int lane, real step_time);
    if (delay_bits[lane] > 0) begin
      delay_bits[lane]--;
      idle_bits[lane] = (idle_bits[lane] + 11) % 12;
      return idle_bits[lane] == 4;
    end

    if (bits_left[lane] == 0) begin
      shift_word[lane] = word_at(lane, lane_frame[lane], lane_line[lane], lane_word[lane]);
      if (lane == 0) begin
        position_frame = lane_frame[0];
        position_line = lane_line[0];
        position_word = lane_word[0];
        position_time = step_time + lane_offset_ps[0];
        position = stream_key(position_frame, position_line, position_word);
        if (position_line == 0 && position_word == line_gap(position_frame, 0)) begin
          frame_start[CAMERA][position_frame] = position_time;
          frames_started++;
        end
      end
      lane_word[lane]++;
      if (lane_word[lane] > line_words(lane_frame[lane], lane_line[lane]))
        fail(name, $sformatf("lane %0d passed the end of frame %0d line %0d, whose length changed under it",
                             lane, case_frame(lane_frame[lane]), lane_line[lane]));
      if (lane_word[lane] >= line_words(lane_frame[lane], lane_line[lane])) begin
        lane_word[lane] = 0;
        lane_line[lane]++;
        if (lane_line[lane] == v_total) begin
          lane_line[lane] = 0;
          lane_frame[lane]++;
        end
      end
      bits_left[lane] = 12;
    end

    bits_left[lane]--;
    return shift_word[lane][bits_left[lane]];
  endfunction

  task automatic place_streams(int frame, int line, int word);
    for (int lane = 0; lane < 4; lane++) begin
      lane_frame[lane] = frame;
      lane_line[lane] = line;
      lane_word[lane] = word;
      bits_left[lane] = 0;
      delay_bits[lane] = whole_skew[lane];
      idle_bits[lane] = 0;
    end
  endtask

  // WORD TIME TO A LATER POSITION
  function automatic real time_to(int frame, int line, int word);
    longint words;
    int f, l;
    f = position_frame;
    l = position_line;
    words = -position_word;
    while (f < frame || (f == frame && l < line)) begin
      words += line_words(f, l);
      l++;
      if (l == v_total) begin
        l = 0;
        f++;
      end
    end
    words += word;
    return position_time + real'(words) * 12.0 * period_ps;
  endfunction

  // LOADING
  task automatic load_corruptions(string path);
    int fd, count, frame, line, code, mode, lanes, words;
    longint key;
    string text, command;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(name, {"cannot open ", path});
      return;
    end
    while ($fgets(text, fd) > 0) begin
      // $sscanf returns -1 under Verilator when a line has fewer fields than
      // the format, although the fields it found are assigned, so such a
      // line is taken as complete and checked by its command below.
      command = "";
      count = $sscanf(text, "%s %d %d %d %d %d", command, frame, line, code, mode, lanes);
      if (command == "" || command.substr(0, 0) == "#") continue;
      if (count < 0) count = 6;
      if (command == "corrupt" && count == 6) begin
        corrupt_mode[corrupt_key(frame, line, code)] = mode;
        corrupt_lanes[corrupt_key(frame, line, code)] = lanes;
      end else if (command == "rows" && count >= 3) begin
        frame_rows[frame] = line;
      end else if (command == "gap" && count >= 4) begin
        gap_words[(longint'(frame) << 16) | longint'(line)] = code;
        gap_total[frame] = (gap_total.exists(frame) ? gap_total[frame] : 0) + code;
      end else if (command == "stall" && count >= 4) begin
        key = (longint'(frame) << 16) | longint'(line);
        gap_words[key] = (gap_words.exists(key) ? gap_words[key] : 0) + code;
      end else if (command == "take_back" && $sscanf(text, "%s %d %d", command, frame, words) == 3) begin
        gap_total[frame] = (gap_total.exists(frame) ? gap_total[frame] : 0) + words;
        if (gap_total[frame] >= h_total / 4)
          fail(name, $sformatf("frame %0d cannot take back %0d words from one line", frame, gap_total[frame]));
      end else begin
        fail(name, {"bad line in ", path, ": ", text});
      end
    end
    $fclose(fd);
  endtask

  task automatic configure();
    string prefix;
    string path;

    prefix = $sformatf("s%0d_", CAMERA);
    name = $sformatf("sensor%0d", CAMERA);
    enabled = arg_int({prefix, "enable"}, 0) != 0;
    xclr_mode = enabled && arg_int({prefix, "xclr"}, 0) != 0;
    xclr_startup_ps = arg_real({prefix, "xclr_startup_us"}, 20.0) * 1.0e6;
    configured = 1'b1;
    if (!enabled) return;

    bit_ps = arg_real({prefix, "bit_ps"}, 2244.668);
    ppm = arg_real({prefix, "ppm"}, 0.0);
    period_ps = bit_ps / (1.0 + ppm * 1.0e-6);
    jitter_ps = arg_real({prefix, "jitter_ps"}, 0.0);
    lane_jitter_ps = arg_real({prefix, "lane_jitter_ps"}, 0.0);
    wander_ps = arg_real({prefix, "wander_ps"}, 0.0);
    wander_period_ps = arg_real({prefix, "wander_period_ps"}, 1.0e9);
    clock_ui = arg_real({prefix, "clock_ui"}, 0.5);
    start_ps = arg_real({prefix, "start_ps"}, 0.0);
    random_state = longint'(arg_int({prefix, "seed"}, 1 + CAMERA));
    for (int lane = 0; lane < 4; lane++)
      skew_ui[lane] = arg_real($sformatf("%sskew%0d", prefix, lane), 0.0);

    h_active = arg_int({prefix, "h_active"}, 128);
    h_total = arg_int({prefix, "h_total"}, 192);
    v_active = arg_int({prefix, "v_active"}, 32);
    v_total = arg_int({prefix, "v_total"}, 56);
    raw_frames = arg_int({prefix, "raw_frames"}, 1);
    if (h_active % 4 != 0 || h_active > MAX_WIDTH)
      fail(name, $sformatf("H_ACTIVE %0d not usable", h_active));

    path = arg_string({prefix, "raw"}, "");
    raw_fd = $fopen(path, "rb");
    if (raw_fd == 0) fail(name, {"cannot open raw file ", path});

    path = arg_string({prefix, "corrupt"}, "");
    if (path != "") load_corruptions(path);

    split_skew();
  endtask

  // Skews are split into whole bits of delay and a fraction, so every edge
  // of one bit step lies within that step and the edge order is fixed. A
  // difference such as 1.15 - 0.15 comes out just under a whole bit, so
  // the split allows for the rounding.
  function automatic void split_skew();
    real lowest;
    lowest = skew_ui[0];
    for (int lane = 1; lane < 4; lane++)
      if (skew_ui[lane] < lowest) lowest = skew_ui[lane];
    for (int lane = 0; lane < 4; lane++) begin
      real skew;
      skew = skew_ui[lane] - lowest;
      whole_skew[lane] = int'($floor(skew + 1.0e-9));
      lane_offset_ps[lane] = skew > real'(whole_skew[lane]) ? (skew - real'(whole_skew[lane])) * period_ps : 0.0;
    end
  endfunction

  // BIT CLOCK
  real   edge_offset [5];
  int    edge_order  [5];
  logic  step_bits   [4];

  initial begin
    real ideal, base, when;
    clk_p = 1'b0;
    data_p = '0;
    configure();

    if (enabled) begin
      for (int index = 0; index < 4; index++) edge_offset[index] = lane_offset_ps[index];
      edge_offset[4] = clock_ui * period_ps;
      for (int index = 0; index < 5; index++) edge_order[index] = index;
      for (int pass = 0; pass < 5; pass++)
        for (int index = 0; index < 4; index++)
          if (edge_offset[edge_order[index]] > edge_offset[edge_order[index + 1]]) begin
            int swap;
            swap = edge_order[index];
            edge_order[index] = edge_order[index + 1];
            edge_order[index + 1] = swap;
          end

      place_streams(0, 0, 0);
      #(start_ps);
      ideal = $realtime;

      forever begin
        if (stop_request && (stop_level < 0 || clk_p == stop_level[0])) begin
          stop_request = 1'b0;
          stopped = 1'b1;
          note(name, $sformatf("clock stopped at frame %0d line %0d, clock level %b",
                               case_frame(position_frame), position_line, clk_p));
          wait (restart_request);
          restart_request = 1'b0;
          stopped = 1'b0;
          if (skew_change) take_skew();
          place_streams(restart_frame, restart_line, restart_word);
          ideal = $realtime;
          video_return[CAMERA] = $realtime;
          note(name, $sformatf("clock restarted at frame %0d line %0d word %0d",
                               case_frame(restart_frame), restart_line, restart_word));
        end

        // A sensor in standby holds its clock and data pairs low. It resumes
        // at the start of the vertical blanking before its next frame, so
        // the receiver sees the clock for a blanking time before line 0.
        if (xclr_mode && !run && !clk_p) begin
          standby = 1'b1;
          data_p = '0;
          if (streamed) note(name, $sformatf("standby at frame %0d line %0d, clock and data low",
                                             case_frame(position_frame), position_line));
          wait (run);
          standby = 1'b0;
          place_streams(streamed ? position_frame : -1, v_active, 0);
          streamed = 1'b1;
          ideal = $realtime;
          note(name, $sformatf("streaming from the vertical blanking before frame %0d",
                               case_frame(lane_frame[0] + 1)));
        end

        base = ideal + wander_ps * $sin(2.0 * 3.14159265358979 * ideal / wander_period_ps)
             + jitter_ps * (2.0 * uniform(random_state) - 1.0);
        for (int lane = 0; lane < 4; lane++) step_bits[lane] = next_bit(lane, base);

        for (int index = 0; index < 5; index++) begin
          int pin;
          pin = edge_order[index];
          when = base + edge_offset[pin];
          if (pin < 4) when += lane_jitter_ps * (2.0 * uniform(random_state) - 1.0);
          // Edges are put on whole picoseconds. A wait that rounds to zero
          // delivers the edge to the design late, at the next event. The test
          // is made in real numbers, because lane jitter can put an edge of
          // the first bit before time zero, and against the unsigned $time
          // that edge became a wait without end.
          if ($ceil(when) > real'($time)) #(longint'($ceil(when)) - longint'($time));
          if (pin == 4) clk_p = ~clk_p;
          else data_p[pin] = step_bits[pin];
        end

        ideal += period_ps;
      end
    end
  end

  // CONTROL FROM THE SEQUENCER
  // level 0 or 1 stops with the clock at that level, -1 wherever it is
  task automatic stop(int level);
    stop_level = level;
    stop_request = 1'b1;
    wait (stopped);
  endtask

  task automatic restart(int frame, int line, int word);
    restart_frame = frame;
    restart_line = line;
    restart_word = word;
    restart_request = 1'b1;
    wait (!stopped);
  endtask

  // New skews take effect at the next restart. Only their whole bits may
  // change, because the edge order within a bit step is fixed at the start.
  real skew_next [4];
  bit  skew_change;

  function automatic void take_skew();
    real offset_ps [4];
    skew_change = 1'b0;
    offset_ps = lane_offset_ps;
    skew_ui = skew_next;
    split_skew();
    for (int lane = 0; lane < 4; lane++)
      if (lane_offset_ps[lane] - offset_ps[lane] > 0.5 || offset_ps[lane] - lane_offset_ps[lane] > 0.5)
        fail(name, $sformatf("skew of lane %0d changes its fraction of a bit", lane));
    note(name, $sformatf("lane skews now %0d %0d %0d %0d bits", whole_skew[0], whole_skew[1], whole_skew[2],
                         whole_skew[3]));
  endfunction

  task automatic wait_position(int frame, int line, int word);
    wait (position >= stream_key(frame, line, word));
  endtask

endmodule
