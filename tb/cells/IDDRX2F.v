`timescale 1ps/1ps
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */
  input D;
  input SCLK;
  input ECLK;
  input RST;
  input ALIGNWD;
  output reg Q3;
  output reg Q2;
  output reg Q1;
  output reg Q0;

  // D is sampled on both ECLK edges. A rising SCLK edge presents the four
  // latest samples, Q0 the earliest, including the sample of a coincident
  // ECLK edge. ALIGNWD high at a rising SCLK edge delays the word boundary by
  // one bit. Setup and hold, GSR and the cell's own latency are not modelled.
  reg [7:0] samples;
  reg [1:0] slip;

  initial begin
    samples = 8'd0;
    slip = 2'd0;
    {Q0, Q1, Q2, Q3} = 4'd0;
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) samples <= 8'd0;
    else samples <= {samples[6:0], D};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      slip <= 2'd0;
      {Q0, Q1, Q2, Q3} <= 4'd0;
    end else begin
      if (ALIGNWD) slip <= slip + 2'd1;
      {Q0, Q1, Q2, Q3} <= samples[{1'b0, slip} +: 4];
    end
  end

endmodule
