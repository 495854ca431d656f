// DELAYG for the top-level testbench, which models no pin delays

/* verilator lint_off UNUSEDPARAM */

module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);

  assign Z = A;

endmodule

/* verilator lint_on UNUSEDPARAM */
