// LVDS sensor receiver from the pins to the core-side receive FIFO.
module lvds_rx #(
  parameter int PPC = 2
) (
  // SENSOR PINS
  input  logic                 s_clk,          // DDR clock pair, P side
  input  logic [3:0]           s_d,            // data pairs, P side

  // OSC DOMAIN
  input  logic                 osc_clk,
  input  logic                 osc_rst,
  input  logic                 rx_rst_in,      // receiver reset request, released here on rx_sclk
  input  logic [6:0]           delay_value,    // RXn_DELAY
  output logic                 aligned,

  // RX_SCLK DOMAIN
  output logic                 sclk_toggle,    // free-running, for the clock monitor

  // CORE DOMAIN
  input  logic                 core_clk,
  input  logic                 core_rst,
  output logic                 rxq_valid,
  input  logic                 rxq_rd,
  output logic [5:0]           rxq_level,
  output logic                 rxq_sol,
  output logic                 rxq_first,
  output logic                 rxq_last,
  output logic [PPC-1:0][11:0] rxq_pix,
  output logic                 sync_err,       // pulse
  output logic                 fifo_err        // pulse
);

  localparam int FIFO_DEPTH_LOG2 = 4;
  localparam int FIFO_WIDTH      = 4 * 12 + 3;

  // CLOCKS
  // CLKDIVF stays out of the receiver reset, so rx_sclk runs whenever the
  // sensor clock does.
  logic rx_eclk;
  logic rx_sclk;

  ECLKSYNCB u_eclksync (
    .ECLKI (s_clk),
    .STOP  (1'b0),
    .ECLKO (rx_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_clkdiv (
    .CLKI    (rx_eclk),
    .RST     (1'b0),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_sclk)
  );

  // The toggle has an initial value and no reset, so the monitor sees the
  // clock even while the receiver is held.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_sclk) toggle <= ~toggle;

  assign sclk_toggle = toggle;

  logic rx_rst;

  sync_reset u_rx_rst (
    .clk     (rx_sclk),
    .rst_in  (rx_rst_in),
    .rst_out (rx_rst)
  );

  // INPUT DELAY CONTROL
  logic delay_loadn;
  logic delay_move;
  logic delay_direction;

  rx_delay u_delay (
    .clk       (osc_clk),
    .rst       (osc_rst),
    .target    (delay_value),
    .loadn     (delay_loadn),
    .move      (delay_move),
    .direction (delay_direction)
  );

  // LANES
  logic [3:0]       lane_locked;
  logic [3:0]       lane_push;
  logic [3:0][11:0] lane_word;
  logic [3:0]       lane_first;
  logic [3:0]       lane_f;
  logic [3:0]       lane_l;
  logic [3:0]       lane_error;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic       delayed;
    logic [3:0] nibble;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delayf (
      .A         (s_d[j]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    // Q0 holds the earliest bit, and the sensor sends MSB first.
    IDDRX2F u_iddr (
      .D       (delayed),
      .SCLK    (rx_sclk),
      .ECLK    (rx_eclk),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .Q0      (nibble[3]),
      .Q1      (nibble[2]),
      .Q2      (nibble[1]),
      .Q3      (nibble[0])
    );

    rx_lane u_lane (
      .clk        (rx_sclk),
      .rst        (rx_rst),
      .bits       (nibble),
      .locked     (lane_locked[j]),
      .push       (lane_push[j]),
      .word       (lane_word[j]),
      .word_first (lane_first[j]),
      .flag_f     (lane_f[j]),
      .flag_l     (lane_l[j]),
      .code_error (lane_error[j])
    );
  end

  // DESKEW
  logic             entry_valid;
  logic [3:0][11:0] entry_pix;
  logic             entry_sol;
  logic             entry_first;
  logic             entry_last;
  logic             skew_error;

  rx_deskew u_deskew (
    .clk        (rx_sclk),
    .rst        (rx_rst),
    .push       (lane_push),
    .word       (lane_word),
    .word_first (lane_first),
    .flag_f     (lane_f),
    .flag_l     (lane_l),
    .out_valid  (entry_valid),
    .out_pix    (entry_pix),
    .out_sol    (entry_sol),
    .out_first  (entry_first),
    .out_last   (entry_last),
    .skew_error (skew_error)
  );

  // FIFO WRITE
  // A line is written only if it could start in the FIFO. After an overflow
  // the rest of the line is dropped instead of being spliced.
  logic wr_ready;
  logic wr_open;
  logic wr_en;
  logic line_write;
  logic overflow;
  logic sync_event;
  logic aligned_rx;

  assign wr_en = entry_valid && (entry_sol ? wr_ready : line_write);

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      line_write <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      if (entry_valid) line_write <= wr_ready && (entry_sol || line_write);
      overflow <= entry_valid && (entry_sol || line_write) && wr_open && !wr_ready;
    end
  end

  // ALIGNMENT STATUS
  // Errors count only after the first aligned line, because lanes that lock
  // on different codes after a reset disagree until the next SAV.
  logic counting;

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      counting   <= 1'b0;
      sync_event <= 1'b0;
      aligned_rx <= 1'b0;
    end else begin
      sync_event <= counting && (|lane_error || skew_error);

      if (|lane_error || skew_error || !(&lane_locked)) aligned_rx <= 1'b0;
      else if (entry_valid && entry_sol) begin
        aligned_rx <= 1'b1;
        counting   <= 1'b1;
      end
    end
  end

  // RECEIVE FIFO
  logic                   fifo_valid;
  logic                   fifo_rd;
  logic                   fifo_resync;
  logic [FIFO_WIDTH-1:0]  fifo_data;
  logic [FIFO_DEPTH_LOG2:0] fifo_level;

  async_fifo #(
    .WIDTH      (FIFO_WIDTH),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_fifo (
    .wr_clk    (rx_sclk),
    .wr_rst    (rx_rst),
    .wr_en     (wr_en),
    .wr_data   ({entry_sol, entry_first, entry_last, entry_pix}),
    .wr_ready  (wr_ready),
    .wr_open   (wr_open),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_level  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk    (core_clk),
    .rd_rst    (core_rst),
    .rd_en     (fifo_rd),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_data),
    .rd_level  (fifo_level),
    .rd_resync (fifo_resync)
  );

  // CORE PORT
  logic underflow;

  rx_port #(
    .PPC     (PPC),
    .LEVEL_W (FIFO_DEPTH_LOG2 + 1)
  ) u_port (
    .clk         (core_clk),
    .rst         (core_rst),
    .fifo_valid  (fifo_valid),
    .fifo_resync (fifo_resync),
    .fifo_level  (fifo_level),
    .fifo_pix    (fifo_data[47:0]),
    .fifo_sol    (fifo_data[50]),
    .fifo_first  (fifo_data[49]),
    .fifo_last   (fifo_data[48]),
    .fifo_rd     (fifo_rd),
    .rxq_valid   (rxq_valid),
    .rxq_rd      (rxq_rd),
    .rxq_level   (rxq_level),
    .rxq_sol     (rxq_sol),
    .rxq_first   (rxq_first),
    .rxq_last    (rxq_last),
    .rxq_pix     (rxq_pix),
    .underflow   (underflow)
  );

  // STATUS
  // Receiver events are masked while the FIFO follows the write pointer,
  // because a receiver reset can step the source counts.
  logic sync_pulse;
  logic overflow_pulse;

  sync_toggle u_sync_err (
    .src_clk   (rx_sclk),
    .src_rst   (rx_rst),
    .src_pulse (sync_event),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_pulse (sync_pulse)
  );

  sync_toggle u_overflow (
    .src_clk   (rx_sclk),
    .src_rst   (rx_rst),
    .src_pulse (overflow),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_pulse (overflow_pulse)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      sync_err <= 1'b0;
      fifo_err <= 1'b0;
    end else begin
      sync_err <= sync_pulse && !fifo_resync;
      fifo_err <= underflow || (overflow_pulse && !fifo_resync);
    end
  end

  sync_2ff u_aligned (
    .clk (osc_clk),
    .d   (aligned_rx),
    .q   (aligned)
  );

endmodule
