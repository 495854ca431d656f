// ODDRX1F for the top-level testbench, D0 while SCLK is high and D1 while it is low

/* verilator lint_off UNUSEDPARAM */

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  logic first;
  logic second;

  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule

/* verilator lint_on UNUSEDPARAM */
