// Four bilinear lanes of the tracking engine with their tile and template row windows.
// A turn is 16 cycles of one context, and cycle c warps patch row c/2, columns 4*(c%2) to
// 4*(c%2)+3, one pixel per lane. Tile rows pass through a two-row window that the lanes read
// directly, and template rows through a three-row window four cycles later, where the error and
// the gradients meet the warped pixel. The sums of a turn leave eight cycles after its last pixel.
module engine_lanes #(
  parameter int TEMPLATE_ADDRESS_BITS = 13
) (
  input  logic        clock,
  input  logic        clock_enable,
  input  logic        reset_n,

  input  logic [3:0]  phase,

  input  logic        turn_valid,
  input  logic [1:0]  turn_context,
  input  logic [2:0]  turn_offset_x,
  input  logic [2:0]  turn_offset_y,
  input  logic [7:0]  turn_fraction_x,
  input  logic [7:0]  turn_fraction_y,
  input  logic [TEMPLATE_ADDRESS_BITS-1:0] turn_template_base,

  input  logic        next_valid,
  input  logic [1:0]  next_context,
  input  logic [2:0]  next_offset_x,
  input  logic [2:0]  next_offset_y,
  input  logic [TEMPLATE_ADDRESS_BITS-1:0] next_template_base,

  output logic         tile_read_enable,
  output logic [5:0]   tile_read_address,
  input  logic [127:0] tile_read_data,

  output logic         template_read_enable,
  output logic [TEMPLATE_ADDRESS_BITS-1:0] template_read_address,
  input  logic [79:0]  template_read_data,

  output logic         sum_valid,
  output logic [1:0]   sum_context,
  output logic signed [27:0] sum_bx,
  output logic signed [27:0] sum_by,
  output logic [17:0]  sum_rho
);

  localparam int LANES = 4;

  // tile row schedule
  // Odd cycles 1..13 bring rows 2..8 of the turn, cycles 12 and 14 the first two rows of the
  // next turn into a staging pair. The address of the upcoming cycle goes to the tile buffer
  // unregistered, since its block RAM registers it and returns the row in the cycle that uses
  // it. A register here would land every row a cycle late.
  logic [3:0]  upcoming;
  logic [2:0]  upcoming_step;
  logic [2:0]  window_offset;
  logic [71:0] tile_window_row;
  logic [71:0] tile_top;
  logic [71:0] tile_bottom;
  logic [71:0] staged_top;
  logic [71:0] staged_bottom;

  assign upcoming = phase + 4'd1;
  assign upcoming_step = upcoming[3:1];

  // Rows are read only for a valid turn or a chosen next turn. An idle turn still names a
  // context, whose tile the store may be writing in the same cycle.
  always_comb begin
    if (upcoming[0]) begin
      tile_read_enable  = turn_valid && upcoming != 4'd15;
      tile_read_address = {turn_context, 4'({1'b0, turn_offset_y} + {1'b0, upcoming_step} + 4'd2)};
    end else begin
      tile_read_enable  = next_valid && upcoming[3:2] == 2'b11;
      tile_read_address = {next_context, 4'({1'b0, next_offset_y} + {3'b000, upcoming[1]})};
    end
  end

  always_ff @(posedge clock) begin
    if (clock_enable)
      window_offset <= upcoming[0] ? turn_offset_x : next_offset_x;
  end

  assign tile_window_row = tile_read_data[{1'b0, window_offset, 3'b000} +: 72];

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      if (phase[0] && phase != 4'd15) begin
        tile_top    <= tile_bottom;
        tile_bottom <= tile_window_row;
      end

      if (phase == 4'd12)
        staged_top <= tile_window_row;
      if (phase == 4'd14)
        staged_bottom <= tile_window_row;

      if (phase == 4'd15) begin
        tile_top    <= staged_top;
        tile_bottom <= staged_bottom;
      end
    end
  end

  // template row schedule
  // The window of patch row v is held in cycles 2v+4 and 2v+5 of the turn, so it runs four
  // cycles into the next turn. Even cycles 4..14 and cycle 0 of the next turn read rows 3..9,
  // cycles 13, 15 and 1 read rows 0..2 of the following turn into staging.
  logic [79:0] template_top;
  logic [79:0] template_middle;
  logic [79:0] template_bottom;
  logic [79:0] staged_row0;
  logic [79:0] staged_row1;
  logic [79:0] staged_row2;
  logic [TEMPLATE_ADDRESS_BITS-1:0] template_base;
  logic [3:0] template_row;
  logic       template_enable;

  // Addresses for the upcoming cycle, registered like the tile row address. Rows are read only
  // for a valid turn or a chosen next turn, because an idle context still names the slot it held
  // last, which the builder may be rewriting in the same cycle.
  always_comb begin
    template_enable = turn_valid;
    template_base = turn_template_base;
    template_row = {1'b0, upcoming_step} + 4'd1;

    case (upcoming)
      4'd0: template_row = 4'd9;
      4'd1: template_row = 4'd2;
      4'd2, 4'd3: template_enable = 1'b0;
      4'd13: begin
        template_enable = next_valid;
        template_base = next_template_base;
        template_row = 4'd0;
      end
      4'd15: begin
        template_enable = next_valid;
        template_base = next_template_base;
        template_row = 4'd1;
      end
      default: template_enable = turn_valid && !upcoming[0];
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      template_read_enable <= 1'b0;
    else if (clock_enable)
      template_read_enable <= template_enable;
  end

  always_ff @(posedge clock) begin
    if (clock_enable)
      template_read_address <= template_base + TEMPLATE_ADDRESS_BITS'(template_row);
  end

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      if (phase[0] && phase != 4'd3) begin
        template_top    <= template_middle;
        template_middle <= template_bottom;
        template_bottom <= template_read_data;
      end

      if (phase == 4'd14)
        staged_row0 <= template_read_data;
      if (phase == 4'd0)
        staged_row1 <= template_read_data;
      if (phase == 4'd2)
        staged_row2 <= template_read_data;

      if (phase == 4'd3) begin
        template_top    <= staged_row0;
        template_middle <= staged_row1;
        template_bottom <= staged_row2;
      end
    end
  end

  // stage tags
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] context_index;
  } tag_t;

  tag_t tag_a;
  tag_t tag_b, tag_c, tag_d, tag_e, tag_f, tag_g, tag_h;

  assign tag_a = {turn_valid, phase == 4'd0, phase == 4'd15, turn_context};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_b <= '0;
      tag_c <= '0;
      tag_d <= '0;
      tag_e <= '0;
      tag_f <= '0;
      tag_g <= '0;
      tag_h <= '0;
    end else if (clock_enable) begin
      tag_b <= tag_a;
      tag_c <= tag_b;
      tag_d <= tag_c;
      tag_e <= tag_d;
      tag_f <= tag_e;
      tag_g <= tag_f;
      tag_h <= tag_g;
    end
  end

  // fractions follow their pixels
  // The multiplier cells register their operands, so the x fraction enters them in stage b
  // and the y fraction in stage d.
  logic [7:0] fraction_y_b;
  logic [7:0] fraction_y_c;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      fraction_y_b <= turn_fraction_y;
      fraction_y_c <= fraction_y_b;
    end
  end

  // lanes
  logic signed [21:0] product_x [LANES];
  logic signed [21:0] product_y [LANES];
  logic        [12:0] magnitude [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice

    // neighbourhood and differences
    logic [3:0] column;
    logic [7:0] p00, p01, p10, p11;
    logic [7:0] p00_b, p10_b;
    logic signed [8:0] difference_top;
    logic signed [8:0] difference_bottom;

    assign column = {1'b0, phase[0], 2'(lane)};
    assign p00 = tile_top[{column, 3'b000} +: 8];
    assign p01 = tile_top[{column + 4'd1, 3'b000} +: 8];
    assign p10 = tile_bottom[{column, 3'b000} +: 8];
    assign p11 = tile_bottom[{column + 4'd1, 3'b000} +: 8];

    assign difference_top    = $signed({1'b0, p01}) - $signed({1'b0, p00});
    assign difference_bottom = $signed({1'b0, p11}) - $signed({1'b0, p10});

    always_ff @(posedge clock) begin
      if (clock_enable) begin
        p00_b <= p00;
        p10_b <= p10;
      end
    end

    // horizontal interpolation
    logic signed [17:0] weighted_top;
    logic signed [17:0] weighted_bottom;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] sum_top;
    logic signed [18:0] sum_bottom;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] horizontal_top_c;
    logic [15:0] horizontal_bottom_c;

    vio_multiplier #(
      .A_BITS           (9),
      .B_BITS           (9),
      .PRODUCT_REGISTER (1'b0)
    ) horizontal_top (
      .clock          (clock),
      .a_enable       (clock_enable),
      .a              ({1'b0, turn_fraction_x}),
      .b_enable       (clock_enable),
      .b              (difference_top),
      .product_enable (1'b0),
      .product        (weighted_top)
    );

    vio_multiplier #(
      .A_BITS           (9),
      .B_BITS           (9),
      .PRODUCT_REGISTER (1'b0)
    ) horizontal_bottom (
      .clock          (clock),
      .a_enable       (clock_enable),
      .a              ({1'b0, turn_fraction_x}),
      .b_enable       (clock_enable),
      .b              (difference_bottom),
      .product_enable (1'b0),
      .product        (weighted_bottom)
    );

    assign sum_top    = $signed({3'b000, p00_b, 8'h00}) + 19'(weighted_top);
    assign sum_bottom = $signed({3'b000, p10_b, 8'h00}) + 19'(weighted_bottom);

    always_ff @(posedge clock) begin
      if (clock_enable) begin
        horizontal_top_c    <= sum_top[15:0];
        horizontal_bottom_c <= sum_bottom[15:0];
      end
    end

    // vertical difference
    logic [15:0] horizontal_top_d;
    logic signed [16:0] vertical_difference;

    assign vertical_difference = $signed({1'b0, horizontal_bottom_c}) -
                                 $signed({1'b0, horizontal_top_c});

    always_ff @(posedge clock) begin
      if (clock_enable)
        horizontal_top_d <= horizontal_top_c;
    end

    // vertical interpolation
    logic signed [25:0] weighted_vertical;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] warped_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] warped_e;

    vio_multiplier #(
      .A_BITS           (9),
      .B_BITS           (17),
      .PRODUCT_REGISTER (1'b0)
    ) vertical (
      .clock          (clock),
      .a_enable       (clock_enable),
      .a              ({1'b0, fraction_y_c}),
      .b_enable       (clock_enable),
      .b              (vertical_difference),
      .product_enable (1'b0),
      .product        (weighted_vertical)
    );

    assign warped_sum = $signed({2'b00, horizontal_top_d, 8'h00}) + weighted_vertical;

    always_ff @(posedge clock) begin
      if (clock_enable)
        warped_e <= warped_sum[23:0];
    end

    // error against the template, gradients from the row window
    logic [3:0]  template_column;
    logic [7:0]  template_pixel;
    logic [7:0]  left, right, above, below;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [13:0] error;
    logic [12:0] magnitude_f;
    logic signed [8:0] gradient_x;
    logic signed [8:0] gradient_y;

    assign template_column = {1'b0, phase[0], 2'(lane)} + 4'd1;
    assign template_pixel = template_middle[{template_column, 3'b000} +: 8];
    assign left  = template_middle[{template_column - 4'd1, 3'b000} +: 8];
    assign right = template_middle[{template_column + 4'd1, 3'b000} +: 8];
    assign above = template_top[{template_column, 3'b000} +: 8];
    assign below = template_bottom[{template_column, 3'b000} +: 8];

    assign rounded = {1'b0, warped_e} + 25'd2048;
    assign error = $signed({2'b00, rounded[23:12]}) - $signed({2'b00, template_pixel, 4'h0});
    assign gradient_x = $signed({1'b0, right}) - $signed({1'b0, left});
    assign gradient_y = $signed({1'b0, below}) - $signed({1'b0, above});

    always_ff @(posedge clock) begin
      if (clock_enable)
        magnitude_f <= error[13] ? 13'(-error) : error[12:0];
    end

    // gradient products
    // The gradients and the error are registered in the multiplier cells in stage f.
    vio_multiplier #(
      .A_BITS (9),
      .B_BITS (13)
    ) gradient_x_product (
      .clock          (clock),
      .a_enable       (clock_enable),
      .a              (gradient_x),
      .b_enable       (clock_enable),
      .b              (error[12:0]),
      .product_enable (clock_enable),
      .product        (product_x[lane])
    );

    vio_multiplier #(
      .A_BITS (9),
      .B_BITS (13)
    ) gradient_y_product (
      .clock          (clock),
      .a_enable       (clock_enable),
      .a              (gradient_y),
      .b_enable       (clock_enable),
      .b              (error[12:0]),
      .product_enable (clock_enable),
      .product        (product_y[lane])
    );

    always_ff @(posedge clock) begin
      if (clock_enable)
        magnitude[lane] <= magnitude_f;
    end

  end

  // lane sum
  logic signed [23:0] lane_sum_x;
  logic signed [23:0] lane_sum_y;
  logic [14:0] lane_sum_rho;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      lane_sum_x <= (24'(product_x[0]) + 24'(product_x[1])) + (24'(product_x[2]) + 24'(product_x[3]));
      lane_sum_y <= (24'(product_y[0]) + 24'(product_y[1])) + (24'(product_y[2]) + 24'(product_y[3]));
      lane_sum_rho <= (15'(magnitude[0]) + 15'(magnitude[1])) + (15'(magnitude[2]) + 15'(magnitude[3]));
    end
  end

  // accumulation over the turn
  logic signed [27:0] accumulator_x;
  logic signed [27:0] accumulator_y;
  logic [17:0] accumulator_rho;
  logic signed [27:0] total_x;
  logic signed [27:0] total_y;
  logic [17:0] total_rho;

  assign total_x   = (tag_h.first ? 28'sd0 : accumulator_x) + 28'(lane_sum_x);
  assign total_y   = (tag_h.first ? 28'sd0 : accumulator_y) + 28'(lane_sum_y);
  assign total_rho = (tag_h.first ? 18'd0 : accumulator_rho) + 18'(lane_sum_rho);

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      accumulator_x   <= total_x;
      accumulator_y   <= total_y;
      accumulator_rho <= total_rho;

      if (tag_h.last) begin
        sum_bx  <= total_x;
        sum_by  <= total_y;
        sum_rho <= total_rho;
        sum_context <= tag_h.context_index;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      sum_valid <= 1'b0;
    else if (clock_enable)
      sum_valid <= tag_h.valid && tag_h.last;
  end

endmodule
