// Core side of one camera's host link: settings copy and status events.
module settings_xfer
  import ltm_pkg::*;
(
  input  logic             clk,            // core
  input  logic             rst,

  // FROM THE REGISTER FILE (osc domain)
  input  settings_t        held,           // stable while the request is open
  input  logic             load_request,   // toggles once per load
  input  logic             idle,           // receiver held, so no frames
  output logic             load_done,      // follows load_request

  // CORE
  input  logic             frame_start,
  input  logic             frame_drop,
  output settings_t        settings,
  output logic             restart,        // receiver held, core domain
  output logic             black,          // frame to be sent black

  // STATUS EVENTS
  input  logic             frame_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOG_W-1:0] log_mean,       // Q5.12, the register drops the last bit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             sync_error,
  input  logic             fifo_error,
  output logic [2:0]       frame_count,    // gray, read in osc
  output logic [2:0]       sync_count,
  output logic [2:0]       fifo_count,
  output logic [15:0]      log_mean_hold   // Q5.11, changes with frame_count
);

  // A camera that shows no frame start for 2**22 clocks (56 ms, more than
  // three frame times) takes its settings at once.
  localparam int QUIET_W = 22;

  // REQUEST SYNCHRONIZER
  logic request_sync;
  logic idle_sync;

  sync_2ff #(.WIDTH(2)) u_request (
    .clk (clk),
    .d   ({load_request, idle}),
    .q   ({request_sync, idle_sync})
  );

  assign restart = idle_sync;

  // BLACK FRAMES
  // A dropped frame stays black until the next frame start. A drop caused by
  // a receiver restart ends with the restart instead, because the port must
  // see the release to relock on the first frame start that follows.
  logic dropped;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dropped <= 1'b0;
      black   <= 1'b0;
    end else begin
      if (frame_start || idle_sync) dropped <= 1'b0;
      else if (frame_drop) dropped <= 1'b1;
      black <= idle_sync || frame_drop || (dropped && !frame_start);
    end
  end

  // FRAME ACTIVITY
  logic               started;       // a frame start seen since reset
  logic [QUIET_W-1:0] quiet;
  logic               quiet_long;

  assign quiet_long = &quiet;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      started <= 1'b0;
      quiet   <= '0;
    end else if (frame_start) begin
      started <= 1'b1;
      quiet   <= '0;
    end else if (!quiet_long) begin
      quiet <= quiet + 1'b1;
    end
  end

  // SETTINGS COPY
  // The held set does not change between the request toggle and our answer,
  // so the whole word is taken in one clock.
  logic take;

  assign take = (request_sync != load_done)
             && (frame_start || idle_sync || !started || quiet_long);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settings  <= SETTINGS_DEFAULT;
      load_done <= 1'b0;
    end else if (take) begin
      settings  <= held;
      load_done <= request_sync;
    end
  end

  // EVENT COUNTERS
  // Three-bit gray counts cross to osc exactly as long as fewer than eight
  // events fall between two osc samples.
  function automatic logic [2:0] gray_next(logic [2:0] gray);
    logic [2:0] count;
    count = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]} + 3'd1;
    return count ^ (count >> 1);
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_count   <= '0;
      sync_count    <= '0;
      fifo_count    <= '0;
      log_mean_hold <= '0;
    end else begin
      if (frame_done) begin
        frame_count   <= gray_next(frame_count);
        log_mean_hold <= log_mean[LOG_W-1:1];
      end
      if (sync_error) sync_count <= gray_next(sync_count);
      if (fifo_error) fifo_count <= gray_next(fifo_count);
    end
  end

endmodule
