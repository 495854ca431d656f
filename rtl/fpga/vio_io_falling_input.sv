// Input register in the I/O cell on the falling clock edge, retimed to the rising edge
module vio_io_falling_input (
  input  logic clock,
  input  logic reset_n,
  input  logic pad,
  output logic q
);

  logic sample;

  // IFS1P3DX with an inverted SCLK costs a LUT on the clock, so the I/O
  // flip-flop is placed directly with the cell's own input clock inversion
  // (CLKIMUX), which leaves the cell's output registers on the rising edge.
  // CEMUX stays "CE" and M stays open, since nextpnr aborts on either
  // otherwise. LSR must be the net of the cell's output registers, if any.
  (* syn_useioff, ioff_dir = "input" *)
  TRELLIS_FF #(
    .GSR    ("ENABLED"),
    .CEMUX  ("CE"),
    .CLKMUX ("INV"),
    .LSRMUX ("LSR"),
    .SRMODE ("ASYNC"),
    .REGSET ("RESET")
  ) register (.CLK(clock), .LSR(~reset_n), .CE(1'b1), .DI(pad), .Q(sample));

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) q <= 1'b0;
    else          q <= sample;

endmodule
