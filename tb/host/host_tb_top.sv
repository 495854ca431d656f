// Testbench wrapper: host interface, global control and result queue with the bridge I/O registers
module host_tb_top (
  input  logic                       usb_clock,
  input  logic                       clock,
  input  logic                       button_n,
  input  logic                       usb_reset_force,

  input  logic [7:0]                 usb_data_pin_in,
  input  logic                       usb_rxf_n_pin,
  input  logic                       usb_txe_n_pin,
  output logic [7:0]                 usb_data_pin_out,
  output logic                       usb_data_pin_drive,
  output logic                       usb_rd_n_pin,
  output logic                       usb_wr_n_pin,
  output logic                       usb_oe_n_pin,
  output logic                       usb_siwu_n_pin,

  output logic                       remote_select,
  output logic [3:0]                 remote_window,
  output logic                       remote_write,
  output logic [11:0]                remote_address,
  output logic [31:0]                remote_write_data,
  input  logic                       remote_ready,
  input  logic [31:0]                remote_read_data,

  input  logic [3:0]                 record_valid,
  output logic [3:0]                 record_ready,
  input  logic [3:0]                 record_camera,
  input  logic [3:0][7:0]            record_rank,
  input  vio_pkg::record_t [3:0]     record,
  input  logic [1:0]                 reserve_valid,
  output logic [1:0]                 reserve_ready,
  input  logic [1:0][7:0]            reserve_count,
  input  vio_pkg::record_t [1:0]     reserve_header,
  output logic [1:0]                 reserve_dropped,
  input  logic [1:0]                 reply_reserve_valid,
  output logic [1:0]                 reply_reserve_ready,
  input  logic [1:0]                 reply_valid,
  input  vio_pkg::record_t [1:0]     reply,
  input  logic                       imu_record_valid,
  output logic                       imu_record_ready,
  input  vio_pkg::record_t           imu_record,

  output logic [9:0]                 width,
  output logic [9:0]                 height,
  output logic [1:0]                 camera_enable,
  output logic [31:0]                timebase,
  output logic                       trigger,
  output logic [15:0]                trigger_number,
  output logic [31:0]                trigger_timestamp,
  output logic [1:0]                 exposure,
  output logic                       commit,
  output logic [7:0]                 generation,
  output logic [1:0]                 camera_reset_request,
  output logic                       sdram_reset_request,
  output logic                       usb_reset_request,
  output logic [1:0]                 pixel_reset_request,
  input  logic                       geometry_busy,
  output logic                       trace_reset_request,
  output logic [3:0]                 led,
  input  logic [7:0]                 error_events,

  output logic                       usb_reset_n,
  output logic                       monitor_byte_valid,
  output logic [7:0]                 monitor_byte,
  output logic                       monitor_space_error
);

  // Domain resets
  logic reset_n;

  vio_reset_sync core_reset_sync (
    .clock       (clock),
    .reset_in_n  (button_n),
    .reset_out_n (reset_n)
  );

  vio_reset_sync usb_reset_sync (
    .clock       (usb_clock),
    .reset_in_n  (button_n & ~usb_reset_request & ~usb_reset_force),
    .reset_out_n (usb_reset_n)
  );

  // Bridge I/O registers, one stage each way as in the top level
  logic [7:0] data_in_register;
  logic       rxf_n_register;
  logic       txe_n_register;
  logic [7:0] bridge_data_out;
  logic       bridge_data_drive;
  logic       bridge_rd_n;
  logic       bridge_wr_n;
  logic       bridge_oe_n;
  logic       bridge_siwu_n;

  always_ff @(posedge usb_clock) begin
    data_in_register <= usb_data_pin_in;
    rxf_n_register   <= usb_rxf_n_pin;
    txe_n_register   <= usb_txe_n_pin;
    usb_data_pin_out <= bridge_data_out;
  end

  always_ff @(posedge usb_clock or negedge usb_reset_n)
    if (!usb_reset_n) begin
      usb_data_pin_drive <= 1'b0;
      usb_rd_n_pin       <= 1'b1;
      usb_wr_n_pin       <= 1'b1;
      usb_oe_n_pin       <= 1'b1;
      usb_siwu_n_pin     <= 1'b1;
    end else begin
      usb_data_pin_drive <= bridge_data_drive;
      usb_rd_n_pin       <= bridge_rd_n;
      usb_wr_n_pin       <= bridge_wr_n;
      usb_oe_n_pin       <= bridge_oe_n;
      usb_siwu_n_pin     <= bridge_siwu_n;
    end

  // Register bus
  logic [15:0]       bus_select;
  logic              bus_write;
  logic [11:0]       bus_address;
  logic [31:0]       bus_write_data;
  logic [15:0]       bus_ready;
  logic [15:0][31:0] bus_read_data;
  logic [15:0]       bus_error;

  logic        control_ready;
  logic [31:0] control_read_data;
  logic        control_error;
  logic        queue_bus_ready;
  logic [31:0] queue_bus_read_data;
  logic        queue_bus_error;

  always_comb begin
    remote_select = 1'b0;
    remote_window = '0;
    for (int w = 0; w < 16; w++)
      if (bus_select[w] && w != 0 && w != 7) begin
        remote_select = 1'b1;
        remote_window = 4'(w);
      end
    for (int w = 0; w < 16; w++) begin
      bus_ready[w]     = remote_ready;
      bus_read_data[w] = remote_read_data;
      bus_error[w]     = 1'b0;
    end
    bus_ready[0]     = control_ready;
    bus_read_data[0] = control_read_data;
    bus_error[0]     = control_error;
    bus_ready[7]     = queue_bus_ready;
    bus_read_data[7] = queue_bus_read_data;
    bus_error[7]     = queue_bus_error;
  end

  assign remote_write      = bus_write;
  assign remote_address    = bus_address;
  assign remote_write_data = bus_write_data;

  // Units
  logic             queue_valid;
  logic             queue_ready;
  vio_pkg::record_t queue_record;
  logic             usb_heartbeat;
  logic             access_error;
  logic             framing_error;
  vio_pkg::frame_tag_t trigger_tag;

  host_interface host (
    .usb_clock      (usb_clock),
    .usb_reset_n    (usb_reset_n),
    .clock          (clock),
    .reset_n        (reset_n),
    .pin_data_in    (data_in_register),
    .pin_rxf_n      (rxf_n_register),
    .pin_txe_n      (txe_n_register),
    .pin_data_out   (bridge_data_out),
    .pin_data_drive (bridge_data_drive),
    .pin_rd_n       (bridge_rd_n),
    .pin_wr_n       (bridge_wr_n),
    .pin_oe_n       (bridge_oe_n),
    .pin_siwu_n     (bridge_siwu_n),
    .bus_select     (bus_select),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_ready      (bus_ready),
    .bus_read_data  (bus_read_data),
    .bus_error      (bus_error),
    .queue_valid    (queue_valid),
    .queue_ready    (queue_ready),
    .queue_record   (queue_record),
    .usb_heartbeat  (usb_heartbeat),
    .access_error   (access_error),
    .framing_error  (framing_error)
  );

  global_control control (
    .clock                (clock),
    .reset_n              (reset_n),
    .bus_select           (bus_select[0]),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_ready            (control_ready),
    .bus_read_data        (control_read_data),
    .bus_error            (control_error),
    .width                (width),
    .height               (height),
    .camera_enable        (camera_enable),
    .timebase             (timebase),
    .trigger              (trigger),
    .trigger_tag          (trigger_tag),
    .exposure             (exposure),
    .commit               (commit),
    .generation           (generation),
    .camera_reset_request (camera_reset_request),
    .sdram_reset_request  (sdram_reset_request),
    .usb_reset_request    (usb_reset_request),
    .pixel_reset_request  (pixel_reset_request),
    .geometry_busy        (geometry_busy),
    .trace_reset_request  (trace_reset_request),
    .usb_heartbeat        (usb_heartbeat),
    .access_error         (access_error),
    .framing_error        (framing_error),
    .error_events         (error_events),
    .led                  (led)
  );

  assign trigger_number    = trigger_tag.number;
  assign trigger_timestamp = trigger_tag.timestamp;

  result_queue queue (
    .clock               (clock),
    .reset_n             (reset_n),
    .bus_select          (bus_select[7]),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_write_data      (bus_write_data),
    .bus_ready           (queue_bus_ready),
    .bus_read_data       (queue_bus_read_data),
    .bus_error           (queue_bus_error),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_camera       (record_camera),
    .record_rank         (record_rank),
    .record              (record),
    .reserve_valid       (reserve_valid),
    .reserve_ready       (reserve_ready),
    .reserve_count       (reserve_count),
    .reserve_header      (reserve_header),
    .reserve_dropped     (reserve_dropped),
    .reply_reserve_valid (reply_reserve_valid),
    .reply_reserve_ready (reply_reserve_ready),
    .reply_valid         (reply_valid),
    .reply               (reply),
    .imu_record_valid    (imu_record_valid),
    .imu_record_ready    (imu_record_ready),
    .imu_record          (imu_record),
    .queue_valid         (queue_valid),
    .queue_ready         (queue_ready),
    .queue_record        (queue_record)
  );

  // Bytes handed to the transmit crossing, for the byte-for-byte comparison
  assign monitor_byte_valid = host.transmit_valid & host.transmit_ready;
  assign monitor_byte       = host.transmit_data;

  // The queue's general space count against its pointers and kept entries
  logic [9:0] kept_free;

  assign kept_free = 10'(!queue.reply_kept_in_use[0]) + 10'(!queue.reply_kept_in_use[1]);
  assign monitor_space_error = queue.initialized
                               && (queue.general_free != 10'd512 - queue.used - kept_free);

endmodule
