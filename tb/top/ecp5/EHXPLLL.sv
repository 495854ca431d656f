// EHXPLLL for the top-level testbench, locked, its outputs driven by the testbench

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Output levels and lock, written by the testbench
  logic output_op /*verilator public_flat_rw*/;
  logic output_os /*verilator public_flat_rw*/;
  logic output_os2 /*verilator public_flat_rw*/;
  logic output_os3 /*verilator public_flat_rw*/;
  logic locked /*verilator public_flat_rw*/;

  // Settings the testbench derives its clocks from. The VCO runs at CLKI times
  // CLKFB_DIV times the feedback output's divider over CLKI_DIV. Phases are in
  // eighths of a VCO cycle, zero when the coarse phase equals the divider minus one.
  logic [15:0] vco_multiplier /*verilator public_flat_rd*/;
  logic [15:0] vco_divider /*verilator public_flat_rd*/;
  logic [15:0] divide_op /*verilator public_flat_rd*/;
  logic [15:0] divide_os /*verilator public_flat_rd*/;
  logic [15:0] divide_os2 /*verilator public_flat_rd*/;
  logic [15:0] phase_op /*verilator public_flat_rd*/;
  logic [15:0] phase_os /*verilator public_flat_rd*/;
  logic [15:0] phase_os2 /*verilator public_flat_rd*/;
  logic [3:0]  enabled /*verilator public_flat_rd*/;

  localparam int FEEDBACK_DIVIDE = FEEDBK_PATH == "CLKOS" ? CLKOS_DIV :
                                   FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                   FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

  assign vco_multiplier = 16'(CLKFB_DIV * FEEDBACK_DIVIDE);
  assign vco_divider    = 16'(CLKI_DIV);
  assign divide_op      = 16'(CLKOP_DIV);
  assign divide_os      = 16'(CLKOS_DIV);
  assign divide_os2     = 16'(CLKOS2_DIV);
  assign phase_op       = 16'((CLKOP_CPHASE - CLKOP_DIV + 1) * 8 + CLKOP_FPHASE);
  assign phase_os       = 16'((CLKOS_CPHASE - CLKOS_DIV + 1) * 8 + CLKOS_FPHASE);
  assign phase_os2      = 16'((CLKOS2_CPHASE - CLKOS2_DIV + 1) * 8 + CLKOS2_FPHASE);
  assign enabled        = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                           CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  assign CLKOP    = output_op;
  assign CLKOS    = output_os;
  assign CLKOS2   = output_os2;
  assign CLKOS3   = output_os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = output_op;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
