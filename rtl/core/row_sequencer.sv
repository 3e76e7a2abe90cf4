// Row sequencer: received lines become gapless row steps, followed by the frame flush.
module row_sequencer
  import ltm_pkg::RAW_W;
#(
  parameter int PPC = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [11:0]               h_active,     // static geometry
  input  logic [11:0]               h_total,
  input  logic [10:0]               v_active,
  input  logic                      rx_restart,   // receiver restarting, core domain

  // RECEIVE FIFO
  input  logic                      rxq_valid,
  output logic                      rxq_rd,
  input  logic [5:0]                rxq_level,
  input  logic                      rxq_sol,
  input  logic                      rxq_first,
  input  logic                      rxq_last,
  input  logic [PPC-1:0][RAW_W-1:0] rxq_pix,

  // ROW STEPS
  output logic                      out_valid,
  output logic                      out_sol,
  output logic                      out_eol,
  output logic                      out_row,
  output logic                      out_first,
  output logic                      out_last,
  output logic [PPC-1:0][RAW_W-1:0] out_data,

  // EVENTS
  output logic                      frame_start,
  output logic                      frame_drop,   // a started frame will not finish
  output logic                      sync_err,
  output logic                      underflow
);

  localparam int PPC_SHIFT   = $clog2(PPC);
  localparam int START_LEVEL = 8;
  localparam int MIN_GAP     = 32;
  localparam int FLUSH_STEPS = 19;
  localparam int MIN_ROWS    = 32;

  // GEOMETRY
  // Sampled up to the first clock after the core reset and held afterwards.
  logic        sampled;
  logic [11:0] beats;        // beats per step
  logic [11:0] line_clocks;  // nominal line time in core clocks
  logic [11:0] overdue;      // 1.5 line times
  logic [10:0] final_line;   // V_ACTIVE - 1

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sampled <= 1'b0;
    else     sampled <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!sampled) begin
      beats       <= h_active >> PPC_SHIFT;
      line_clocks <= h_total >> PPC_SHIFT;
      overdue     <= (h_total >> PPC_SHIFT) + (h_total >> (PPC_SHIFT + 1));
      final_line  <= v_active - 11'd1;
    end
  end

  // STATE
  typedef enum logic [1:0] {HUNT, BETWEEN, IN_FRAME} mode_t;

  mode_t       mode;
  logic        real_busy;     // issuing a received line
  logic        fill_busy;     // issuing a blank row or a flush step
  logic [5:0]  pad_left;      // blank rows owed to a frame that cannot finish
  logic [11:0] beat;          // next beat of the current step
  logic [5:0]  gap;           // clocks since the last step ended, saturating
  logic [10:0] line;          // rows issued in this frame
  logic [4:0]  flush_left;
  logic [11:0] flush_timer;
  logic [11:0] line_wait;     // clocks since the last real step started, saturating
  logic        step_missing;  // the current step already reported a missing word
  logic        discarding;    // the words after a dropped start of line are expected
  logic        stray_noted;   // stray words already reported since the last step

  // LINE DECISION
  // A frame that has started always ends with a row marked last and the
  // flush, so every stage sees whole frames of at least MIN_ROWS rows. A
  // frame that cannot finish is padded with blank rows and reported as dropped.
  logic head_sol, idle, ready, busy_or_owed;
  logic take, drop, new_frame, take_last, short_frame, abandon, line_err, stray;
  logic line_time, flush_due, pad_due, line_lost;

  assign head_sol     = rxq_valid && rxq_sol;
  assign idle         = !real_busy && !rx_restart;
  assign busy_or_owed = flush_left != '0 || fill_busy || pad_left != '0;
  assign ready        = rxq_level >= 6'(START_LEVEL) && gap == 6'(MIN_GAP) && !fill_busy;

  // A line whose start code was damaged never reaches the FIFO. The rows
  // after it would reach the port one line late, so the frame is dropped
  // once no line has started for 1.5 line times.
  assign line_lost = mode == IN_FRAME && line_wait == overdue && !real_busy && !head_sol && !rx_restart;

  always_comb begin
    take        = 1'b0;
    drop        = 1'b0;
    new_frame   = 1'b0;
    take_last   = 1'b0;
    short_frame = 1'b0;
    abandon     = (mode == IN_FRAME && rx_restart) || line_lost;
    line_err    = line_lost;

    if (idle && head_sol) begin
      if (mode == IN_FRAME) begin
        if (rxq_first) begin
          // restarted before its end, the new frame is lost as well
          drop     = 1'b1;
          abandon  = 1'b1;
          line_err = 1'b1;
        end else if (ready) begin
          take        = 1'b1;
          short_frame = rxq_last && line < 11'(MIN_ROWS - 1);
          take_last   = (rxq_last || line == final_line) && !short_frame;
          line_err    = (rxq_last || line == final_line) && !(rxq_last && line == final_line);
        end
      end else if (rxq_first && !busy_or_owed) begin
        if (rxq_last) begin
          drop     = 1'b1;
          line_err = 1'b1;
        end else if (ready) begin
          take      = 1'b1;
          new_frame = 1'b1;
        end
      end else begin
        // a line outside a frame, or a frame start inside the flush
        drop     = 1'b1;
        line_err = mode == BETWEEN;
      end
    end
  end

  // Owed rows and flush steps follow one nominal line time after the
  // start of the previous row.
  assign stray     = idle && rxq_valid && !rxq_sol;
  assign line_time = flush_timer == line_clocks - 12'd1;
  assign pad_due   = pad_left != '0 && line_time && !real_busy && !fill_busy && gap == 6'(MIN_GAP);
  assign flush_due = pad_left == '0 && flush_left != '0 && line_time;

  // FIFO READ
  // Inside a step a start-of-line word is never taken, so a short line
  // cannot swallow the next one.
  assign rxq_rd = !rx_restart && rxq_valid &&
                  (real_busy ? !rxq_sol : (!rxq_sol || take || drop));

  // SEQUENCING
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode         <= HUNT;
      real_busy    <= 1'b0;
      fill_busy    <= 1'b0;
      pad_left     <= '0;
      beat         <= '0;
      gap          <= '0;
      line         <= '0;
      flush_left   <= '0;
      flush_timer  <= '0;
      line_wait    <= '0;
      step_missing <= 1'b0;
      discarding   <= 1'b0;
      stray_noted  <= 1'b0;
      out_valid    <= 1'b0;
      out_sol      <= 1'b0;
      out_eol      <= 1'b0;
      out_row      <= 1'b0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      out_data     <= '0;
      frame_start  <= 1'b0;
      frame_drop   <= 1'b0;
      sync_err     <= 1'b0;
      underflow    <= 1'b0;
    end else begin
      out_sol     <= 1'b0;
      out_eol     <= 1'b0;
      frame_start <= 1'b0;
      frame_drop  <= abandon || short_frame;
      sync_err    <= line_err;
      underflow   <= 1'b0;

      if (gap != 6'(MIN_GAP)) gap <= gap + 6'd1;
      if (take) line_wait <= '0;
      else if (line_wait != overdue) line_wait <= line_wait + 12'd1;

      // line time since the start of the last step
      if (!line_time) flush_timer <= flush_timer + 12'd1;
      if (flush_due) flush_left <= flush_left - 5'd1;
      if (pad_due) pad_left <= pad_left - 6'd1;

      // step start
      if (take || pad_due || flush_due) begin
        out_valid    <= 1'b1;
        out_sol      <= 1'b1;
        out_row      <= !flush_due;
        out_first    <= new_frame;
        out_last     <= take_last || (pad_due && pad_left == 6'd1);
        out_data     <= take ? rxq_pix : '0;
        frame_start  <= new_frame;
        flush_timer  <= '0;
        beat         <= 12'd1;
        real_busy    <= take;
        fill_busy    <= !take;
        step_missing <= 1'b0;
        stray_noted  <= 1'b0;
        if (take_last || (pad_due && pad_left == 6'd1)) flush_left <= 5'(FLUSH_STEPS);
        if (short_frame) pad_left <= 6'(11'(MIN_ROWS - 1) - line);
      end else if (real_busy || fill_busy) begin
        // step body
        out_valid <= 1'b1;
        out_data  <= '0;
        if (real_busy) begin
          // A receiver hold cuts the step as an underflow, whether the
          // restart or the emptied FIFO arrives first, since their
          // synchronizers race.
          if (rxq_valid && !rxq_sol && !rx_restart) begin
            out_data <= rxq_pix;
          end else if (!step_missing) begin
            step_missing <= 1'b1;
            underflow    <= !rxq_valid || rx_restart;
            sync_err     <= rxq_valid && !rx_restart;
          end
        end
        beat <= beat + 12'd1;
        if (beat == beats - 12'd1) begin
          out_eol   <= 1'b1;
          real_busy <= 1'b0;
          fill_busy <= 1'b0;
          gap       <= '0;
        end
      end else begin
        out_valid <= 1'b0;
        out_row   <= 1'b0;
        out_first <= 1'b0;
        out_last  <= 1'b0;
        out_data  <= '0;
      end

      // stray words between lines
      if (rxq_rd && rxq_sol) discarding <= drop;
      if (stray && mode != HUNT && !discarding && !stray_noted) begin
        stray_noted <= 1'b1;
        sync_err    <= 1'b1;
      end

      // frame state
      if (take) begin
        line <= new_frame ? 11'd1 : line + 11'd1;
        mode <= take_last ? BETWEEN : IN_FRAME;
      end else if (drop) begin
        mode <= HUNT;
      end
      if (short_frame) mode <= BETWEEN;
      if (line_lost) mode <= HUNT;
      if (abandon) pad_left <= (line < 11'(MIN_ROWS)) ? 6'(11'(MIN_ROWS) - line) : 6'd1;
      if (rx_restart) mode <= HUNT;
    end
  end

endmodule
