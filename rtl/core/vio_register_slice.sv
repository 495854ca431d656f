// Valid/ready register slice with a skid entry
//
// Both directions are registered, so a handshake between units placed far apart costs one cycle
// of latency and no combinational path. The skid entry keeps full throughput when ready falls.
module vio_register_slice #(
  parameter int BITS = 1
) (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [BITS-1:0] in_data,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [BITS-1:0] out_data
);

  logic            skid_valid;
  logic [BITS-1:0] skid_data;

  assign in_ready = ~skid_valid;

  // Output register
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      out_valid <= 1'b0;
    else if (out_ready || !out_valid)
      out_valid <= in_valid || skid_valid;

  always_ff @(posedge clock)
    if (out_ready || !out_valid)
      out_data <= skid_valid ? skid_data : in_data;

  // Skid entry, filled when a beat arrives while the output is stalled
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      skid_valid <= 1'b0;
    else if (out_ready || !out_valid)
      skid_valid <= 1'b0;
    else if (in_valid && in_ready)
      skid_valid <= 1'b1;

  always_ff @(posedge clock)
    if (in_valid && in_ready && out_valid && !out_ready)
      skid_data <= in_data;

endmodule
