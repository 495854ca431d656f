// Behavioural model of the multiplier macro, with registered operands and an optional product
// register. Without the product register its enable is not used.
module vio_multiplier #(
  parameter int A_BITS           = 18,
  parameter int B_BITS           = 18,
  parameter bit A_SIGNED         = 1'b1,
  parameter bit B_SIGNED         = 1'b1,
  parameter bit PRODUCT_REGISTER = 1'b1
) (
  input  logic                     clock,
  input  logic                     a_enable,
  input  logic [A_BITS-1:0]        a,
  input  logic                     b_enable,
  input  logic [B_BITS-1:0]        b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     product_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [A_BITS+B_BITS-1:0] product
);

  logic [A_BITS-1:0] a_register;
  logic [B_BITS-1:0] b_register;

  always_ff @(posedge clock) begin
    if (a_enable)
      a_register <= a;
    if (b_enable)
      b_register <= b;
  end

  // Each operand is widened by its sign or a zero. The product of the operands always fits
  // in A_BITS + B_BITS bits, so the two top bits are dropped.
  logic signed [A_BITS:0]          a_value;
  logic signed [B_BITS:0]          b_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [A_BITS+B_BITS+1:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_value      = {A_SIGNED & a_register[A_BITS-1], a_register};
  assign b_value      = {B_SIGNED & b_register[B_BITS-1], b_register};
  assign full_product = a_value * b_value;

  if (PRODUCT_REGISTER) begin : registered
    always_ff @(posedge clock)
      if (product_enable)
        product <= full_product[A_BITS+B_BITS-1:0];
  end else begin : direct
    assign product = full_product[A_BITS+B_BITS-1:0];
  end

endmodule
