`timescale 1ps/1ps
module DCCA (CLKI, CE, CLKO);
  input CLKI;
  input CE;
  output CLKO;

  assign CLKO = CE & CLKI;

endmodule
