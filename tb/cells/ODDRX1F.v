`timescale 1ps/1ps
module ODDRX1F (SCLK, RST, D0, D1, Q);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */
  input SCLK;
  input RST;
  input D0;
  input D1;
  output Q;

  // D0 and D1 are taken on the rising SCLK edge. D0 leaves while SCLK is high
  // and D1 while it is low, so D0 = 1 and D1 = 0 forward the clock itself.
  reg d0_q;
  reg d1_q;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_q <= 1'b0;
      d1_q <= 1'b0;
    end else begin
      d0_q <= D0;
      d1_q <= D1;
    end
  end

  assign Q = SCLK ? d0_q : d1_q;

endmodule
