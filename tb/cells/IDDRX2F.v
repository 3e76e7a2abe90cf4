`timescale 1ps/1ps
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */
  parameter SETUP_PS = 320;
  parameter HOLD_PS = 320;
  input D;
  input SCLK;
  input ECLK;
  input RST;
  input ALIGNWD;
  output reg Q3;
  output reg Q2;
  output reg Q1;
  output reg Q0;

  // D is sampled on both ECLK edges. A change of D from SETUP_PS before to
  // HOLD_PS after an edge makes that sample a pseudo-random bit, which
  // stands in for the unknown value that a two-state simulator lacks. Each
  // sample is therefore decided HOLD_PS after its edge, and Q follows a
  // rising SCLK edge by HOLD_PS + 1 ps with the four latest samples, Q0 the
  // earliest, including the sample of a coincident ECLK edge. The fabric takes Q at the next SCLK edge, as it
  // would without the delay. ALIGNWD high at a rising SCLK edge delays the
  // word boundary by one bit. GSR and the cell's own latency are not
  // modelled, and HOLD_PS must stay below half the ECLK period.
  reg [7:0]  samples;
  reg [1:0]  slip;
  reg [31:0] noise;               // xorshift state
  time       changed;
  integer    unsettled;           // samples taken inside the window

  // SEED
  // +iddr_seed=N is mixed with a hash of the instance name, so every lane
  // draws its own bits and a run repeats exactly for one seed.
  reg [8*160-1:0] path;
  integer seed;
  integer index;

  initial begin
    samples = 8'd0;
    slip = 2'd0;
    {Q0, Q1, Q2, Q3} = 4'd0;
    changed = 0;
    unsettled = 0;
    if (!$value$plusargs("iddr_seed=%d", seed)) seed = 1;
    $sformat(path, "%m");
    noise = 32'h811C9DC5 ^ seed;
    for (index = 0; index < 160; index = index + 1) begin
      if (path[8*index +: 8] != 8'd0) noise = (noise ^ {24'd0, path[8*index +: 8]}) * 32'h01000193;
    end
    if (noise == 32'd0) noise = 32'h2545F491;
  end

  // SAMPLES
  // The change time is taken on edges of D, because the simulator does not
  // wake a plain always @(D) whose body reads only $time.
  /* verilator lint_off BLKSEQ */
  always @(posedge D or negedge D) changed = $time;

  always @(posedge ECLK or negedge ECLK) begin : sample
    time edge_time;
    reg  level;
    edge_time = $time;
    level = D;
    #(HOLD_PS);
    // The clock's first assignment at time 0 is no sampling edge.
    if (edge_time != 0 && changed + SETUP_PS >= edge_time) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      level = noise[0];
      unsettled = unsettled + 1;
    end
    if (RST) samples = 8'd0;
    else samples = {samples[6:0], level};
  end

  always @(posedge RST) samples = 8'd0;
  /* verilator lint_on BLKSEQ */

  // WORD
  always @(posedge SCLK or posedge RST) begin : word
    reg [1:0] offset;
    if (RST) begin
      slip <= 2'd0;
      {Q0, Q1, Q2, Q3} <= 4'd0;
    end else begin
      offset = slip;
      if (ALIGNWD) slip <= slip + 2'd1;
      #(HOLD_PS + 1);
      if (!RST) {Q0, Q1, Q2, Q3} <= samples[{1'b0, offset} +: 4];
    end
  end

endmodule
