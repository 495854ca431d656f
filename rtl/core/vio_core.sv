// Technology-independent core of the feature matcher.
// Every built unit sits here. Pixels flow from capture through the pyramid builders into the
// store, whose published frames drive tracking control, the template builders and four engines,
// and records leave through the result queue and the host interface, which also owns the register
// bus. The pyramid macro and the pins stay outside, so the FPGA and ASIC tops wrap the same core.
module vio_core
  import vio_pkg::*;
#(
  parameter int SLOTS = 104
) (
  input  logic             clock,
  input  logic             reset_n,

  // USB FIFO bridge, usb clock side of the I/O registers
  input  logic             usb_clock,
  input  logic             usb_reset_n,
  input  logic [7:0]       usb_data_in,
  input  logic             usb_receive_full_n,
  input  logic             usb_transmit_empty_n,
  output logic [7:0]       usb_data_out,
  output logic             usb_data_drive,
  output logic             usb_read_n,
  output logic             usb_write_n,
  output logic             usb_output_enable_n,
  output logic             usb_send_immediate_n,

  // Cameras
  input  logic [1:0]       pixel_clock,
  input  logic [1:0]       pixel_reset_n,
  input  logic [1:0][9:0]  camera_data,
  input  logic [1:0]       camera_line_valid,
  input  logic [1:0]       camera_frame_valid,
  input  logic [1:0]       camera_serial_clock_level,
  input  logic [1:0]       camera_serial_data_level,
  output logic [1:0]       camera_serial_clock_pull_low,
  output logic [1:0]       camera_serial_data_pull_low,
  output logic [1:0]       camera_exposure,
  output logic [1:0]       camera_enable,

  // IMU, the output registers and MISO's input register are in the top level
  output logic             imu_serial_clock,
  output logic             imu_serial_out,
  output logic             imu_chip_select_n,
  input  logic             imu_serial_in,
  input  logic             imu_interrupt,

  // Domain reset requests, each a core flip-flop
  output logic [1:0]       camera_reset_request,
  output logic             sdram_reset_request,
  output logic             usb_reset_request,

  // Pyramid macro
  output logic             macro_request_valid,
  input  logic             macro_request_ready,
  output logic             macro_request_write,
  output logic [23:0]      macro_request_address,
  output logic [4:0]       macro_request_length,
  output logic [5:0]       macro_request_tag,
  output logic             macro_write_valid,
  input  logic             macro_write_ready,
  output logic [31:0]      macro_write_data,
  input  logic             macro_response_valid,
  input  logic [5:0]       macro_response_tag,
  input  logic             macro_response_kind,
  input  logic [31:0]      macro_response_data,
  input  logic             macro_response_last,
  input  logic             macro_response_error,
  input  logic             macro_reset_active,
  input  logic             macro_ready_for_use,

  output logic [3:0]       led
);

  localparam int ENGINES    = 4;
  localparam int TILE_PORTS = ENGINES + 2;

  // Register bus windows
  localparam int WINDOW_GLOBAL   = 0;
  localparam int WINDOW_CAPTURE  = 1;
  localparam int WINDOW_STORE    = 3;
  localparam int WINDOW_BUILDER  = 4;
  localparam int WINDOW_TRACKING = 5;
  localparam int WINDOW_QUEUE    = 7;
  localparam int WINDOW_IMU      = 8;
  localparam int WINDOW_TRACE    = 9;

  localparam logic [15:0] WINDOWS_PRESENT = 16'h03FF;

  logic [15:0]       bus_select;
  logic              bus_write;
  logic [11:0]       bus_address;
  logic [31:0]       bus_write_data;
  logic [15:0]       bus_ready;
  logic [15:0][31:0] bus_read_data;
  logic [15:0]       bus_error;

  assign bus_ready[15:10]     = '0;
  assign bus_read_data[15:10] = '0;
  assign bus_error[15:10]     = '0;

  // Units without an error answer
  assign bus_error[6:1] = '0;

  // Global control
  logic [9:0]  width;
  logic [9:0]  height;
  logic [31:0] timebase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        trigger;
  /* verilator lint_on UNUSEDSIGNAL */
  frame_tag_t  trigger_tag;
  logic        commit;
  logic [7:0]  generation;
  logic        usb_heartbeat;
  logic        access_error;
  logic        framing_error;
  logic [7:0]  error_events;
  logic        imu_reset_request;

  logic [1:0] pixel_reset_request;
  logic       geometry_busy;
  logic        trace_reset_request;

  global_control control (
    .clock                (clock),
    .reset_n              (reset_n),
    .bus_select           (bus_select[WINDOW_GLOBAL]),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_ready            (bus_ready[WINDOW_GLOBAL]),
    .bus_read_data        (bus_read_data[WINDOW_GLOBAL]),
    .bus_error            (bus_error[WINDOW_GLOBAL]),
    .width                (width),
    .height               (height),
    .camera_enable        (camera_enable),
    .timebase             (timebase),
    .trigger              (trigger),
    .trigger_tag          (trigger_tag),
    .exposure             (camera_exposure),
    .commit               (commit),
    .generation           (generation),
    .camera_reset_request (camera_reset_request),
    .sdram_reset_request  (sdram_reset_request),
    .usb_reset_request    (usb_reset_request),
    .pixel_reset_request  (pixel_reset_request),
    .geometry_busy        (geometry_busy),
    .imu_reset_request    (imu_reset_request),
    .trace_reset_request  (trace_reset_request),
    .usb_heartbeat        (usb_heartbeat),
    .access_error         (access_error),
    .framing_error        (framing_error),
    .error_events         (error_events),
    .led                  (led)
  );

  // Host interface
  logic    queue_valid;
  logic    queue_ready;
  record_t queue_record;

  host_interface #(
    .WINDOWS_PRESENT (WINDOWS_PRESENT)
  ) host (
    .usb_clock      (usb_clock),
    .usb_reset_n    (usb_reset_n),
    .clock          (clock),
    .reset_n        (reset_n),
    .pin_data_in    (usb_data_in),
    .pin_rxf_n      (usb_receive_full_n),
    .pin_txe_n      (usb_transmit_empty_n),
    .pin_data_out   (usb_data_out),
    .pin_data_drive (usb_data_drive),
    .pin_rd_n       (usb_read_n),
    .pin_wr_n       (usb_write_n),
    .pin_oe_n       (usb_output_enable_n),
    .pin_siwu_n     (usb_send_immediate_n),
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

  // Capture and pyramid builders
  logic [1:0]  pixel_valid;
  pixel_beat_t pixel [2];
  logic [1:0]  pixel_frame_start;
  frame_tag_t  pixel_frame_tag [2];
  logic [1:0]  pixel_frame_abort;

  logic [1:0]  segment_valid;
  logic [1:0]  segment_ready;
  segment_t    segment [2];
  logic [1:0]  frame_start;
  frame_tag_t  frame_tag [2];
  logic [1:0]  frame_end;
  logic [1:0]  frame_abort;
  logic [1:0]  pyramid_overrun;

  for (genvar camera = 0; camera < 2; camera++) begin : video
    sensor_capture capture (
      .clock                 (clock),
      .reset_n               (reset_n),
      .pixel_clock           (pixel_clock[camera]),
      .pixel_reset_n         (pixel_reset_n[camera]),
      .sensor_data           (camera_data[camera]),
      .sensor_line_valid     (camera_line_valid[camera]),
      .sensor_frame_valid    (camera_frame_valid[camera]),
      .width                 (width),
      .height                (height),
      .camera_enable         (camera_enable[camera]),
      .trigger_tag           (trigger_tag),
      .channel_reset_request (camera_reset_request[camera]),
      .pixel_reset_request   (pixel_reset_request[camera]),
      .bus_select            (bus_select[WINDOW_CAPTURE + camera]),
      .bus_write             (bus_write),
      .bus_address           (bus_address),
      .bus_write_data        (bus_write_data),
      .bus_ready             (bus_ready[WINDOW_CAPTURE + camera]),
      .bus_read_data         (bus_read_data[WINDOW_CAPTURE + camera]),
      .pixel_valid           (pixel_valid[camera]),
      .pixel                 (pixel[camera]),
      .frame_start           (pixel_frame_start[camera]),
      .frame_tag             (pixel_frame_tag[camera]),
      .frame_abort           (pixel_frame_abort[camera]),
      .i2c_scl_in            (camera_serial_clock_level[camera]),
      .i2c_sda_in            (camera_serial_data_level[camera]),
      .i2c_scl_drive_low     (camera_serial_clock_pull_low[camera]),
      .i2c_sda_drive_low     (camera_serial_data_pull_low[camera])
    );

    pyramid_builder builder (
      .clock             (clock),
      .reset_n           (reset_n),
      .width             (width),
      .height            (height),
      .pixel_valid       (pixel_valid[camera]),
      .pixel             (pixel[camera]),
      .pixel_frame_start (pixel_frame_start[camera]),
      .pixel_frame_tag   (pixel_frame_tag[camera]),
      .pixel_frame_abort (pixel_frame_abort[camera]),
      .segment_valid     (segment_valid[camera]),
      .segment_ready     (segment_ready[camera]),
      .segment           (segment[camera]),
      .frame_start       (frame_start[camera]),
      .frame_tag         (frame_tag[camera]),
      .frame_end         (frame_end[camera]),
      .frame_abort       (frame_abort[camera]),
      .overrun           (pyramid_overrun[camera])
    );
  end

  // Pyramid store
  logic [1:0]    publish_valid;
  logic [1:0]    publish_buffer;
  frame_tag_t    publish_tag [2];
  logic [1:0]    publish_dropped;
  logic [1:0]    publish_overrun;
  logic [1:0]    pass_release;
  logic [1:0]    pass_open;

  logic [1:0]    hold_request;
  logic [1:0]    store_hold_request;
  logic [15:0]   hold_frame [2];
  logic [1:0]    hold_grant;
  logic [1:0]    hold_deny;
  logic [1:0]    hold_buffer;
  logic [1:0]    hold_release;

  logic [TILE_PORTS-1:0] tile_request_valid;
  logic [TILE_PORTS-1:0] tile_request_ready;
  tile_request_t         tile_request [TILE_PORTS];
  logic [TILE_PORTS-1:0] unit_tile_request_valid;
  logic [TILE_PORTS-1:0] unit_tile_request_ready;
  tile_request_t         unit_tile_request [TILE_PORTS];
  logic [TILE_PORTS-1:0] tile_row_valid;
  tile_row_t             tile_row [TILE_PORTS];

  // Tile request slices
  //
  // The engines and builders sit far from the store and drive their requests from gated logic, so
  // every request crosses one register slice before the store's arbiter.
  for (genvar port = 0; port < TILE_PORTS; port++) begin : tile_slices
    vio_register_slice #(
      .BITS ($bits(tile_request_t))
    ) slice (
      .clock     (clock),
      .reset_n   (reset_n),
      .in_valid  (unit_tile_request_valid[port]),
      .in_ready  (unit_tile_request_ready[port]),
      .in_data   (unit_tile_request[port]),
      .out_valid (tile_request_valid[port]),
      .out_ready (tile_request_ready[port]),
      .out_data  (tile_request[port])
    );
  end

  pyramid_store #(
    .TILE_PORTS (TILE_PORTS)
  ) store (
    .clock                 (clock),
    .reset_n               (reset_n),
    .width                 (width),
    .height                (height),
    .segment_valid         (segment_valid),
    .segment_ready         (segment_ready),
    .segment               (segment),
    .frame_start           (frame_start),
    .frame_tag             (frame_tag),
    .frame_end             (frame_end),
    .frame_abort           (frame_abort),
    .publish_valid         (publish_valid),
    .publish_buffer        (publish_buffer),
    .publish_tag           (publish_tag),
    .publish_dropped       (publish_dropped),
    .publish_overrun       (publish_overrun),
    .pass_release          (pass_release),
    .hold_request          (store_hold_request),
    .hold_frame            (hold_frame),
    .hold_grant            (hold_grant),
    .hold_deny             (hold_deny),
    .hold_buffer           (hold_buffer),
    .hold_release          (hold_release),
    .tile_request_valid    (tile_request_valid),
    .tile_request_ready    (tile_request_ready),
    .tile_request          (tile_request),
    .tile_row_valid        (tile_row_valid),
    .tile_row              (tile_row),
    .bus_select            (bus_select[WINDOW_STORE]),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_ready             (bus_ready[WINDOW_STORE]),
    .bus_read_data         (bus_read_data[WINDOW_STORE]),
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

  // Builder commands
  logic [1:0]       command_valid;
  logic [1:0]       command_ready;
  logic [1:0][7:0]  command_slot;
  logic [1:0][19:0] command_x;
  logic [1:0][19:0] command_y;
  logic [1:0][15:0] command_frame;
  logic [1:0]       builder_clock_request;

  builder_registers builder_registers (
    .clock          (clock),
    .reset_n        (reset_n),
    .bus_select     (bus_select[WINDOW_BUILDER]),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_ready      (bus_ready[WINDOW_BUILDER]),
    .bus_read_data  (bus_read_data[WINDOW_BUILDER]),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_slot   (command_slot),
    .command_x      (command_x),
    .command_y      (command_y),
    .command_frame  (command_frame),
    .builder_busy   (builder_clock_request)
  );

  // Geometry in use by a pass or a template build
  assign geometry_busy = (|pass_open) | (|builder_clock_request);

  // IMU front end, its ring read by the predictor
  logic        imu_record_valid;
  logic        imu_record_ready;
  record_t     imu_record;
  imu_sample_t ring_read_data;
  logic        ring_write;
  logic [7:0]  ring_write_index;
  logic [8:0]  ring_count;
  logic        ring_read_enable;
  logic [7:0]  ring_read_address;

  imu_front_end imu (
    .clock             (clock),
    .reset_n           (reset_n),
    .reset_request     (imu_reset_request),
    .timebase          (timebase),
    .bus_select        (bus_select[WINDOW_IMU]),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_ready         (bus_ready[WINDOW_IMU]),
    .bus_read_data     (bus_read_data[WINDOW_IMU]),
    .bus_error         (bus_error[WINDOW_IMU]),
    .spi_clock_pin     (imu_serial_clock),
    .spi_data_out      (imu_serial_out),
    .spi_chip_select_n (imu_chip_select_n),
    .spi_data_in       (imu_serial_in),
    .interrupt_pin     (imu_interrupt),
    .imu_record_valid  (imu_record_valid),
    .imu_record_ready  (imu_record_ready),
    .imu_record        (imu_record),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .ring_read_data    (ring_read_data),
    .ring_write        (ring_write),
    .ring_write_index  (ring_write_index),
    .ring_count        (ring_count)
  );

  // Result queue
  logic [ENGINES-1:0]                        record_valid;
  logic [ENGINES-1:0]                        record_ready;
  logic [ENGINES-1:0]                        record_camera;
  logic [ENGINES-1:0][7:0]                   record_rank;
  record_t [ENGINES-1:0]                     record;
  logic [ENGINES-1:0]                        record_beat_valid;
  logic [ENGINES-1:0]                        record_beat_first;
  logic [ENGINES-1:0][RECORD_BEAT_BITS-1:0]  record_beat_data;
  logic [ENGINES-1:0][1:0]                   record_taken_count;

  // Each engine's records cross the device as beats and are assembled beside the queue.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : record_receivers
    record_receiver #(
      .SLOTS  (SLOTS),
      .ENGINE (engine)
    ) receiver (
      .clock         (clock),
      .reset_n       (reset_n),
      .beat_valid    (record_beat_valid[engine]),
      .beat_first    (record_beat_first[engine]),
      .beat_data     (record_beat_data[engine]),
      .taken_count   (record_taken_count[engine]),
      .record_valid  (record_valid[engine]),
      .record_ready  (record_ready[engine]),
      .record_camera (record_camera[engine]),
      .record_rank   (record_rank[engine]),
      .record        (record[engine])
    );
  end
  logic [1:0]                  reserve_valid;
  logic [1:0]                  reserve_ready;
  logic [1:0][7:0]             reserve_count;
  record_t [1:0]               reserve_header;
  logic [1:0]                  reserve_dropped;
  logic [1:0]                  reply_reserve_valid;
  logic [1:0]                  reply_reserve_ready;
  logic [1:0]                  reply_valid;
  record_t [1:0]               reply;
  logic [1:0]                  builder_reply_valid;
  record_t [1:0]               builder_reply;

  // The builders sit far from the queue, so each reply is registered on its way. The queue
  // grants a builder no new reservation until it has written the reply, so the extra cycle
  // cannot let a reply overtake anything.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      reply_valid <= '0;
    else
      reply_valid <= builder_reply_valid;

  always_ff @(posedge clock)
    reply <= builder_reply;

  result_queue #(
    .ENGINES (ENGINES)
  ) queue (
    .clock               (clock),
    .reset_n             (reset_n),
    .bus_select          (bus_select[WINDOW_QUEUE]),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_write_data      (bus_write_data),
    .bus_ready           (bus_ready[WINDOW_QUEUE]),
    .bus_read_data       (bus_read_data[WINDOW_QUEUE]),
    .bus_error           (bus_error[WINDOW_QUEUE]),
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

  // Sticky error events of global control, bits 15:8 of its error flags
  assign error_events = {reserve_valid & reserve_ready & reserve_dropped,
                         publish_valid & publish_overrun,
                         pyramid_overrun,
                         pixel_frame_abort};

  // Tracking control, template builders and engines of each camera
  logic [ENGINES-1:0]                        engine_clock;
  logic [ENGINES-1:0]                        engine_link_busy;
  logic                                      trace_enable;
  logic [ENGINES-1:0]                        trace_beat_valid;
  logic [ENGINES-1:0]                        trace_beat_first;
  logic [ENGINES-1:0][TRACE_BEAT_BITS-1:0]   trace_beat_data;
  logic [ENGINES-1:0]                        trace_dropped;
  logic [ENGINES-1:0]        engine_clock_enable;
  logic [ENGINES-1:0]        engine_clock_request;
  logic [ENGINES-1:0]        pass_count_valid;
  logic [7:0]                pass_count [ENGINES];
  logic [ENGINES-1:0]        pass_done;
  logic [SLOTS-1:0]          slot_live_engine [ENGINES];
  logic [ENGINES-1:0]        prediction_request_valid;
  logic [ENGINES-1:0]        prediction_request_ready;
  logic [7:0]                prediction_request_slot [ENGINES];
  logic signed [19:0]        prediction_request_x [ENGINES];
  logic signed [19:0]        prediction_request_y [ENGINES];
  logic [ENGINES-1:0]        prediction_response_valid;

  logic [1:0]                pass_start;
  logic [1:0]                pass_buffer;
  logic [SLOTS-1:0]          pass_valid_mask [ENGINES];
  logic [1:0]                pass_prediction_mode [2];
  logic [15:0]               pass_conv_threshold [2];
  logic [17:0]               pass_resid_threshold [2];
  logic [3:0]                pass_diverge_limit [2];
  logic [1:0]                pass_go;
  logic [7:0]                pass_rank_base [ENGINES];
  logic [1:0]                prediction_response_missing;
  logic signed [19:0]        prediction_response_x [2];
  logic signed [19:0]        prediction_response_y [2];
  logic [1:0]                gyro_frame_start;
  logic                      gyro_frame_select;
  logic [1:0]                gyro_frame_has_origin;
  logic [31:0]               gyro_frame_from [2];
  logic [31:0]               gyro_frame_to [2];
  gyro_params_t              gyro_frame_params [2];
  logic [1:0]                gyro_upstream_has_origin;
  logic [31:0]               gyro_upstream_from [2];
  logic [31:0]               gyro_upstream_to [2];
  gyro_params_t              gyro_upstream_params [2];
  logic [1:0]                gyro_request_valid;
  logic [1:0]                gyro_request_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                gyro_request_slot [2];
  logic [1:0]                gyro_frame_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0]        gyro_request_x [2];
  logic signed [19:0]        gyro_request_y [2];
  logic [1:0]                gyro_response_valid;
  logic                      gyro_response_missing;
  logic signed [19:0]        gyro_response_x;
  logic signed [19:0]        gyro_response_y;
  logic [7:0]                slot_live_query [2];
  logic [1:0]                slot_live;
  logic [5:0]                pass_det_log2_threshold [2];
  logic [15:0]               pass_eig_threshold [2];
  logic [1:0]                builder_clock;
  logic [1:0]                builder_clock_enable;

  logic                      template_write_valid [2];
  logic [7:0]                template_write_slot [2];
  logic [1:0]                template_write_level [2];
  logic [3:0]                template_write_row [2];
  logic [79:0]               template_write_pixels [2];
  logic                      inverse_write_valid [2];
  logic [7:0]                inverse_write_slot [2];
  logic [1:0]                inverse_write_level [2];
  inverse_t                  inverse_write [2];
  logic                      slot_ready_set [2];
  logic                      slot_ready_clear [2];
  logic [7:0]                slot_ready_slot [2];
  logic [19:0]               slot_ready_x [2];
  logic [19:0]               slot_ready_y [2];

  // Gyro prediction of both cameras
  //
  // Camera 1's latched set reaches the predictor through camera 0's tracking control, so the
  // sets of index 0 are those of the camera that the predictor selects.
  assign gyro_upstream_has_origin = {1'b0, gyro_frame_has_origin[1]};
  assign gyro_upstream_from[0]    = gyro_frame_from[1];
  assign gyro_upstream_to[0]      = gyro_frame_to[1];
  assign gyro_upstream_params[0]  = gyro_frame_params[1];
  assign gyro_upstream_from[1]    = '0;
  assign gyro_upstream_to[1]      = '0;
  assign gyro_upstream_params[1]  = '0;

  imu_predictor predictor (
    .clock            (clock),
    .reset_n          (reset_n),
    .ring_read_enable (ring_read_enable),
    .ring_read_address(ring_read_address),
    .ring_read_data   (ring_read_data),
    .ring_write       (ring_write),
    .ring_write_index (ring_write_index),
    .ring_count       (ring_count),
    .frame_start      (gyro_frame_start),
    .frame_select     (gyro_frame_select),
    .frame_has_origin (gyro_frame_has_origin[0]),
    .frame_from       (gyro_frame_from[0]),
    .frame_to         (gyro_frame_to[0]),
    .frame_params     (gyro_frame_params[0]),
    .frame_ready      (gyro_frame_ready),
    .request_valid    (gyro_request_valid),
    .request_ready    (gyro_request_ready),
    .request_x        (gyro_request_x),
    .request_y        (gyro_request_y),
    .response_valid   (gyro_response_valid),
    .response_missing (gyro_response_missing),
    .response_x       (gyro_response_x),
    .response_y       (gyro_response_y)
  );

  for (genvar camera = 0; camera < 2; camera++) begin : tracking
    logic [SLOTS-1:0] valid_mask [2];
    logic [7:0]       count [2];
    logic [7:0]       rank_base [2];
    logic [SLOTS-1:0] live [2];
    logic [7:0]       request_slot [2];
    logic signed [19:0] request_x [2];
    logic signed [19:0] request_y [2];

    for (genvar half = 0; half < 2; half++) begin : halves
      assign pass_valid_mask[2*camera + half] = valid_mask[half];
      assign pass_rank_base[2*camera + half]  = rank_base[half];
      assign count[half]        = pass_count[2*camera + half];
      assign live[half]         = slot_live_engine[2*camera + half];
      assign request_slot[half] = prediction_request_slot[2*camera + half];
      assign request_x[half]    = prediction_request_x[2*camera + half];
      assign request_y[half]    = prediction_request_y[2*camera + half];
    end

    tracking_control #(
      .SLOTS  (SLOTS),
      .CAMERA (camera)
    ) control (
      .clock                       (clock),
      .reset_n                     (reset_n),
      .bus_select                  (bus_select[WINDOW_TRACKING + camera]),
      .bus_write                   (bus_write),
      .bus_address                 (bus_address),
      .bus_write_data              (bus_write_data),
      .bus_ready                   (bus_ready[WINDOW_TRACKING + camera]),
      .bus_read_data               (bus_read_data[WINDOW_TRACKING + camera]),
      .commit                      (commit),
      .generation                  (generation),
      .publish_valid               (publish_valid[camera]),
      .publish_buffer              (publish_buffer[camera]),
      .publish_tag                 (publish_tag[camera]),
      .publish_dropped             (publish_dropped[camera]),
      .publish_overrun             (publish_overrun[camera]),
      .pass_release                (pass_release[camera]),
      .pass_open                   (pass_open[camera]),
      .reserve_valid               (reserve_valid[camera]),
      .reserve_count               (reserve_count[camera]),
      .reserve_header              (reserve_header[camera]),
      .reserve_ready               (reserve_ready[camera]),
      .reserve_dropped             (reserve_dropped[camera]),
      .pass_start                  (pass_start[camera]),
      .pass_buffer                 (pass_buffer[camera]),
      .pass_valid_mask             (valid_mask),
      .pass_prediction_mode        (pass_prediction_mode[camera]),
      .pass_conv_threshold         (pass_conv_threshold[camera]),
      .pass_resid_threshold        (pass_resid_threshold[camera]),
      .pass_diverge_limit          (pass_diverge_limit[camera]),
      .pass_count_valid            (pass_count_valid[2*camera +: 2]),
      .pass_count                  (count),
      .pass_go                     (pass_go[camera]),
      .pass_rank_base              (rank_base),
      .pass_done                   (pass_done[2*camera +: 2]),
      .slot_live_engine            (live),
      .prediction_request_valid    (prediction_request_valid[2*camera +: 2]),
      .prediction_request_ready    (prediction_request_ready[2*camera +: 2]),
      .prediction_request_slot     (request_slot),
      .prediction_request_x        (request_x),
      .prediction_request_y        (request_y),
      .prediction_response_valid   (prediction_response_valid[2*camera +: 2]),
      .prediction_response_missing (prediction_response_missing[camera]),
      .prediction_response_x       (prediction_response_x[camera]),
      .prediction_response_y       (prediction_response_y[camera]),
      .gyro_frame_start            (gyro_frame_start[camera]),
      .gyro_frame_select           (gyro_frame_select),
      .gyro_upstream_has_origin    (gyro_upstream_has_origin[camera]),
      .gyro_upstream_from          (gyro_upstream_from[camera]),
      .gyro_upstream_to            (gyro_upstream_to[camera]),
      .gyro_upstream_params        (gyro_upstream_params[camera]),
      .gyro_frame_has_origin       (gyro_frame_has_origin[camera]),
      .gyro_frame_from             (gyro_frame_from[camera]),
      .gyro_frame_to               (gyro_frame_to[camera]),
      .gyro_frame_params           (gyro_frame_params[camera]),
      .gyro_request_valid          (gyro_request_valid[camera]),
      .gyro_request_ready          (gyro_request_ready[camera]),
      .gyro_request_slot           (gyro_request_slot[camera]),
      .gyro_request_x              (gyro_request_x[camera]),
      .gyro_request_y              (gyro_request_y[camera]),
      .gyro_response_valid         (gyro_response_valid[camera]),
      .gyro_response_missing       (gyro_response_missing),
      .gyro_response_x             (gyro_response_x),
      .gyro_response_y             (gyro_response_y),
      .slot_live_query             (slot_live_query[camera]),
      .slot_live                   (slot_live[camera]),
      .builder_det_log2_threshold  (pass_det_log2_threshold[camera]),
      .builder_eig_threshold       (pass_eig_threshold[camera])
    );

    // Builder view of the held frame's pass
    //
    // Tracking control latches a new set at every publish, flagged ones included, and it may start
    // a pass some hundred cycles after the store publishes. The builder must see the thresholds
    // and live set of the pass of the frame it holds, so we keep the thresholds of the last pass
    // start and keep its hold request from the store from an unflagged publish until that
    // frame's pass has started.
    logic        pass_synchronized;
    logic        frame_published;
    logic [5:0]  det_log2_threshold;
    logic [15:0] eig_threshold;

    assign frame_published = publish_valid[camera] & ~publish_dropped[camera] &
                             ~publish_overrun[camera];

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) begin
        pass_synchronized  <= 1'b1;
        det_log2_threshold <= '0;
        eig_threshold      <= '0;
      end else begin
        if (pass_start[camera]) begin
          pass_synchronized  <= 1'b1;
          det_log2_threshold <= pass_det_log2_threshold[camera];
          eig_threshold      <= pass_eig_threshold[camera];
        end
        if (frame_published)
          pass_synchronized <= 1'b0;
      end

    assign store_hold_request[camera] = hold_request[camera] & pass_synchronized & ~frame_published;

    // Template builder
    vio_clock_gate builder_gate (
      .clock_in    (clock),
      .enable      (builder_clock_request[camera]),
      .test_enable (1'b0),
      .clock_out   (builder_clock[camera]),
      .enable_out  (builder_clock_enable[camera])
    );

    template_builder #(
      .CAMERA (1'(camera))
    ) builder (
      .clock                 (builder_clock[camera]),
      .clock_enable          (builder_clock_enable[camera]),
      .reset_n               (reset_n),
      .clock_request         (builder_clock_request[camera]),
      .command_valid         (command_valid[camera]),
      .command_ready         (command_ready[camera]),
      .command_slot          (command_slot[camera]),
      .command_x             (command_x[camera]),
      .command_y             (command_y[camera]),
      .command_frame         (command_frame[camera]),
      .det_log2_threshold    (det_log2_threshold),
      .eig_threshold         (eig_threshold),
      .reply_reserve_valid   (reply_reserve_valid[camera]),
      .reply_reserve_ready   (reply_reserve_ready[camera]),
      .reply_valid           (builder_reply_valid[camera]),
      .reply                 (builder_reply[camera]),
      .hold_request          (hold_request[camera]),
      .hold_frame            (hold_frame[camera]),
      .hold_grant            (hold_grant[camera]),
      .hold_deny             (hold_deny[camera]),
      .hold_buffer           (hold_buffer[camera]),
      .hold_release          (hold_release[camera]),
      .slot_live_query       (slot_live_query[camera]),
      .slot_live             (slot_live[camera]),
      .tile_request_valid    (unit_tile_request_valid[ENGINES + camera]),
      .tile_request_ready    (unit_tile_request_ready[ENGINES + camera]),
      .tile_request          (unit_tile_request[ENGINES + camera]),
      .tile_row_valid        (tile_row_valid[ENGINES + camera]),
      .tile_row              (tile_row[ENGINES + camera]),
      .template_write_valid  (template_write_valid[camera]),
      .template_write_slot   (template_write_slot[camera]),
      .template_write_level  (template_write_level[camera]),
      .template_write_row    (template_write_row[camera]),
      .template_write_pixels (template_write_pixels[camera]),
      .inverse_write_valid   (inverse_write_valid[camera]),
      .inverse_write_slot    (inverse_write_slot[camera]),
      .inverse_write_level   (inverse_write_level[camera]),
      .inverse_write         (inverse_write[camera]),
      .slot_ready_set        (slot_ready_set[camera]),
      .slot_ready_clear      (slot_ready_clear[camera]),
      .slot_ready_slot       (slot_ready_slot[camera]),
      .slot_ready_x          (slot_ready_x[camera]),
      .slot_ready_y          (slot_ready_y[camera])
    );
  end

  // Engines, two per camera, slot / SLOTS picks the engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    localparam int CAMERA = engine / 2;

    // Clock request
    //
    // The engine's clock runs from pass_start until the cycle after its pass_done, so the pulse
    // is cleared before the clock stops, while the camera's builder runs, so every template,
    // inverse and ready-bit write is seen, and until its link buffers have drained.
    logic pass_active;

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n)
        pass_active <= 1'b0;
      else if (pass_start[CAMERA])
        pass_active <= 1'b1;
      else if (pass_done[engine])
        pass_active <= 1'b0;

    assign engine_clock_request[engine] = pass_start[CAMERA] | pass_active |
                                          builder_clock_request[CAMERA] | engine_link_busy[engine];

    vio_clock_gate engine_gate (
      .clock_in    (clock),
      .enable      (engine_clock_request[engine]),
      .test_enable (1'b0),
      .clock_out   (engine_clock[engine]),
      .enable_out  (engine_clock_enable[engine])
    );

    tracking_engine #(
      .SLOTS  (SLOTS),
      .ENGINE (engine)
    ) engine_unit (
      .clock                       (engine_clock[engine]),
      .clock_enable                (engine_clock_enable[engine]),
      .reset_n                     (reset_n),
      .width                       (width),
      .height                      (height),
      .pass_start                  (pass_start[CAMERA]),
      .pass_buffer                 (pass_buffer[CAMERA]),
      .pass_valid_mask             (pass_valid_mask[engine]),
      .pass_prediction_mode        (pass_prediction_mode[CAMERA]),
      .pass_conv_threshold         (pass_conv_threshold[CAMERA]),
      .pass_resid_threshold        (pass_resid_threshold[CAMERA]),
      .pass_diverge_limit          (pass_diverge_limit[CAMERA]),
      .pass_count_valid            (pass_count_valid[engine]),
      .pass_count                  (pass_count[engine]),
      .pass_go                     (pass_go[CAMERA]),
      .pass_rank_base              (pass_rank_base[engine]),
      .pass_done                   (pass_done[engine]),
      .slot_live                   (slot_live_engine[engine]),
      .prediction_request_valid    (prediction_request_valid[engine]),
      .prediction_request_ready    (prediction_request_ready[engine]),
      .prediction_request_slot     (prediction_request_slot[engine]),
      .prediction_request_x        (prediction_request_x[engine]),
      .prediction_request_y        (prediction_request_y[engine]),
      .prediction_response_valid   (prediction_response_valid[engine]),
      .prediction_response_missing (prediction_response_missing[CAMERA]),
      .prediction_response_x       (prediction_response_x[CAMERA]),
      .prediction_response_y       (prediction_response_y[CAMERA]),
      .tile_request_valid          (unit_tile_request_valid[engine]),
      .tile_request_ready          (unit_tile_request_ready[engine]),
      .tile_request                (unit_tile_request[engine]),
      .tile_row_valid              (tile_row_valid[engine]),
      .tile_row                    (tile_row[engine]),
      .template_write_valid        (template_write_valid[CAMERA]),
      .template_write_slot         (template_write_slot[CAMERA]),
      .template_write_level        (template_write_level[CAMERA]),
      .template_write_row          (template_write_row[CAMERA]),
      .template_write_pixels       (template_write_pixels[CAMERA]),
      .inverse_write_valid         (inverse_write_valid[CAMERA]),
      .inverse_write_slot          (inverse_write_slot[CAMERA]),
      .inverse_write_level         (inverse_write_level[CAMERA]),
      .inverse_write               (inverse_write[CAMERA]),
      .slot_ready_set              (slot_ready_set[CAMERA]),
      .slot_ready_clear            (slot_ready_clear[CAMERA]),
      .slot_ready_slot             (slot_ready_slot[CAMERA]),
      .slot_ready_x                (slot_ready_x[CAMERA]),
      .slot_ready_y                (slot_ready_y[CAMERA]),
      .record_beat_valid           (record_beat_valid[engine]),
      .record_beat_first           (record_beat_first[engine]),
      .record_beat_data            (record_beat_data[engine]),
      .record_taken_count          (record_taken_count[engine]),
      .trace_enable                (trace_enable),
      .trace_beat_valid            (trace_beat_valid[engine]),
      .trace_beat_first            (trace_beat_first[engine]),
      .trace_beat_data             (trace_beat_data[engine]),
      .trace_dropped               (trace_dropped[engine]),
      .link_busy                   (engine_link_busy[engine])
    );
  end

  // Trace capture
  //
  // Its clock runs while it is armed or in its own reset, and for every access to its window.
  logic trace_clock;
  logic trace_clock_enable;
  logic trace_clock_request;

  vio_clock_gate trace_gate (
    .clock_in    (clock),
    .enable      (trace_clock_request | bus_select[WINDOW_TRACE] | trace_reset_request),
    .test_enable (1'b0),
    .clock_out   (trace_clock),
    .enable_out  (trace_clock_enable)
  );

  trace_capture trace_unit (
    .clock             (trace_clock),
    .clock_enable      (trace_clock_enable),
    .reset_n           (reset_n),
    .reset_request     (trace_reset_request),
    .clock_request     (trace_clock_request),
    .bus_select        (bus_select[WINDOW_TRACE]),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_ready         (bus_ready[WINDOW_TRACE]),
    .bus_read_data     (bus_read_data[WINDOW_TRACE]),
    .bus_error         (bus_error[WINDOW_TRACE]),
    .trace_enable      (trace_enable),
    .trace_beat_valid  (trace_beat_valid),
    .trace_beat_first  (trace_beat_first),
    .trace_beat_data   (trace_beat_data),
    .trace_dropped     (trace_dropped)
  );

endmodule
