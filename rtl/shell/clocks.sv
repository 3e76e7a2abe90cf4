// Core and pixel clocks from the board oscillator.
module clocks (
  input  logic osc_clk,    // 74.25 MHz on ULC_GPLL1T_IN
  output logic core_clk,   // 74.25 MHz
  output logic pix_clk,    // 148.5 MHz, used by A only
  output logic pll_locked  // asynchronous
);

  // VCO at 594 MHz, fed back from CLKOP so core_clk keeps the oscillator phase
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .CLKOP_DIV       (8),
    .CLKOS_DIV       (4),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOP_CPHASE    (7),
    .CLKOS_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) u_pll (
    .CLKI         (osc_clk),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (pix_clk),
    .LOCK         (pll_locked),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS2       (),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
