// Signed 18x18 multiplier with registered operands and product, two cycles from operands to
// product. Each copy is one multiplier cell, whose registers sit in the MULT18X18D on the FPGA.
module imu_multiplier (
  input  logic               clock,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  vio_multiplier #(
    .A_BITS (18),
    .B_BITS (18)
  ) multiplier (
    .clock          (clock),
    .a_enable       (1'b1),
    .a              (a),
    .b_enable       (1'b1),
    .b              (b),
    .product_enable (1'b1),
    .product        (product)
  );

endmodule
