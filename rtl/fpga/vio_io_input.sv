// Input register in the I/O cell
module vio_io_input #(
  parameter int BITS = 1
) (
  input  logic            clock,
  input  logic [BITS-1:0] pad,
  output logic [BITS-1:0] q
);

  for (genvar i = 0; i < BITS; i++) begin : bit_cell
    IFS1P3DX register (.SCLK(clock), .SP(1'b1), .CD(1'b0), .D(pad[i]), .Q(q[i]));
  end

endmodule
