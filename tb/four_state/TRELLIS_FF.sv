// TRELLIS_FF for the four-state run, with clock inversion, asynchronous set or reset and
// its GSR value at start. Icarus aborts on string-typed parameters, so these are untyped.

module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  wire CLK,
  input  wire LSR,
  input  wire CE,
  input  wire DI,
  output reg  Q
);

  localparam SET_VALUE = REGSET == "SET";

  wire clock_edge;
  wire enable;
  wire set_reset;

  assign clock_edge = CLKMUX == "INV" ? ~CLK : CLK;
  assign enable     = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  assign set_reset  = LSRMUX == "INV" ? ~LSR : LSR;

  initial Q = SET_VALUE;

  always @(posedge clock_edge or posedge set_reset)
    if (set_reset)
      Q <= SET_VALUE;
    else if (enable)
      Q <= DI;

endmodule
