// Small register file, mapped to distributed RAM
module vio_regfile #(
  parameter int WORDS = 16,
  parameter int BITS  = 8
) (
  input  logic                     clock,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic [$clog2(WORDS)-1:0] read_address_a,
  output logic [BITS-1:0]          read_data_a,
  input  logic [$clog2(WORDS)-1:0] read_address_b,
  output logic [BITS-1:0]          read_data_b
);

  (* ram_style = "distributed" *) logic [BITS-1:0] memory [WORDS];

  always_ff @(posedge clock)
    if (write_enable)
      memory[write_address] <= write_data;

  assign read_data_a = memory[read_address_a];
  assign read_data_b = memory[read_address_b];

endmodule
