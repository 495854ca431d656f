// 2x2 update and level tests of the tracking engine, one iteration every turn.
// The mismatch vector of a turn is reduced to 18 bits, multiplied by the block-floating-point
// inverse Hessian, shifted with rounding and clamped. The new position is then tested for the
// border, divergence, convergence, the cap and the tile window, in that order, and the outcome is
// written back to the context ten cycles after the sums arrive.
module engine_update
  import vio_pkg::*;
(
  input  logic        clock,
  input  logic        clock_enable,
  input  logic        reset_n,

  input  logic        sum_valid,
  input  logic [1:0]  sum_context,
  input  logic signed [27:0] sum_bx,
  input  logic signed [27:0] sum_by,
  input  logic [17:0] sum_rho,

  // inverse Hessian of the context, one cycle after sum_valid
  input  inverse_t    inverse,

  // context state, read in the test stage
  output logic [1:0]  check_context,
  input  logic signed [19:0] check_q_x,
  input  logic signed [19:0] check_q_y,
  input  logic [1:0]  check_level,
  input  logic signed [11:0] check_tile_x,
  input  logic signed [10:0] check_tile_y,
  input  logic [3:0]  check_iteration,
  input  logic [17:0] check_previous_rho,
  input  logic [3:0]  check_growth,

  input  logic [9:0]  width,
  input  logic [9:0]  height,
  input  logic [15:0] conv_threshold,
  input  logic [3:0]  diverge_limit,

  output logic        result_valid,
  output logic [1:0]  result_context,
  output logic signed [19:0] result_q_x,
  output logic signed [19:0] result_q_y,
  output logic [3:0]  result_iteration,
  output logic [3:0]  result_growth,
  output logic [17:0] result_rho,
  output logic [2:0]  result_offset_x,
  output logic [2:0]  result_offset_y,
  output logic [2:0]  result_outcome,
  output logic [23:0] result_point_x,
  output logic [23:0] result_point_y
);

  localparam logic [2:0] OUTCOME_CONTINUE  = 3'd0;
  localparam logic [2:0] OUTCOME_LEVEL_END = 3'd1;
  localparam logic [2:0] OUTCOME_TILE_EXIT = 3'd2;
  localparam logic [2:0] OUTCOME_BORDER    = 3'd3;
  localparam logic [2:0] OUTCOME_DIVERGED  = 3'd4;

  function automatic logic [4:0] bit_length28(input logic [27:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 28; i++)
      if (value[i])
        length = 5'(i + 1);
    return length;
  endfunction

  // valid bits
  logic [9:1] valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid        <= '0;
      result_valid <= 1'b0;
    end else if (clock_enable) begin
      valid        <= {valid[8:1], sum_valid};
      result_valid <= valid[9];
    end
  end

  // mismatch magnitudes
  logic [1:0]  context_1;
  logic signed [27:0] bx_1;
  logic signed [27:0] by_1;
  logic [27:0] magnitude_x_1;
  logic [27:0] magnitude_y_1;
  logic [17:0] rho_1;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_1     <= sum_context;
      bx_1          <= sum_bx;
      by_1          <= sum_by;
      magnitude_x_1 <= sum_bx[27] ? 28'(-sum_bx) : sum_bx;
      magnitude_y_1 <= sum_by[27] ? 28'(-sum_by) : sum_by;
      rho_1         <= sum_rho;
    end
  end

  // reduction shift and inverse
  // bitlen of the larger magnitude equals bitlen of the OR of both.
  logic [4:0]  length;
  logic [1:0]  context_2;
  logic signed [27:0] bx_2;
  logic signed [27:0] by_2;
  logic [3:0]  shift_b_2;
  logic [5:0]  k0_2;
  logic signed [8:0] r_x_2;
  logic signed [8:0] r_y_2;
  logic [17:0] rho_2;

  assign length = bit_length28(magnitude_x_1 | magnitude_y_1);

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_2 <= context_1;
      bx_2      <= bx_1;
      by_2      <= by_1;
      shift_b_2 <= (length > 5'd17) ? 4'(length - 5'd17) : 4'd0;
      // Only the read made for this turn, since the manager may use the port from the next cycle.
      if (valid[1]) begin
        k0_2  <= inverse.k0;
        r_x_2 <= inverse.r_x;
        r_y_2 <= inverse.r_y;
      end
      rho_2     <= rho_1;
    end
  end

  // rounding offsets for the later stages
  logic signed [8:0]  inverse_pipe_r_x;
  logic signed [8:0]  inverse_pipe_r_y;
  logic signed [8:0]  offset_r_x [3:8];
  logic signed [8:0]  offset_r_y [3:8];

  assign inverse_pipe_r_x  = offset_r_x[8];
  assign inverse_pipe_r_y  = offset_r_y[8];

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      offset_r_x[3] <= r_x_2;
      offset_r_y[3] <= r_y_2;
      for (int stage = 4; stage <= 8; stage++) begin
        offset_r_x[stage] <= offset_r_x[stage-1];
        offset_r_y[stage] <= offset_r_y[stage-1];
      end
    end
  end

  // reduced mismatch
  // s = k + 11 runs from 0 up, and every s from 48 gives a zero update.
  logic [1:0]  context_3;
  logic [5:0]  shift_3;
  logic [17:0] rho_3;
  logic [6:0]  shift_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] shifted_x;
  logic signed [27:0] shifted_y;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted_x = bx_2 >>> shift_b_2;
  assign shifted_y = by_2 >>> shift_b_2;
  assign shift_sum = {1'b0, k0_2} + 7'd11 - {3'b000, shift_b_2};

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_3 <= context_2;
      shift_3   <= (shift_sum > 7'd48) ? 6'd48 : shift_sum[5:0];
      rho_3     <= rho_2;
    end
  end

  // 2x2 products
  // The multiplier cells hold the operands. The inverse is taken with the turn's read, like
  // the fields above, and the reduced mismatch in stage 3, so the products arrive in stage 4.
  logic [1:0]  context_4;
  logic signed [35:0] product_xx_4;
  logic signed [35:0] product_xy_4;
  logic signed [35:0] product_yx_4;
  logic signed [35:0] product_yy_4;
  logic [5:0]  shift_4;
  logic [17:0] rho_4;

  logic [17:0] matrix_operand [4];
  logic [17:0] vector_operand [4];
  logic [35:0] product_4 [4];

  assign matrix_operand = '{inverse.m_xx, inverse.m_xy, inverse.m_xy, inverse.m_yy};
  assign vector_operand = '{shifted_x[17:0], shifted_y[17:0], shifted_x[17:0], shifted_y[17:0]};

  for (genvar index = 0; index < 4; index++) begin : products
    vio_multiplier #(
      .A_BITS (18),
      .B_BITS (18)
    ) multiplier (
      .clock          (clock),
      .a_enable       (clock_enable & valid[1]),
      .a              (matrix_operand[index]),
      .b_enable       (clock_enable),
      .b              (vector_operand[index]),
      .product_enable (clock_enable),
      .product        (product_4[index])
    );
  end

  assign product_xx_4 = product_4[0];
  assign product_xy_4 = product_4[1];
  assign product_yx_4 = product_4[2];
  assign product_yy_4 = product_4[3];

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_4 <= context_3;
      shift_4   <= shift_3;
      rho_4     <= rho_3;
    end
  end

  // update vector
  logic [1:0]  context_5;
  logic signed [36:0] update_x_5;
  logic signed [36:0] update_y_5;
  logic [5:0]  shift_5;
  logic [17:0] rho_5;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_5  <= context_4;
      update_x_5 <= 37'(product_xx_4) + 37'(product_xy_4);
      update_y_5 <= 37'(product_yx_4) + 37'(product_yy_4);
      shift_5    <= shift_4;
      rho_5      <= rho_4;
    end
  end

  // rounding half
  // D = (u + 2^(k-1)) >> k for k > 0 and u << -k otherwise equals ((u << 12) + 2^s) >> (s+1)
  // with s = k + 11 for every k from -11 up, so one right shift serves both cases. The half is
  // added above bit 12 or placed below it, since the low 12 bits of u << 12 are zero.
  logic [1:0]  context_6;
  logic signed [37:0] upper_x_6;
  logic signed [37:0] upper_y_6;
  logic [11:1] lower_6;
  logic [5:0]  shift_6;
  logic [17:0] rho_6;
  logic signed [37:0] half_upper;

  assign half_upper = (shift_5 >= 6'd12) ? (38'sd1 <<< (shift_5 - 6'd12)) : 38'sd0;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_6 <= context_5;
      upper_x_6 <= 38'(update_x_5) + half_upper;
      upper_y_6 <= 38'(update_y_5) + half_upper;
      lower_6   <= (shift_5 < 6'd12) ? 11'(12'd1 << shift_5 >> 1) : 11'd0;
      shift_6   <= shift_5;
      rho_6     <= rho_5;
    end
  end

  // result bits and overflow
  // The result saturates when bits s+16 and up of the sum are not all copies of its sign. Bit 0
  // of the sum never reaches the result and is not kept.
  logic [1:0]  context_7;
  logic signed [15:0] result_bits_x_7;
  logic signed [15:0] result_bits_y_7;
  logic        overflow_x_7;
  logic        overflow_y_7;
  logic        negative_x_7;
  logic        negative_y_7;
  logic [17:0] rho_7;
  logic [32:0] above;
  logic signed [49:1] sum_x;
  logic signed [49:1] sum_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [48:0] shifted_x_7;
  logic signed [48:0] shifted_y_7;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_x = {upper_x_6, lower_6};
  assign sum_y = {upper_y_6, lower_6};
  assign shifted_x_7 = sum_x >>> shift_6;
  assign shifted_y_7 = sum_y >>> shift_6;

  always_comb begin
    for (int bit_index = 0; bit_index < 33; bit_index++)
      above[bit_index] = 6'(bit_index) >= shift_6;
  end

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_7       <= context_6;
      result_bits_x_7 <= shifted_x_7[15:0];
      result_bits_y_7 <= shifted_y_7[15:0];
      overflow_x_7    <= |((sum_x[48:16] ^ {33{sum_x[49]}}) & above);
      overflow_y_7    <= |((sum_y[48:16] ^ {33{sum_y[49]}}) & above);
      negative_x_7    <= sum_x[49];
      negative_y_7    <= sum_y[49];
      rho_7           <= rho_6;
    end
  end

  // clamp
  logic [1:0]  context_8;
  logic signed [15:0] delta_x_8;
  logic signed [15:0] delta_y_8;
  logic [17:0] rho_8;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_8 <= context_7;
      delta_x_8 <= !overflow_x_7 ? result_bits_x_7 : negative_x_7 ? -16'sh8000 : 16'sh7fff;
      delta_y_8 <= !overflow_y_7 ? result_bits_y_7 : negative_y_7 ? -16'sh8000 : 16'sh7fff;
      rho_8     <= rho_7;
    end
  end

  // new position and level point
  logic [1:0]  context_9;
  logic signed [19:0] next_x_9;
  logic signed [19:0] next_y_9;
  logic signed [20:0] level_point_x_9;
  logic signed [20:0] level_point_y_9;
  logic [15:0] abs_delta_x_9;
  logic [15:0] abs_delta_y_9;
  logic [17:0] rho_9;

  assign check_context = context_8;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      context_9       <= context_8;
      next_x_9        <= check_q_x - 20'(delta_x_8);
      next_y_9        <= check_q_y - 20'(delta_y_8);
      level_point_x_9 <= 21'(check_q_x) + 21'(inverse_pipe_r_x) - 21'(delta_x_8);
      level_point_y_9 <= 21'(check_q_y) + 21'(inverse_pipe_r_y) - 21'(delta_y_8);
      abs_delta_x_9   <= delta_x_8[15] ? 16'(-delta_x_8) : delta_x_8;
      abs_delta_y_9   <= delta_y_8[15] ? 16'(-delta_y_8) : delta_y_8;
      rho_9           <= rho_8;
    end
  end

  // level tests
  // The context stays busy until this stage, so its registers are read directly.
  logic signed [23:0] point_x;
  logic signed [23:0] point_y;
  logic        border;
  logic [3:0]  iteration;
  logic [3:0]  growth;
  logic        diverged;
  logic        converged;
  logic signed [11:0] inside_x;
  logic signed [11:0] inside_y;
  logic        within_tile;

  assign point_x = 24'(level_point_x_9) <<< check_level;
  assign point_y = 24'(level_point_y_9) <<< check_level;

  assign border = point_x < 24'sd0 || point_y < 24'sd0 ||
                  point_x > $signed({6'd0, width - 10'd1, 8'h00}) ||
                  point_y > $signed({6'd0, height - 10'd1, 8'h00});

  assign iteration = check_iteration + 4'd1;
  assign growth = (check_iteration != 4'd0 && rho_9 > check_previous_rho) ? check_growth + 4'd1 : 4'd0;
  assign diverged = diverge_limit != 4'd0 && growth >= diverge_limit;
  assign converged = abs_delta_x_9 < conv_threshold && abs_delta_y_9 < conv_threshold;

  assign inside_x = next_x_9[19:8] - check_tile_x;
  assign inside_y = next_y_9[19:8] - 12'(check_tile_y);
  assign within_tile = inside_x >= 12'sd4 && inside_x <= 12'sd11 && inside_y >= 12'sd4 &&
                       inside_y <= 12'sd11;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      result_context   <= context_9;
      result_q_x       <= next_x_9;
      result_q_y       <= next_y_9;
      result_iteration <= iteration;
      result_growth    <= growth;
      result_rho       <= rho_9;
      result_offset_x  <= 3'(inside_x - 12'sd4);
      result_offset_y  <= 3'(inside_y - 12'sd4);
      result_point_x   <= point_x;
      result_point_y   <= point_y;

      if (border)
        result_outcome <= OUTCOME_BORDER;
      else if (diverged)
        result_outcome <= OUTCOME_DIVERGED;
      else if (converged || iteration == 4'(MAX_ITERATIONS))
        result_outcome <= OUTCOME_LEVEL_END;
      else if (!within_tile)
        result_outcome <= OUTCOME_TILE_EXIT;
      else
        result_outcome <= OUTCOME_CONTINUE;
    end
  end

endmodule
