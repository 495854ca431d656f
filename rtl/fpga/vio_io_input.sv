// Input register in the I/O cell, on the rising or the falling clock edge
module vio_io_input #(
  parameter int BITS         = 1,
  parameter bit FALLING_EDGE = 1'b0
) (
  input  logic            clock,
  input  logic [BITS-1:0] pad,
  output logic [BITS-1:0] q
);

  for (genvar i = 0; i < BITS; i++) begin : bit_cell
    if (FALLING_EDGE) begin : falling
      vio_io_falling_input register (.clock(clock), .reset_n(1'b1), .pad(pad[i]), .q(q[i]));
    end else begin : rising
      IFS1P3DX register (.SCLK(clock), .SP(1'b1), .CD(1'b0), .D(pad[i]), .Q(q[i]));
    end
  end

endmodule
