// Multiplier cells of every form the core uses, and unsigned ones, side by side
module multiplier_cells (
  input  logic        clock,
  input  logic [17:0] a,
  input  logic [17:0] b,
  input  logic [6:0]  a_enable,
  input  logic [6:0]  b_enable,
  input  logic [6:0]  product_enable,
  output logic [35:0] product_0,
  output logic [17:0] product_1,
  output logic [25:0] product_2,
  output logic [21:0] product_3,
  output logic [35:0] product_4,
  output logic [34:0] product_5,
  output logic [35:0] product_6
);

  // signed 18 x 18, product registered, as in the 2x2 update and the IMU units
  vio_multiplier #(.A_BITS(18), .B_BITS(18)) cell_0 (
    .clock (clock), .a_enable (a_enable[0]), .a (a), .b_enable (b_enable[0]), .b (b),
    .product_enable (product_enable[0]), .product (product_0));

  // signed 9 x 9 and 9 x 17 without the product register, as in the bilinear lanes
  vio_multiplier #(.A_BITS(9), .B_BITS(9), .PRODUCT_REGISTER(1'b0)) cell_1 (
    .clock (clock), .a_enable (a_enable[1]), .a (a[8:0]), .b_enable (b_enable[1]), .b (b[8:0]),
    .product_enable (product_enable[1]), .product (product_1));

  vio_multiplier #(.A_BITS(9), .B_BITS(17), .PRODUCT_REGISTER(1'b0)) cell_2 (
    .clock (clock), .a_enable (a_enable[2]), .a (a[8:0]), .b_enable (b_enable[2]), .b (b[16:0]),
    .product_enable (product_enable[2]), .product (product_2));

  // signed 9 x 13, product registered, as in the gradient products
  vio_multiplier #(.A_BITS(9), .B_BITS(13)) cell_3 (
    .clock (clock), .a_enable (a_enable[3]), .a (a[8:0]), .b_enable (b_enable[3]), .b (b[12:0]),
    .product_enable (product_enable[3]), .product (product_3));

  // unsigned operands
  vio_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0)) cell_4 (
    .clock (clock), .a_enable (a_enable[4]), .a (a), .b_enable (b_enable[4]), .b (b),
    .product_enable (product_enable[4]), .product (product_4));

  vio_multiplier #(.A_BITS(17), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0),
                   .PRODUCT_REGISTER(1'b0)) cell_5 (
    .clock (clock), .a_enable (a_enable[5]), .a (a[16:0]), .b_enable (b_enable[5]), .b (b),
    .product_enable (product_enable[5]), .product (product_5));

  vio_multiplier #(.A_BITS(18), .B_BITS(18), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) cell_6 (
    .clock (clock), .a_enable (a_enable[6]), .a (a), .b_enable (b_enable[6]), .b (b),
    .product_enable (product_enable[6]), .product (product_6));

endmodule
