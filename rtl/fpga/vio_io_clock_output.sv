// Clock forwarded to a pin through the output DDR register
module vio_io_clock_output (
  input  logic clock,
  output logic pad
);

  ODDRX1F register (.SCLK(clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pad));

endmodule
