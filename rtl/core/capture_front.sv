// Pixel-clock front end of one camera channel. It follows FRAME_VALID and LINE_VALID
// and writes every active pixel into the crossing FIFO, one pixel late so that the
// last pixel of a line can carry its end-of-line mark. Every fall of FRAME_VALID, any
// pixel the FIFO could not take and a frame found in progress on leaving reset are sent
// as control beats behind the pixels.
module capture_front (
  input  logic        pixel_clock,
  input  logic        reset_n,

  input  logic [9:0]  sensor_data,
  input  logic        sensor_line_valid,
  input  logic        sensor_frame_valid,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [12:0] beat
);

  // Beat layout: control, start of frame, end of line, data.
  // A control beat has data bit 0 for frame end, bit 1 for lost pixels and bit 2 for a
  // frame cut by the reset.

  logic       started;
  logic       frame_valid_last;
  logic       line_valid_last;
  logic       in_frame;
  logic       first_pending;

  logic       held_valid;
  logic       held_start;
  logic [9:0] held_data;

  logic       end_pending;
  logic       lost_pending;
  logic       cut_pending;

  logic       active;
  logic       line_end;
  logic       frame_rise;
  logic       frame_end;

  assign active     = sensor_frame_valid & sensor_line_valid;
  assign line_end   = line_valid_last & ~sensor_line_valid;
  assign frame_rise = sensor_frame_valid & ~frame_valid_last;
  assign frame_end  = frame_valid_last & ~sensor_frame_valid;

  // Beat selection
  //
  // A held pixel goes out when the next pixel or the line end arrives. When no
  // pixel is due, a pending control beat takes the slot. Control beats wait for the
  // FIFO, which is not ready for a few edges after a reset, because the core side
  // must see every frame end and every cut.
  logic        pixel_due;
  logic        send_control;
  logic [12:0] next_beat;

  assign pixel_due    = held_valid & (active | line_end | frame_end);
  assign send_control = ~pixel_due & ~held_valid & beat_ready &
                        (end_pending | lost_pending | cut_pending);

  always_comb begin
    next_beat = '0;
    if (pixel_due)
      next_beat = {1'b0, held_start, ~active, held_data};
    else if (send_control)
      next_beat = {1'b1, 2'b00, 7'd0, cut_pending, lost_pending, end_pending};
  end

  // A beat the FIFO refuses is lost, which the core side learns from the next
  // control beat, so the front end never stalls the sensor.
  logic lost_now;

  assign lost_now = beat_valid & ~beat_ready;

  // FRAME_VALID counts as high out of reset, so a reset released in mid-frame
  // waits for the next rise instead of starting a frame on the remaining lines. The
  // first edge after the reset therefore sends a frame end when FRAME_VALID is low,
  // and a cut when it is high, since that frame can no longer be captured.
  always_ff @(posedge pixel_clock or negedge reset_n)
    if (!reset_n) begin
      started          <= 1'b0;
      frame_valid_last <= 1'b1;
      line_valid_last  <= 1'b0;
      in_frame         <= 1'b0;
      first_pending    <= 1'b0;
      held_valid       <= 1'b0;
      held_start       <= 1'b0;
      held_data        <= '0;
      end_pending      <= 1'b0;
      lost_pending     <= 1'b0;
      cut_pending      <= 1'b0;
      beat_valid       <= 1'b0;
      beat             <= '0;
    end else begin
      started          <= 1'b1;
      frame_valid_last <= sensor_frame_valid;
      line_valid_last  <= sensor_line_valid;

      // Frame and line tracking
      if (frame_rise)
        in_frame <= 1'b1;
      else if (frame_end)
        in_frame <= 1'b0;

      if (frame_rise)
        first_pending <= ~active;
      else if (active)
        first_pending <= 1'b0;

      // One-pixel hold
      if (active & (in_frame | frame_rise)) begin
        held_valid <= 1'b1;
        held_start <= first_pending | frame_rise;
        held_data  <= sensor_data;
      end else if (pixel_due) begin
        held_valid <= 1'b0;
      end

      // Control beats
      if (frame_end)
        end_pending <= 1'b1;
      else if (send_control & end_pending)
        end_pending <= 1'b0;

      if (lost_now)
        lost_pending <= 1'b1;
      else if (send_control & lost_pending)
        lost_pending <= 1'b0;

      if (~started & sensor_frame_valid)
        cut_pending <= 1'b1;
      else if (send_control & cut_pending)
        cut_pending <= 1'b0;

      // FIFO write register
      beat_valid <= pixel_due | send_control;
      beat       <= next_beat;
    end

endmodule
