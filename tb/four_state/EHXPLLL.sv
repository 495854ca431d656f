// EHXPLLL for the four-state run, its outputs and lock driven by the testbench

module EHXPLLL #(
  parameter CLKI_DIV        = 1,
  parameter CLKFB_DIV       = 1,
  parameter CLKOP_DIV       = 8,
  parameter CLKOS_DIV       = 8,
  parameter CLKOS2_DIV      = 8,
  parameter CLKOS3_DIV      = 8,
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS3_ENABLE   = "DISABLED",
  parameter CLKOP_CPHASE    = 0,
  parameter CLKOS_CPHASE    = 0,
  parameter CLKOS2_CPHASE   = 0,
  parameter CLKOS3_CPHASE   = 0,
  parameter CLKOP_FPHASE    = 0,
  parameter CLKOS_FPHASE    = 0,
  parameter CLKOS2_FPHASE   = 0,
  parameter CLKOS3_FPHASE   = 0,
  parameter FEEDBK_PATH     = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter STDBY_ENABLE    = "DISABLED",
  parameter DPHASE_SOURCE   = "DISABLED",
  parameter PLLRST_ENA      = "DISABLED",
  parameter INTFB_WAKE      = "DISABLED"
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

  // Output levels and lock, written by the testbench. Lock starts unknown, so the
  // testbench's first write is an edge that applies every asynchronous reset.
  reg output_op  = 1'b0;
  reg output_os  = 1'b0;
  reg output_os2 = 1'b0;
  reg output_os3 = 1'b0;
  reg locked;

  // Settings the testbench derives its clocks from. Phases are in eighths of a VCO
  // cycle, zero when the coarse phase equals the divider minus one.
  localparam integer FEEDBACK_DIVIDE = FEEDBK_PATH == "CLKOS" ? CLKOS_DIV :
                                       FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                       FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer VCO_MULTIPLIER  = CLKFB_DIV * FEEDBACK_DIVIDE;
  localparam integer VCO_DIVIDER     = CLKI_DIV;
  localparam integer PHASE_OP        = (CLKOP_CPHASE - CLKOP_DIV + 1) * 8 + CLKOP_FPHASE;
  localparam integer PHASE_OS        = (CLKOS_CPHASE - CLKOS_DIV + 1) * 8 + CLKOS_FPHASE;
  localparam integer PHASE_OS2       = (CLKOS2_CPHASE - CLKOS2_DIV + 1) * 8 + CLKOS2_FPHASE;

  assign CLKOP    = output_op;
  assign CLKOS    = output_os;
  assign CLKOS2   = output_os2;
  assign CLKOS3   = output_os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = output_op;

endmodule
