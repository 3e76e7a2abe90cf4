// Synthesized netlist under the name ltm_top, with the internal nets the top-level testbench probes.
module ltm_top #(
  parameter int VARIANT    = 0,
  parameter int POR_CYCLES = 65536   // fixed in the netlist at synthesis
) (
  input  logic        osc_clk,
  input  logic        reset_n,
  input  logic        s0_clk,
  input  logic [3:0]  s0_d,
  inout  wire         s0_scl,
  inout  wire         s0_sda,
  output logic        s0_xclr,
  input  logic        s1_clk,
  input  logic [3:0]  s1_d,
  inout  wire         s1_scl,
  inout  wire         s1_sda,
  output logic        s1_xclr,
  output logic        v0_clk,
  output logic [23:0] v0_data,
  output logic        v0_hs,
  output logic        v0_vs,
  output logic        v0_de,
  output logic        v1_clk,
  output logic [23:0] v1_data,
  output logic        v1_hs,
  output logic        v1_vs,
  output logic        v1_de,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        irq,
  output logic [1:0]  flag
);

  ltm_top_netlist netlist (.*);

  // PROBES
  wire osc_rst  = netlist.osc_rst;
  wire core_rst = netlist.core_rst;
  wire core_clk = netlist.core_clk;
  wire miso_oe  = netlist.miso_oe;

  // Nets that exist in one netlist only are chosen by a define (GATE_B for
  // the netlist of B) instead of by VARIANT, because a hierarchical name is
  // resolved even in a generate branch that is not taken. B has no pix
  // domain left after synthesis, and its pix reset never releases here.
`ifdef GATE_B
  localparam bit NETLIST_B = 1'b1;
  wire           pix_clk   = 1'b0;
  wire           pix_rst   = 1'b1;
`else
  localparam bit NETLIST_B = 1'b0;
  wire           pix_clk   = netlist.pix_clk;
  wire           pix_rst   = netlist.pix_rst;
`endif

  initial begin
    if ((VARIANT == 1) != NETLIST_B) $fatal(1, "ltm_top: netlist and VARIANT %0d disagree", VARIANT);
    if (POR_CYCLES != 65536) $fatal(1, "ltm_top: the netlist counts 65536 power-on clocks, not %0d", POR_CYCLES);
  end

  for (genvar n = 0; n < 2; n++) begin : g_camera
    if (n == 0) begin : g_live
      wire frame_start = netlist.\g_camera[0].g_live.frame_start ;

      gate_rx_probe u_rx (
        .rx_rst  (netlist.\g_camera[0].g_live.u_rx.rx_rst ),
        .rx_sclk (netlist.\g_camera[0].g_live.u_rx.rx_sclk )
      );
`ifdef GATE_B
    end else begin : g_live
      wire frame_start = netlist.\g_camera[1].g_live.frame_start ;

      gate_rx_probe u_rx (
        .rx_rst  (netlist.\g_camera[1].g_live.u_rx.rx_rst ),
        .rx_sclk (netlist.\g_camera[1].g_live.u_rx.rx_sclk )
      );
`endif
    end
  end

endmodule

module gate_rx_probe (
  input wire rx_rst,
  input wire rx_sclk
);
endmodule
