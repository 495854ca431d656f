// Behavioural model of the two-clock SRAM macro
module vio_sram_2clock #(
  parameter int WORDS = 1024,
  parameter int BITS  = 16
) (
  input  logic                     write_clock,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic                     read_clock,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data
);

  logic [BITS-1:0] memory [WORDS];

  always_ff @(posedge write_clock)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clock)
    if (read_enable)
      read_data <= memory[read_address];

endmodule
