// Signed 18x18 multiplier with registered operands and product, two cycles from operands to
// product. Each copy is one MULT18X18D on the FPGA, with its registers in the fabric.
module imu_multiplier (
  input  logic               clock,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [17:0] a_q;
  logic signed [17:0] b_q;

  always_ff @(posedge clock) begin
    a_q     <= a;
    b_q     <= b;
    product <= a_q * b_q;
  end

endmodule
