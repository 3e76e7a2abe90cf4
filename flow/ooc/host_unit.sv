// SPI slave and host register file, wired as in ltm_top, for timing alone.
module host_unit
  import ltm_pkg::*;
#(
  parameter int VARIANT = VARIANT_A
) (
  input  logic             osc_clk,
  input  logic             osc_rst,

  // SPI PINS
  input  logic             spi_sck,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             miso,
  output logic             miso_oe,

  // CLOCKS AND RESETS
  input  logic             locked,
  input  logic             core_hold,
  input  logic             core_ready,
  input  logic [1:0]       clock_present,
  input  logic [1:0]       clock_lost,
  output logic             host_core_reset,
  output logic [1:0]       host_rx_reset,

  // RECEIVERS
  input  logic [1:0]       rx_aligned,
  output logic [1:0][6:0]  rx_delay,

  // CAMERAS
  output settings_t        held,
  output logic [1:0]       load_request,
  input  logic [1:0]       load_done,
  input  logic [1:0][2:0]  frame_count,
  input  logic [1:0][2:0]  sync_count,
  input  logic [1:0][2:0]  fifo_count,
  input  logic [1:0][15:0] log_mean,
  output geometry_t        geometry,

  // OUTPUT PORTS
  input  logic [1:0]       port_black,
  input  logic [1:0]       port_locked,

  // I2C MASTER
  output logic             i2c_go,
  output logic [4:0]       i2c_command,
  output logic [7:0]       i2c_data,
  output logic [15:0]      i2c_divider,
  input  logic             i2c_busy,
  input  logic             i2c_ack,
  input  logic             i2c_rx_valid,
  input  logic [7:0]       i2c_rx_byte,

  // PINS
  output logic [1:0]       xclr,
  output logic             irq,
  output logic [1:0]       flag
);

  logic [6:0]  reg_addr;
  logic [15:0] reg_rdata;
  logic        reg_write;
  logic [15:0] reg_wdata;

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

endmodule
