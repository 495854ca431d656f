// Collects one level's pixel stream into 32-pixel row segments of its blocks. Every
// pixel is also written to all later places of the segment, so the part of a block
// beyond the level's right edge always holds copies of the last pixel.
module pyramid_packer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         clear,

  input  logic [9:0]   width,
  input  logic [9:0]   height,

  input  logic         pixel_valid,
  input  logic [7:0]   pixel_data,

  output logic         pending,
  input  logic         take,
  output logic [4:0]   block_x,
  output logic [8:0]   row,
  output logic [255:0] pixels,
  output logic         done,
  output logic         collision
);

  logic [9:0] column;
  logic [9:0] line;
  logic       complete;
  logic       row_end;
  logic       frame_last;
  logic       last_pending;

  assign row_end    = (column == width - 10'd1);
  assign complete   = pixel_valid & ((column[4:0] == 5'd31) | row_end);
  assign frame_last = row_end & (line == height - 10'd1);
  assign collision  = pixel_valid & pending & ~take;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      column       <= '0;
      line         <= '0;
      pending      <= 1'b0;
      last_pending <= 1'b0;
      done         <= 1'b0;
      block_x      <= '0;
      row          <= '0;
    end else if (clear) begin
      column       <= '0;
      line         <= '0;
      pending      <= 1'b0;
      last_pending <= 1'b0;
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

      if (complete) begin
        pending      <= 1'b1;
        last_pending <= frame_last;
        block_x      <= column[9:5];
        row          <= line[8:0];
      end else if (take) begin
        pending      <= 1'b0;
        last_pending <= 1'b0;
      end

      if (take & last_pending)
        done <= 1'b1;
    end

  // Segment bytes
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      pixels <= '0;
    else if (pixel_valid)
      for (int k = 0; k < 32; k++)
        if (5'(k) >= column[4:0])
          pixels[8*k +: 8] <= pixel_data;

endmodule
