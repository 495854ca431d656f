// OFS1P3BX for the top-level testbench, with asynchronous preset and its GSR value at start

/* verilator lint_off UNUSEDPARAM */

module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire PD,
  output reg  Q
);

  initial Q = 1'b1;

  always_ff @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule

/* verilator lint_on UNUSEDPARAM */
