`timescale 1ps/1ps
module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "DISABLED";
  /* verilator lint_on UNUSEDPARAM */
  parameter DIV = "2.0";
  input CLKI;
  input RST;
  /* verilator lint_off UNUSEDSIGNAL */
  input ALIGNWD;
  /* verilator lint_on UNUSEDSIGNAL */
  output reg CDIVX;

  // Divide by 2 only. RST holds CDIVX low, and the first rising CLKI edge
  // after release raises it, with no delay. ALIGNWD and the other DIV values
  // are not modelled.
  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $display("CLKDIVF %m: DIV %0s is not modelled", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) CDIVX <= 1'b0;
    else CDIVX <= ~CDIVX;
  end

endmodule
