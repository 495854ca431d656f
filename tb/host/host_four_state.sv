// Four-state check: no unknown control output after reset
module host_four_state;

  logic usb_clock = 1'b0;
  logic clock     = 1'b0;
  logic button_n  = 1'b0;

  always #8.333 usb_clock = ~usb_clock;
  always #10 clock = ~clock;

  logic [7:0]  usb_data_pin_out;
  logic        usb_data_pin_drive;
  logic        usb_rd_n_pin;
  logic        usb_wr_n_pin;
  logic        usb_oe_n_pin;
  logic        usb_siwu_n_pin;
  logic        remote_select;
  logic [3:0]  remote_window;
  logic        remote_write;
  logic [11:0] remote_address;
  logic [31:0] remote_write_data;
  logic [3:0]  record_ready;
  logic [1:0]  reserve_ready;
  logic [1:0]  reserve_dropped;
  logic [1:0]  reply_reserve_ready;
  logic        imu_record_ready;
  logic [9:0]  width;
  logic [9:0]  height;
  logic [1:0]  camera_enable;
  logic [31:0] timebase;
  logic        trigger;
  logic [15:0] trigger_number;
  logic [31:0] trigger_timestamp;
  logic [1:0]  exposure;
  logic        commit;
  logic [7:0]  generation;
  logic [1:0]  camera_reset_request;
  logic        sdram_reset_request;
  logic        usb_reset_request;
  logic [3:0]  led;
  logic        usb_reset_n;
  logic        monitor_byte_valid;
  logic [7:0]  monitor_byte;
  logic        monitor_space_error;

  host_tb_top bench (
    .usb_clock            (usb_clock),
    .clock                (clock),
    .button_n             (button_n),
    .usb_reset_force      (1'b0),
    .usb_data_pin_in      (8'h00),
    .usb_rxf_n_pin        (1'b1),
    .usb_txe_n_pin        (1'b0),
    .usb_data_pin_out     (usb_data_pin_out),
    .usb_data_pin_drive   (usb_data_pin_drive),
    .usb_rd_n_pin         (usb_rd_n_pin),
    .usb_wr_n_pin         (usb_wr_n_pin),
    .usb_oe_n_pin         (usb_oe_n_pin),
    .usb_siwu_n_pin       (usb_siwu_n_pin),
    .remote_select        (remote_select),
    .remote_window        (remote_window),
    .remote_write         (remote_write),
    .remote_address       (remote_address),
    .remote_write_data    (remote_write_data),
    .remote_ready         (1'b0),
    .remote_read_data     (32'h0),
    .record_valid         (4'h0),
    .record_ready         (record_ready),
    .record_camera        (4'h0),
    .record_rank          (32'h0),
    .record               ('0),
    .reserve_valid        (2'b00),
    .reserve_ready        (reserve_ready),
    .reserve_count        (16'h0),
    .reserve_header       ('0),
    .reserve_dropped      (reserve_dropped),
    .reply_reserve_valid  (2'b00),
    .reply_reserve_ready  (reply_reserve_ready),
    .reply_valid          (2'b00),
    .reply                ('0),
    .imu_record_valid     (1'b0),
    .imu_record_ready     (imu_record_ready),
    .imu_record           ('0),
    .width                (width),
    .height               (height),
    .camera_enable        (camera_enable),
    .timebase             (timebase),
    .trigger              (trigger),
    .trigger_number       (trigger_number),
    .trigger_timestamp    (trigger_timestamp),
    .exposure             (exposure),
    .commit               (commit),
    .generation           (generation),
    .camera_reset_request (camera_reset_request),
    .sdram_reset_request  (sdram_reset_request),
    .usb_reset_request    (usb_reset_request),
    .pixel_reset_request  (),
    .geometry_busy        (1'b0),
    .led                  (led),
    .error_events         (8'h00),
    .usb_reset_n          (usb_reset_n),
    .monitor_byte_valid   (monitor_byte_valid),
    .monitor_byte         (monitor_byte),
    .monitor_space_error  (monitor_space_error)
  );

  // Control outputs of the three units
  logic [53:0] controls;

  assign controls = {usb_data_pin_drive, usb_rd_n_pin, usb_wr_n_pin, usb_oe_n_pin, usb_siwu_n_pin,
                     remote_select, remote_write, record_ready, reserve_ready, reserve_dropped,
                     reply_reserve_ready, imu_record_ready, trigger, exposure, commit,
                     camera_reset_request, sdram_reset_request, usb_reset_request, led, usb_reset_n,
                     monitor_byte_valid, camera_enable, width, height};

  initial begin
    #200 button_n = 1'b1;
    #4000;
    if ($isunknown(controls))
      $display("FAIL unknown control output after reset: %b", controls);
    else
      $display("PASS no unknown control output after reset");
    $finish;
  end

endmodule
