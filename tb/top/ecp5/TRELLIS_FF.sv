// TRELLIS_FF for the top-level testbench, with clock inversion, asynchronous set or reset
// and its GSR value at start

/* verilator lint_off UNUSEDPARAM */

module TRELLIS_FF #(
  parameter string GSR    = "ENABLED",
  parameter string CEMUX  = "1",
  parameter string CLKMUX = "CLK",
  parameter string LSRMUX = "LSR",
  parameter string SRMODE = "LSR_OVER_CE",
  parameter string REGSET = "RESET"
) (
  input  wire CLK,
  input  wire LSR,
  input  wire CE,
  input  wire DI,
  output reg  Q
);

  logic clock_edge;
  logic enable;
  logic set_reset;

  assign clock_edge = CLKMUX == "INV" ? ~CLK : CLK;
  assign enable     = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  assign set_reset  = LSRMUX == "INV" ? ~LSR : LSR;

  initial Q = REGSET == "SET";

  always_ff @(posedge clock_edge or posedge set_reset)
    if (set_reset)
      Q <= REGSET == "SET";
    else if (enable)
      Q <= DI;

endmodule

/* verilator lint_on UNUSEDPARAM */
