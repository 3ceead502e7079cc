// MULT18X18D multiplier model
`timescale 1ps/1ps

// Covers the multiplier on its own, with or without its input, pipeline and
// output registers. The cascade and shift paths are not modelled, so their
// outputs stay low and a netlist that selects them is refused.
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
         SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6,
         SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
         SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
         SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
         ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
         ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
         ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
         P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  // Reject what the model does not cover
  initial begin
    if (MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: multiplier bypass is not modelled");
    if (RESETMODE != "SYNC")
      $fatal(1, "MULT18X18D %m: asynchronous register reset is not modelled");
  end

  // Check at run time that the shift inputs stay unused
  initial begin
    #1;
    forever begin
      if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
        $fatal(1, "MULT18X18D %m: shift input selected, which is not modelled");
      @(SOURCEA or SOURCEB);
    end
  end

  // Clock, enable and reset of one register by name
  function automatic logic pick(logic [31:0] name, logic [3:0] pins);
    case (name)
      "CLK0", "CE0", "RST0": return pins[0];
      "CLK1", "CE1", "RST1": return pins[1];
      "CLK2", "CE2", "RST2": return pins[2];
      default: return pins[3];
    endcase
  endfunction

  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // Input registers, each with its sign control
  logic [18:0] a_held = '0;
  logic [18:0] b_held = '0;
  wire  a_clock = pick(REG_INPUTA_CLK, clocks);
  wire  b_clock = pick(REG_INPUTB_CLK, clocks);

  always @(posedge a_clock)
    if (pick(REG_INPUTA_RST, resets)) a_held <= '0;
    else if (pick(REG_INPUTA_CE, enables)) a_held <= {SIGNEDA, a};

  always @(posedge b_clock)
    if (pick(REG_INPUTB_RST, resets)) b_held <= '0;
    else if (pick(REG_INPUTB_CE, enables)) b_held <= {SIGNEDB, b};

  wire [18:0] a_used = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a} : a_held;
  wire [18:0] b_used = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b} : b_held;

  // Product, signed or unsigned per operand
  wire signed [18:0] a_extended = {a_used[18] & a_used[17], a_used[17:0]};
  wire signed [18:0] b_extended = {b_used[18] & b_used[17], b_used[17:0]};
  wire signed [37:0] full_product = a_extended * b_extended;
  wire [36:0] product = {a_used[18] | b_used[18], full_product[35:0]};

  // Pipeline and output registers
  logic [36:0] pipeline_held = '0;
  logic [36:0] output_held = '0;
  wire  pipeline_clock = pick(REG_PIPELINE_CLK, clocks);
  wire  output_clock = pick(REG_OUTPUT_CLK, clocks);
  wire [36:0] pipeline_used = REG_PIPELINE_CLK == "NONE" ? product : pipeline_held;

  always @(posedge pipeline_clock)
    if (pick(REG_PIPELINE_RST, resets)) pipeline_held <= '0;
    else if (pick(REG_PIPELINE_CE, enables)) pipeline_held <= product;

  always @(posedge output_clock)
    if (pick(REG_OUTPUT_RST, resets)) output_held <= '0;
    else if (pick(REG_OUTPUT_CE, enables)) output_held <= pipeline_used;

  wire [36:0] result = REG_OUTPUT_CLK == "NONE" ? pipeline_used : output_held;

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
          P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
          ROA3, ROA2, ROA1, ROA0} = a_used[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4,
          ROB3, ROB2, ROB1, ROB0} = b_used[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
          ROC3, ROC2, ROC1, ROC0} = '0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
          SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = '0;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
          SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = '0;

endmodule
