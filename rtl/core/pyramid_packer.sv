// Collects one level's pixel stream into 32-pixel row segments of its blocks. Each pixel is
// written once, into a register file of two segment buffers of four 64-bit words with one byte
// lane per column mod 8. The builder copies the older complete segment out one word per cycle
// and pads a segment that the level's right edge cuts short with its last pixel, which the
// packer keeps with the segment's place.
module pyramid_packer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,

  input  logic [9:0]  width,
  input  logic [9:0]  height,

  input  logic        pixel_valid,
  input  logic [7:0]  pixel_data,

  output logic        pending,
  output logic [4:0]  block_x,
  output logic [8:0]  row,
  output logic [4:0]  last_column,
  output logic [7:0]  last_pixel,
  input  logic [1:0]  read_word,
  output logic [63:0] read_data,
  input  logic        take,
  output logic        done,
  output logic        collision
);

  // Write position
  logic [9:0] column;
  logic [9:0] line;
  logic       complete;
  logic       row_end;
  logic       frame_last;

  assign row_end    = (column == width - 10'd1);
  assign complete   = pixel_valid & ((column[4:0] == 5'd31) | row_end);
  assign frame_last = row_end & (line == height - 10'd1);

  // Buffers
  // The writer fills write_buffer and the builder reads read_buffer, the older one. A buffer
  // is full from its segment's last pixel until the builder takes the segment, so a pixel
  // that finds its buffer full overruns the frame.
  logic       write_buffer;
  logic       read_buffer;
  logic [1:0] full;
  logic [1:0] segment_last;
  logic [4:0] segment_block [2];
  logic [8:0] segment_row [2];
  logic [4:0] segment_end [2];
  logic [7:0] segment_edge [2];

  assign pending     = full[read_buffer];
  assign block_x     = segment_block[read_buffer];
  assign row         = segment_row[read_buffer];
  assign last_column = segment_end[read_buffer];
  assign last_pixel  = segment_edge[read_buffer];
  assign collision   = pixel_valid & full[write_buffer] & ~(take & (read_buffer == write_buffer));

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      column       <= '0;
      line         <= '0;
      write_buffer <= 1'b0;
      read_buffer  <= 1'b0;
      full         <= '0;
      segment_last <= '0;
      done         <= 1'b0;
    end else if (clear) begin
      column       <= '0;
      line         <= '0;
      write_buffer <= 1'b0;
      read_buffer  <= 1'b0;
      full         <= '0;
      segment_last <= '0;
      done         <= 1'b0;
    end else begin
      if (pixel_valid) begin
        if (row_end) begin
          column <= '0;
          line   <= line + 10'd1;
        end else begin
          column <= column + 10'd1;
        end
      end

      if (take) begin
        full[read_buffer] <= 1'b0;
        read_buffer       <= ~read_buffer;
        if (segment_last[read_buffer])
          done <= 1'b1;
      end

      // A segment may complete in the buffer taken in the same cycle
      if (complete) begin
        full[write_buffer]         <= 1'b1;
        segment_last[write_buffer] <= frame_last;
        write_buffer               <= ~write_buffer;
      end
    end

  always_ff @(posedge clock)
    if (complete) begin
      segment_block[write_buffer] <= column[9:5];
      segment_row[write_buffer]   <= line[8:0];
      segment_end[write_buffer]   <= column[4:0];
      segment_edge[write_buffer]  <= pixel_data;
    end

  // Byte lanes
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] spare_data;
    /* verilator lint_on UNUSEDSIGNAL */

    vio_regfile #(
      .WORDS (8),
      .BITS  (8)
    ) bytes (
      .clock          (clock),
      .write_enable   (pixel_valid & (column[2:0] == 3'(lane))),
      .write_address  ({write_buffer, column[4:3]}),
      .write_data     (pixel_data),
      .read_address_a ({read_buffer, read_word}),
      .read_data_a    (read_data[8*lane +: 8]),
      .read_address_b ({read_buffer, read_word}),
      .read_data_b    (spare_data)
    );
  end

endmodule
