// Two-flop synchronizer cell
module vio_sync_cell #(
  parameter int BITS = 1
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [BITS-1:0] d,
  output logic [BITS-1:0] q
);

  logic [BITS-1:0] first;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      first <= '0;
      q     <= '0;
    end else begin
      first <= d;
      q     <= first;
    end

endmodule
