// Behavioural model of the ECP5 TRELLIS_FF cell for Verilator, without the M input

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module TRELLIS_FF #(
  parameter string GSR = "ENABLED", CEMUX = "1", CLKMUX = "CLK", LSRMUX = "LSR",
  parameter string SRMODE = "LSR_OVER_CE", REGSET = "RESET"
) (
  input  wire CLK, LSR, CE, DI,
  output reg  Q
);
  wire clock_edge = CLKMUX == "INV" ? ~CLK : CLK;
  wire enable     = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire set_reset  = LSRMUX == "INV" ? ~LSR : LSR;

  always @(posedge clock_edge or posedge set_reset)
    if (set_reset) Q <= REGSET == "SET";
    else if (enable) Q <= DI;
endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
