// Clock divider cell, divided clock rises every DIVIDE input cycles
module vio_clock_divider #(
  parameter int DIVIDE = 2
) (
  input  logic clock_in,
  input  logic reset_n,
  output logic clock_out,
  output logic enable_out
);

  assign enable_out = 1'b1;

  if (DIVIDE < 2) begin : pass

    assign clock_out = clock_in;

  end else begin : divide

    localparam int COUNT_BITS = $clog2(DIVIDE);
    localparam int HIGH_CYCLES = DIVIDE / 2;

    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic                  divided;

    assign count_next = (count == COUNT_BITS'(DIVIDE - 1)) ? '0 : count + 1'b1;

    // The divided clock rises on the input edge that ends the FPGA version's enable
    // pulse. Both versions leave reset on the last count, so either one loads first
    // on the first edge after reset and both load on the same edges.
    always_ff @(posedge clock_in or negedge reset_n)
      if (!reset_n) begin
        count   <= COUNT_BITS'(DIVIDE - 1);
        divided <= 1'b0;
      end else begin
        count   <= count_next;
        divided <= (count_next < COUNT_BITS'(HIGH_CYCLES));
      end

    assign clock_out = divided;

  end

endmodule
