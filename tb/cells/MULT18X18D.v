`timescale 1ps/1ps
module MULT18X18D (
  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
  SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6,
  SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
  SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
  SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
  ROA3, ROA2, ROA1, ROA0,
  ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
  ROB3, ROB2, ROB1, ROB0,
  ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
  ROC3, ROC2, ROC1, ROC0,
  P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17,
  P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  /* verilator lint_off UNUSEDPARAM */
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  /* verilator lint_on UNUSEDPARAM */
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  /* verilator lint_off UNUSEDSIGNAL */
  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0;
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0;
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0;
  input SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
    SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0;
  input SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
    SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB;
  input CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0;
  /* verilator lint_on UNUSEDSIGNAL */
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
    SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0;
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
    SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0;
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
    ROA4, ROA3, ROA2, ROA1, ROA0;
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
    ROB4, ROB3, ROB2, ROB1, ROB0;
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
    ROC4, ROC3, ROC2, ROC1, ROC0;
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0;
  output SIGNEDP;

  // Each register takes the clock, enable and reset that its parameters
  // name, and "NONE" makes it a wire. Reset wins over the enable. Only the
  // 18 x 18 product is modelled: the shift-out ports repeat the registered
  // inputs, and the clock dividers and GSR are ignored. Parameter strings
  // of different lengths are compared and decoded, hence the waivers.
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off UNUSEDSIGNAL */
  function [1:0] digit;
    input [31:0] name;
    digit = name[1:0];
  endfunction

  localparam A_REG = REG_INPUTA_CLK != "NONE";
  localparam B_REG = REG_INPUTB_CLK != "NONE";
  localparam C_REG = REG_INPUTC_CLK != "NONE";
  localparam PIPE_REG = REG_PIPELINE_CLK != "NONE";
  localparam OUT_REG = REG_OUTPUT_CLK != "NONE";
  localparam ASYNC = RESETMODE == "ASYNC";

  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  wire [17:0] a_pins = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_pins = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_pins = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [17:0] sria_pins = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] srib_pins = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

  // INPUT REGISTERS
  wire [17:0] a_in = SOURCEA ? sria_pins : a_pins;
  wire [17:0] b_in = SOURCEB ? srib_pins : b_pins;

  reg [17:0] a_q, b_q, c_q;
  reg signed_a_q, signed_b_q;

  wire a_clock = clocks[digit(REG_INPUTA_CLK)];
  wire a_reset = resets[digit(REG_INPUTA_RST)];
  wire a_async = ASYNC && a_reset;

  always @(posedge a_clock or posedge a_async) begin
    if (a_reset) begin
      a_q <= 18'd0;
      signed_a_q <= 1'b0;
    end else if (enables[digit(REG_INPUTA_CE)]) begin
      a_q <= a_in;
      signed_a_q <= SIGNEDA;
    end
  end

  wire b_clock = clocks[digit(REG_INPUTB_CLK)];
  wire b_reset = resets[digit(REG_INPUTB_RST)];
  wire b_async = ASYNC && b_reset;

  always @(posedge b_clock or posedge b_async) begin
    if (b_reset) begin
      b_q <= 18'd0;
      signed_b_q <= 1'b0;
    end else if (enables[digit(REG_INPUTB_CE)]) begin
      b_q <= b_in;
      signed_b_q <= SIGNEDB;
    end
  end

  wire c_clock = clocks[digit(REG_INPUTC_CLK)];
  wire c_reset = resets[digit(REG_INPUTC_RST)];
  wire c_async = ASYNC && c_reset;

  always @(posedge c_clock or posedge c_async) begin
    if (c_reset) c_q <= 18'd0;
    else if (enables[digit(REG_INPUTC_CE)]) c_q <= c_pins;
  end

  wire [17:0] a_value = A_REG ? a_q : a_in;
  wire [17:0] b_value = B_REG ? b_q : b_in;
  wire [17:0] c_value = C_REG ? c_q : c_pins;
  wire signed_a = A_REG ? signed_a_q : SIGNEDA;
  wire signed_b = B_REG ? signed_b_q : SIGNEDB;

  // PRODUCT
  wire signed [18:0] a_wide = {signed_a & a_value[17], a_value};
  wire signed [18:0] b_wide = {signed_b & b_value[17], b_value};
  wire signed [37:0] product_wide = a_wide * b_wide;
  wire [36:0] product = {signed_a | signed_b,
                         MULT_BYPASS == "ENABLED" ? {b_value, a_value} : product_wide[35:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // PIPELINE AND OUTPUT REGISTERS
  reg [36:0] pipe_q, out_q;

  wire pipe_clock = clocks[digit(REG_PIPELINE_CLK)];
  wire pipe_reset = resets[digit(REG_PIPELINE_RST)];
  wire pipe_async = ASYNC && pipe_reset;

  always @(posedge pipe_clock or posedge pipe_async) begin
    if (pipe_reset) pipe_q <= 37'd0;
    else if (enables[digit(REG_PIPELINE_CE)]) pipe_q <= product;
  end

  wire [36:0] pipe_value = PIPE_REG ? pipe_q : product;

  wire out_clock = clocks[digit(REG_OUTPUT_CLK)];
  wire out_reset = resets[digit(REG_OUTPUT_RST)];
  wire out_async = ASYNC && out_reset;

  always @(posedge out_clock or posedge out_async) begin
    if (out_reset) out_q <= 37'd0;
    else if (enables[digit(REG_OUTPUT_CE)]) out_q <= pipe_value;
  end

  wire [36:0] out_value = OUT_REG ? out_q : pipe_value;

  // OUTPUTS
  wire [17:0] sroa_value = a_value;
  wire [17:0] srob_value = b_value;
  wire [17:0] roa_value = a_value;
  wire [17:0] rob_value = b_value;
  wire [17:0] roc_value = c_value;
  wire [35:0] p_value = out_value[35:0];
  /* verilator lint_on WIDTHEXPAND */

  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = sroa_value;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = srob_value;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = roa_value;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = rob_value;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = roc_value;
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_value;
  assign SIGNEDP = out_value[36];

endmodule
