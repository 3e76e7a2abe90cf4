// Video timing generator, locked to the input frame start through one blanking line.
module video_timing
  import ltm_pkg::geometry_t;
#(
  parameter int LOCK_OFFSET = 0,    // clocks from frame_event to the first DE of line 0 at the counters, less 19 lines
  parameter int STEER_MAX   = 128,  // largest change of the steered line, clocks
  parameter int CUT_LINES   = 32    // a black frame this young is cut when the sensor returns
) (
  input  logic        clk,
  input  logic        rst,
  input  geometry_t   geometry,      // static, sampled after reset
  input  logic        frame_event,   // input frame start
  input  logic        black,         // sensor lost or frame dropped, level

  // decoded timing, two clocks behind the counters
  output logic        de,
  output logic        de_pre,        // the clock before de rises
  output logic        hs,
  output logic        vs,
  output logic [10:0] line,          // active line index while de or de_pre
  output logic        frame_locked,  // this frame was started at an accepted frame start
  output logic        expect_frame,  // a frame start was accepted and its line 0 is ahead
  output logic        video          // this frame shows pixels
);

  // GEOMETRY
  logic        sampled;
  logic        ready;
  logic [12:0] h_total;
  logic [12:0] h_total_m2;
  logic [12:0] h_de_start;    // HS and back porch
  logic [12:0] h_de_pre;
  logic [12:0] h_de_end;
  logic [12:0] h_sync_end;
  logic [12:0] v_total;
  logic [12:0] v_last;
  logic [12:0] v_active;
  logic [12:0] v_sync_start;
  logic [12:0] v_sync_end;
  logic [12:0] v_wait_end;    // a wait for a frame start ends after two frame times
  logic [12:0] window;
  logic [13:0] window_low;    // shortest steered line

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sampled <= 1'b0;
    else sampled <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!sampled) begin
      h_total      <= 13'(geometry.h_total);
      h_total_m2   <= 13'(geometry.h_total - 12'd2);
      h_de_start   <= 13'(geometry.h_total - geometry.h_active - geometry.hfp);
      h_de_pre     <= 13'(geometry.h_total - geometry.h_active - geometry.hfp - 12'd1);
      h_de_end     <= 13'(geometry.h_total - geometry.hfp);
      h_sync_end   <= 13'(geometry.hsw);
      v_total      <= 13'(geometry.v_total);
      v_last       <= 13'(geometry.v_total - 11'd1);
      v_active     <= 13'(geometry.v_active);
      v_sync_start <= 13'(geometry.v_active) + 13'(geometry.vfp);
      v_sync_end   <= 13'(geometry.v_active) + 13'(geometry.vfp) + 13'(geometry.vsw);
      v_wait_end   <= 13'(geometry.v_total) + 13'({geometry.v_total, 1'b0}) - 13'd1;
      window       <= (13'(geometry.h_total >> 2) < 13'(STEER_MAX)) ? 13'(geometry.h_total >> 2) : 13'(STEER_MAX);
    end
    window_low <= 14'(h_total) - 14'(window);
  end

  // LOCK DISTANCE
  // Line 0 starts 19 lines plus the offset after the event, which is
  // lines_ahead lines and pixels_ahead clocks. The offset is brought into one
  // line once after reset, since short test geometries push it past a line.
  logic signed [14:0] pixels_ahead;
  logic [6:0]         lines_ahead;
  logic               setup_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      setup_done   <= 1'b0;
      ready        <= 1'b0;
      pixels_ahead <= '0;
      lines_ahead  <= '0;
    end else if (sampled && !ready) begin
      if (!setup_done) begin
        pixels_ahead <= 15'(LOCK_OFFSET) - $signed({2'b00, h_de_start});
        lines_ahead  <= 7'd19;
        setup_done   <= 1'b1;
      end else if (pixels_ahead < 0) begin
        pixels_ahead <= pixels_ahead + $signed({2'b00, h_total});
        lines_ahead  <= lines_ahead - 7'd1;
      end else if (pixels_ahead >= $signed({2'b00, h_total})) begin
        pixels_ahead <= pixels_ahead - $signed({2'b00, h_total});
        lines_ahead  <= lines_ahead + 7'd1;
      end else begin
        ready <= 1'b1;
      end
    end
  end

  // COUNTERS
  logic [12:0] h;
  logic [12:0] v;
  logic        at_end;          // h is the last clock of the line
  logic [12:0] line_last_m1;

  // LOCK STATE
  logic        pending;         // target accepted, line 0 at (target_v, target_h)
  logic [12:0] target_v;
  logic [12:0] target_h_m2;     // length of the target line less 2
  logic        armed;           // wait for a frame start after this frame
  logic        cut;             // leave the active lines of this black frame
  logic        black_last;
  logic        opening;         // first back porch after reset
  logic        blank_target;    // the pending target starts a black frame

  // EVENT EVALUATION
  // The target is formed in four steps: capture, add the distance, carry a
  // whole line, pull a target close after a line start back by a line. Each
  // step only selects between sums that the step before formed from its own
  // registers, and its compare is made a step early, so no carry chain feeds
  // another one within a pix clock.
  logic [4:0]  eval;            // one bit per step
  logic        eval_busy;       // eval != 0, kept as a flop
  logic        usable_event;

  assign usable_event = frame_event && ready && !black && !pending && !eval_busy;

  // distance terms, static once ready
  logic [12:0] lines_plus;      // lines_ahead + 1
  logic [12:0] lines_minus;     // lines_ahead - 1
  logic [13:0] pixels;
  logic [13:0] pixels_less;     // pixels_ahead - h_total
  logic [13:0] pixels_more;     // pixels_ahead + h_total
  logic [13:0] carry_from;      // a captured h at or above this passes the line end
  logic [13:0] window_more;     // window + h_total

  always_ff @(posedge clk) begin
    lines_plus  <= 13'(lines_ahead) + 13'd1;
    lines_minus <= 13'(lines_ahead) - 13'd1;
    pixels      <= 14'(pixels_ahead[13:0]);
    pixels_less <= 14'(pixels_ahead[13:0]) - 14'(h_total);
    pixels_more <= 14'(pixels_ahead[13:0]) + 14'(h_total);
    carry_from  <= 14'(h_total) - 14'(pixels_ahead[13:0]);
    window_more <= 14'(window) + 14'(h_total);
  end

  logic [12:0] capture_v;
  logic [13:0] capture_h;
  logic [12:0] sum_v, sum_v_plus, sum_v_minus;
  logic [13:0] sum_h, sum_h_less, sum_h_more;
  logic        over;            // sum_h reaches the next line
  logic [12:0] carried_v, carried_v_minus;
  logic [13:0] carried_h, carried_h_more;
  logic        close;           // carried_h within the window after a line start
  logic [12:0] event_v;
  logic [13:0] event_h;
  logic [12:0] event_h_m2;

  // Once ready, pixels_ahead is below h_total and h stays below 2**13, so the
  // sum never wraps and the carry test can be made on the captured h.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eval            <= '0;
      eval_busy       <= 1'b0;
      capture_v       <= '0;
      capture_h       <= '0;
      sum_v           <= '0;
      sum_v_plus      <= '0;
      sum_v_minus     <= '0;
      sum_h           <= '0;
      sum_h_less      <= '0;
      sum_h_more      <= '0;
      over            <= 1'b0;
      carried_v       <= '0;
      carried_v_minus <= '0;
      carried_h       <= '0;
      carried_h_more  <= '0;
      close           <= 1'b0;
      event_v         <= '0;
      event_h         <= '0;
      event_h_m2      <= '0;
    end else begin
      eval      <= {eval[3:0], usable_event};
      eval_busy <= usable_event || eval[3:0] != '0;

      // position of the event
      capture_v <= v;
      capture_h <= 14'(h);

      // add the distance
      sum_v       <= capture_v + 13'(lines_ahead);
      sum_v_plus  <= capture_v + lines_plus;
      sum_v_minus <= capture_v + lines_minus;
      sum_h       <= capture_h + pixels;
      sum_h_less  <= capture_h + pixels_less;
      sum_h_more  <= capture_h + pixels_more;
      over        <= capture_h >= carry_from;

      // carry a whole line
      carried_v       <= over ? sum_v_plus : sum_v;
      carried_v_minus <= over ? sum_v : sum_v_minus;
      carried_h       <= over ? sum_h_less : sum_h;
      carried_h_more  <= over ? sum_h : sum_h_more;
      close           <= over ? (sum_h <= window_more) : (sum_h <= 14'(window));

      // A target close after a line start lengthens the line before it
      // instead, so that no line is cut to a few clocks.
      if (eval[2]) begin
        event_v <= close ? carried_v_minus : carried_v;
        event_h <= close ? carried_h_more : carried_h;
      end

      event_h_m2 <= 13'(event_h - 14'd2);
    end
  end

  // accept a target at the end of this frame, within the window, or later
  logic event_accept;
  logic at_frame_end;
  logic in_window;
  logic after_frame;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      at_frame_end <= 1'b0;
      in_window    <= 1'b0;
      after_frame  <= 1'b0;
    end else begin
      at_frame_end <= event_v == v_last;
      in_window    <= event_h >= window_low;
      after_frame  <= event_v >= v_total;
    end
  end

  assign event_accept = (at_frame_end && in_window) || after_frame;

  // COUNTERS AND FRAME SEQUENCE
  logic start_here;
  logic last_line;
  logic wait_line;
  logic wait_over;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_here   <= 1'b0;
      last_line    <= 1'b0;
      wait_line    <= 1'b0;
      wait_over    <= 1'b0;
      line_last_m1 <= '0;
    end else begin
      start_here   <= pending && v == target_v;
      last_line    <= v == v_last;
      line_last_m1 <= (pending && v == target_v) ? target_h_m2 : h_total_m2;

      // v only counts up or returns to 0, so these follow from equalities
      if (v == '0) wait_line <= 1'b0;
      else if (v == v_total) wait_line <= 1'b1;
      if (v == '0) wait_over <= 1'b0;
      else if (v == v_wait_end) wait_over <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      h            <= '0;
      v            <= '0;
      at_end       <= 1'b0;
      pending      <= 1'b0;
      target_v     <= '0;
      target_h_m2  <= '0;
      armed        <= 1'b1;
      cut          <= 1'b0;
      black_last   <= 1'b0;
      opening      <= 1'b1;
      blank_target <= 1'b0;
      frame_locked <= 1'b0;
      video        <= 1'b0;
    end else if (!ready) begin
      // Begin one line ahead of VS, so that a sink sees a whole HS period
      // before the first VS and every line 0 after reset has VS in front.
      v <= v_sync_start - 13'd1;
    end else begin
      black_last <= black;
      at_end     <= !at_end && h == line_last_m1;

      // The lead of 19 lines is shorter than VS and the back porch, so a
      // target inside the first back porch cannot start a whole frame. It
      // still locks the timing, and its frame is sent black, so the next
      // frame start lands in the window with a nominal VS and back porch.
      if (eval[4] && !black) begin
        if (event_accept || opening) begin
          pending      <= 1'b1;
          cut          <= 1'b0;
          blank_target <= !event_accept;
          target_v     <= event_v;
          target_h_m2  <= event_h_m2;
        end else begin
          armed <= 1'b1;
        end
      end

      if (black || wait_line) opening <= 1'b0;

      // A frame start accepted before the sensor was lost has no rows behind
      // it, so only one that comes after the loss can lock. A returning clock
      // ends the free run at the end of this frame.
      if (black) begin
        video        <= 1'b0;
        pending      <= 1'b0;
        cut          <= 1'b0;
        blank_target <= 1'b0;
      end

      // A black frame that began just before the sensor returned would hold
      // the relock back by a whole frame. It is cut after its current line,
      // which goes straight to the front porch and keeps VS and the back porch
      // whole.
      if (black_last && !black) begin
        armed <= 1'b1;
        cut   <= v < 13'(CUT_LINES) && v < v_active;
      end

      if (!at_end) begin
        h <= h + 13'd1;
      end else begin
        h <= '0;
        if (start_here && pending) begin
          v            <= '0;
          pending      <= 1'b0;
          armed        <= 1'b0;
          opening      <= 1'b0;
          blank_target <= 1'b0;
          frame_locked <= 1'b1;
          video        <= !black && !blank_target;
        end else if (cut && !pending && !eval_busy) begin
          v   <= v_active;
          cut <= 1'b0;
        end else if (last_line && !(pending || armed || eval_busy)) begin
          v            <= '0;
          frame_locked <= 1'b0;
          video        <= 1'b0;
        end else if (wait_line && wait_over && !pending && !eval_busy) begin
          v            <= '0;
          armed        <= 1'b0;
          frame_locked <= 1'b0;
          video        <= 1'b0;
        end else begin
          v <= v + 13'd1;
          if (last_line) begin
            frame_locked <= 1'b0;
            video        <= 1'b0;
          end
        end
      end
    end
  end

  assign expect_frame = pending;

  // DECODE
  // The column compares are registered beside h instead of decoding a
  // delayed copy of h, which took the DE decode over a pix period. The
  // geometry they compare with is static while the generator runs.
  logic        h_at_zero;
  logic        h_at_de_start;
  logic        h_at_de_pre;
  logic        h_at_de_end;
  logic        h_at_sync_end;
  logic        line_active;
  logic        line_sync;
  logic [10:0] line_delay;
  logic        ready_delay;
  logic        de_span;
  logic        de_span_next;
  logic        hs_next;

  always_comb begin
    if (h_at_zero || h_at_de_end) de_span_next = 1'b0;
    else if (h_at_de_start) de_span_next = 1'b1;
    else de_span_next = de_span;

    if (h_at_zero) hs_next = ready_delay;
    else if (h_at_sync_end) hs_next = 1'b0;
    else hs_next = hs;
  end

  always_ff @(posedge clk) begin
    h_at_zero     <= h == '0;
    h_at_de_start <= h == h_de_start;
    h_at_de_pre   <= h == h_de_pre;
    h_at_de_end   <= h == h_de_end;
    h_at_sync_end <= h == h_sync_end;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      line_active <= 1'b0;
      line_sync   <= 1'b0;
      line_delay  <= '0;
      ready_delay <= 1'b0;
      de_span     <= 1'b0;
      de          <= 1'b0;
      de_pre      <= 1'b0;
      hs          <= 1'b0;
      vs          <= 1'b0;
      line        <= '0;
    end else begin
      line_delay  <= v[10:0];
      ready_delay <= ready;

      if (!ready || v == v_active) line_active <= 1'b0;
      else if (v == '0) line_active <= 1'b1;
      if (!ready || v == '0 || v == v_sync_end) line_sync <= 1'b0;
      else if (v == v_sync_start) line_sync <= 1'b1;

      de_span     <= de_span_next;
      de          <= line_active && de_span_next;
      de_pre      <= line_active && h_at_de_pre;
      hs          <= hs_next;
      vs          <= line_sync;
      line        <= line_delay;
    end
  end

endmodule
