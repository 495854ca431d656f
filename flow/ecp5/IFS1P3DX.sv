// Behavioural model of the ECP5 IFS1P3DX primitive for Verilator

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module IFS1P3DX #(parameter GSR = "ENABLED") (
  input  wire D, SP, SCLK, CD,
  output reg  Q
);
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
