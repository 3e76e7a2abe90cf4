`timescale 1ps/1ps
module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
  PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK,
  INTLOCK, REFCLK, CLKINTFB);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  /* verilator lint_off UNUSEDPARAM */
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";
  /* verilator lint_on UNUSEDPARAM */
  input CLKI;
  /* verilator lint_off UNUSEDSIGNAL */
  input CLKFB;
  input PHASESEL1;
  input PHASESEL0;
  input PHASEDIR;
  input PHASESTEP;
  input PHASELOADREG;
  input STDBY;
  input PLLWAKESYNC;
  input RST;
  input ENCLKOP;
  input ENCLKOS;
  input ENCLKOS2;
  input ENCLKOS3;
  /* verilator lint_on UNUSEDSIGNAL */
  output CLKOP;
  output CLKOS;
  output CLKOS2;
  output CLKOS3;
  output LOCK;
  output INTLOCK;
  output REFCLK;
  output CLKINTFB;

  // The VCO runs at CLKFB_DIV times the divider of the feedback output per
  // reference period of CLKI_DIV input periods, and CLKFB itself is not
  // watched. Lock comes after LOCK_PERIODS steady reference periods and is
  // lost when the period moves by more than 0.5 % or the input stops. Every
  // output restarts in phase with the reference edge at the end of each of
  // its alignment spans, so no rounding error builds up. Outputs stay low
  // while unlocked. Phase shifts other than CPHASE = DIV - 1 with FPHASE = 0,
  // dynamic phase steps, standby and the enables are not modelled.
  localparam LOCK_PERIODS = 16;

  /* verilator lint_off WIDTHEXPAND */
  localparam FB_DIV = FEEDBK_PATH == "CLKOS" ? CLKOS_DIV :
                      FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                      FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */
  localparam VCO_PER_REF = CLKFB_DIV * FB_DIV;

  function integer gcd;
    input integer x, y;
    integer a, b, t;
    begin
      a = x;
      b = y;
      while (b != 0) begin
        t = a % b;
        a = b;
        b = t;
      end
      gcd = a;
    end
  endfunction

  // reference periods per alignment span and output cycles in it
  localparam OP_SPAN = CLKOP_DIV / gcd(VCO_PER_REF, CLKOP_DIV);
  localparam OS_SPAN = CLKOS_DIV / gcd(VCO_PER_REF, CLKOS_DIV);
  localparam OS2_SPAN = CLKOS2_DIV / gcd(VCO_PER_REF, CLKOS2_DIV);
  localparam OS3_SPAN = CLKOS3_DIV / gcd(VCO_PER_REF, CLKOS3_DIV);
  localparam OP_CYCLES = VCO_PER_REF * OP_SPAN / CLKOP_DIV;
  localparam OS_CYCLES = VCO_PER_REF * OS_SPAN / CLKOS_DIV;
  localparam OS2_CYCLES = VCO_PER_REF * OS2_SPAN / CLKOS2_DIV;
  localparam OS3_CYCLES = VCO_PER_REF * OS3_SPAN / CLKOS3_DIV;

  initial begin
    if (CLKOP_CPHASE != CLKOP_DIV - 1 || CLKOS_CPHASE != CLKOS_DIV - 1 && CLKOS_ENABLE == "ENABLED"
        || CLKOS2_CPHASE != CLKOS2_DIV - 1 && CLKOS2_ENABLE == "ENABLED"
        || CLKOS3_CPHASE != CLKOS3_DIV - 1 && CLKOS3_ENABLE == "ENABLED"
        || CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0 || CLKOS3_FPHASE != 0)
      $display("EHXPLLL %m: phase shifts are not modelled");
  end

  // REFERENCE
  // Behavioural timing code with blocking assignments throughout.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  reg locked = 1'b0;
  real last_edge = -1.0;
  real period = 0.0;
  integer input_count = 0;
  integer steady = 0;
  integer reference_count = 0;
  event aligned_op, aligned_os, aligned_os2, aligned_os3;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      locked = 1'b0;
      steady = 0;
      input_count = 0;
      last_edge = -1.0;
    end else begin
      if (input_count % CLKI_DIV == 0) begin
        if (last_edge >= 0.0) begin
          if (period > 0.0 && ($realtime - last_edge > 1.005 * period || $realtime - last_edge < 0.995 * period)) begin
            locked = 1'b0;
            steady = 0;
          end else if (steady < LOCK_PERIODS) begin
            steady = steady + 1;
          end
          period = $realtime - last_edge;
        end
        last_edge = $realtime;
        if (steady == LOCK_PERIODS && !locked) begin
          locked = 1'b1;
          reference_count = 0;
        end
        if (locked) begin
          if (reference_count % OP_SPAN == 0 && CLKOP_ENABLE == "ENABLED") -> aligned_op;
          if (reference_count % OS_SPAN == 0 && CLKOS_ENABLE == "ENABLED") -> aligned_os;
          if (reference_count % OS2_SPAN == 0 && CLKOS2_ENABLE == "ENABLED") -> aligned_os2;
          if (reference_count % OS3_SPAN == 0 && CLKOS3_ENABLE == "ENABLED") -> aligned_os3;
          reference_count = reference_count + 1;
        end
      end
      input_count = input_count + 1;
    end
  end

  // A missing reference edge drops lock. The delays below are never zero
  // while locked, because period is then a measured reference period.
  /* verilator lint_off ZERODLY */
  always begin
    if (locked) begin
      #(2.0 * period);
      if ($realtime - last_edge > 1.5 * period) locked = 1'b0;
    end else begin
      @(posedge locked);
    end
  end

  // OUTPUTS
  // Each burst ends half a period before the next aligned edge, so the
  // following event always finds its process waiting.
  reg op = 1'b0, os = 1'b0, os2 = 1'b0, os3 = 1'b0;

  always @(aligned_op) begin : burst_op
    integer k;
    for (k = 0; k < 2 * OP_CYCLES - 1 && locked; k = k + 1) begin
      op = !op;
      #(period * OP_SPAN / (2.0 * OP_CYCLES));
    end
    op = 1'b0;
  end

  always @(aligned_os) begin : burst_os
    integer k;
    for (k = 0; k < 2 * OS_CYCLES - 1 && locked; k = k + 1) begin
      os = !os;
      #(period * OS_SPAN / (2.0 * OS_CYCLES));
    end
    os = 1'b0;
  end

  always @(aligned_os2) begin : burst_os2
    integer k;
    for (k = 0; k < 2 * OS2_CYCLES - 1 && locked; k = k + 1) begin
      os2 = !os2;
      #(period * OS2_SPAN / (2.0 * OS2_CYCLES));
    end
    os2 = 1'b0;
  end

  always @(aligned_os3) begin : burst_os3
    integer k;
    for (k = 0; k < 2 * OS3_CYCLES - 1 && locked; k = k + 1) begin
      os3 = !os3;
      #(period * OS3_SPAN / (2.0 * OS3_CYCLES));
    end
    os3 = 1'b0;
  end

  /* verilator lint_on ZERODLY */
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_on BLKSEQ */

  assign CLKOP = op;
  assign CLKOS = os;
  assign CLKOS2 = os2;
  assign CLKOS3 = os3;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
