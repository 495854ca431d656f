// Pyramid builder of one camera. Level-0 pixels from capture feed three reduction
// steps in a chain, and each of the four level streams is cut into 32-pixel row
// segments. Segments and the frame start, end and abort marks share one queue in
// stream order, so the store sees every mark in its place even while it stalls. A
// segment is copied into the queue one 64-bit word per cycle, and a level whose next
// pixel finds both of its segment buffers still waiting overruns the frame.
module pyramid_builder
  import vio_pkg::*;
#(
  parameter int QUEUE_LOG2 = 4
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic [9:0]  width,
  input  logic [9:0]  height,

  input  logic        pixel_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_beat_t pixel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pixel_frame_start,
  input  frame_tag_t  pixel_frame_tag,
  input  logic        pixel_frame_abort,

  output logic        segment_valid,
  input  logic        segment_ready,
  output segment_t    segment,
  output logic        frame_start,
  output frame_tag_t  frame_tag,
  output logic        frame_end,
  output logic        frame_abort,
  output logic        overrun
);

  localparam int QUEUE_WORDS = 2 ** QUEUE_LOG2;
  localparam int HEADER_BITS = 2 + $bits(frame_tag_t);

  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_START   = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;
  localparam logic [1:0] KIND_ABORT   = 2'd3;

  // Frame state
  logic       frame_active;
  logic [9:0] frame_width;
  logic [9:0] frame_height;
  logic       clear;
  logic       abort_event;
  logic       end_event;
  logic       collision;
  logic [3:0] level_done;

  // A frame that finishes in the cycle of the next start still ends normally
  assign end_event   = frame_active & (&level_done);
  assign abort_event = frame_active & ~end_event &
                       (pixel_frame_abort | collision | pixel_frame_start);
  assign clear       = abort_event | pixel_frame_start;

  // Input register, one cycle behind the frame start so the clear goes first
  logic       level0_valid;
  logic [7:0] level0_data;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      level0_valid <= 1'b0;
      level0_data  <= '0;
    end else begin
      level0_valid <= pixel_valid &
                      (pixel_frame_start | (frame_active & ~abort_event & ~end_event));
      level0_data  <= pixel.data;
    end

  // Reduction chain
  logic       level1_valid;
  logic [7:0] level1_data;
  logic       level2_valid;
  logic [7:0] level2_data;
  logic       level3_valid;
  logic [7:0] level3_data;

  pyramid_level #(.WORDS(1024)) reduce1 (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (clear),
    .width        (frame_width),
    .height       (frame_height),
    .input_valid  (level0_valid),
    .input_data   (level0_data),
    .output_valid (level1_valid),
    .output_data  (level1_data)
  );

  pyramid_level #(.WORDS(512)) reduce2 (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (clear),
    .width        (frame_width >> 1),
    .height       (frame_height >> 1),
    .input_valid  (level1_valid),
    .input_data   (level1_data),
    .output_valid (level2_valid),
    .output_data  (level2_data)
  );

  pyramid_level #(.WORDS(256)) reduce3 (
    .clock        (clock),
    .reset_n      (reset_n),
    .clear        (clear),
    .width        (frame_width >> 2),
    .height       (frame_height >> 2),
    .input_valid  (level2_valid),
    .input_data   (level2_data),
    .output_valid (level3_valid),
    .output_data  (level3_data)
  );

  // Segment packers
  logic [3:0]   level_valid;
  logic [7:0]   level_data [4];
  logic [3:0]   level_pending;
  logic [3:0]   level_take;
  logic [4:0]   level_block [4];
  logic [8:0]   level_row [4];
  logic [4:0]   level_last_column [4];
  logic [7:0]   level_last_pixel [4];
  logic [63:0]  level_word [4];
  logic [3:0]   level_collision;
  logic [1:0]   copy_word;

  assign level_valid   = {level3_valid, level2_valid, level1_valid, level0_valid};
  assign level_data[0] = level0_data;
  assign level_data[1] = level1_data;
  assign level_data[2] = level2_data;
  assign level_data[3] = level3_data;
  assign collision     = |level_collision;

  for (genvar l = 0; l < 4; l++) begin : packers
    pyramid_packer packer (
      .clock       (clock),
      .reset_n     (reset_n),
      .clear       (clear),
      .width       (frame_width >> l),
      .height      (frame_height >> l),
      .pixel_valid (level_valid[l]),
      .pixel_data  (level_data[l]),
      .pending     (level_pending[l]),
      .block_x     (level_block[l]),
      .row         (level_row[l]),
      .last_column (level_last_column[l]),
      .last_pixel  (level_last_pixel[l]),
      .read_word   (copy_word),
      .read_data   (level_word[l]),
      .take        (level_take[l]),
      .done        (level_done[l]),
      .collision   (level_collision[l])
    );
  end

  // Queue fill, one word kept free for an abort mark
  logic [QUEUE_LOG2:0]   queue_count;
  logic [QUEUE_LOG2-1:0] queue_head;
  logic [QUEUE_LOG2-1:0] queue_tail;
  logic                  queue_pop;
  logic                  room_normal;
  logic                  room_close;

  assign room_normal = queue_count < (QUEUE_LOG2+1)'(QUEUE_WORDS - 1);
  assign room_close  = queue_count < (QUEUE_LOG2+1)'(QUEUE_WORDS);

  // Marks waiting for the queue. A close mark still waiting when the next start
  // arrives belongs to the previous frame and goes first.
  logic       start_pending;
  logic       close_pending;
  logic       close_abort;
  frame_tag_t start_tag;

  // Segment copy
  // A copy reserves the tail entry, writes one word per cycle from the level's older buffer
  // and commits the entry with its header in the fourth cycle. Marks wait for a copy to end.
  // A clear drops a copy, except in its fourth cycle, where the commit must not depend on the
  // clear because an overrun is decided from the take.
  logic       copy_active;
  logic [1:0] copy_level;
  logic       copy_start;
  logic [1:0] start_level;
  logic       copy_write;
  logic       copy_commit;
  logic       push_close;
  logic       push_start;

  assign push_close = ~copy_active & close_pending & room_close;
  assign push_start = ~copy_active & ~push_close & start_pending & room_normal;
  assign copy_start = ~copy_active & ~push_close & ~start_pending & room_normal &
                      (|level_pending) & ~clear;

  // Level 0 goes first, since its pixels come fastest
  always_comb begin
    start_level = 2'd0;
    for (int l = 3; l >= 0; l--)
      if (level_pending[l])
        start_level = 2'(l);
  end

  assign copy_write  = copy_active | copy_start;
  assign copy_commit = copy_active & (copy_word == 2'd3);
  assign level_take  = copy_commit ? 4'b0001 << copy_level : 4'b0000;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      copy_active <= 1'b0;
      copy_level  <= '0;
      copy_word   <= '0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
      copy_level  <= start_level;
      copy_word   <= 2'd1;
    end else if (copy_active) begin
      copy_active <= ~clear & (copy_word != 2'd3);
      copy_word   <= clear ? 2'd0 : copy_word + 2'd1;
    end

  // Copied word, with every pixel beyond the segment's last column replaced by its last pixel
  logic [1:0]  read_level;
  logic [63:0] copy_data;

  assign read_level = copy_active ? copy_level : start_level;

  for (genvar lane = 0; lane < 8; lane++) begin : edge_fill
    logic [7:0] stored;

    assign stored = level_word[read_level][8*lane +: 8];
    assign copy_data[8*lane +: 8] = ({copy_word, 3'(lane)} > level_last_column[read_level]) ?
                                    level_last_pixel[read_level] : stored;
  end

  // Queue write selection
  logic                   header_write;
  logic [HEADER_BITS-1:0] header_entry_in;

  always_comb begin
    header_write    = 1'b1;
    header_entry_in = '0;
    if (push_close)
      header_entry_in = {close_abort ? KIND_ABORT : KIND_END, 48'd0};
    else if (push_start)
      header_entry_in = {KIND_START, start_tag};
    else if (copy_commit)
      header_entry_in = {KIND_SEGMENT, 32'd0, copy_level, level_block[copy_level],
                         level_row[copy_level]};
    else
      header_write = 1'b0;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      frame_active  <= 1'b0;
      frame_width   <= '0;
      frame_height  <= '0;
      start_pending <= 1'b0;
      close_pending <= 1'b0;
      close_abort   <= 1'b0;
      start_tag     <= '0;
      overrun       <= 1'b0;
    end else begin
      overrun <= frame_active & collision;

      if (push_close)
        close_pending <= 1'b0;
      if (push_start)
        start_pending <= 1'b0;

      // Current frame closes
      if (abort_event | end_event) begin
        frame_active <= 1'b0;
        if (start_pending & ~push_start) begin
          start_pending <= 1'b0;
        end else begin
          close_pending <= 1'b1;
          close_abort   <= abort_event;
        end
      end

      // Next frame opens
      if (pixel_frame_start) begin
        frame_active  <= 1'b1;
        frame_width   <= width;
        frame_height  <= height;
        start_pending <= 1'b1;
        start_tag     <= pixel_frame_tag;
      end
    end

  // Queue storage, a header file for kinds, segment places and frame tags, and one word file
  // per quarter of a segment's pixels. The second read ports are not needed.
  logic [HEADER_BITS-1:0] head_header;
  logic [255:0]           head_pixels;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [HEADER_BITS-1:0] spare_header;
  /* verilator lint_on UNUSEDSIGNAL */

  vio_regfile #(
    .WORDS (QUEUE_WORDS),
    .BITS  (HEADER_BITS)
  ) headers (
    .clock          (clock),
    .write_enable   (header_write),
    .write_address  (queue_tail),
    .write_data     (header_entry_in),
    .read_address_a (queue_head),
    .read_data_a    (head_header),
    .read_address_b (queue_head),
    .read_data_b    (spare_header)
  );

  for (genvar w = 0; w < 4; w++) begin : words
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] spare_word;
    /* verilator lint_on UNUSEDSIGNAL */

    vio_regfile #(
      .WORDS (QUEUE_WORDS),
      .BITS  (64)
    ) pixels (
      .clock          (clock),
      .write_enable   (copy_write & (copy_word == 2'(w))),
      .write_address  (queue_tail),
      .write_data     (copy_data),
      .read_address_a (queue_head),
      .read_data_a    (head_pixels[64*w +: 64]),
      .read_address_b (queue_head),
      .read_data_b    (spare_word)
    );
  end

  // Output register, marks last one cycle, segments wait for segment_ready
  logic                   output_valid;
  logic [HEADER_BITS-1:0] output_header;
  logic [255:0]           output_pixels;
  logic                   output_free;
  logic [1:0]             output_kind;

  assign output_kind = output_header[HEADER_BITS-1 -: 2];
  assign output_free = ~output_valid | (output_kind != KIND_SEGMENT) | segment_ready;
  assign queue_pop   = (queue_count != '0) & output_free;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      queue_count   <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      output_valid  <= 1'b0;
      output_header <= '0;
    end else begin
      if (header_write)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (QUEUE_LOG2+1)'(header_write) - (QUEUE_LOG2+1)'(queue_pop);

      if (queue_pop) begin
        output_valid  <= 1'b1;
        output_header <= head_header;
      end else if (output_free) begin
        output_valid <= 1'b0;
      end
    end

  always_ff @(posedge clock)
    if (queue_pop)
      output_pixels <= head_pixels;

  assign segment_valid = output_valid & (output_kind == KIND_SEGMENT);
  assign segment       = {output_header[15:0], output_pixels};
  assign frame_start   = output_valid & (output_kind == KIND_START);
  assign frame_tag     = output_header[$bits(frame_tag_t)-1:0];
  assign frame_end     = output_valid & (output_kind == KIND_END);
  assign frame_abort   = output_valid & (output_kind == KIND_ABORT);

endmodule
