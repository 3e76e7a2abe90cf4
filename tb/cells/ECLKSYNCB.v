`timescale 1ps/1ps
module ECLKSYNCB (ECLKI, STOP, ECLKO);
  input ECLKI;
  input STOP;
  output ECLKO;

  // STOP is taken while ECLKI is low, so the output stops low and restarts
  // with a whole high phase. The insertion delay is zero, and the few cycles
  // the real cell needs to act on STOP are not modelled.
  reg stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
