// Reset synchronizer cell, asynchronous assertion and synchronous release
module vio_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  (* ASYNC_REG = "TRUE" *) logic first;
  (* ASYNC_REG = "TRUE" *) logic second;

  always_ff @(posedge clock or negedge reset_in_n)
    if (!reset_in_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end

  assign reset_out_n = second;

endmodule
