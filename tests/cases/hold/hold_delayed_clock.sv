// Registers on a clock and on the same clock delayed through LUTs, which nextpnr relates
module hold_delayed_clock #(
  parameter bit LATE_CAPTURE = 1'b1
) (
  input  logic       clock,
  input  logic       data,
  output logic       result,
  output logic [3:0] count_early,
  output logic [3:0] count_late
);

  // delay chain of buffers that synthesis cannot merge
  logic [15:0] chain;

  for (genvar index = 0; index < 16; index++) begin : stage
    LUT4 #(.INIT(16'haaaa)) buffer (
      .A(index == 0 ? clock : chain[index - 1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[index])
    );
  end

  always_ff @(posedge clock)
    count_early <= count_early + 4'd1;

  always_ff @(posedge chain[15])
    count_late <= count_late + 4'd1;

  logic launch;

  if (LATE_CAPTURE) begin : late_capture
    always_ff @(posedge clock)     launch <= data;
    always_ff @(posedge chain[15]) result <= launch;
  end else begin : late_launch
    always_ff @(posedge chain[15]) launch <= data;
    always_ff @(posedge clock)     result <= launch;
  end

endmodule

// Interface of the ECP5 LUT4 cell, kept as a black box
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule
