// Single-clock two-port SRAM macro, mapped to block RAM
module vio_sram_dp #(
  parameter int WORDS = 1024,
  parameter int BITS  = 16
) (
  input  logic                     clock,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data
);

  (* ram_style = "block" *) logic [BITS-1:0] memory [WORDS];

  // DP16KD leaves a read of the word written on the other port undefined. Yosys
  // keeps the old-data rule by delaying the write one cycle and bypassing it.
  always_ff @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= memory[read_address];
  end

endmodule
