// Clock divider cell, the FPGA keeps the clock and pulses the enable
module vio_clock_divider #(
  parameter int DIVIDE = 2
) (
  input  logic clock_in,
  input  logic reset_n,
  output logic clock_out,
  output logic enable_out
);

  assign clock_out = clock_in;

  if (DIVIDE < 2) begin : pass

    assign enable_out = 1'b1;

  end else begin : divide

    localparam int COUNT_BITS = $clog2(DIVIDE);

    logic [COUNT_BITS-1:0] count;

    // Out of reset on the last count, like the ASIC divider
    always_ff @(posedge clock_in or negedge reset_n)
      if (!reset_n)
        count <= COUNT_BITS'(DIVIDE - 1);
      else
        count <= (count == COUNT_BITS'(DIVIDE - 1)) ? '0 : count + 1'b1;

    // High in the cycle before the edge at which the ASIC divided clock rises
    assign enable_out = (count == COUNT_BITS'(DIVIDE - 1));

  end

endmodule
