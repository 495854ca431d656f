// Behavioural model of the ECP5 MULT18X18D primitive, for Verilator and Icarus
//
// It models the operand, pipeline and output registers with their enable and synchronous reset
// selections, and the shift-input operand sources. Every register must be clocked by CLK0, the
// only clock nextpnr times the block with. All registers sit in one process on the port itself,
// because Verilator schedules a clock taken from a selected bit as a domain of its own and then
// runs the top-level testbench much slower. Other clocks, asynchronous resets, cascade matching,
// the high-speed clock and the bypass and dynamic B/C modes stop the simulation at its start. A
// sign input is taken through the register of its operand, and a reset wins over the enable.

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */

module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
              SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
              SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
              SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
              SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
              ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
              ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6,
              ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
              P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output wire SIGNEDP
);

  // Index of the clock, enable or reset that a register setting names, -1 for none. The
  // selections stay functions because a synthesis black box would carry localparams along
  // as parameters of the cell.
  function integer selection(input [39:0] name);
    case (name)
      "CLK0", "CE0", "RST0": selection = 0;
      "CLK1", "CE1", "RST1": selection = 1;
      "CLK2", "CE2", "RST2": selection = 2;
      "CLK3", "CE3", "RST3": selection = 3;
      default:               selection = -1;
    endcase
  endfunction

  /* verilator inline_module */

  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets  = {RST3, RST2, RST1, RST0};

  // Operand sources
  wire [17:0] a_port = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2,
                        A1, A0};
  wire [17:0] b_port = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2,
                        B1, B0};
  wire [17:0] c_port = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2,
                        C1, C0};
  wire [17:0] a_shift_in = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                            SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] b_shift_in = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                            SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

  wire [18:0] a_source = {SIGNEDA, SOURCEA ? a_shift_in : a_port};
  wire [18:0] b_source = {SIGNEDB, SOURCEB ? b_shift_in : b_port};

  // Operand, pipeline and output stages, each a sign bit and its value
  wire [18:0] a_operand;
  wire [18:0] b_operand;
  wire [17:0] c_operand;
  wire [36:0] product;
  wire [36:0] pipelined;
  wire [36:0] result;

  reg  [18:0] a_register;
  reg  [18:0] b_register;
  reg  [17:0] c_register;
  reg  [36:0] pipeline_register;
  reg  [36:0] output_register;

  initial
    if (GSR == "ENABLED") begin
      a_register        = 19'd0;
      b_register        = 19'd0;
      c_register        = 18'd0;
      pipeline_register = 37'd0;
      output_register   = 37'd0;
    end

  // Every register in one process, the unused ones folded away
  always @(posedge CLK0) begin
    if (selection(REG_INPUTA_CLK) == 0) begin
      if (resets[selection(REG_INPUTA_RST)]) a_register <= 19'd0;
      else if (enables[selection(REG_INPUTA_CE)]) a_register <= a_source;
    end
    if (selection(REG_INPUTB_CLK) == 0) begin
      if (resets[selection(REG_INPUTB_RST)]) b_register <= 19'd0;
      else if (enables[selection(REG_INPUTB_CE)]) b_register <= b_source;
    end
    if (selection(REG_INPUTC_CLK) == 0) begin
      if (resets[selection(REG_INPUTC_RST)]) c_register <= 18'd0;
      else if (enables[selection(REG_INPUTC_CE)]) c_register <= c_port;
    end
    if (selection(REG_PIPELINE_CLK) == 0) begin
      if (resets[selection(REG_PIPELINE_RST)]) pipeline_register <= 37'd0;
      else if (enables[selection(REG_PIPELINE_CE)]) pipeline_register <= product;
    end
    if (selection(REG_OUTPUT_CLK) == 0) begin
      if (resets[selection(REG_OUTPUT_RST)]) output_register <= 37'd0;
      else if (enables[selection(REG_OUTPUT_CE)]) output_register <= pipelined;
    end
  end

  assign a_operand = selection(REG_INPUTA_CLK) == 0 ? a_register : a_source;
  assign b_operand = selection(REG_INPUTB_CLK) == 0 ? b_register : b_source;
  assign c_operand = selection(REG_INPUTC_CLK) == 0 ? c_register : c_port;
  assign pipelined = selection(REG_PIPELINE_CLK) == 0 ? pipeline_register : product;
  assign result    = selection(REG_OUTPUT_CLK) == 0 ? output_register : pipelined;

  // Product of the two operands, each widened by its sign bit when signed
  wire signed [18:0] a_value = {a_operand[18] & a_operand[17], a_operand[17:0]};
  wire signed [18:0] b_value = {b_operand[18] & b_operand[17], b_operand[17:0]};
  wire signed [37:0] full_product = a_value * b_value;

  assign product = {a_operand[18] | b_operand[18], full_product[35:0]};

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
          P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1,
          P0} = result[35:0];
  assign SIGNEDP = result[36];

  // Operand outputs towards the neighbouring multiplier
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
          ROA4, ROA3, ROA2, ROA1, ROA0} = a_operand[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
          ROB4, ROB3, ROB2, ROB1, ROB0} = b_operand[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
          ROC4, ROC3, ROC2, ROC1, ROC0} = c_operand;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
          SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_operand[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
          SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_operand[17:0];

  initial
    if (MULT_BYPASS != "DISABLED" || HIGHSPEED_CLK != "NONE" || CAS_MATCH_REG != "FALSE"
        || SOURCEB_MODE != "B_SHIFT" || RESETMODE != "SYNC" || selection(REG_INPUTA_CLK) > 0
        || selection(REG_INPUTB_CLK) > 0 || selection(REG_INPUTC_CLK) > 0
        || selection(REG_PIPELINE_CLK) > 0 || selection(REG_OUTPUT_CLK) > 0)
      $fatal(1, "MULT18X18D %m: clock, reset, bypass or cascade setting not modelled");

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
