// Host interface: the FT232H bridge on the usb clock, the two byte FIFOs that cross to the
// core clock, the packet decoder, the register bus master and the record serializer.
module host_interface #(
  parameter logic [15:0] WINDOWS_PRESENT = 16'h03FF
) (
  input  logic              usb_clock,
  input  logic              usb_reset_n,
  input  logic              clock,
  input  logic              reset_n,

  input  logic [7:0]        pin_data_in,
  input  logic              pin_rxf_n,
  input  logic              pin_txe_n,
  output logic [7:0]        pin_data_out,
  output logic              pin_data_drive,
  output logic              pin_rd_n,
  output logic              pin_wr_n,
  output logic              pin_oe_n,
  output logic              pin_siwu_n,

  output logic [15:0]       bus_select,
  output logic              bus_write,
  output logic [11:0]       bus_address,
  output logic [31:0]       bus_write_data,
  input  logic [15:0]       bus_ready,
  input  logic [15:0][31:0] bus_read_data,
  input  logic [15:0]       bus_error,

  input  logic              queue_valid,
  output logic              queue_ready,
  input  vio_pkg::record_t  queue_record,

  output logic              usb_heartbeat,
  output logic              access_error,
  output logic              framing_error
);

  // Bridge, usb clock
  logic       usb_receive_valid;
  logic       usb_receive_ready;
  logic [7:0] usb_receive_data;
  logic       usb_transmit_valid;
  logic       usb_transmit_ready;
  logic [7:0] usb_transmit_data;

  bridge_core bridge (
    .clock          (usb_clock),
    .reset_n        (usb_reset_n),
    .pin_data_in    (pin_data_in),
    .pin_rxf_n      (pin_rxf_n),
    .pin_txe_n      (pin_txe_n),
    .pin_data_out   (pin_data_out),
    .pin_data_drive (pin_data_drive),
    .pin_rd_n       (pin_rd_n),
    .pin_wr_n       (pin_wr_n),
    .pin_oe_n       (pin_oe_n),
    .pin_siwu_n     (pin_siwu_n),
    .receive_valid  (usb_receive_valid),
    .receive_ready  (usb_receive_ready),
    .receive_data   (usb_receive_data),
    .transmit_valid (usb_transmit_valid),
    .transmit_ready (usb_transmit_ready),
    .transmit_data  (usb_transmit_data),
    .heartbeat      (usb_heartbeat)
  );

  // Clock crossings
  logic       receive_valid;
  logic       receive_ready;
  logic [7:0] receive_data;
  logic       transmit_valid;
  logic       transmit_ready;
  logic [7:0] transmit_data;

  vio_async_fifo #(.BITS(8), .DEPTH_LOG2(4)) receive_fifo (
    .write_clock   (usb_clock),
    .write_reset_n (usb_reset_n),
    .write_valid   (usb_receive_valid),
    .write_ready   (usb_receive_ready),
    .write_data    (usb_receive_data),
    .read_clock    (clock),
    .read_reset_n  (reset_n),
    .read_valid    (receive_valid),
    .read_ready    (receive_ready),
    .read_data     (receive_data)
  );

  vio_async_fifo #(.BITS(8), .DEPTH_LOG2(4)) transmit_fifo (
    .write_clock   (clock),
    .write_reset_n (reset_n),
    .write_valid   (transmit_valid),
    .write_ready   (transmit_ready),
    .write_data    (transmit_data),
    .read_clock    (usb_clock),
    .read_reset_n  (usb_reset_n),
    .read_valid    (usb_transmit_valid),
    .read_ready    (usb_transmit_ready),
    .read_data     (usb_transmit_data)
  );

  // Bridge reset seen from the core
  logic usb_out_of_reset;
  logic usb_running;
  logic bridge_in_reset;

  always_ff @(posedge usb_clock or negedge usb_reset_n)
    if (!usb_reset_n)
      usb_out_of_reset <= 1'b0;
    else
      usb_out_of_reset <= 1'b1;

  vio_sync_cell #(.BITS(1)) bridge_state_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (usb_out_of_reset),
    .q       (usb_running)
  );

  assign bridge_in_reset = ~usb_running;

  // Packets to register accesses
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  host_packet_decoder decoder (
    .clock           (clock),
    .reset_n         (reset_n),
    .bridge_in_reset (bridge_in_reset),
    .byte_valid      (receive_valid),
    .byte_ready      (receive_ready),
    .byte_data       (receive_data),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .framing_error   (framing_error)
  );

  logic        reply_valid;
  logic        reply_ready;
  logic [15:0] reply_address;
  logic [31:0] reply_data;

  host_bus_master #(.WINDOWS_PRESENT(WINDOWS_PRESENT)) master (
    .clock           (clock),
    .reset_n         (reset_n),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_address   (reply_address),
    .reply_data      (reply_data),
    .bus_select      (bus_select),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_ready       (bus_ready),
    .bus_read_data   (bus_read_data),
    .bus_error       (bus_error),
    .access_error    (access_error)
  );

  // Records to bytes
  host_transmit transmit (
    .clock            (clock),
    .reset_n          (reset_n),
    .bridge_in_reset  (bridge_in_reset),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_address    (reply_address),
    .reply_data       (reply_data),
    .queue_valid      (queue_valid),
    .queue_ready      (queue_ready),
    .queue_record     (queue_record),
    .byte_valid       (transmit_valid),
    .byte_ready       (transmit_ready),
    .byte_data        (transmit_data)
  );

endmodule
