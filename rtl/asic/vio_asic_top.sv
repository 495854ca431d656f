// ASIC view of the feature matcher: the core, the behavioural pyramid macro, the domain resets
// and the bridge's boundary registers
module vio_asic_top #(
  parameter int SLOTS = 104
) (
  input  logic            core_clock,
  input  logic            reset_button_n,

  // cameras
  input  logic [1:0]      pixel_clock,
  input  logic [1:0][9:0] camera_data,
  input  logic [1:0]      camera_line_valid,
  input  logic [1:0]      camera_frame_valid,
  input  logic [1:0]      camera_serial_clock_level,
  input  logic [1:0]      camera_serial_data_level,
  output logic [1:0]      camera_serial_clock_pull_low,
  output logic [1:0]      camera_serial_data_pull_low,
  output logic [1:0]      camera_exposure,
  output logic [1:0]      camera_reset_bar,

  // USB FIFO bridge
  input  logic            usb_clock,
  input  logic [7:0]      usb_data_in,
  input  logic            usb_receive_full_n,
  input  logic            usb_transmit_empty_n,
  output logic [7:0]      usb_data_out,
  output logic            usb_data_drive,
  output logic            usb_read_n,
  output logic            usb_write_n,
  output logic            usb_output_enable_n,
  output logic            usb_send_immediate_n,

  // IMU, SCLK, MOSI and CS# straight from the SPI master's registers
  output logic            imu_serial_clock,
  output logic            imu_serial_out,
  output logic            imu_chip_select_n,
  input  logic            imu_serial_in,
  input  logic            imu_interrupt,

  output logic [3:0]      led
);

  // Reset requests from global control, straight from its flip-flops
  logic [1:0] camera_reset_request;
  logic       sdram_reset_request;
  logic       usb_reset_request;

  // Domain resets
  logic       core_reset_n;
  logic       usb_reset_n;
  logic [1:0] pixel_reset_n;

  vio_reset_sync core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (reset_button_n),
    .reset_out_n (core_reset_n)
  );

  vio_reset_sync usb_reset_sync (
    .clock       (usb_clock),
    .reset_in_n  (reset_button_n & ~usb_reset_request),
    .reset_out_n (usb_reset_n)
  );

  for (genvar camera = 0; camera < 2; camera++) begin : camera_reset
    vio_reset_sync pixel_reset_sync (
      .clock       (pixel_clock[camera]),
      .reset_in_n  (reset_button_n & ~camera_reset_request[camera]),
      .reset_out_n (pixel_reset_n[camera])
    );
  end

  // USB FIFO bridge registers
  //
  // The bridge counts its replay and read rules from one register each way at the
  // pins. The FT232H changes its outputs just after CLKOUT rises, so RXF#, TXE# and
  // D are taken on the falling edge and retimed on the rising edge.
  logic [7:0] usb_data_sample;
  logic [1:0] usb_flag_sample;
  logic [7:0] usb_read_data;
  logic       usb_receive_full_registered_n;
  logic       usb_transmit_empty_registered_n;
  logic [7:0] usb_write_data;
  logic       usb_drive_data;
  logic [3:0] usb_strobes_n;              // {RD#, WR#, OE#, SIWU#}

  always_ff @(negedge usb_clock)
    usb_flag_sample <= {usb_receive_full_n, usb_transmit_empty_n};

  always_ff @(posedge usb_clock)
    {usb_receive_full_registered_n, usb_transmit_empty_registered_n} <= usb_flag_sample;

  always_ff @(negedge usb_clock or negedge usb_reset_n)
    if (!usb_reset_n)
      usb_data_sample <= '0;
    else
      usb_data_sample <= usb_data_in;

  always_ff @(posedge usb_clock or negedge usb_reset_n)
    if (!usb_reset_n) begin
      usb_read_data  <= '0;
      usb_data_out   <= '0;
      usb_data_drive <= 1'b0;
      {usb_read_n, usb_write_n, usb_output_enable_n, usb_send_immediate_n} <= 4'b1111;
    end else begin
      usb_read_data  <= usb_data_sample;
      usb_data_out   <= usb_write_data;
      usb_data_drive <= usb_drive_data;
      {usb_read_n, usb_write_n, usb_output_enable_n, usb_send_immediate_n} <= usb_strobes_n;
    end

  // Core
  logic        macro_request_valid;
  logic        macro_request_ready;
  logic        macro_request_write;
  logic [23:0] macro_request_address;
  logic [4:0]  macro_request_length;
  logic [5:0]  macro_request_tag;
  logic        macro_write_valid;
  logic        macro_write_ready;
  logic [31:0] macro_write_data;
  logic        macro_response_valid;
  logic [5:0]  macro_response_tag;
  logic        macro_response_kind;
  logic [31:0] macro_response_data;
  logic        macro_response_last;
  logic        macro_response_error;
  logic        macro_reset_active;
  logic        macro_ready_for_use;

  vio_core #(
    .SLOTS (SLOTS)
  ) core (
    .clock                        (core_clock),
    .reset_n                      (core_reset_n),
    .usb_clock                    (usb_clock),
    .usb_reset_n                  (usb_reset_n),
    .usb_data_in                  (usb_read_data),
    .usb_receive_full_n           (usb_receive_full_registered_n),
    .usb_transmit_empty_n         (usb_transmit_empty_registered_n),
    .usb_data_out                 (usb_write_data),
    .usb_data_drive               (usb_drive_data),
    .usb_read_n                   (usb_strobes_n[3]),
    .usb_write_n                  (usb_strobes_n[2]),
    .usb_output_enable_n          (usb_strobes_n[1]),
    .usb_send_immediate_n         (usb_strobes_n[0]),
    .pixel_clock                  (pixel_clock),
    .pixel_reset_n                (pixel_reset_n),
    .camera_data                  (camera_data),
    .camera_line_valid            (camera_line_valid),
    .camera_frame_valid           (camera_frame_valid),
    .camera_serial_clock_level    (camera_serial_clock_level),
    .camera_serial_data_level     (camera_serial_data_level),
    .camera_serial_clock_pull_low (camera_serial_clock_pull_low),
    .camera_serial_data_pull_low  (camera_serial_data_pull_low),
    .camera_exposure              (camera_exposure),
    .camera_enable                (camera_reset_bar),
    .imu_serial_clock             (imu_serial_clock),
    .imu_serial_out               (imu_serial_out),
    .imu_chip_select_n            (imu_chip_select_n),
    .imu_serial_in                (imu_serial_in),
    .imu_interrupt                (imu_interrupt),
    .camera_reset_request         (camera_reset_request),
    .sdram_reset_request          (sdram_reset_request),
    .usb_reset_request            (usb_reset_request),
    .macro_request_valid          (macro_request_valid),
    .macro_request_ready          (macro_request_ready),
    .macro_request_write          (macro_request_write),
    .macro_request_address        (macro_request_address),
    .macro_request_length         (macro_request_length),
    .macro_request_tag            (macro_request_tag),
    .macro_write_valid            (macro_write_valid),
    .macro_write_ready            (macro_write_ready),
    .macro_write_data             (macro_write_data),
    .macro_response_valid         (macro_response_valid),
    .macro_response_tag           (macro_response_tag),
    .macro_response_kind          (macro_response_kind),
    .macro_response_data          (macro_response_data),
    .macro_response_last          (macro_response_last),
    .macro_response_error         (macro_response_error),
    .macro_reset_active           (macro_reset_active),
    .macro_ready_for_use          (macro_ready_for_use),
    .led                          (led)
  );

  // Pyramid macro, synchronizes its own reset request
  pyramid_macro pyramid (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .memory_reset_n        (~sdram_reset_request),
    .macro_request_valid   (macro_request_valid),
    .macro_request_ready   (macro_request_ready),
    .macro_request_write   (macro_request_write),
    .macro_request_address (macro_request_address),
    .macro_request_length  (macro_request_length),
    .macro_request_tag     (macro_request_tag),
    .macro_write_valid     (macro_write_valid),
    .macro_write_ready     (macro_write_ready),
    .macro_write_data      (macro_write_data),
    .macro_response_valid  (macro_response_valid),
    .macro_response_tag    (macro_response_tag),
    .macro_response_kind   (macro_response_kind),
    .macro_response_data   (macro_response_data),
    .macro_response_last   (macro_response_last),
    .macro_response_error  (macro_response_error),
    .macro_reset_active    (macro_reset_active),
    .macro_ready_for_use   (macro_ready_for_use)
  );

endmodule
