// SDRAM pin registers in the ECP5 I/O cells
//
// Every register here sits in the IOLOGIC of its pin and runs on sdram, so each I/O cell sees
// one clock. The SDRAM clock pin alone comes from sdram_shift through an ODDRX1F, and its phase
// places the part's sampling edge inside the command window and the returning data around the
// third rising edge after the command.
module sdram_phy (
  input  logic        clock,
  input  logic        shift_clock,

  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic [1:0]  mask,
  input  logic [15:0] write_data,
  input  logic        drive,
  output logic [15:0] read_data,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // The pin registers take no reset. The controller's command registers are cleared to NOP
  // asynchronously, and the pins follow at the next sdram edge, so a reset never moves a pin
  // between edges where the part could sample half a command.
  vio_io_clock_output clock_pin (
    .clock (shift_clock),
    .pad   (sdram_clk)
  );

  vio_io_output #(
    .BITS        (7),
    .RESET_VALUE (7'h7f)
  ) command_pins (
    .clock   (clock),
    .reset_n (1'b1),
    .d       ({1'b1, command, mask}),
    .pad     ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm})
  );

  vio_io_output #(
    .BITS        (15),
    .RESET_VALUE (15'd0)
  ) address_pins (
    .clock   (clock),
    .reset_n (1'b1),
    .d       ({bank, address}),
    .pad     ({sdram_ba, sdram_a})
  );

  vio_io_inout #(
    .BITS (16)
  ) data_pins (
    .clock   (clock),
    .reset_n (1'b1),
    .d       (write_data),
    .drive   (drive),
    .q       (read_data),
    .pad     (sdram_dq)
  );

endmodule
