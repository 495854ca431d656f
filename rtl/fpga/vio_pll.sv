// System PLL: core 50 MHz, sdram 100 MHz and the phase-shifted SDRAM pin clock from 25 MHz
module vio_pll #(
  parameter int SDRAM_SHIFT_DEGREES = 180
) (
  input  logic reference_clock,
  output logic core_clock,
  output logic sdram_clock,
  output logic sdram_shift_clock,
  output logic locked
);

  // VCO at 600 MHz (25 MHz x 24 through the CLKOP feedback divider of 2)
  localparam int CORE_DIVIDE  = 12;
  localparam int SDRAM_DIVIDE = 6;

  // One VCO cycle is 60 degrees of the 100 MHz outputs, the fine phase an eighth
  // of that. A coarse phase equal to the divider minus one is zero degrees.
  localparam int SHIFT_EIGHTHS = (SDRAM_SHIFT_DEGREES * SDRAM_DIVIDE * 8 + 180) / 360;
  localparam int SHIFT_COARSE  = SDRAM_DIVIDE - 1 + SHIFT_EIGHTHS / 8;
  localparam int SHIFT_FINE    = SHIFT_EIGHTHS % 8;

  /* verilator lint_off UNUSEDSIGNAL */
  logic spare_clock;
  logic internal_lock;
  logic reference_out;
  logic internal_feedback;
  /* verilator lint_on UNUSEDSIGNAL */

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "100" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (2),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (CORE_DIVIDE),
    .CLKOP_CPHASE    (CORE_DIVIDE - 1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (SDRAM_DIVIDE),
    .CLKOS_CPHASE    (SDRAM_DIVIDE - 1),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (SDRAM_DIVIDE),
    .CLKOS2_CPHASE   (SHIFT_COARSE),
    .CLKOS2_FPHASE   (SHIFT_FINE),
    .CLKOS3_ENABLE   ("DISABLED")
  ) pll (
    .CLKI         (reference_clock),
    .CLKFB        (core_clock),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clock),
    .CLKOS        (sdram_clock),
    .CLKOS2       (sdram_shift_clock),
    .CLKOS3       (spare_clock),
    .LOCK         (locked),
    .INTLOCK      (internal_lock),
    .REFCLK       (reference_out),
    .CLKINTFB     (internal_feedback)
  );

endmodule
