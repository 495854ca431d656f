// Behavioural model of the ECP5 OFS1P3BX primitive for Verilator

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module OFS1P3BX #(parameter GSR = "ENABLED") (
  input  wire D, SP, SCLK, PD,
  output reg  Q
);
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
