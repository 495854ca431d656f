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
      logic sample;

      // IFS1P3DX with an inverted SCLK costs a LUT on the clock, so the I/O
      // flip-flop is placed directly with the cell's own clock inversion. CEMUX
      // stays "CE" and M stays open, since nextpnr aborts on either otherwise.
      (* syn_useioff, ioff_dir = "input" *)
      TRELLIS_FF #(
        .GSR    ("ENABLED"),
        .CEMUX  ("CE"),
        .CLKMUX ("INV"),
        .LSRMUX ("LSR"),
        .SRMODE ("ASYNC"),
        .REGSET ("RESET")
      ) register (.CLK(clock), .LSR(1'b0), .CE(1'b1), .DI(pad[i]), .Q(sample));

      // Retimed to the rising edge
      always_ff @(posedge clock) q[i] <= sample;
    end else begin : rising
      IFS1P3DX register (.SCLK(clock), .SP(1'b1), .CD(1'b0), .D(pad[i]), .Q(q[i]));
    end
  end

endmodule
