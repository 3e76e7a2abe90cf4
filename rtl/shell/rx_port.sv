// Core side of the receive FIFO, splitting four-pixel entries into beats.
module rx_port #(
  parameter int PPC     = 2,
  parameter int LEVEL_W = 5
) (
  input  logic                   clk,          // core
  input  logic                   rst,

  // FIFO READ SIDE
  input  logic                   fifo_valid,
  input  logic                   fifo_resync,
  input  logic [LEVEL_W-1:0]     fifo_level,
  input  logic [3:0][11:0]       fifo_pix,
  input  logic                   fifo_sol,
  input  logic                   fifo_first,
  input  logic                   fifo_last,
  output logic                   fifo_rd,

  // CORE READ PORT
  output logic                   rxq_valid,
  input  logic                   rxq_rd,
  output logic [5:0]             rxq_level,    // beats, saturating
  output logic                   rxq_sol,
  output logic                   rxq_first,
  output logic                   rxq_last,
  output logic [PPC-1:0][11:0]   rxq_pix,
  output logic                   underflow     // pulse
);

  localparam int BEATS      = 4 / PPC;
  localparam int BEAT_SHIFT = $clog2(BEATS);

  // FRAME START HUNT
  // After either reset the entries are dropped up to the next line with F
  // set, so the core never starts inside a frame.
  logic       live;
  logic       frame_start;
  logic [1:0] beat;
  logic       last_beat;
  logic       take;

  assign frame_start = fifo_valid && fifo_sol && fifo_first;
  assign rxq_valid   = live && fifo_valid;
  assign take        = rxq_rd && rxq_valid;
  assign last_beat   = beat == 2'(BEATS - 1);
  assign fifo_rd     = live ? take && last_beat : fifo_valid && !frame_start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live <= 1'b0;
      beat <= '0;
    end else if (fifo_resync) begin
      live <= 1'b0;
      beat <= '0;
    end else begin
      if (frame_start) live <= 1'b1;
      if (take) beat <= last_beat ? 2'd0 : beat + 2'd1;
    end
  end

  // BEAT SPLIT
  always_comb begin
    for (int p = 0; p < PPC; p++) rxq_pix[p] = fifo_pix[PPC * beat + p];
  end

  // The flags are gated so that they are never unknown before the first write.
  assign rxq_sol   = rxq_valid && fifo_sol && beat == 2'd0;
  assign rxq_first = rxq_valid && fifo_first;
  assign rxq_last  = rxq_valid && fifo_last;

  // LEVEL IN BEATS
  logic [LEVEL_W+1:0] beats_held;

  assign beats_held = rxq_valid ? ((LEVEL_W + 2)'(fifo_level) << BEAT_SHIFT) - (LEVEL_W + 2)'(beat) : '0;
  assign rxq_level  = beats_held > 63 ? 6'd63 : beats_held[5:0];

  // ERRORS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) underflow <= 1'b0;
    else underflow <= rxq_rd && !rxq_valid;
  end

endmodule
