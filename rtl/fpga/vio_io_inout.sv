// Bidirectional pad with output, tristate and input registers in one I/O cell.
// The three registers share the cell's clock and set/reset line, so they all
// take the same clock and reset. The pad is released while reset_n is low.
module vio_io_inout #(
  parameter int BITS        = 1,
  parameter int INPUT_DELAY = 0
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
    logic input_value;

    OFS1P3DX output_register (.SCLK(clock), .SP(1'b1), .CD(~reset_n), .D(d[i]), .Q(output_value));
    OFS1P3BX tristate_register (.SCLK(clock), .SP(1'b1), .PD(~reset_n), .D(~drive), .Q(release_pad));
    IFS1P3DX input_register (.SCLK(clock), .SP(1'b1), .CD(~reset_n), .D(input_value), .Q(q[i]));
    BB buffer (.I(output_value), .T(release_pad), .O(pad_level), .B(pad[i]));

    // Input delay in taps of about 25 ps, at most 127
    if (INPUT_DELAY > 0) begin : delayed
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY)) delay (.A(pad_level), .Z(input_value));
    end else begin : direct
      assign input_value = pad_level;
    end
  end

endmodule
