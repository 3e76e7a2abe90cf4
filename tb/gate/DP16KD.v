`timescale 1ps/1ps
module DP16KD (
  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  /* verilator lint_off UNUSEDPARAM */
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter GSR = "ENABLED";
  /* verilator lint_on UNUSEDPARAM */
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  /* verilator lint_off UNUSEDSIGNAL */
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0;
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0;
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0;
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0;
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0;
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0;
  /* verilator lint_on UNUSEDSIGNAL */
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0;
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

  // The array is 1024 words of 18 bits, laid out as the Yosys block RAM
  // mapping packs INITVAL (18 data bits in each 20-bit slot). A 9-bit port
  // addresses half words, low half first. In 36-bit mode port A writes and
  // port B reads a pair of words, DIA and DOA on the even word. Output
  // registers and the 1, 2 and 4-bit widths are not modelled and stop the run.
  localparam WIDE = DATA_WIDTH_A == 36;

  // CONFIGURATION CHECK
  initial begin
    if (WIDE != (DATA_WIDTH_B == 36) ||
        !(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin
      $display("ERROR: DP16KD %m: widths %0d/%0d with %0s/%0s are not modelled",
               DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B);
      $finish;
    end
  end

  // CONTENTS
  localparam [20479:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  reg [17:0] mem [0:1023];
  integer i;

  initial begin
    for (i = 0; i < 1024; i = i + 1) mem[i] = INIT_ALL[i * 20 +: 18];
  end

  // PINS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  function [2:0] decode;
    input [39:0] text;   // "0bXYZ", CS2 first
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  wire async_a = RESETMODE == "ASYNC" && RSTA;
  wire async_b = RESETMODE == "ASYNC" && RSTB;

  // PORT A
  reg [17:0] data_a;

  wire [9:0]  word_a = WIDE ? {ada[13:5], 1'b0} : ada[13:4];
  wire        half_a = ada[3];
  wire [17:0] old_a  = mem[word_a];
  wire [17:0] new_a  = (DATA_WIDTH_A == 9) ? (half_a ? {dia[8:0], old_a[8:0]} : {old_a[17:9], dia[8:0]})
                                           : {ada[1] ? dia[17:9] : old_a[17:9], ada[0] ? dia[8:0] : old_a[8:0]};
  wire [17:0] old_a1 = mem[word_a | 10'd1];
  wire [17:0] new_a1 = {ada[3] ? dib[17:9] : old_a1[17:9], ada[2] ? dib[8:0] : old_a1[8:0]};
  wire [17:0] read_a = (DATA_WIDTH_A == 9) ? {9'd0, half_a ? old_a[17:9] : old_a[8:0]} : old_a;
  wire [17:0] wrote_a = (DATA_WIDTH_A == 9) ? {9'd0, dia[8:0]} : new_a;

  always @(posedge clock_a or posedge async_a) begin
    if (async_a) begin
      data_a <= 18'd0;
    end else if (CEA && select_a) begin
      if (WEA) begin
        mem[word_a] <= new_a;
        if (WIDE) mem[word_a | 10'd1] <= new_a1;
      end
      if (RSTA) data_a <= 18'd0;
      else if (!WEA) data_a <= read_a;
      else if (WRITEMODE_A == "WRITETHROUGH") data_a <= wrote_a;
      else if (WRITEMODE_A == "READBEFOREWRITE") data_a <= read_a;
    end
  end

  // PORT B
  reg [17:0] data_b;
  reg [35:0] data_wide;

  wire [9:0]  word_b = WIDE ? {adb[13:5], 1'b0} : adb[13:4];
  wire        half_b = adb[3];
  wire [17:0] old_b  = mem[word_b];
  wire [17:0] new_b  = (DATA_WIDTH_B == 9) ? (half_b ? {dib[8:0], old_b[8:0]} : {old_b[17:9], dib[8:0]})
                                           : {adb[1] ? dib[17:9] : old_b[17:9], adb[0] ? dib[8:0] : old_b[8:0]};
  wire [17:0] read_b = (DATA_WIDTH_B == 9) ? {9'd0, half_b ? old_b[17:9] : old_b[8:0]} : old_b;
  wire [17:0] wrote_b = (DATA_WIDTH_B == 9) ? {9'd0, dib[8:0]} : new_b;

  always @(posedge clock_b or posedge async_b) begin
    if (async_b) begin
      data_b    <= 18'd0;
      data_wide <= 36'd0;
    end else if (CEB && select_b) begin
      if (WEB && !WIDE) mem[word_b] <= new_b;
      if (RSTB) begin
        data_b    <= 18'd0;
        data_wide <= 36'd0;
      end else if (WIDE) data_wide <= {mem[word_b | 10'd1], old_b};
      else if (!WEB) data_b <= read_b;
      else if (WRITEMODE_B == "WRITETHROUGH") data_b <= wrote_b;
      else if (WRITEMODE_B == "READBEFOREWRITE") data_b <= read_b;
    end
  end

  initial begin
    data_a    = 18'd0;
    data_b    = 18'd0;
    data_wide = 36'd0;
  end

  // OUTPUTS
  wire [17:0] out_a = WIDE ? data_wide[17:0] : data_a;
  wire [17:0] out_b = WIDE ? data_wide[35:18] : data_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
