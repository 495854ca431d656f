// ECP5 top level of the feature matcher prototype.
// It holds the PLL, one reset synchronizer per clock domain, the I/O cell
// registers of every synchronous interface, the core and the SDRAM version of the
// pyramid macro.
module vio_top #(
  // The SDRAM interface budget wants 202.5 degrees, and the PLL rounds 202 to it.
  parameter int SDRAM_SHIFT_DEGREES = 202,
  parameter int SLOTS               = 104
) (
  // board clock and reset
  input  logic        reference_clock,
  input  logic        reset_button_n,

  // camera 0
  input  logic [9:0]  camera0_data,
  input  logic        camera0_pixel_clock,
  input  logic        camera0_line_valid,
  input  logic        camera0_frame_valid,
  output logic        camera0_exposure,
  output logic        camera0_standby,
  output logic        camera0_reset_bar,
  inout  wire         camera0_serial_clock,
  inout  wire         camera0_serial_data,

  // camera 1
  input  logic [9:0]  camera1_data,
  input  logic        camera1_pixel_clock,
  input  logic        camera1_line_valid,
  input  logic        camera1_frame_valid,
  output logic        camera1_exposure,
  output logic        camera1_standby,
  output logic        camera1_reset_bar,
  inout  wire         camera1_serial_clock,
  inout  wire         camera1_serial_data,

  // SDRAM
  output logic        sdram_clock,
  output logic        sdram_clock_enable,
  output logic        sdram_chip_select_n,
  output logic        sdram_row_strobe_n,
  output logic        sdram_column_strobe_n,
  output logic        sdram_write_enable_n,
  output logic [1:0]  sdram_bank,
  output logic [12:0] sdram_address,
  output logic [1:0]  sdram_mask,
  inout  wire  [15:0] sdram_data,

  // USB FIFO bridge
  input  logic        usb_clock,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_receive_full_n,
  input  logic        usb_transmit_empty_n,
  output logic        usb_read_n,
  output logic        usb_write_n,
  output logic        usb_output_enable_n,
  output logic        usb_send_immediate_n,

  // IMU
  output logic        imu_serial_clock,
  output logic        imu_serial_out,
  input  logic        imu_serial_in,
  output logic        imu_chip_select_n,
  input  logic        imu_interrupt,

  output logic [3:0]  led
);

  // Clocks
  logic core_clock;
  logic sdram_clock_internal;
  logic sdram_shift_clock;
  logic pll_locked;

  vio_pll #(
    .SDRAM_SHIFT_DEGREES (SDRAM_SHIFT_DEGREES)
  ) pll (
    .reference_clock   (reference_clock),
    .core_clock        (core_clock),
    .sdram_clock       (sdram_clock_internal),
    .sdram_shift_clock (sdram_shift_clock),
    .locked            (pll_locked)
  );

  logic [1:0] pixel_clock;

  assign pixel_clock = {camera1_pixel_clock, camera0_pixel_clock};

  // Reset requests from global control
  //
  // These must come straight from core registers, because they drive the
  // asynchronous inputs of the reset synchronizers below.
  logic [1:0] camera_reset_request;
  logic       sdram_reset_request;
  logic       usb_reset_request;

  // Domain resets
  logic       board_reset_n;
  logic       core_reset_n;
  logic       sdram_reset_n;
  logic       usb_reset_n;
  logic [1:0] pixel_reset_n;

  // The capture channels make their own core-side reset from the request, so this
  // one is only observed by the testbench.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] camera_core_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */

  assign board_reset_n = reset_button_n & pll_locked;

  vio_reset_sync core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (board_reset_n),
    .reset_out_n (core_reset_n)
  );

  vio_reset_sync sdram_reset_sync (
    .clock       (sdram_clock_internal),
    .reset_in_n  (board_reset_n & ~sdram_reset_request),
    .reset_out_n (sdram_reset_n)
  );

  // A lock loss resets the bridge and pixel domains as well, although their clocks
  // keep running. It drops the core side of their FIFOs at an arbitrary point of
  // their own cycle, and only a reset of the far side clears what that can leave
  // half taken there (the bridge's receive skid, for example).
  vio_reset_sync usb_reset_sync (
    .clock       (usb_clock),
    .reset_in_n  (board_reset_n & ~usb_reset_request),
    .reset_out_n (usb_reset_n)
  );

  for (genvar camera = 0; camera < 2; camera++) begin : camera_reset
    vio_reset_sync pixel_reset_sync (
      .clock       (pixel_clock[camera]),
      .reset_in_n  (board_reset_n & ~camera_reset_request[camera]),
      .reset_out_n (pixel_reset_n[camera])
    );

    vio_reset_sync core_side_reset_sync (
      .clock       (core_clock),
      .reset_in_n  (board_reset_n & ~camera_reset_request[camera]),
      .reset_out_n (camera_core_reset_n[camera])
    );
  end

  // Unit side of the pins
  //
  // Registered pin values for the units and the values the units drive
  logic [1:0][9:0] camera_pixel_data;
  logic [1:0]      camera_line_valid;
  logic [1:0]      camera_frame_valid;
  logic [1:0]      camera_serial_clock_level;
  logic [1:0]      camera_serial_data_level;
  logic [7:0]      usb_read_data;
  logic            usb_receive_full_registered_n;
  logic            usb_transmit_empty_registered_n;
  logic            imu_serial_in_registered;

  logic [1:0]      exposure;
  logic [1:0]      camera_enable;
  logic [1:0]      camera_serial_clock_pull_low;
  logic [1:0]      camera_serial_data_pull_low;

  logic [7:0]  usb_write_data;
  logic        usb_drive_data;
  logic [3:0]  usb_strobes_n;              // {RD#, WR#, OE#, SIWU#}

  logic [2:0]  imu_pins;                   // {SCLK, MOSI, CS#}
  logic [3:0]  led_state;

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
    .camera_data                  (camera_pixel_data),
    .camera_line_valid            (camera_line_valid),
    .camera_frame_valid           (camera_frame_valid),
    .camera_serial_clock_level    (camera_serial_clock_level),
    .camera_serial_data_level     (camera_serial_data_level),
    .camera_serial_clock_pull_low (camera_serial_clock_pull_low),
    .camera_serial_data_pull_low  (camera_serial_data_pull_low),
    .camera_exposure              (exposure),
    .camera_enable                (camera_enable),
    .imu_serial_clock             (imu_pins[2]),
    .imu_serial_out               (imu_pins[1]),
    .imu_chip_select_n            (imu_pins[0]),
    .imu_serial_in                (imu_serial_in_registered),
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
    .led                          (led_state)
  );

  // Cameras
  //
  // Pixel inputs are registered on the rising edge of their own pixel clock,
  // half a period after the sensor changes them on the falling edge. EXPOSURE
  // of both cameras comes from the single exposure register through two output
  // registers on core, so both sensors see the trigger on the same edge. A
  // sensor stays in reset (RESET_BAR low) until its channel is enabled.
  logic [1:0][9:0] camera_data_pin;
  logic [1:0]      camera_line_valid_pin;
  logic [1:0]      camera_frame_valid_pin;
  logic [1:0]      camera_exposure_pin;
  logic [1:0]      camera_standby_pin;
  logic [1:0]      camera_reset_bar_pin;

  assign camera_data_pin        = {camera1_data, camera0_data};
  assign camera_line_valid_pin  = {camera1_line_valid, camera0_line_valid};
  assign camera_frame_valid_pin = {camera1_frame_valid, camera0_frame_valid};
  assign {camera1_exposure, camera0_exposure}   = camera_exposure_pin;
  assign {camera1_standby, camera0_standby}     = camera_standby_pin;
  assign {camera1_reset_bar, camera0_reset_bar} = camera_reset_bar_pin;

  for (genvar camera = 0; camera < 2; camera++) begin : camera_pins
    vio_io_input #(.BITS(12)) video_input (
      .clock (pixel_clock[camera]),
      .pad   ({camera_frame_valid_pin[camera], camera_line_valid_pin[camera],
               camera_data_pin[camera]}),
      .q     ({camera_frame_valid[camera], camera_line_valid[camera],
               camera_pixel_data[camera]})
    );

    vio_io_output #(.BITS(3), .RESET_VALUE(3'b000)) control_output (
      .clock   (core_clock),
      .reset_n (core_reset_n),
      .d       ({exposure[camera], 1'b0, camera_enable[camera]}),
      .pad     ({camera_exposure_pin[camera], camera_standby_pin[camera],
                 camera_reset_bar_pin[camera]})
    );
  end

  vio_io_open_drain camera0_serial_clock_pad (
    .pull_low (camera_serial_clock_pull_low[0]),
    .level    (camera_serial_clock_level[0]),
    .pad      (camera0_serial_clock)
  );

  vio_io_open_drain camera0_serial_data_pad (
    .pull_low (camera_serial_data_pull_low[0]),
    .level    (camera_serial_data_level[0]),
    .pad      (camera0_serial_data)
  );

  vio_io_open_drain camera1_serial_clock_pad (
    .pull_low (camera_serial_clock_pull_low[1]),
    .level    (camera_serial_clock_level[1]),
    .pad      (camera1_serial_clock)
  );

  vio_io_open_drain camera1_serial_data_pad (
    .pull_low (camera_serial_data_pull_low[1]),
    .level    (camera_serial_data_level[1]),
    .pad      (camera1_serial_data)
  );

  // SDRAM
  //
  // The pyramid macro holds the controller and every SDRAM pin register, so the
  // pins connect straight to it. Its controller reset is the sdram domain reset,
  // which the host's request asserts asynchronously.
  pyramid_macro pyramid (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .memory_reset_n        (sdram_reset_n),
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
    .macro_ready_for_use   (macro_ready_for_use),
    .sdram_clock           (sdram_clock_internal),
    .sdram_shift_clock     (sdram_shift_clock),
    .sdram_clk             (sdram_clock),
    .sdram_cke             (sdram_clock_enable),
    .sdram_cs_n            (sdram_chip_select_n),
    .sdram_ras_n           (sdram_row_strobe_n),
    .sdram_cas_n           (sdram_column_strobe_n),
    .sdram_we_n            (sdram_write_enable_n),
    .sdram_ba              (sdram_bank),
    .sdram_a               (sdram_address),
    .sdram_dqm             (sdram_mask),
    .sdram_dq              (sdram_data)
  );

  // USB FIFO bridge
  //
  // All bridge pins are registered on usb, so the bridge logic sees a flag one
  // edge after the pin and its strobes reach the pins one edge after it sets them.
  // The FT232H can change its outputs 1.0 ns after CLKOUT, before our register
  // clock arrives, so RXF#, TXE# and D are sampled on the falling edge and
  // retimed on the rising edge.
  vio_io_input #(.BITS(2), .FALLING_EDGE(1'b1)) usb_flag_input (
    .clock (usb_clock),
    .pad   ({usb_receive_full_n, usb_transmit_empty_n}),
    .q     ({usb_receive_full_registered_n, usb_transmit_empty_registered_n})
  );

  vio_io_output #(.BITS(4), .RESET_VALUE(4'b1111)) usb_strobe_output (
    .clock   (usb_clock),
    .reset_n (usb_reset_n),
    .d       (usb_strobes_n),
    .pad     ({usb_read_n, usb_write_n, usb_output_enable_n, usb_send_immediate_n})
  );

  vio_io_inout #(.BITS(8), .INPUT_FALLING_EDGE(1'b1)) usb_data_pads (
    .clock   (usb_clock),
    .reset_n (usb_reset_n),
    .d       (usb_write_data),
    .drive   (usb_drive_data),
    .q       (usb_read_data),
    .pad     (usb_data)
  );

  // IMU
  //
  // SCLK, MOSI and CS# leave the SPI master's registers through output registers, which hold
  // the idle levels (SCLK high, MOSI low, CS# high) during a core reset. The interrupt is
  // asynchronous and goes raw to the IMU unit's own synchronizer.
  vio_io_output #(.BITS(3), .RESET_VALUE(3'b101)) imu_output (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       (imu_pins),
    .pad     ({imu_serial_clock, imu_serial_out, imu_chip_select_n})
  );

  vio_io_input #(.BITS(1)) imu_input (
    .clock (core_clock),
    .pad   (imu_serial_in),
    .q     (imu_serial_in_registered)
  );

  // LEDs
  vio_io_output #(.BITS(4), .RESET_VALUE(4'b0000)) led_output (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       (led_state),
    .pad     (led)
  );

endmodule
