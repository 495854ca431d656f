// ECP5 top level of the feature matcher prototype.
// It holds the PLL, one reset synchronizer per clock domain and the I/O cell
// registers of every synchronous interface. Each interface section ends in plain
// nets on the unit side, where the core units are connected; until a unit is
// connected its outputs are tied to the pins' safe state.
module vio_top #(
  parameter int SDRAM_SHIFT_DEGREES = 180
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

  assign camera_reset_request = 2'b00;
  assign sdram_reset_request  = 1'b0;
  assign usb_reset_request    = 1'b0;

  // Domain resets
  logic       board_reset_n;
  logic       core_reset_n;
  logic       sdram_reset_n;
  logic       usb_reset_n;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] pixel_reset_n;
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

  // The bridge domain does not wait for the PLL, it has its own clock.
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

    vio_reset_sync core_side_reset_sync (
      .clock       (core_clock),
      .reset_in_n  (board_reset_n & ~camera_reset_request[camera]),
      .reset_out_n (camera_core_reset_n[camera])
    );
  end

  // Unit side of the pins
  //
  // Registered pin values for the units and the values the units drive. The
  // inputs are unread and the outputs tied off until the units are connected.

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][9:0] camera_pixel_data;
  logic [1:0]      camera_line_valid;
  logic [1:0]      camera_frame_valid;
  logic [1:0]      camera_serial_clock_level;
  logic [1:0]      camera_serial_data_level;
  logic [15:0]     sdram_read_data;
  logic [7:0]      usb_read_data;
  logic            usb_receive_full_registered_n;
  logic            usb_transmit_empty_registered_n;
  logic            imu_serial_in_registered;
  logic            imu_interrupt_level;
  /* verilator lint_on UNUSEDSIGNAL */

  logic            exposure;
  logic [1:0]      camera_enable;
  logic [1:0]      camera_serial_clock_pull_low;
  logic [1:0]      camera_serial_data_pull_low;

  assign exposure                     = 1'b0;
  assign camera_enable                = 2'b00;
  assign camera_serial_clock_pull_low = 2'b00;
  assign camera_serial_data_pull_low  = 2'b00;

  logic        sdram_command_clock_enable;
  logic [3:0]  sdram_command;              // {CS#, RAS#, CAS#, WE#}
  logic [1:0]  sdram_command_bank;
  logic [12:0] sdram_command_address;
  logic [1:0]  sdram_command_mask;
  logic [15:0] sdram_write_data;
  logic        sdram_drive_data;

  assign sdram_command_clock_enable = 1'b0;
  assign sdram_command              = 4'b1111;
  assign sdram_command_bank         = 2'b00;
  assign sdram_command_address      = 13'd0;
  assign sdram_command_mask         = 2'b11;
  assign sdram_write_data           = 16'd0;
  assign sdram_drive_data           = 1'b0;

  logic [7:0]  usb_write_data;
  logic        usb_drive_data;
  logic [3:0]  usb_strobes_n;              // {RD#, WR#, OE#, SIWU#}

  assign usb_write_data = 8'd0;
  assign usb_drive_data = 1'b0;
  assign usb_strobes_n  = 4'b1111;

  logic [2:0]  imu_pins;                   // {SCLK, MOSI, CS#}
  logic [3:0]  led_state;

  assign imu_pins  = 3'b101;
  assign led_state = 4'b0000;

  // Cameras
  //
  // Pixel inputs are registered on their own pixel clock. EXPOSURE of both
  // cameras comes from the single exposure register through two output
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
      .d       ({exposure, 1'b0, camera_enable[camera]}),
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
  // Every command, address and data register sits in the I/O cell on sdram.
  // The SDRAM clock pin alone runs from the shifted clock, through the output
  // DDR register, because an I/O cell has one clock for all its registers.
  // Held in reset the pins show CKE low, no command and a released bus.
  vio_io_clock_output sdram_clock_output (
    .clock (sdram_shift_clock),
    .pad   (sdram_clock)
  );

  vio_io_output #(.BITS(22), .RESET_VALUE({1'b0, 4'b1111, 2'b00, 13'd0, 2'b11})) sdram_command_output (
    .clock   (sdram_clock_internal),
    .reset_n (sdram_reset_n),
    .d       ({sdram_command_clock_enable, sdram_command, sdram_command_bank,
               sdram_command_address, sdram_command_mask}),
    .pad     ({sdram_clock_enable, sdram_chip_select_n, sdram_row_strobe_n,
               sdram_column_strobe_n, sdram_write_enable_n, sdram_bank, sdram_address,
               sdram_mask})
  );

  vio_io_inout #(.BITS(16)) sdram_data_pads (
    .clock   (sdram_clock_internal),
    .reset_n (sdram_reset_n),
    .d       (sdram_write_data),
    .drive   (sdram_drive_data),
    .q       (sdram_read_data),
    .pad     (sdram_data)
  );

  // USB FIFO bridge
  //
  // All bridge pins are registered on usb, so the bridge logic sees a flag one
  // edge after the pin and its strobes reach the pins one edge after it sets them.
  vio_io_input #(.BITS(2)) usb_flag_input (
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

  vio_io_inout #(.BITS(8)) usb_data_pads (
    .clock   (usb_clock),
    .reset_n (usb_reset_n),
    .d       (usb_write_data),
    .drive   (usb_drive_data),
    .q       (usb_read_data),
    .pad     (usb_data)
  );

  // IMU
  //
  // The interrupt is asynchronous and goes to the IMU unit's own synchronizer.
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

  assign imu_interrupt_level = imu_interrupt;

  // LEDs
  vio_io_output #(.BITS(4), .RESET_VALUE(4'b0000)) led_output (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       (led_state),
    .pad     (led)
  );

endmodule
