// Behavioural model of the single-clock two-port SRAM macro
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

  (* old_data = OLD_DATA *) logic [BITS-1:0] memory [WORDS];

  // A read of the address being written returns the old word, as the macro does.
  always_ff @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= memory[read_address];
  end

`ifndef SYNTHESIS
  // An instance without OLD_DATA claims that its ports never meet on a word, because the FPGA
  // macro of the same instance gives no defined data then.
  always @(posedge clock)
    if (!OLD_DATA && write_enable && read_enable && write_address == read_address)
      $fatal(1, "read and write of word %0d in one cycle", read_address);
`endif

endmodule
