// Pins, I/O cells, PLL and clocks of vio_top without the core, for quick placement checks
module vio_pin_shell #(
  parameter int SDRAM_SHIFT_DEGREES = 202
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

  // Clocks and resets
  logic core_clock;
  logic sdram_clock_internal;
  logic sdram_shift_clock;
  logic pll_locked;
  logic core_reset_n;
  logic usb_reset_n;

  vio_pll #(
    .SDRAM_SHIFT_DEGREES (SDRAM_SHIFT_DEGREES)
  ) pll (
    .reference_clock   (reference_clock),
    .core_clock        (core_clock),
    .sdram_clock       (sdram_clock_internal),
    .sdram_shift_clock (sdram_shift_clock),
    .locked            (pll_locked)
  );

  vio_reset_sync core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (reset_button_n & pll_locked),
    .reset_out_n (core_reset_n)
  );

  vio_reset_sync usb_reset_sync (
    .clock       (usb_clock),
    .reset_in_n  (reset_button_n),
    .reset_out_n (usb_reset_n)
  );

  // Pin data
  //
  // Output registers load a toggling bit of their own clock and registered inputs
  // end on kept nets. Synthesis would otherwise remove pin registers, and the shell
  // would no longer place the I/O cells of vio_top.
  logic core_toggle;
  logic usb_toggle;
  logic sdram_toggle;

  always_ff @(posedge core_clock) core_toggle <= ~core_toggle;
  always_ff @(posedge usb_clock) usb_toggle <= ~usb_toggle;
  always_ff @(posedge sdram_clock_internal) sdram_toggle <= ~sdram_toggle;

  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [1:0][11:0] camera_registered;
  (* keep *) logic [1:0]       camera_serial_clock_level;
  (* keep *) logic [1:0]       camera_serial_data_level;
  (* keep *) logic [1:0]       usb_flags_registered;
  (* keep *) logic [7:0]       usb_data_registered;
  (* keep *) logic             imu_serial_in_registered;
  (* keep *) logic             imu_interrupt_level;
  (* keep *) logic [15:0]      sdram_data_registered;
  /* verilator lint_on UNUSEDSIGNAL */

  // Cameras
  logic [1:0]       pixel_clock;
  logic [1:0][11:0] camera_input_pin;
  logic [1:0][2:0]  camera_output_pin;

  assign pixel_clock      = {camera1_pixel_clock, camera0_pixel_clock};
  assign camera_input_pin = {{camera1_frame_valid, camera1_line_valid, camera1_data},
                             {camera0_frame_valid, camera0_line_valid, camera0_data}};
  assign {camera0_exposure, camera0_standby, camera0_reset_bar} = camera_output_pin[0];
  assign {camera1_exposure, camera1_standby, camera1_reset_bar} = camera_output_pin[1];

  for (genvar camera = 0; camera < 2; camera++) begin : camera_pins
    vio_io_input #(.BITS(12)) video_input (
      .clock (pixel_clock[camera]),
      .pad   (camera_input_pin[camera]),
      .q     (camera_registered[camera])
    );

    vio_io_output #(.BITS(3), .RESET_VALUE(3'b000)) control_output (
      .clock   (core_clock),
      .reset_n (core_reset_n),
      .d       ({3{core_toggle}}),
      .pad     (camera_output_pin[camera])
    );
  end

  vio_io_open_drain camera0_serial_clock_pad (
    .pull_low (core_toggle),
    .level    (camera_serial_clock_level[0]),
    .pad      (camera0_serial_clock)
  );

  vio_io_open_drain camera0_serial_data_pad (
    .pull_low (core_toggle),
    .level    (camera_serial_data_level[0]),
    .pad      (camera0_serial_data)
  );

  vio_io_open_drain camera1_serial_clock_pad (
    .pull_low (core_toggle),
    .level    (camera_serial_clock_level[1]),
    .pad      (camera1_serial_clock)
  );

  vio_io_open_drain camera1_serial_data_pad (
    .pull_low (core_toggle),
    .level    (camera_serial_data_level[1]),
    .pad      (camera1_serial_data)
  );

  // SDRAM
  sdram_phy phy (
    .clock       (sdram_clock_internal),
    .shift_clock (sdram_shift_clock),
    .command     ({4{sdram_toggle}}),
    .bank        ({2{sdram_toggle}}),
    .address     ({13{sdram_toggle}}),
    .mask        ({2{sdram_toggle}}),
    .write_data  ({16{sdram_toggle}}),
    .drive       (sdram_toggle),
    .read_data   (sdram_data_registered),
    .sdram_clk   (sdram_clock),
    .sdram_cke   (sdram_clock_enable),
    .sdram_cs_n  (sdram_chip_select_n),
    .sdram_ras_n (sdram_row_strobe_n),
    .sdram_cas_n (sdram_column_strobe_n),
    .sdram_we_n  (sdram_write_enable_n),
    .sdram_ba    (sdram_bank),
    .sdram_a     (sdram_address),
    .sdram_dqm   (sdram_mask),
    .sdram_dq    (sdram_data)
  );

  // USB FIFO bridge
  vio_io_input #(.BITS(2), .FALLING_EDGE(1'b1)) usb_flag_input (
    .clock (usb_clock),
    .pad   ({usb_receive_full_n, usb_transmit_empty_n}),
    .q     (usb_flags_registered)
  );

  vio_io_output #(.BITS(4), .RESET_VALUE(4'b1111)) usb_strobe_output (
    .clock   (usb_clock),
    .reset_n (usb_reset_n),
    .d       ({4{usb_toggle}}),
    .pad     ({usb_read_n, usb_write_n, usb_output_enable_n, usb_send_immediate_n})
  );

  vio_io_inout #(.BITS(8), .INPUT_FALLING_EDGE(1'b1)) usb_data_pads (
    .clock   (usb_clock),
    .reset_n (usb_reset_n),
    .d       ({8{usb_toggle}}),
    .drive   (usb_toggle),
    .q       (usb_data_registered),
    .pad     (usb_data)
  );

  // IMU and LEDs
  vio_io_output #(.BITS(3), .RESET_VALUE(3'b101)) imu_output (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       ({3{core_toggle}}),
    .pad     ({imu_serial_clock, imu_serial_out, imu_chip_select_n})
  );

  vio_io_input #(.BITS(1)) imu_input (
    .clock (core_clock),
    .pad   (imu_serial_in),
    .q     (imu_serial_in_registered)
  );

  assign imu_interrupt_level = imu_interrupt;

  vio_io_output #(.BITS(4), .RESET_VALUE(4'b0000)) led_output (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       ({4{core_toggle}}),
    .pad     (led)
  );

endmodule
