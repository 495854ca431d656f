// A long shift register, whose clock nextpnr routes in the fabric when global promotion is off
module hold_shift_register (
  input  logic clock,
  input  logic data,
  output logic result
);

  logic [1999:0] stages;

  always_ff @(posedge clock)
    stages <= {stages[1998:0], data};

  assign result = stages[1999];

endmodule
