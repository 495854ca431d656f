// Clock gate cell, the FPGA keeps the clock running and passes the enable
module vio_clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out,
  output logic enable_out
);

  assign clock_out  = clock_in;
  assign enable_out = enable | test_enable;

endmodule
