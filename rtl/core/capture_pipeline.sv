// Core-side pixel path of one camera channel. Beats from the crossing FIFO are checked
// against the frame geometry, corrected by the column offset table and rounded to
// 8 bits, and the raw pixels of armed rows are added into the flat-field column sums.
// The last pixel of a frame is held back until the sensor's frame end arrives, so a
// frame with extra or missing lines, lost pixels or a stopped pixel clock ends in
// frame_abort instead of a frame end. A flush, given while the pixel-clock side is reset,
// aborts the frame in progress at once. The sensor's frame starts, ends and cuts are also
// reported in step with the output, for the channel to announce frames lost before their
// first pixel.
module capture_pipeline
  import vio_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,
  input  logic               flush,

  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [12:0]        beat,

  input  logic [9:0]         width,
  input  logic [9:0]         height,
  input  logic               enable,
  input  logic [15:0]        timeout,
  input  frame_tag_t         trigger_tag,

  output logic               pixel_valid,
  output pixel_beat_t        pixel,
  output logic               frame_start,
  output frame_tag_t         frame_tag,
  output logic               frame_abort,

  output logic               in_frame,
  output logic               frame_done,
  output logic [2:0]         abort_cause,

  output logic               sensor_start,
  output logic               sensor_end,
  output logic               sensor_cut,

  input  logic               flat_arm,
  input  logic [3:0]         flat_rows_log2,
  output logic [1:0]         flat_state,
  output logic               flat_error,

  input  logic               host_start,
  input  logic               host_write,
  input  logic               host_flat,
  input  logic [9:0]         host_address,
  input  logic [10:0]        host_write_data,
  output logic               host_done,
  output logic [17:0]        host_read_data,
  output logic               table_write_refused
);

  localparam logic [2:0] CAUSE_CLOCK_STOP  = 3'd1;
  localparam logic [2:0] CAUSE_LOST        = 3'd2;
  localparam logic [2:0] CAUSE_LINE_LENGTH = 3'd3;
  localparam logic [2:0] CAUSE_LINE_COUNT  = 3'd4;
  localparam logic [2:0] CAUSE_RESTART     = 3'd5;
  localparam logic [2:0] CAUSE_DISABLED    = 3'd6;
  localparam logic [2:0] CAUSE_PIXEL_RESET = 3'd7;

  localparam logic [1:0] FLAT_IDLE    = 2'd0;
  localparam logic [1:0] FLAT_ARMED   = 2'd1;
  localparam logic [1:0] FLAT_RUNNING = 2'd2;
  localparam logic [1:0] FLAT_DONE    = 2'd3;

  localparam logic [1:0] ITEM_NONE  = 2'd0;
  localparam logic [1:0] ITEM_PIXEL = 2'd1;
  localparam logic [1:0] ITEM_END   = 2'd2;
  localparam logic [1:0] ITEM_ABORT = 2'd3;

  assign beat_ready = 1'b1;

  // Beat register, keeps the FIFO macro output off the frame checks
  logic        beat_taken;
  logic [12:0] beat_word;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      beat_taken <= 1'b0;
      beat_word  <= '0;
    end else begin
      beat_taken <= beat_valid;
      beat_word  <= beat;
    end

  // Beat fields
  logic       beat_pixel;
  logic       beat_control;
  logic       beat_start;
  logic       beat_line_end;
  logic [9:0] beat_data;

  assign beat_pixel    = beat_taken & ~beat_word[12];
  assign beat_control  = beat_taken & beat_word[12];
  assign beat_start    = beat_word[11];
  assign beat_line_end = beat_word[10];
  assign beat_data     = beat_word[9:0];

  // Geometry state
  logic [9:0]  column;
  logic [9:0]  line;
  logic        waiting_end;
  logic [15:0] idle_count;

  logic        start_accepted;
  logic        frame_pixel;
  logic [9:0]  pixel_column;
  logic [9:0]  pixel_line;
  logic        pixel_last;

  assign start_accepted = beat_pixel & beat_start & ~in_frame & enable & ~flush;
  assign frame_pixel    = start_accepted | (beat_pixel & ~beat_start & in_frame);
  assign pixel_column   = start_accepted ? 10'd0 : column;
  assign pixel_line     = start_accepted ? 10'd0 : line;
  assign pixel_last     = beat_line_end & (pixel_line == height - 10'd1);

  // Frame checks, one outcome per cycle
  logic       abort_now;
  logic [2:0] abort_reason;
  logic       end_now;
  logic       pixel_now;

  always_comb begin
    abort_now    = 1'b0;
    abort_reason = '0;
    end_now      = 1'b0;
    pixel_now    = 1'b0;

    if (in_frame & flush) begin
      abort_now    = 1'b1;
      abort_reason = CAUSE_PIXEL_RESET;
    end else if (in_frame & ~enable) begin
      abort_now    = 1'b1;
      abort_reason = CAUSE_DISABLED;
    end else if (in_frame & beat_pixel & beat_start) begin
      abort_now    = 1'b1;
      abort_reason = CAUSE_RESTART;
    end else if (frame_pixel & waiting_end) begin
      abort_now    = 1'b1;
      abort_reason = CAUSE_LINE_COUNT;
    end else if (frame_pixel & ((pixel_column >= width) |
                                (beat_line_end & (pixel_column != width - 10'd1)))) begin
      abort_now    = 1'b1;
      abort_reason = CAUSE_LINE_LENGTH;
    end else if (frame_pixel) begin
      pixel_now    = 1'b1;
    end else if (in_frame & beat_control & beat_word[1]) begin
      abort_now    = 1'b1;
      abort_reason = CAUSE_LOST;
    end else if (in_frame & beat_control & beat_word[0]) begin
      end_now      = waiting_end;
      abort_now    = ~waiting_end;
      abort_reason = CAUSE_LINE_COUNT;
    end else if (in_frame & (idle_count >= timeout)) begin
      abort_now    = 1'b1;
      abort_reason = CAUSE_CLOCK_STOP;
    end
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      in_frame    <= 1'b0;
      column      <= '0;
      line        <= '0;
      waiting_end <= 1'b0;
      idle_count  <= '0;
      frame_tag   <= '0;
      abort_cause <= '0;
    end else begin
      if (beat_taken | ~in_frame)
        idle_count <= '0;
      else if (idle_count != 16'hffff)
        idle_count <= idle_count + 16'd1;

      if (start_accepted & ~abort_now)
        frame_tag <= trigger_tag;

      // A start pixel that fails the checks never starts its frame
      if (abort_now) begin
        in_frame    <= 1'b0;
        waiting_end <= 1'b0;
        if (in_frame)
          abort_cause <= abort_reason;
      end else if (end_now) begin
        in_frame    <= 1'b0;
        waiting_end <= 1'b0;
      end else if (pixel_now) begin
        in_frame <= 1'b1;
        if (beat_line_end) begin
          column <= '0;
          line   <= pixel_line + 10'd1;
        end else begin
          column <= pixel_column + 10'd1;
          line   <= pixel_line;
        end
        if (pixel_last)
          waiting_end <= 1'b1;
      end
    end

  // Flat-field control
  logic [3:0] flat_log2;
  logic [8:0] flat_row;
  logic       flat_pixel;
  logic       flat_first_row;
  logic [8:0] flat_row_limit;

  assign flat_pixel     = pixel_now & ((flat_state == FLAT_RUNNING) |
                                       ((flat_state == FLAT_ARMED) & start_accepted));
  assign flat_first_row = (flat_state == FLAT_ARMED) | (flat_row == 9'd0);
  assign flat_row_limit = 9'((10'd1 << flat_log2) - 10'd1);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      flat_state <= FLAT_IDLE;
      flat_error <= 1'b0;
      flat_log2  <= '0;
      flat_row   <= '0;
    end else if (flat_arm) begin
      flat_state <= FLAT_ARMED;
      flat_error <= 1'b0;
      flat_log2  <= (flat_rows_log2 > 4'd8) ? 4'd8 : flat_rows_log2;
      flat_row   <= '0;
    end else begin
      if (flat_pixel & beat_line_end) begin
        flat_row <= flat_first_row ? 9'd1 : flat_row + 9'd1;
        if ((flat_first_row ? 9'd0 : flat_row) == flat_row_limit)
          flat_state <= FLAT_DONE;
        else
          flat_state <= FLAT_RUNNING;
      end else if (flat_pixel) begin
        flat_state <= FLAT_RUNNING;
      end

      // Sums of an aborted frame are incomplete
      if (abort_now & (flat_state == FLAT_RUNNING)) begin
        flat_state <= FLAT_DONE;
        flat_error <= 1'b1;
      end
    end

  // Host access
  //
  // Reads take the read port in a cycle without a pixel. The offset table takes
  // writes only while the channel is disabled and no frame is in progress.
  logic host_pending;
  logic host_read_issue;
  logic host_read_late;
  logic host_read_flat;
  logic offset_read_free;
  logic flat_read_free;

  assign offset_read_free = ~frame_pixel;
  assign flat_read_free   = ~flat_pixel;
  assign host_read_issue  = host_pending & ~host_write &
                            (host_flat ? flat_read_free : offset_read_free);

  // Offset table
  logic        offset_write;
  logic        offset_read;
  logic [10:0] offset_data;

  assign offset_write = host_pending & host_write & ~host_flat & ~enable & ~in_frame;
  assign offset_read  = frame_pixel | (host_read_issue & ~host_flat);

  vio_sram_dp #(
    .WORDS    (1024),
    .BITS     (11),
    .OLD_DATA (0)
  ) offset_table (
    .clock         (clock),
    .write_enable  (offset_write),
    .write_address (host_address),
    .write_data    (host_write_data),
    .read_enable   (offset_read),
    .read_address  (frame_pixel ? pixel_column : host_address),
    .read_data     (offset_data)
  );

  // Flat-field sums, read-modify-write one cycle apart
  // A host read in a cycle without a pixel can name the column whose sum is written in that
  // cycle, so this macro keeps the old-data rule.
  logic        sum_write;
  logic [9:0]  sum_write_address;
  logic [17:0] sum_write_data;
  logic        sum_read;
  logic [17:0] sum_data;

  assign sum_read = flat_pixel | (host_read_issue & host_flat);

  vio_sram_dp #(
    .WORDS    (1024),
    .BITS     (18),
    .OLD_DATA (1)
  ) flat_sums (
    .clock         (clock),
    .write_enable  (sum_write),
    .write_address (sum_write_address),
    .write_data    (sum_write_data),
    .read_enable   (sum_read),
    .read_address  (flat_pixel ? pixel_column : host_address),
    .read_data     (sum_data)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      host_pending        <= 1'b0;
      host_read_late      <= 1'b0;
      host_read_flat      <= 1'b0;
      host_done           <= 1'b0;
      host_read_data      <= '0;
      table_write_refused <= 1'b0;
    end else begin
      host_done      <= host_read_late | (host_pending & host_write);
      host_read_late <= host_read_issue;
      if (host_read_issue)
        host_read_flat <= host_flat;

      if (host_start)
        host_pending <= 1'b1;
      else if (host_read_issue | (host_pending & host_write))
        host_pending <= 1'b0;

      if (host_read_late)
        host_read_data <= host_read_flat ? sum_data : {{7{offset_data[10]}}, offset_data};

      if (host_pending & host_write & ~host_flat)
        table_write_refused <= enable | in_frame;
    end

  // Sensor frame marks. A start beat taken outside a flush counts as reached, whether or
  // not the frame starts. A cut or lost-pixel beat outside a frame means that the frame
  // under way at the sensor lost its start.
  logic sensor_start_now;
  logic sensor_end_now;
  logic sensor_cut_now;

  assign sensor_start_now = beat_pixel & beat_start & ~flush;
  assign sensor_end_now   = beat_control & beat_word[0];
  assign sensor_cut_now   = beat_control & (beat_word[2] | beat_word[1]) & ~in_frame & ~flush;

  // Stage 1
  logic [1:0] item1;
  logic [9:0] raw1;
  logic       start1;
  logic       line_end1;
  logic       last1;
  logic       flat1;
  logic       flat_first1;
  logic [9:0] column1;
  logic [2:0] marks1;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      item1       <= ITEM_NONE;
      raw1        <= '0;
      start1      <= 1'b0;
      line_end1   <= 1'b0;
      last1       <= 1'b0;
      flat1       <= 1'b0;
      flat_first1 <= 1'b0;
      column1     <= '0;
      marks1      <= '0;
    end else begin
      item1       <= abort_now ? (in_frame ? ITEM_ABORT : ITEM_NONE) :
                     end_now   ? ITEM_END   :
                     pixel_now ? ITEM_PIXEL : ITEM_NONE;
      raw1        <= beat_data;
      start1      <= start_accepted;
      line_end1   <= beat_line_end;
      last1       <= pixel_last;
      flat1       <= flat_pixel;
      flat_first1 <= flat_first_row;
      column1     <= pixel_column;
      marks1      <= {sensor_cut_now, sensor_end_now, sensor_start_now};
    end

  assign sum_write         = flat1;
  assign sum_write_address = column1;
  assign sum_write_data    = (flat_first1 ? 18'd0 : sum_data) + {8'd0, raw1};

  // Correction and rounding
  logic signed [12:0] difference;
  logic [9:0]         corrected;
  logic [8:0]         rounded;
  logic [7:0]         output_data;

  assign difference  = $signed({3'b000, raw1}) - $signed({{2{offset_data[10]}}, offset_data});
  assign corrected   = difference[12]       ? 10'd0    :
                       (difference > 13'sd1023) ? 10'd1023 : difference[9:0];
  assign rounded     = 9'((11'(corrected) + 11'd2) >> 2);
  assign output_data = rounded[8] ? 8'd255 : rounded[7:0];

  // Output stage with the held last pixel
  logic       held_valid;
  logic [7:0] held_data;
  logic       held_start;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      pixel       <= '0;
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      frame_done  <= 1'b0;
      held_valid  <= 1'b0;
      held_data   <= '0;
      held_start  <= 1'b0;
      {sensor_cut, sensor_end, sensor_start} <= '0;
    end else begin
      pixel_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
      frame_done  <= 1'b0;
      {sensor_cut, sensor_end, sensor_start} <= marks1;

      unique case (item1)
        ITEM_PIXEL: begin
          if (last1) begin
            held_valid <= 1'b1;
            held_data  <= output_data;
            held_start <= start1;
          end else begin
            pixel_valid <= 1'b1;
            frame_start <= start1;
            pixel       <= '{start_of_frame: start1, end_of_line: line_end1,
                             end_of_frame: 1'b0, data: output_data};
          end
        end
        ITEM_END: begin
          held_valid  <= 1'b0;
          pixel_valid <= held_valid;
          frame_start <= held_start;
          frame_done  <= held_valid;
          pixel       <= '{start_of_frame: held_start, end_of_line: 1'b1,
                           end_of_frame: 1'b1, data: held_data};
        end
        ITEM_ABORT: begin
          held_valid  <= 1'b0;
          frame_abort <= 1'b1;
        end
        default: ;
      endcase
    end

endmodule
