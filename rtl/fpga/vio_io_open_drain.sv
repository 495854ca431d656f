// Open-drain pad, pulled low or released, read back without a register
module vio_io_open_drain (
  input  logic pull_low,
  output logic level,
  inout  wire  pad
);

  BB buffer (.I(1'b0), .T(~pull_low), .O(level), .B(pad));

endmodule
