// Template and inverse-Hessian builder of one camera
//
// A host command names a slot, a level-0 position and a frame. The builder reserves a reply entry,
// holds the frame in the store and waits until the slot is no longer live in that frame's pass,
// then fetches a 10x10 window per level, coarsest first, and passes its rows on to the engines.
// Three shared multipliers accumulate the Hessian from the 64 interior gradients and later form
// the determinant and the inverse. Every normalizing shift runs one bit per cycle on the
// registers themselves, which keeps barrel shifters and bit-length encoders out of the datapath.
module template_builder
  import vio_pkg::*;
#(
  parameter bit CAMERA = 1'b0
) (
  input  logic                            clock,
  input  logic                            clock_enable,
  input  logic                            reset_n,
  output logic                            clock_request,

  // Host command
  input  logic                            command_valid,
  output logic                            command_ready,
  input  logic [7:0]                      command_slot,
  input  logic signed [POSITION_BITS-1:0] command_x,
  input  logic signed [POSITION_BITS-1:0] command_y,
  input  logic [15:0]                     command_frame,

  // Thresholds of the held frame's pass
  input  logic [5:0]                      det_log2_threshold,
  input  logic [15:0]                     eig_threshold,

  // Result queue
  output logic                            reply_reserve_valid,
  input  logic                            reply_reserve_ready,
  output logic                            reply_valid,
  output record_t                         reply,

  // Store hold
  output logic                            hold_request,
  output logic [15:0]                     hold_frame,
  input  logic                            hold_grant,
  input  logic                            hold_deny,
  input  logic                            hold_buffer,
  output logic                            hold_release,

  // Tracking control, answer one cycle after the slot is presented
  output logic [7:0]                      slot_live_query,
  input  logic                            slot_live,

  // Tile read port
  output logic                            tile_request_valid,
  input  logic                            tile_request_ready,
  output tile_request_t                   tile_request,
  input  logic                            tile_row_valid,
  input  tile_row_t                       tile_row,

  // Engines 2c and 2c+1
  output logic                            template_write_valid,
  output logic [7:0]                      template_write_slot,
  output logic [1:0]                      template_write_level,
  output logic [3:0]                      template_write_row,
  output logic [79:0]                     template_write_pixels,
  output logic                            inverse_write_valid,
  output logic [7:0]                      inverse_write_slot,
  output logic [1:0]                      inverse_write_level,
  output inverse_t                        inverse_write,
  output logic                            slot_ready_set,
  output logic                            slot_ready_clear,
  output logic [7:0]                      slot_ready_slot,
  output logic [POSITION_BITS-1:0]        slot_ready_x,
  output logic [POSITION_BITS-1:0]        slot_ready_y
);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_RESERVE,
    STATE_HOLD,
    STATE_QUERY,
    STATE_QUERY_ANSWER,
    STATE_SETUP,
    STATE_REQUEST,
    STATE_ROWS,
    STATE_GRADIENT,
    STATE_REDUCE,
    STATE_DETERMINANT_OPERANDS,
    STATE_DETERMINANT_PRODUCTS,
    STATE_DETERMINANT,
    STATE_SIGN,
    STATE_EIGENVALUE,
    STATE_NORMALIZE,
    STATE_DIVIDE,
    STATE_INVERSE_OPERANDS,
    STATE_INVERSE_PRODUCTS,
    STATE_MAGNITUDE,
    STATE_INVERSE_SHIFT,
    STATE_INVERSE,
    STATE_WRITE_INVERSE,
    STATE_FINISH,
    STATE_REPLY,
    STATE_RELEASE
  } state_e;

  state_e state;

  // Command
  logic [7:0]                      slot;
  logic signed [POSITION_BITS-1:0] position_x;
  logic signed [POSITION_BITS-1:0] position_y;
  logic [15:0]                     frame;
  logic                            buffer;
  logic                            held;
  logic [5:0]                      det_limit;
  logic [15:0]                     eig_limit;

  // Build progress
  logic                            running;
  logic [1:0]                      level;
  build_status_e                   status;
  logic [1:0]                      failing_level;
  logic                            row_error;
  logic [16:0]                     reply_mantissa;
  logic [5:0]                      reply_length;

  // Window
  logic signed [11:0]              window_left;
  logic signed [10:0]              window_top;
  logic [3:0]                      read_address_middle;
  logic [3:0]                      read_address_below;
  logic [79:0]                     row_middle;
  logic [79:0]                     row_below;
  logic [79:0]                     row_above;

  // Gradient pipeline
  logic [2:0]                      gradient_row;
  logic [2:0]                      gradient_column;
  logic                            gradient_issuing;
  logic                            pixel_valid;
  logic                            operand_valid;
  logic                            product_valid;
  logic [7:0]                      pixel_left;
  logic [7:0]                      pixel_right;
  logic [7:0]                      pixel_up;
  logic [7:0]                      pixel_down;

  // Shared multipliers
  logic signed [17:0]              operand_a [3];
  logic signed [17:0]              operand_b [3];
  logic signed [35:0]              product [3];

  // Hessian, determinant and inverse
  logic [21:0]                     hessian_xx;
  logic [21:0]                     hessian_yy;
  logic signed [22:0]              hessian_xy;
  logic [2:0]                      scale;
  logic                            sum_odd;
  logic signed [39:0]              determinant;
  logic [34:0]                     eig_product;
  logic signed [6:0]               exponent;
  logic [2:0]                      scale_count;
  logic                            texture_fail;
  logic                            det_fail;
  logic                            eig_fail;
  logic [16:0]                     remainder;
  logic [16:0]                     reciprocal;
  logic [4:0]                      divide_count;
  logic [35:0]                     magnitude;
  logic [4:0]                      inverse_shift;
  inverse_t                        inverse;

  // Level position plus 128 in one adder. Adding 128 * 2^l before the floor shift by l adds
  // exactly 128 after it.
  logic [10:0]        level_offset;
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;
  logic signed [21:0] rounded_x;
  logic signed [21:0] rounded_y;
  logic signed [12:0] origin_x;
  logic signed [12:0] origin_y;
  logic signed [11:0] saturated_x;
  logic signed [10:0] saturated_y;
  logic signed [8:0]  offset_x;
  logic signed [8:0]  offset_y;

  always_comb begin
    case (level)
      2'd0:    level_offset = 11'd128;
      2'd1:    level_offset = 11'd257;
      2'd2:    level_offset = 11'd514;
      default: level_offset = 11'd1028;
    endcase
  end

  assign sum_x     = {{2{position_x[POSITION_BITS-1]}}, position_x} + 22'(level_offset);
  assign sum_y     = {{2{position_y[POSITION_BITS-1]}}, position_y} + 22'(level_offset);
  assign rounded_x = sum_x >>> level;
  assign rounded_y = sum_y >>> level;
  assign origin_x  = 13'(rounded_x >>> 8) - 13'sd5;
  assign origin_y  = 13'(rounded_y >>> 8) - 13'sd5;

  // r = x_l - 256 X_l is the low byte of x_l + 128, less 128
  assign offset_x = {~rounded_x[7], ~rounded_x[7], rounded_x[6:0]};
  assign offset_y = {~rounded_y[7], ~rounded_y[7], rounded_y[6:0]};

  // A window origin beyond the request's field range lies wholly outside the level, so the
  // saturated origin replicates the same edge pixels. An x origin is at most 2043, so only its
  // low end saturates.
  always_comb begin
    if (origin_x[12] == origin_x[11]) saturated_x = origin_x[11:0];
    else                              saturated_x = -12'sd2048;

    if (origin_y[12:10] == 3'b000 || origin_y[12:10] == 3'b111) saturated_y = origin_y[10:0];
    else if (origin_y[12])                                      saturated_y = -11'sd1024;
    else                                                        saturated_y = 11'sd1023;
  end

  // Window buffer
  logic row_write;

  assign row_write = clock_enable && state == STATE_ROWS && tile_row_valid;

  vio_regfile #(
    .WORDS (10),
    .BITS  (80)
  ) window_rows (
    .clock          (clock),
    .write_enable   (row_write),
    .write_address  (tile_row.row),
    .write_data     (tile_row.pixels[79:0]),
    .read_address_a (read_address_middle),
    .read_data_a    (row_middle),
    .read_address_b (read_address_below),
    .read_data_b    (row_below)
  );

  assign read_address_middle = {1'b0, gradient_row} + 4'd1;
  assign read_address_below  = {1'b0, gradient_row} + 4'd2;

  // Conditions
  logic read_done;
  logic read_clean;
  logic gradient_done;
  logic hessian_wide;
  logic determinant_positive;
  logic mantissa_high;
  logic mantissa_low;
  logic magnitude_wide;
  logic division_done;
  logic level_rejected;

  assign read_done            = state == STATE_ROWS && tile_row_valid && tile_row.last;
  assign read_clean           = !row_error && !tile_row.error;
  assign gradient_done        = !gradient_issuing && !pixel_valid && !operand_valid
                                && !product_valid;
  assign hessian_wide         = |(hessian_xx[21:17] | hessian_yy[21:17]);
  assign determinant_positive = !determinant[39] && determinant != 40'sd0;
  assign mantissa_high        = |determinant[39:17];
  assign mantissa_low         = !determinant[16];
  assign magnitude_wide       = |magnitude[35:17];
  assign division_done        = divide_count == 5'd0;
  assign level_rejected       = texture_fail || det_fail || eig_fail;

  // Reply reservation
  //
  // The queue sits across the device, so its grant is registered here before the state machine
  // sees it. The request stays up until then, and the queue ignores it once granted.
  logic reply_reserved;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)          reply_reserved <= 1'b0;
    else if (clock_enable) reply_reserved <= reply_reserve_ready;
  end

  // Sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= STATE_IDLE;
      held           <= 1'b0;
      level          <= 2'd3;
      status         <= BUILD_OK;
      failing_level  <= 2'd0;
      row_error      <= 1'b0;
      reply_mantissa <= '0;
      reply_length   <= '0;
    end else if (clock_enable) begin
      case (state)
        STATE_IDLE: begin
          if (command_valid && running) begin
            status         <= BUILD_OK;
            failing_level  <= 2'd0;
            reply_mantissa <= '0;
            reply_length   <= '0;
            state          <= STATE_RESERVE;
          end
        end

        STATE_RESERVE: begin
          if (reply_reserved) state <= STATE_HOLD;
        end

        STATE_HOLD: begin
          if (hold_grant) begin
            held  <= 1'b1;
            state <= STATE_QUERY;
          end else if (hold_deny) begin
            status <= BUILD_FRAME_STALE;
            state  <= STATE_REPLY;
          end
        end

        STATE_QUERY: state <= STATE_QUERY_ANSWER;

        // A slot tracked in the held frame's pass stays live until its record has left the
        // engine, and no live bit rises while the frame is held, so the wait always ends.
        STATE_QUERY_ANSWER: begin
          level <= 2'd3;
          if (!slot_live) state <= STATE_SETUP;
        end

        STATE_SETUP: begin
          row_error <= 1'b0;
          state     <= STATE_REQUEST;
        end

        STATE_REQUEST: begin
          if (tile_request_ready) state <= STATE_ROWS;
        end

        // A read ended by a controller reset still delivers all its rows
        STATE_ROWS: begin
          if (tile_row_valid && tile_row.error) row_error <= 1'b1;
          if (read_done) begin
            if (read_clean) begin
              state <= STATE_GRADIENT;
            end else begin
              status        <= BUILD_STORE_ERROR;
              failing_level <= 2'd0;
              state         <= STATE_FINISH;
            end
          end
        end

        STATE_GRADIENT: begin
          if (gradient_done) state <= STATE_REDUCE;
        end

        STATE_REDUCE: begin
          if (!hessian_wide) state <= STATE_DETERMINANT_OPERANDS;
        end

        STATE_DETERMINANT_OPERANDS: state <= STATE_DETERMINANT_PRODUCTS;
        STATE_DETERMINANT_PRODUCTS: state <= STATE_DETERMINANT;
        STATE_DETERMINANT:          state <= STATE_SIGN;

        STATE_SIGN: begin
          if (determinant_positive) state <= STATE_EIGENVALUE;
          else                      state <= STATE_WRITE_INVERSE;
        end

        STATE_EIGENVALUE: begin
          if (scale_count == 3'd0) state <= STATE_NORMALIZE;
        end

        STATE_NORMALIZE: begin
          if (!mantissa_high && !mantissa_low) state <= STATE_DIVIDE;
        end

        STATE_DIVIDE: begin
          if (division_done) state <= STATE_INVERSE_OPERANDS;
        end

        STATE_INVERSE_OPERANDS: state <= STATE_INVERSE_PRODUCTS;
        STATE_INVERSE_PRODUCTS: state <= STATE_MAGNITUDE;
        STATE_MAGNITUDE:        state <= STATE_INVERSE_SHIFT;

        STATE_INVERSE_SHIFT: begin
          if (!magnitude_wide) state <= STATE_INVERSE;
        end

        STATE_INVERSE: state <= STATE_WRITE_INVERSE;

        // Levels run coarsest first, so the first failure seen is the one reported
        STATE_WRITE_INVERSE: begin
          if (status == BUILD_OK && level_rejected) begin
            if (texture_fail || det_fail) status <= BUILD_LOW_TEXTURE;
            else                          status <= BUILD_LOW_EIGENVALUE;
            failing_level <= level;
          end

          if (level == 2'd0) begin
            reply_mantissa <= texture_fail ? 17'd0 : determinant[16:0];
            reply_length   <= texture_fail ? 6'd0 : 6'(exponent + 7'sd17) + {2'b00, scale, 1'b0};
            state          <= STATE_FINISH;
          end else begin
            level <= level - 2'd1;
            state <= STATE_SETUP;
          end
        end

        STATE_FINISH: state <= STATE_REPLY;
        STATE_REPLY: begin
          if (held) state <= STATE_RELEASE;
          else      state <= STATE_IDLE;
        end

        STATE_RELEASE: begin
          held  <= 1'b0;
          state <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Command, thresholds and window origin
  always_ff @(posedge clock) begin
    if (clock_enable) begin
      if (command_valid && command_ready) begin
        slot       <= command_slot;
        position_x <= command_x;
        position_y <= command_y;
        frame      <= command_frame;
      end

      if (state == STATE_HOLD && hold_grant) begin
        buffer    <= hold_buffer;
        det_limit <= det_log2_threshold;
        eig_limit <= eig_threshold;
      end

      if (state == STATE_SETUP) begin
        window_left <= saturated_x;
        window_top  <= saturated_y;
      end
    end
  end

  // Gradient pipeline, one interior pixel per cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gradient_row     <= '0;
      gradient_column  <= '0;
      gradient_issuing <= 1'b0;
      pixel_valid      <= 1'b0;
      operand_valid    <= 1'b0;
      product_valid    <= 1'b0;
    end else if (clock_enable) begin
      if (read_done && read_clean) begin
        gradient_row     <= '0;
        gradient_column  <= '0;
        gradient_issuing <= 1'b1;
      end else if (gradient_issuing) begin
        gradient_column <= gradient_column + 3'd1;
        if (gradient_column == 3'd7) begin
          gradient_row <= gradient_row + 3'd1;
          if (gradient_row == 3'd7) gradient_issuing <= 1'b0;
        end
      end

      pixel_valid   <= gradient_issuing;
      operand_valid <= pixel_valid;
      product_valid <= operand_valid;
    end
  end

  // Row 0 is caught as it arrives, later rows above come from the middle port
  always_ff @(posedge clock) begin
    if (clock_enable) begin
      if (row_write && tile_row.row == 4'd0) begin
        row_above <= tile_row.pixels[79:0];
      end else if (gradient_issuing && gradient_column == 3'd7) begin
        row_above <= row_middle;
      end

      pixel_left  <= row_middle[8 * gradient_column +: 8];
      pixel_right <= row_middle[8 * (gradient_column + 4'd2) +: 8];
      pixel_up    <= row_above[8 * (gradient_column + 4'd1) +: 8];
      pixel_down  <= row_below[8 * (gradient_column + 4'd1) +: 8];
    end
  end

  // Multiplier operands
  logic signed [8:0]  gradient_x;
  logic signed [8:0]  gradient_y;
  logic signed [17:0] gradient_x_wide;
  logic signed [17:0] gradient_y_wide;
  logic [17:0]        trace;

  assign gradient_x      = $signed({1'b0, pixel_right}) - $signed({1'b0, pixel_left});
  assign gradient_y      = $signed({1'b0, pixel_down}) - $signed({1'b0, pixel_up});
  assign gradient_x_wide = {{9{gradient_x[8]}}, gradient_x};
  assign gradient_y_wide = {{9{gradient_y[8]}}, gradient_y};
  assign trace           = {1'b0, hessian_xx[16:0]} + {1'b0, hessian_yy[16:0]};

  // The eigenvalue bound needs eig_threshold * (a + c) with a + c up to 18 bits unsigned, one
  // more than a signed 18-bit operand holds. We multiply by (a + c) / 2 and add the odd part later.
  logic               operand_load;
  logic signed [35:0] cell_product [3];
  always_comb begin
    operand_load = 1'b1;
    case (state)
      STATE_DETERMINANT_OPERANDS: begin
        operand_a = '{{1'b0, hessian_xx[16:0]}, hessian_xy[17:0], {2'b00, eig_limit}};
        operand_b = '{{1'b0, hessian_yy[16:0]}, hessian_xy[17:0], {1'b0, trace[17:1]}};
      end
      // d > 0 keeps b above -2^17, so -b fits the operand
      STATE_INVERSE_OPERANDS: begin
        operand_a = '{{1'b0, hessian_yy[16:0]}, {1'b0, hessian_xx[16:0]}, -hessian_xy[17:0]};
        operand_b = '{3{{1'b0, reciprocal}}};
      end
      default: begin
        operand_load = pixel_valid;
        operand_a    = '{gradient_x_wide, gradient_y_wide, gradient_x_wide};
        operand_b    = '{gradient_x_wide, gradient_y_wide, gradient_y_wide};
      end
    endcase
  end

  always_ff @(posedge clock)
    if (clock_enable && state == STATE_DETERMINANT_OPERANDS) sum_odd <= trace[0];

  for (genvar index = 0; index < 3; index++) begin : operand_cells
    vio_multiplier #(.PRODUCT_REGISTER (1'b0)) multiplier (
      .clock          (clock),
      .a_enable       (clock_enable & operand_load),
      .a              (operand_a[index]),
      .b_enable       (clock_enable & operand_load),
      .b              (operand_b[index]),
      .product_enable (1'b0),
      .product        (cell_product[index])
    );
  end

  // Products, shifted in place to the inverse mantissas
  always_ff @(posedge clock) begin
    if (clock_enable) begin
      for (int index = 0; index < 3; index++) begin
        if (state == STATE_INVERSE_SHIFT) begin
          if (magnitude_wide) product[index] <= product[index] >>> 1;
        end else if (state != STATE_MAGNITUDE && state != STATE_INVERSE) begin
          product[index] <= cell_product[index];
        end
      end
    end
  end

  // Hessian, reduced in place to 17-bit magnitudes
  always_ff @(posedge clock) begin
    if (clock_enable) begin
      if (state == STATE_SETUP) begin
        hessian_xx <= '0;
        hessian_yy <= '0;
        hessian_xy <= '0;
        scale      <= '0;
      end else if (product_valid) begin
        hessian_xx <= hessian_xx + product[0][21:0];
        hessian_yy <= hessian_yy + product[1][21:0];
        hessian_xy <= hessian_xy + product[2][22:0];
      end else if (state == STATE_REDUCE && hessian_wide) begin
        hessian_xx <= hessian_xx >> 1;
        hessian_yy <= hessian_yy >> 1;
        hessian_xy <= hessian_xy >>> 1;
        scale      <= scale + 3'd1;
      end
    end
  end

  // Determinant tests and normalization. The determinant is first shifted left by s for the
  // eigenvalue bound, then brought to [2^16, 2^17), and exponent ends as e_d = n - 17.
  always_ff @(posedge clock) begin
    if (clock_enable) begin
      case (state)
        STATE_DETERMINANT: begin
          determinant  <= 40'(product[0]) - 40'(product[1]);
          eig_product  <= {product[2][33:0], 1'b0} + (sum_odd ? {19'd0, eig_limit} : 35'd0);
          exponent     <= 7'sd0;
          scale_count  <= scale;
          texture_fail <= 1'b0;
          det_fail     <= 1'b0;
          eig_fail     <= 1'b0;
        end

        STATE_SIGN: texture_fail <= !determinant_positive;

        STATE_EIGENVALUE: begin
          if (scale_count != 3'd0) begin
            determinant <= determinant <<< 1;
            exponent    <= exponent - 7'sd1;
            scale_count <= scale_count - 3'd1;
          end else begin
            eig_fail <= determinant < $signed({5'd0, eig_product});
          end
        end

        STATE_NORMALIZE: begin
          if (mantissa_high) begin
            determinant <= determinant >>> 1;
            exponent    <= exponent + 7'sd1;
          end else if (mantissa_low) begin
            determinant <= determinant <<< 1;
            exponent    <= exponent - 7'sd1;
          end else begin
            det_fail     <= 6'(exponent + 7'sd17) + {2'b00, scale, 1'b0} < det_limit;
            remainder    <= 17'h0ffff;
            divide_count <= 5'd17;
          end
        end

        // Restoring division of 2^33 - 1 by m_d, one quotient bit per cycle. The upper 16
        // dividend bits are below m_d, so they preload the remainder.
        STATE_DIVIDE: begin
          if (!division_done) begin
            if ({remainder, 1'b1} >= {1'b0, determinant[16:0]}) begin
              remainder  <= 17'({remainder, 1'b1} - {1'b0, determinant[16:0]});
              reciprocal <= {reciprocal[15:0], 1'b1};
            end else begin
              remainder  <= {remainder[15:0], 1'b1};
              reciprocal <= {reciprocal[15:0], 1'b0};
            end
            divide_count <= divide_count - 5'd1;
          end
        end

        default: ;
      endcase
    end
  end

  // Inverse mantissas and shift
  logic signed [35:0] negated_xy;
  logic signed [7:0]  shift_sum;

  assign negated_xy = -product[2];
  assign shift_sum  = 8'sd28 + 8'(exponent) + 8'(signed'({1'b0, scale}))
                      - 8'(signed'({1'b0, inverse_shift}));

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      case (state)
        STATE_SETUP: begin
          inverse.r_x <= offset_x;
          inverse.r_y <= offset_y;
        end

        STATE_SIGN: begin
          if (!determinant_positive) begin
            inverse.m_xx <= '0;
            inverse.m_xy <= '0;
            inverse.m_yy <= '0;
            inverse.k0   <= '0;
          end
        end

        STATE_MAGNITUDE: begin
          magnitude     <= product[0] | product[1] | (product[2][35] ? negated_xy : product[2]);
          inverse_shift <= '0;
        end

        STATE_INVERSE_SHIFT: begin
          if (magnitude_wide) begin
            magnitude     <= magnitude >> 1;
            inverse_shift <= inverse_shift + 5'd1;
          end
        end

        STATE_INVERSE: begin
          inverse.m_xx <= product[0][17:0];
          inverse.m_yy <= product[1][17:0];
          inverse.m_xy <= product[2][17:0];
          // k0 reaches at most 28 + 17 + 5 = 50, so only the clamp at zero can act
          if (shift_sum < 8'sd0) inverse.k0 <= 6'd0;
          else                   inverse.k0 <= shift_sum[5:0];
        end

        default: ;
      endcase
    end
  end

  // Handshakes. No command is taken while the builder is in reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)          running <= 1'b0;
    else if (clock_enable) running <= 1'b1;
  end

  assign clock_request       = state != STATE_IDLE || command_valid;
  assign command_ready       = state == STATE_IDLE && clock_enable && running;
  assign reply_reserve_valid = state == STATE_RESERVE;
  assign hold_request        = state == STATE_HOLD;
  assign hold_frame          = frame;
  assign hold_release        = state == STATE_RELEASE;
  assign slot_live_query     = slot;
  assign tile_request_valid  = state == STATE_REQUEST;

  always_comb begin
    tile_request        = '0;
    tile_request.camera = CAMERA;
    tile_request.buffer = buffer;
    tile_request.level  = level;
    tile_request.x      = window_left;
    tile_request.y      = window_top;
    tile_request.window = 1'b1;
    tile_request.tag    = {2'b00, level};
  end

  // Engine writes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      template_write_valid <= 1'b0;
    end else if (clock_enable) begin
      template_write_valid <= row_write;
    end
  end

  always_ff @(posedge clock) begin
    if (row_write) begin
      template_write_row    <= tile_row.row;
      template_write_pixels <= tile_row.pixels[79:0];
    end
  end

  assign template_write_slot  = slot;
  assign template_write_level = level;
  assign inverse_write_valid  = state == STATE_WRITE_INVERSE;
  assign inverse_write_slot   = slot;
  assign inverse_write_level  = level;
  assign inverse_write        = inverse;
  assign slot_ready_set       = state == STATE_FINISH && status == BUILD_OK;
  assign slot_ready_clear     = state == STATE_FINISH && status != BUILD_OK;
  assign slot_ready_slot      = slot;
  assign slot_ready_x         = position_x;
  assign slot_ready_y         = position_y;

  // Reply record
  assign reply_valid = state == STATE_REPLY;

  always_comb begin
    reply        = '0;
    reply[2:0]   = RECORD_BUILD;
    reply[3]     = CAMERA;
    reply[11:4]  = slot;
    reply[27:12] = frame;
    reply[30:28] = status;
    reply[32:31] = failing_level;
    reply[50:33] = {1'b0, reply_mantissa};
    reply[56:51] = reply_length;
  end

  logic unused_row_fields;
  assign unused_row_fields = ^{tile_row.tag, tile_row.pixels[127:80]};

endmodule
