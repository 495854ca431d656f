// Two capture channels on one core clock, as on the chip
module capture_pair
  import vio_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic [9:0]   width,
  input  logic [9:0]   height,
  input  frame_tag_t   trigger_tag_0,
  input  frame_tag_t   trigger_tag_1,

  input  logic [1:0]   pixel_clock,
  input  logic [1:0]   pixel_reset_n,
  input  logic [19:0]  sensor_data,
  input  logic [1:0]   sensor_line_valid,
  input  logic [1:0]   sensor_frame_valid,
  input  logic [1:0]   camera_enable,
  input  logic [1:0]   channel_reset_request,
  input  logic [1:0]   pixel_reset_request,

  input  logic [1:0]   bus_select,
  input  logic         bus_write,
  input  logic [11:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic [1:0]   bus_ready,
  output logic [63:0]  bus_read_data,

  output logic [1:0]   pixel_valid,
  output pixel_beat_t  pixel_0,
  output pixel_beat_t  pixel_1,
  output logic [1:0]   frame_start,
  output frame_tag_t   frame_tag_0,
  output frame_tag_t   frame_tag_1,
  output logic [1:0]   frame_abort,

  input  logic [1:0]   i2c_scl_in,
  input  logic [1:0]   i2c_sda_in,
  output logic [1:0]   i2c_scl_drive_low,
  output logic [1:0]   i2c_sda_drive_low
);

  // Each channel gets its own trigger tag so the test can change it in that
  // sensor's blanking while the other sensor's clock drifts away.
  pixel_beat_t pixel [2];
  frame_tag_t  tag [2];
  frame_tag_t  trigger [2];

  assign trigger[0] = trigger_tag_0;
  assign trigger[1] = trigger_tag_1;

  for (genvar c = 0; c < 2; c++) begin : channel
    sensor_capture capture (
      .clock                 (clock),
      .reset_n               (reset_n),
      .pixel_clock           (pixel_clock[c]),
      .pixel_reset_n         (pixel_reset_n[c]),
      .sensor_data           (sensor_data[10*c +: 10]),
      .sensor_line_valid     (sensor_line_valid[c]),
      .sensor_frame_valid    (sensor_frame_valid[c]),
      .width                 (width),
      .height                (height),
      .camera_enable         (camera_enable[c]),
      .trigger_tag           (trigger[c]),
      .channel_reset_request (channel_reset_request[c]),
      .pixel_reset_request   (pixel_reset_request[c]),
      .bus_select            (bus_select[c]),
      .bus_write             (bus_write),
      .bus_address           (bus_address),
      .bus_write_data        (bus_write_data),
      .bus_ready             (bus_ready[c]),
      .bus_read_data         (bus_read_data[32*c +: 32]),
      .pixel_valid           (pixel_valid[c]),
      .pixel                 (pixel[c]),
      .frame_start           (frame_start[c]),
      .frame_tag             (tag[c]),
      .frame_abort           (frame_abort[c]),
      .i2c_scl_in            (i2c_scl_in[c]),
      .i2c_sda_in            (i2c_sda_in[c]),
      .i2c_scl_drive_low     (i2c_scl_drive_low[c]),
      .i2c_sda_drive_low     (i2c_sda_drive_low[c])
    );
  end

  assign pixel_0     = pixel[0];
  assign pixel_1     = pixel[1];
  assign frame_tag_0 = tag[0];
  assign frame_tag_1 = tag[1];

endmodule
