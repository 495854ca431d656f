// Single-clock two-port SRAM macro, mapped to block RAM
module vio_sram_dp #(
  parameter int WORDS    = 1024,
  parameter int BITS     = 16,
  parameter bit OLD_DATA = 1
) (
  input  logic                     clock,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data
);

  // DP16KD leaves a read of the word written on the other port undefined. With OLD_DATA Yosys
  // keeps the old-data rule by delaying the write one cycle and bypassing it. Without it the
  // memory maps to a bare DP16KD, and the user must never read a word in the cycle it is written.
  (* ram_style = "block", no_rw_check = !OLD_DATA *) logic [BITS-1:0] memory [WORDS];

  always_ff @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= memory[read_address];
  end

`ifndef SYNTHESIS
  // collision check
  always @(posedge clock)
    if (!OLD_DATA && write_enable && read_enable && write_address == read_address)
      $fatal(1, "read and write of word %0d in one cycle", read_address);
`endif

endmodule
