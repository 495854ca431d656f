// Behavioural model of the ECP5 ODDRX1F primitive for Verilator

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module ODDRX1F #(parameter GSR = "ENABLED") (
  input  wire SCLK, RST, D0, D1,
  output wire Q
);
  reg first;
  reg second;
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  assign Q = SCLK ? first : second;
endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
