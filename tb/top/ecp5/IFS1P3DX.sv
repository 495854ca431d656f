// IFS1P3DX for the top-level testbench, with asynchronous clear and its GSR value at start

/* verilator lint_off UNUSEDPARAM */

module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);

  initial Q = 1'b0;

  always_ff @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;

endmodule

/* verilator lint_on UNUSEDPARAM */
