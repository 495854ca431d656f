// Capture channel of one camera. The pixel-clock front end passes the sensor's pixels
// through an asynchronous FIFO to the core-side pipeline, which checks the geometry,
// corrects column FPN and rounds to 8 bits for the pyramid builder. The channel also
// holds the flat-field sums, the sensor's I2C master and the register window, and a
// channel reset request resets its pixel-clock side, pipeline and I2C master only. A
// pixel reset request resets the pixel-clock side alone, and the pipeline aborts its frame.
// A frame that either reset cuts before its first pixel has left the pipeline is announced
// here as a start and an abort.
module sensor_capture
  import vio_pkg::*;
#(
  parameter int I2C_DIVIDE = 125
) (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         pixel_clock,
  input  logic         pixel_reset_n,
  input  logic [9:0]   sensor_data,
  input  logic         sensor_line_valid,
  input  logic         sensor_frame_valid,

  input  logic [9:0]   width,
  input  logic [9:0]   height,
  input  logic         camera_enable,
  input  frame_tag_t   trigger_tag,
  input  logic         channel_reset_request,
  input  logic         pixel_reset_request,

  input  logic         bus_select,
  input  logic         bus_write,
  input  logic [11:0]  bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bus_ready,
  output logic [31:0]  bus_read_data,

  output logic         pixel_valid,
  output pixel_beat_t  pixel,
  output logic         frame_start,
  output frame_tag_t   frame_tag,
  output logic         frame_abort,

  input  logic         i2c_scl_in,
  input  logic         i2c_sda_in,
  output logic         i2c_scl_drive_low,
  output logic         i2c_sda_drive_low
);

  // Channel reset
  //
  // A request pulse is stretched to 16 cycles so that the pixel-clock reset is
  // asserted long enough for its synchronizer even from a one-cycle strobe.
  logic [3:0] reset_count;
  logic       channel_hold;
  logic [1:0] hold_delay;
  logic       channel_resetting;
  logic       channel_reset_n;
  logic       pixel_channel_reset_n;
  logic       i2c_reset_n;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      reset_count  <= '0;
      channel_hold <= 1'b0;
      hold_delay   <= '0;
    end else begin
      hold_delay   <= {hold_delay[0], channel_hold};
      if (channel_reset_request)
        reset_count <= 4'd15;
      else if (reset_count != 4'd0)
        reset_count <= reset_count - 4'd1;
      channel_hold <= channel_reset_request | (reset_count > 4'd1);
    end

  // Covers the two release edges of the core-side synchronizer
  assign channel_resetting = channel_hold | (|hold_delay);

  vio_reset_sync core_reset_sync (
    .clock       (clock),
    .reset_in_n  (reset_n & ~channel_hold),
    .reset_out_n (channel_reset_n)
  );

  vio_reset_sync pixel_reset_sync (
    .clock       (pixel_clock),
    .reset_in_n  (pixel_reset_n & ~channel_hold & ~pixel_reset_request),
    .reset_out_n (pixel_channel_reset_n)
  );

  // Pixel-clock side and crossing
  logic        front_valid;
  logic        front_ready;
  logic [12:0] front_beat;
  logic        core_valid;
  logic        core_ready;
  logic [12:0] core_beat;

  capture_front front (
    .pixel_clock        (pixel_clock),
    .reset_n            (pixel_channel_reset_n),
    .sensor_data        (sensor_data),
    .sensor_line_valid  (sensor_line_valid),
    .sensor_frame_valid (sensor_frame_valid),
    .beat_valid         (front_valid),
    .beat_ready         (front_ready),
    .beat               (front_beat)
  );

  vio_async_fifo #(
    .BITS       (13),
    .DEPTH_LOG2 (4)
  ) crossing (
    .write_clock   (pixel_clock),
    .write_reset_n (pixel_channel_reset_n),
    .write_valid   (front_valid),
    .write_ready   (front_ready),
    .write_data    (front_beat),
    .read_clock    (clock),
    .read_reset_n  (channel_reset_n),
    .read_valid    (core_valid),
    .read_ready    (core_ready),
    .read_data     (core_beat)
  );

  // Core-side pipeline
  logic        pipeline_start;
  frame_tag_t  pipeline_tag;
  logic        pipeline_abort;
  logic        sensor_start;
  logic        sensor_end;
  logic        sensor_cut;
  logic [15:0] timeout;
  logic        in_frame;
  logic        frame_done;
  logic [2:0]  abort_cause;
  logic        flat_arm;
  logic [3:0]  flat_rows_log2;
  logic [1:0]  flat_state;
  logic        flat_error;
  logic        host_start;
  logic        host_write;
  logic        host_flat;
  logic [9:0]  host_address;
  logic [10:0] host_write_data;
  logic        host_done;
  logic [17:0] host_read_data;
  logic        table_write_refused;

  // The enable comes from global control across the device, so it is registered here
  // first, and the channel sees an enable change one cycle later.
  logic enable;

  always_ff @(posedge clock or negedge channel_reset_n)
    if (!channel_reset_n)
      enable <= 1'b0;
    else
      enable <= camera_enable;

  // The crossing empties on both sides at once when the pixel side is reset, so the
  // pipeline is told to end the frame in progress instead of waiting for TIMEOUT.
  capture_pipeline pipeline (
    .clock               (clock),
    .reset_n             (channel_reset_n),
    .flush               (pixel_reset_request),
    .beat_valid          (core_valid),
    .beat_ready          (core_ready),
    .beat                (core_beat),
    .width               (width),
    .height              (height),
    .enable              (enable),
    .timeout             (timeout),
    .trigger_tag         (trigger_tag),
    .pixel_valid         (pixel_valid),
    .pixel               (pixel),
    .frame_start         (pipeline_start),
    .frame_tag           (pipeline_tag),
    .frame_abort         (pipeline_abort),
    .in_frame            (in_frame),
    .frame_done          (frame_done),
    .abort_cause         (abort_cause),
    .sensor_start        (sensor_start),
    .sensor_end          (sensor_end),
    .sensor_cut          (sensor_cut),
    .flat_arm            (flat_arm),
    .flat_rows_log2      (flat_rows_log2),
    .flat_state          (flat_state),
    .flat_error          (flat_error),
    .host_start          (host_start),
    .host_write          (host_write),
    .host_flat           (host_flat),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_done           (host_done),
    .host_read_data      (host_read_data),
    .table_write_refused (table_write_refused)
  );

  // A channel reset cuts the frame in progress, which is then aborted from here
  // because the pipeline itself is held in reset.
  logic frame_open;
  logic reset_abort;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      frame_open  <= 1'b0;
      reset_abort <= 1'b0;
    end else begin
      reset_abort <= frame_open & channel_hold;
      if (channel_hold | pipeline_abort | (pixel_valid & pixel.end_of_frame))
        frame_open <= 1'b0;
      else if (pipeline_start)
        frame_open <= 1'b1;
    end

  // Frames cut before their first pixel
  //
  // The sensor's frame counts as reached once its start beat has been taken outside a
  // flush, and no longer once its FRAME_VALID fall arrives, which a cut beat can carry as
  // well. A cut reported while the frame under way has not been reached means that a
  // reset took its start, and the builder has nothing to abort. The frame is then
  // announced with the latest trigger's tag, like a frame whose first pixel starts it.
  // This state sits outside the channel reset, which is what cuts such frames.
  logic       frame_reached;
  logic       cut_start;
  logic       cut_abort;
  frame_tag_t cut_tag;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      frame_reached <= 1'b0;
      cut_start     <= 1'b0;
      cut_abort     <= 1'b0;
      cut_tag       <= '0;
    end else begin
      cut_start <= sensor_cut & ~frame_reached & enable;
      cut_abort <= cut_start;
      if (sensor_cut)
        cut_tag <= trigger_tag;
      if (sensor_end)
        frame_reached <= 1'b0;
      else if (sensor_start | sensor_cut)
        frame_reached <= 1'b1;
    end

  assign frame_start = pipeline_start | cut_start;
  assign frame_tag   = cut_start ? cut_tag : pipeline_tag;
  assign frame_abort = pipeline_abort | reset_abort | cut_abort;

  // I2C master on the divided clock
  //
  // The divided clock comes from core through the divider cell, so command and
  // status cross between related clocks and need no synchronizer. The command
  // fields stay stable from the toggle until done_toggle follows it.
  logic        i2c_clock;
  logic        i2c_enable;
  logic [1:0]  i2c_lines;
  logic        command_toggle;
  logic [11:0] command;
  logic        done_toggle;
  logic [7:0]  received_data;
  logic        acknowledge_missing;
  logic        bus_held;
  logic        i2c_busy;

  vio_clock_divider #(
    .DIVIDE (I2C_DIVIDE)
  ) i2c_divider (
    .clock_in   (clock),
    .reset_n    (reset_n),
    .clock_out  (i2c_clock),
    .enable_out (i2c_enable)
  );

  vio_reset_sync i2c_reset_sync (
    .clock       (i2c_clock),
    .reset_in_n  (reset_n & ~channel_hold),
    .reset_out_n (i2c_reset_n)
  );

  // The master leaves reset on its own divided clock, up to three divided periods after
  // the channel, so its registers wait for this flag as well.
  logic i2c_out_of_reset;
  logic i2c_running;
  logic i2c_resetting;

  always_ff @(posedge i2c_clock or negedge i2c_reset_n)
    if (!i2c_reset_n)
      i2c_out_of_reset <= 1'b0;
    else
      i2c_out_of_reset <= 1'b1;

  vio_sync_cell #(
    .BITS (1)
  ) i2c_state_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (i2c_out_of_reset),
    .q       (i2c_running)
  );

  assign i2c_resetting = channel_resetting | ~i2c_running;

  vio_sync_cell #(
    .BITS (2)
  ) i2c_line_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       ({i2c_scl_in, i2c_sda_in}),
    .q       (i2c_lines)
  );

  capture_i2c i2c (
    .clock               (i2c_clock),
    .clock_enable        (i2c_enable),
    .reset_n             (i2c_reset_n),
    .command_toggle      (command_toggle),
    .command_start       (command[8]),
    .command_stop        (command[9]),
    .command_read        (command[10]),
    .command_nack        (command[11]),
    .command_data        (command[7:0]),
    .done_toggle         (done_toggle),
    .received_data       (received_data),
    .acknowledge_missing (acknowledge_missing),
    .bus_held            (bus_held),
    .scl_in              (i2c_lines[1]),
    .sda_in              (i2c_lines[0]),
    .scl_drive_low       (i2c_scl_drive_low),
    .sda_drive_low       (i2c_sda_drive_low)
  );

  assign i2c_busy = command_toggle != done_toggle;

  // Register window
  //
  // Accesses to the pipeline, its tables and the I2C master wait while the
  // channel is in reset. STATUS, TIMEOUT and FRAMES always answer.
  localparam logic [11:0] REGISTER_STATUS     = 12'h000;
  localparam logic [11:0] REGISTER_TIMEOUT    = 12'h001;
  localparam logic [11:0] REGISTER_FRAMES     = 12'h002;
  localparam logic [11:0] REGISTER_FLAT       = 12'h003;
  localparam logic [11:0] REGISTER_I2C        = 12'h004;
  localparam logic [11:0] REGISTER_I2C_STATUS = 12'h005;

  logic        access_active;
  logic        access_memory;
  logic        access_waits;
  logic        memory_started;
  logic [15:0] frames_done;
  logic [15:0] frames_aborted;
  logic        command_refused;
  logic [31:0] register_data;

  logic        access_i2c;

  assign access_memory = bus_address[11] ^ bus_address[10];
  assign access_i2c    = (bus_address == REGISTER_I2C) | (bus_address == REGISTER_I2C_STATUS);
  assign access_waits  = (access_i2c ? i2c_resetting : channel_resetting) &
                         (bus_address != REGISTER_STATUS) &
                         (bus_address != REGISTER_TIMEOUT) &
                         (bus_address != REGISTER_FRAMES);

  always_comb begin
    register_data = '0;
    unique case (bus_address)
      REGISTER_STATUS:
        register_data = {19'd0, i2c_busy, 1'b0, flat_error, flat_state, 1'b0,
                         abort_cause, table_write_refused, channel_resetting,
                         enable, in_frame};
      REGISTER_TIMEOUT:    register_data = {16'd0, timeout};
      REGISTER_FRAMES:     register_data = {frames_aborted, frames_done};
      REGISTER_FLAT:       register_data = {21'd0, flat_error, flat_state, 4'd0, flat_rows_log2};
      REGISTER_I2C:        register_data = {20'd0, command};
      REGISTER_I2C_STATUS: register_data = {20'd0, bus_held, command_refused, acknowledge_missing,
                                            i2c_busy, received_data};
      default: ;
    endcase
  end

  assign host_write      = bus_write;
  assign host_flat       = bus_address[11];
  assign host_address    = bus_address[9:0];
  assign host_write_data = bus_write_data[10:0];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      access_active   <= 1'b0;
      memory_started  <= 1'b0;
      bus_ready       <= 1'b0;
      bus_read_data   <= '0;
      host_start      <= 1'b0;
      timeout         <= 16'd4096;
      flat_arm        <= 1'b0;
      flat_rows_log2  <= '0;
      command_toggle  <= 1'b0;
      command         <= '0;
      command_refused <= 1'b0;
      frames_done     <= '0;
      frames_aborted  <= '0;
    end else begin
      bus_ready  <= 1'b0;
      host_start <= 1'b0;
      flat_arm   <= 1'b0;

      if (frame_done)
        frames_done <= frames_done + 16'd1;
      if (frame_abort)
        frames_aborted <= frames_aborted + 16'd1;

      // One access at a time, answered one cycle or more after the strobe
      if (bus_select & ~access_active & ~bus_ready & ~access_waits) begin
        if (access_memory) begin
          if (!memory_started) begin
            host_start     <= 1'b1;
            memory_started <= 1'b1;
          end else if (host_done) begin
            memory_started <= 1'b0;
            access_active  <= 1'b1;
            bus_ready      <= 1'b1;
            bus_read_data  <= bus_write ? 32'd0 :
                              {{14{host_read_data[17] & ~bus_address[11]}}, host_read_data};
          end
        end else begin
          access_active <= 1'b1;
          bus_ready     <= 1'b1;
          bus_read_data <= bus_write ? 32'd0 : register_data;

          if (bus_write) begin
            unique case (bus_address)
              REGISTER_TIMEOUT: timeout <= bus_write_data[15:0];
              REGISTER_FLAT: begin
                flat_rows_log2 <= bus_write_data[3:0];
                flat_arm       <= bus_write_data[8];
              end
              REGISTER_I2C:
                if (i2c_busy) begin
                  command_refused <= 1'b1;
                end else begin
                  command        <= bus_write_data[11:0];
                  command_toggle <= ~command_toggle;
                end
              REGISTER_I2C_STATUS: command_refused <= 1'b0;
              default: ;
            endcase
          end
        end
      end else begin
        access_active <= 1'b0;
      end

      // A table access cut by a channel reset starts again after it. The command
      // toggle follows the I2C master into reset, or the master would run the
      // last command again when it comes out.
      if (channel_resetting)
        memory_started <= 1'b0;
      if (i2c_resetting)
        command_toggle <= 1'b0;
    end

endmodule
