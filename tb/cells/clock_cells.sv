// Clock dividers of several ratios and a clock gate side by side, for the clock cell test
module clock_cells (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       gate_enable,
  input  logic       test_enable,
  output logic [4:0] divided_clock,
  output logic [4:0] divided_enable,
  output logic       gated_clock,
  output logic       gated_enable
);

  localparam int RATIOS [5] = '{2, 3, 4, 5, 8};

  for (genvar i = 0; i < 5; i++) begin : divider
    vio_clock_divider #(.DIVIDE(RATIOS[i])) divider_cell (
      .clock_in   (clock),
      .reset_n    (reset_n),
      .clock_out  (divided_clock[i]),
      .enable_out (divided_enable[i])
    );
  end

  vio_clock_gate gate (
    .clock_in    (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clock_out   (gated_clock),
    .enable_out  (gated_enable)
  );

endmodule
