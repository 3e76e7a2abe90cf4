// Top level of the tone-mapping camera with every board pin.
module ltm_top
  import ltm_pkg::*;
#(
  parameter int VARIANT    = VARIANT_A,
  parameter int POR_CYCLES = 65536       // lowered for simulation only
) (
  input  logic        osc_clk,
  input  logic        reset_n,

  // SENSOR 0
  input  logic        s0_clk,
  input  logic [3:0]  s0_d,
  inout  wire         s0_scl,
  inout  wire         s0_sda,
  output logic        s0_xclr,

  // SENSOR 1
  input  logic        s1_clk,
  input  logic [3:0]  s1_d,
  inout  wire         s1_scl,
  inout  wire         s1_sda,
  output logic        s1_xclr,

  // VIDEO PORT 0
  output logic        v0_clk,
  output logic [23:0] v0_data,
  output logic        v0_hs,
  output logic        v0_vs,
  output logic        v0_de,

  // VIDEO PORT 1
  output logic        v1_clk,
  output logic [23:0] v1_data,
  output logic        v1_hs,
  output logic        v1_vs,
  output logic        v1_de,

  // HOST
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        irq,
  output logic [1:0]  flag
);

  localparam int PPC     = ppc_of(VARIANT);
  localparam int CAMERAS = cameras_of(VARIANT);

  // CLOCKS
  logic core_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic pix_clk;     // A only
  /* verilator lint_on UNUSEDSIGNAL */
  logic pll_locked;

  clocks u_clocks (
    .osc_clk    (osc_clk),
    .core_clk   (core_clk),
    .pix_clk    (pix_clk),
    .pll_locked (pll_locked)
  );

  // CLOCK MONITORS
  logic [1:0] sclk_toggle;
  logic [1:0] clock_present;
  logic [1:0] clock_lost;

  // RESETS
  // Camera 1 bits of the vectors marked below are left unused in A.
  logic       osc_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] core_rst;  // camera 1 bit
  logic       pix_rst;   // A only
  logic [1:0] rx_hold;   // camera 1 bit
  /* verilator lint_on UNUSEDSIGNAL */
  logic       locked;
  logic       core_hold;
  logic       core_ready;
  logic       host_core_reset;
  logic [1:0] host_rx_reset;

  reset_sup #(
    .POR_CYCLES (POR_CYCLES)
  ) u_reset (
    .osc_clk         (osc_clk),
    .reset_n         (reset_n),
    .pll_locked      (pll_locked),
    .core_clk        (core_clk),
    .pix_clk         (pix_clk),
    .host_core_reset (host_core_reset),
    .host_rx_reset   (host_rx_reset),
    .clock_present   (clock_present),
    .osc_rst         (osc_rst),
    .core_rst        (core_rst),
    .pix_rst         (pix_rst),
    .locked          (locked),
    .core_hold       (core_hold),
    .core_ready      (core_ready),
    .rx_hold         (rx_hold)
  );

  for (genvar n = 0; n < 2; n++) begin : g_monitor
    clk_monitor u_monitor (
      .osc_clk     (osc_clk),
      .osc_rst     (osc_rst),
      .sclk_toggle (sclk_toggle[n]),
      .present     (clock_present[n]),
      .lost        (clock_lost[n])
    );
  end

  // HOST INTERFACE
  logic [6:0]  reg_addr;
  logic [15:0] reg_rdata;
  logic        reg_write;
  logic [15:0] reg_wdata;
  logic        miso;
  logic        miso_oe;

  spi_slave u_spi (
    .clk     (osc_clk),
    .rst     (osc_rst),
    .sck     (spi_sck),
    .cs_n    (spi_cs_n),
    .mosi    (spi_mosi),
    .miso    (miso),
    .miso_oe (miso_oe),
    .addr    (reg_addr),
    .rdata   (reg_rdata),
    .write   (reg_write),
    .wdata   (reg_wdata)
  );

  assign spi_miso = miso_oe ? miso : 1'bz;

  logic [1:0]       rx_aligned;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][6:0]  rx_delay;       // camera 1 bits
  logic [1:0]       load_request;   // camera 1 bit
  /* verilator lint_on UNUSEDSIGNAL */
  settings_t        held;
  logic [1:0]       load_done;
  logic [1:0][2:0]  frame_count;
  logic [1:0][2:0]  sync_count;
  logic [1:0][2:0]  fifo_count;
  logic [1:0][15:0] log_mean;
  geometry_t        geometry;
  logic [1:0]       port_black;
  logic [1:0]       port_locked;
  logic             i2c_go;
  logic [4:0]       i2c_command;
  logic [7:0]       i2c_data;
  logic [15:0]      i2c_divider;
  logic             i2c_busy;
  logic             i2c_ack;
  logic             i2c_rx_valid;
  logic [7:0]       i2c_rx_byte;
  logic [1:0]       xclr;

  host_regs #(
    .VARIANT (VARIANT)
  ) u_regs (
    .clk           (osc_clk),
    .rst           (osc_rst),
    .addr          (reg_addr),
    .rdata         (reg_rdata),
    .write         (reg_write),
    .wdata         (reg_wdata),
    .locked        (locked),
    .core_hold     (core_hold),
    .core_ready    (core_ready),
    .clock_present (clock_present),
    .clock_lost    (clock_lost),
    .core_reset    (host_core_reset),
    .rx_reset      (host_rx_reset),
    .rx_aligned    (rx_aligned),
    .rx_delay      (rx_delay),
    .held          (held),
    .load_request  (load_request),
    .load_done     (load_done),
    .frame_count   (frame_count),
    .sync_count    (sync_count),
    .fifo_count    (fifo_count),
    .log_mean      (log_mean),
    .geometry      (geometry),
    .port_black    (port_black),
    .port_locked   (port_locked),
    .i2c_go        (i2c_go),
    .i2c_command   (i2c_command),
    .i2c_data      (i2c_data),
    .i2c_divider   (i2c_divider),
    .i2c_busy      (i2c_busy),
    .i2c_ack       (i2c_ack),
    .i2c_rx_valid  (i2c_rx_valid),
    .i2c_rx_byte   (i2c_rx_byte),
    .xclr          (xclr),
    .irq           (irq),
    .flag          (flag)
  );

  // SENSOR I2C AND XCLR
  // Bus 1 is never driven in A, where it has no sensor.
  localparam bit BUS1_LIVE = CAMERAS > 1;

  logic [1:0] scl_low;
  logic [1:0] sda_low;

  i2c_master u_i2c (
    .clk      (osc_clk),
    .rst      (osc_rst),
    .go       (i2c_go),
    .command  (i2c_command),
    .tx_byte  (i2c_data),
    .divider  (i2c_divider),
    .busy     (i2c_busy),
    .ack      (i2c_ack),
    .rx_valid (i2c_rx_valid),
    .rx_byte  (i2c_rx_byte),
    .scl_in   ({s1_scl, s0_scl}),
    .sda_in   ({s1_sda, s0_sda}),
    .scl_low  (scl_low),
    .sda_low  (sda_low)
  );

  assign s0_scl  = scl_low[0] ? 1'b0 : 1'bz;
  assign s0_sda  = sda_low[0] ? 1'b0 : 1'bz;
  assign s1_scl  = (scl_low[1] && BUS1_LIVE) ? 1'b0 : 1'bz;
  assign s1_sda  = (sda_low[1] && BUS1_LIVE) ? 1'b0 : 1'bz;
  assign s0_xclr = xclr[0];
  assign s1_xclr = xclr[1] && BUS1_LIVE;

  // CAMERAS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]      sensor_clk;   // camera 1 bits
  logic [1:0][3:0] sensor_d;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sensor_clk = {s1_clk, s0_clk};
  assign sensor_d   = {s1_d, s0_d};

  for (genvar n = 0; n < 2; n++) begin : g_camera
    if (n < CAMERAS) begin : g_live
      logic                 rxq_valid;
      logic                 rxq_rd;
      logic [5:0]           rxq_level;
      logic                 rxq_sol;
      logic                 rxq_first;
      logic                 rxq_last;
      logic [PPC-1:0][11:0] rxq_pix;
      logic                 rx_sync_err;
      logic                 rx_fifo_err;
      settings_t            settings;
      logic                 restart;
      logic                 black;

      // GEOMETRY COPY
      // Each camera freezes its own copy of the geometry while the core is
      // held. With one shared copy, synthesis merged the registers that both
      // pipelines derive from it, and their paths crossed the device.
      geometry_t            geometry_copy;

      always_ff @(posedge osc_clk or posedge osc_rst) begin
        if (osc_rst) geometry_copy <= geometry_default(VARIANT);
        else if (core_hold) geometry_copy <= geometry;
      end

      lvds_rx #(
        .PPC (PPC)
      ) u_rx (
        .s_clk       (sensor_clk[n]),
        .s_d         (sensor_d[n]),
        .osc_clk     (osc_clk),
        .osc_rst     (osc_rst),
        .rx_rst_in   (rx_hold[n]),
        .delay_value (rx_delay[n]),
        .aligned     (rx_aligned[n]),
        .sclk_toggle (sclk_toggle[n]),
        .core_clk    (core_clk),
        .core_rst    (core_rst[n]),
        .rxq_valid   (rxq_valid),
        .rxq_rd      (rxq_rd),
        .rxq_level   (rxq_level),
        .rxq_sol     (rxq_sol),
        .rxq_first   (rxq_first),
        .rxq_last    (rxq_last),
        .rxq_pix     (rxq_pix),
        .sync_err    (rx_sync_err),
        .fifo_err    (rx_fifo_err)
      );

      // PIPELINE
      logic                 out_valid;
      logic                 out_sol;
      logic                 out_row;
      logic                 out_first;
      logic [PPC-1:0][23:0] out_rgb;
      logic                 frame_start;
      logic                 frame_drop;
      logic                 frame_done;
      logic [LOG_W-1:0]     frame_log_mean;
      logic                 core_sync_err;
      logic                 core_fifo_err;

      /* verilator lint_off PINCONNECTEMPTY */
      ltm_core #(
        .VARIANT (VARIANT)
      ) u_core (
        .clk         (core_clk),
        .rst         (core_rst[n]),
        .settings    (settings),
        .geometry    (geometry_copy),
        .rx_restart  (restart),
        .rxq_valid   (rxq_valid),
        .rxq_rd      (rxq_rd),
        .rxq_level   (rxq_level),
        .rxq_sol     (rxq_sol),
        .rxq_first   (rxq_first),
        .rxq_last    (rxq_last),
        .rxq_pix     (rxq_pix),
        .out_valid   (out_valid),
        .out_sol     (out_sol),
        .out_eol     (),
        .out_row     (out_row),
        .out_first   (out_first),
        .out_last    (),
        .out_rgb     (out_rgb),
        .frame_start (frame_start),
        .frame_drop  (frame_drop),
        .frame_done  (frame_done),
        .log_mean    (frame_log_mean),
        .sync_err    (core_sync_err),
        .fifo_err    (core_fifo_err)
      );
      /* verilator lint_on PINCONNECTEMPTY */

      // OUTPUT PORT
      // A's single port runs on pix at one pixel per clock, B's ports on core.
      logic port_clk;
      logic port_rst;
      logic out_overflow;
      logic port_underrun;
      logic underrun;
      logic v_clk;
      logic [23:0] v_data;
      logic v_hs;
      logic v_vs;
      logic v_de;

      assign port_clk = (VARIANT == VARIANT_A) ? pix_clk : core_clk;
      assign port_rst = (VARIANT == VARIANT_A) ? pix_rst : core_rst[n];

      // Core clocks from frame_start to output row 0, less the time between
      // the steps of rows 0 and 19. The surround part follows the weight fit;
      // the rest (52 in A, 57 in B) is measured by the top-level testbench on
      // every frame. The port adds its margin to it.
      localparam int CORE_LATENCY = surround_pkg::latency(PPC, VARIANT)
                                    + ((VARIANT == VARIANT_A) ? 52 : 57);

      video_out #(
        .VARIANT      (VARIANT),
        .CORE_LATENCY (CORE_LATENCY)
      ) u_video (
        .core_clk    (core_clk),
        .core_rst    (core_rst[n]),
        .geometry    (geometry_copy),
        .frame_start (frame_start),
        .black       (black),
        .in_valid    (out_valid),
        .in_sol      (out_sol),
        .in_row      (out_row),
        .in_first    (out_first),
        .in_rgb      (out_rgb),
        .overflow    (out_overflow),
        .port_clk    (port_clk),
        .port_rst    (port_rst),
        .v_clk       (v_clk),
        .v_data      (v_data),
        .v_hs        (v_hs),
        .v_vs        (v_vs),
        .v_de        (v_de),
        .flag        (port_black[n]),
        .locked      (port_locked[n]),
        .underrun    (port_underrun)
      );

      sync_toggle u_underrun (
        .src_clk   (port_clk),
        .src_rst   (port_rst),
        .src_pulse (port_underrun),
        .dst_clk   (core_clk),
        .dst_rst   (core_rst[n]),
        .dst_pulse (underrun)
      );

      if (n == 0) begin : g_port0
        assign v0_clk  = v_clk;
        assign v0_data = v_data;
        assign v0_hs   = v_hs;
        assign v0_vs   = v_vs;
        assign v0_de   = v_de;
      end else begin : g_port1
        assign v1_clk  = v_clk;
        assign v1_data = v_data;
        assign v1_hs   = v_hs;
        assign v1_vs   = v_vs;
        assign v1_de   = v_de;
      end

      // HOST LINK
      settings_xfer u_xfer (
        .clk           (core_clk),
        .rst           (core_rst[n]),
        .held          (held),
        .load_request  (load_request[n]),
        .idle          (rx_hold[n]),
        .load_done     (load_done[n]),
        .frame_start   (frame_start),
        .frame_drop    (frame_drop),
        .settings      (settings),
        .restart       (restart),
        .black         (black),
        .frame_done    (frame_done),
        .log_mean      (frame_log_mean),
        .sync_error    (rx_sync_err || core_sync_err),
        .fifo_error    (rx_fifo_err || core_fifo_err || out_overflow || underrun),
        .frame_count   (frame_count[n]),
        .sync_count    (sync_count[n]),
        .fifo_count    (fifo_count[n]),
        .log_mean_hold (log_mean[n])
      );
    end else begin : g_absent
      assign rx_aligned[n]  = 1'b0;
      assign sclk_toggle[n] = 1'b0;
      assign load_done[n]   = 1'b0;
      assign frame_count[n] = '0;
      assign sync_count[n]  = '0;
      assign fifo_count[n]  = '0;
      assign log_mean[n]    = '0;
      assign port_black[n]  = 1'b0;
      assign port_locked[n] = 1'b0;
      assign v1_clk         = 1'b0;
      assign v1_data        = '0;
      assign v1_hs          = 1'b0;
      assign v1_vs          = 1'b0;
      assign v1_de          = 1'b0;
    end
  end

endmodule
