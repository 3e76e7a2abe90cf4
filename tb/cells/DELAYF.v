`timescale 1ps/1ps
module DELAYF (A, LOADN, MOVE, DIRECTION, Z, CFLAG);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  parameter TAP_PS = 25;
  input A;
  input LOADN;
  input MOVE;
  input DIRECTION;
  output reg Z;
  output CFLAG;

  // Z follows A after taps times TAP_PS with transport delay, so bits shorter
  // than the delay pass. LOADN low returns to DEL_VALUE, and each rising MOVE
  // edge steps one tap, up for DIRECTION 0 and down for 1, stopping at 0 and
  // 127. CFLAG shows that the next step in DIRECTION would pass a limit. Only
  // the USER_DEFINED mode is modelled, and the fixed insertion delay is zero.
  reg [6:0] taps;

  initial begin
    taps = DEL_VALUE[6:0];
    Z = 1'b0;
    if (DEL_MODE != "USER_DEFINED") $display("DELAYF %m: DEL_MODE %0s is not modelled", DEL_MODE);
  end

  /* verilator lint_off SYNCASYNCNET */
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) taps <= DEL_VALUE[6:0];
    else if (!DIRECTION && taps != 7'd127) taps <= taps + 7'd1;
    else if (DIRECTION && taps != 7'd0) taps <= taps - 7'd1;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign CFLAG = DIRECTION ? taps == 7'd0 : taps == 7'd127;

  /* verilator lint_off ZERODLY */
  always @(A) Z <= #(taps * TAP_PS) A;
  /* verilator lint_on ZERODLY */

endmodule
