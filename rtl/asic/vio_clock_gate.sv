// Latch-based integrated clock gate
module vio_clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out,
  output logic enable_out
);

  logic enable_latched;

  // The latch is open while the clock is low, so the enable can only change the
  // gated clock between pulses and never clips one.
  always_latch
    if (!clock_in)
      enable_latched = enable | test_enable;

  assign clock_out  = clock_in & enable_latched;
  assign enable_out = 1'b1;

endmodule
