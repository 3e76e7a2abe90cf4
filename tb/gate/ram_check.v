// ROM and RAM shapes of the design for the DP16KD model check.
`timescale 1ps/1ps
module ram_check (
  input             clk,
  input      [10:0] raddr9,
  input      [9:0]  waddr18,
  input      [9:0]  raddr18,
  input      [8:0]  waddr36,
  input      [8:0]  raddr36,
  input             we18,
  input             we36,
  input      [17:0] wdata18,
  input      [35:0] wdata36,
  output reg [8:0]  rom9,
  output reg [17:0] rom18,
  output reg [17:0] q18,
  output reg [35:0] q36
);
  reg [8:0]  rom_narrow [0:2047];
  reg [17:0] rom_wide   [0:1023];
  reg [17:0] ram18      [0:1023];
  reg [35:0] ram36      [0:511];
  integer i;

  initial begin
    for (i = 0; i < 2048; i = i + 1) rom_narrow[i] = (i * 37 + 11) ^ (i >> 3);
    for (i = 0; i < 1024; i = i + 1) rom_wide[i] = (i * 1237 + 5) ^ (i << 7);
  end

  always @(posedge clk) begin
    rom9  <= rom_narrow[raddr9];
    rom18 <= rom_wide[raddr18];
    if (we18) ram18[waddr18] <= wdata18;
    q18 <= ram18[raddr18];
    if (we36) ram36[waddr36] <= wdata36;
    q36 <= ram36[raddr36];
  end
endmodule
