// One reduction step of the pyramid: the [1 4 6 4 1] filter in both directions and
// decimation by two, taking at most one input pixel per cycle. A line-buffer word per
// column holds the last four input rows, shifted by one byte on every write, so the
// vertical sum for an output row is made while its last input row streams in. The
// horizontal sum follows on the vertical sums, and rounding happens only at the end.
module pyramid_level #(
  parameter int WORDS = 1024
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       clear,

  input  logic [9:0] width,
  input  logic [9:0] height,

  input  logic       input_valid,
  input  logic [7:0] input_data,

  output logic       output_valid,
  output logic [7:0] output_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  // Input position
  logic [9:0] column;
  logic [9:0] row;

  // Output rows are the even rows from 2 on and the last row, which also
  // stands in for the row below the bottom edge. Columns work the same way.
  logic output_row;
  logic first_row;
  logic last_row;
  logic output_column;
  logic first_column;
  logic last_column;

  assign first_row     = (row == 10'd2);
  assign last_row      = (row == height - 10'd1);
  assign output_row    = ((row[0] == 1'b0) & (row >= 10'd2)) | last_row;
  assign first_column  = (column == 10'd2);
  assign last_column   = (column == width - 10'd1);
  assign output_column = ((column[0] == 1'b0) & (column >= 10'd2)) | last_column;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      column <= '0;
      row    <= '0;
    end else if (clear) begin
      column <= '0;
      row    <= '0;
    end else if (input_valid) begin
      if (last_column) begin
        column <= '0;
        row    <= row + 10'd1;
      end else begin
        column <= column + 10'd1;
      end
    end

  // Stage B, line buffer word ready
  logic       valid_b;
  logic [7:0] data_b;
  logic [ADDRESS_BITS-1:0] column_b;
  logic [2:0] place_b;
  logic       output_b;
  logic       first_b;
  logic       last_b;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      valid_b  <= 1'b0;
      data_b   <= '0;
      column_b <= '0;
      place_b  <= '0;
      output_b <= 1'b0;
      first_b  <= 1'b0;
      last_b   <= 1'b0;
    end else begin
      valid_b  <= input_valid & ~clear;
      data_b   <= input_data;
      column_b <= column[ADDRESS_BITS-1:0];
      place_b  <= {output_column, first_column, last_column};
      output_b <= output_row;
      first_b  <= first_row;
      last_b   <= last_row;
    end

  // Line buffer
  // A column is written in the cycle after its read, while the read moves on to the next column,
  // so the two ports never name one word as long as a row holds two or more pixels.
  logic [31:0] history;

  vio_sram_dp #(
    .WORDS    (WORDS),
    .BITS     (32),
    .OLD_DATA (0)
  ) line_buffer (
    .clock         (clock),
    .write_enable  (valid_b),
    .write_address (column_b),
    .write_data    ({history[23:0], data_b}),
    .read_enable   (input_valid),
    .read_address  (column[ADDRESS_BITS-1:0]),
    .read_data     (history)
  );

  // Stage C, vertical taps registered
  logic        valid_c;
  logic [2:0]  place_c;
  logic [7:0]  tap_c [5];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      valid_c  <= 1'b0;
      place_c  <= '0;
      for (int i = 0; i < 5; i++)
        tap_c[i] <= '0;
    end else begin
      valid_c  <= valid_b & output_b & ~clear;
      place_c  <= place_b;
      if (first_b) begin
        tap_c[0] <= history[15:8];
        tap_c[1] <= history[15:8];
        tap_c[2] <= history[15:8];
        tap_c[3] <= history[7:0];
        tap_c[4] <= data_b;
      end else if (last_b) begin
        tap_c[0] <= history[23:16];
        tap_c[1] <= history[15:8];
        tap_c[2] <= history[7:0];
        tap_c[3] <= data_b;
        tap_c[4] <= data_b;
      end else begin
        tap_c[0] <= history[31:24];
        tap_c[1] <= history[23:16];
        tap_c[2] <= history[15:8];
        tap_c[3] <= history[7:0];
        tap_c[4] <= data_b;
      end
    end

  // Stage D, vertical sum
  logic        valid_d;
  logic [2:0]  place_d;
  logic [11:0] vertical_d;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      valid_d    <= 1'b0;
      place_d    <= '0;
      vertical_d <= '0;
    end else begin
      valid_d    <= valid_c & ~clear;
      place_d    <= place_c;
      vertical_d <= 12'(tap_c[0]) + 12'(tap_c[4]) +
                    ((12'(tap_c[1]) + 12'(tap_c[3])) << 2) +
                    (12'(tap_c[2]) << 2) + (12'(tap_c[2]) << 1);
    end

  // Stage E, horizontal taps
  logic [11:0] previous [4];
  logic        valid_e;
  logic [11:0] tap_e [5];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      valid_e <= 1'b0;
      for (int i = 0; i < 4; i++)
        previous[i] <= '0;
      for (int i = 0; i < 5; i++)
        tap_e[i] <= '0;
    end else begin
      valid_e <= valid_d & place_d[2] & ~clear;
      if (valid_d) begin
        previous[0] <= vertical_d;
        for (int i = 1; i < 4; i++)
          previous[i] <= previous[i-1];
      end
      if (place_d[1]) begin
        tap_e[0] <= previous[1];
        tap_e[1] <= previous[1];
        tap_e[2] <= previous[1];
        tap_e[3] <= previous[0];
        tap_e[4] <= vertical_d;
      end else if (place_d[0]) begin
        tap_e[0] <= previous[2];
        tap_e[1] <= previous[1];
        tap_e[2] <= previous[0];
        tap_e[3] <= vertical_d;
        tap_e[4] <= vertical_d;
      end else begin
        tap_e[0] <= previous[3];
        tap_e[1] <= previous[2];
        tap_e[2] <= previous[1];
        tap_e[3] <= previous[0];
        tap_e[4] <= vertical_d;
      end
    end

  // Stage F, horizontal sum
  logic        valid_f;
  logic [15:0] sum_f;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      valid_f <= 1'b0;
      sum_f   <= '0;
    end else begin
      valid_f <= valid_e & ~clear;
      sum_f   <= 16'(tap_e[0]) + 16'(tap_e[4]) +
                 ((16'(tap_e[1]) + 16'(tap_e[3])) << 2) +
                 (16'(tap_e[2]) << 2) + (16'(tap_e[2]) << 1);
    end

  // Rounding, the sum is at most 65280 so it cannot overflow
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_data  <= '0;
    end else begin
      output_valid <= valid_f & ~clear;
      output_data  <= 8'((sum_f + 16'd128) >> 8);
    end

endmodule
