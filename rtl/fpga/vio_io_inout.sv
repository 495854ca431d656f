// Bidirectional pad with output, tristate and input registers in one I/O cell.
// The three registers share the cell's clock and set/reset line, so they all
// take the same clock and reset, although the input register may sample on the
// falling edge. The pad is released while reset_n is low.
module vio_io_inout #(
  parameter int BITS               = 1,
  parameter bit INPUT_FALLING_EDGE = 1'b0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [BITS-1:0] d,
  input  logic            drive,
  output logic [BITS-1:0] q,
  inout  wire  [BITS-1:0] pad
);

  for (genvar i = 0; i < BITS; i++) begin : bit_cell
    logic output_value;
    logic release_pad;
    logic pad_level;

    OFS1P3DX output_register (.SCLK(clock), .SP(1'b1), .CD(~reset_n), .D(d[i]), .Q(output_value));
    OFS1P3BX tristate_register (.SCLK(clock), .SP(1'b1), .PD(~reset_n), .D(~drive), .Q(release_pad));
    BB buffer (.I(output_value), .T(release_pad), .O(pad_level), .B(pad[i]));

    if (INPUT_FALLING_EDGE) begin : falling
      vio_io_falling_input input_register (.clock(clock), .reset_n(reset_n), .pad(pad_level), .q(q[i]));
    end else begin : rising
      IFS1P3DX input_register (.SCLK(clock), .SP(1'b1), .CD(~reset_n), .D(pad_level), .Q(q[i]));
    end
  end

endmodule
