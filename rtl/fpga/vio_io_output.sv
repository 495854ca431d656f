// Output register in the I/O cell, forced to RESET_VALUE while reset_n is low
module vio_io_output #(
  parameter int              BITS        = 1,
  parameter logic [BITS-1:0] RESET_VALUE = '0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [BITS-1:0] d,
  output logic [BITS-1:0] pad
);

  for (genvar i = 0; i < BITS; i++) begin : bit_cell
    if (RESET_VALUE[i]) begin : preset
      OFS1P3BX register (.SCLK(clock), .SP(1'b1), .PD(~reset_n), .D(d[i]), .Q(pad[i]));
    end else begin : clear
      OFS1P3DX register (.SCLK(clock), .SP(1'b1), .CD(~reset_n), .D(d[i]), .Q(pad[i]));
    end
  end

endmodule
