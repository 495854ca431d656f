// 2x2 update and level tests of the tracking engine, one iteration every turn.
// The mismatch vector of a turn is reduced to 18 bits, multiplied by the block-floating-point
// inverse Hessian, shifted with rounding and clamped. The new position is then tested for the
// border, divergence, convergence, the cap and the tile window, in that order, and the outcome is
// written back to the context twelve cycles after the sums arrive.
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
  logic [11:1] valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid        <= '0;
      result_valid <= 1'b0;
    end else if (clock_enable) begin
      valid        <= {valid[10:1], sum_valid};
      result_valid <= valid[11];
    end
  end

  // turn fields
  // Sums come at most once per 16-cycle turn, so the fields that only pass through are held
  // from the sums to the result rather than piped.
  logic [1:0]  turn_context;
  logic [17:0] turn_rho;

  always_ff @(posedge clock) begin
    if (clock_enable && sum_valid) begin
      turn_context <= sum_context;
      turn_rho     <= sum_rho;
    end
  end

  // mismatch magnitudes
  logic signed [27:0] bx_1;
  logic signed [27:0] by_1;
  logic [27:0] magnitude_x_1;
  logic [27:0] magnitude_y_1;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      bx_1          <= sum_bx;
      by_1          <= sum_by;
      magnitude_x_1 <= sum_bx[27] ? 28'(-sum_bx) : sum_bx;
      magnitude_y_1 <= sum_by[27] ? 28'(-sum_by) : sum_by;
    end
  end

  // reduction shift and inverse
  // bitlen of the larger magnitude equals bitlen of the OR of both. Only the inverse read made
  // for this turn is taken, since the manager may use the port from the next cycle.
  logic [4:0]  length;
  logic signed [27:0] bx_2;
  logic signed [27:0] by_2;
  logic [3:0]  shift_b_2;
  logic [5:0]  k0_2;
  logic signed [8:0] r_x_2;
  logic signed [8:0] r_y_2;

  assign length = bit_length28(magnitude_x_1 | magnitude_y_1);

  always_ff @(posedge clock) begin
    if (clock_enable && valid[1]) begin
      bx_2      <= bx_1;
      by_2      <= by_1;
      shift_b_2 <= (length > 5'd17) ? 4'(length - 5'd17) : 4'd0;
      k0_2      <= inverse.k0;
      r_x_2     <= inverse.r_x;
      r_y_2     <= inverse.r_y;
    end
  end

  // reduced mismatch
  // One shifter reduces x in stage 2 and y a cycle later. s = k + 11 runs from 0 up, and every s
  // from 48 gives a zero update.
  logic [5:0]  shift;
  logic [6:0]  shift_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted   = (valid[3] ? by_2 : bx_2) >>> shift_b_2;
  assign shift_sum = {1'b0, k0_2} + 7'd11 - {3'b000, shift_b_2};

  always_ff @(posedge clock) begin
    if (clock_enable && valid[2])
      shift <= (shift_sum > 7'd48) ? 6'd48 : shift_sum[5:0];
  end

  // 2x2 products
  // The multiplier cells hold the operands, the inverse from the turn's read and each reduced
  // component from its own cycle, so the products are complete in stage 5.
  logic signed [35:0] product_xx_5;
  logic signed [35:0] product_xy_5;
  logic signed [35:0] product_yx_5;
  logic signed [35:0] product_yy_5;

  logic [17:0] matrix_operand [4];
  logic        vector_enable [4];
  logic [35:0] product_5 [4];

  assign matrix_operand = '{inverse.m_xx, inverse.m_xy, inverse.m_xy, inverse.m_yy};
  assign vector_enable  = '{valid[2], valid[3], valid[2], valid[3]};

  for (genvar index = 0; index < 4; index++) begin : products
    vio_multiplier #(
      .A_BITS (18),
      .B_BITS (18)
    ) multiplier (
      .clock          (clock),
      .a_enable       (clock_enable & valid[1]),
      .a              (matrix_operand[index]),
      .b_enable       (clock_enable & vector_enable[index]),
      .b              (shifted[17:0]),
      .product_enable (clock_enable),
      .product        (product_5[index])
    );
  end

  assign product_xx_5 = product_5[0];
  assign product_xy_5 = product_5[1];
  assign product_yx_5 = product_5[2];
  assign product_yy_5 = product_5[3];

  // update vector
  // Held from the valid turn so that the y component can follow x one cycle later through the
  // shared rounding, shift and clamp stages.
  logic signed [36:0] update_x_6;
  logic signed [36:0] update_y_6;

  always_ff @(posedge clock) begin
    if (clock_enable && valid[5]) begin
      update_x_6 <= 37'(product_xx_5) + 37'(product_xy_5);
      update_y_6 <= 37'(product_yx_5) + 37'(product_yy_5);
    end
  end

  // components in turn
  // From stage 6 on the x component passes in the cycle of its valid bit and y one cycle behind
  // it, so every stage below is built once. The turn rate leaves the extra cycles free.
  logic y_rounding;
  logic y_position;
  logic y_tests;

  assign y_rounding = valid[7];
  assign y_position = valid[10];
  assign y_tests    = valid[11];

  // rounding half
  // D = (u + 2^(k-1)) >> k for k > 0 and u << -k otherwise equals ((u << 12) + 2^s) >> (s+1)
  // with s = k + 11 for every k from -11 up, so one right shift serves both cases. The half is
  // added above bit 12 or placed below it, since the low 12 bits of u << 12 are zero.
  logic signed [37:0] upper_7;
  logic [11:1] lower;
  logic signed [37:0] half_upper;

  assign half_upper = (shift >= 6'd12) ? (38'sd1 <<< (shift - 6'd12)) : 38'sd0;
  assign lower      = (shift < 6'd12) ? 11'(12'd1 << shift >> 1) : 11'd0;

  always_ff @(posedge clock) begin
    if (clock_enable)
      upper_7 <= 38'(y_rounding ? update_y_6 : update_x_6) + half_upper;
  end

  // result bits and overflow
  // The result saturates when bits s+16 and up of the sum are not all copies of its sign. Bit 0
  // of the sum never reaches the result and is not kept.
  logic signed [15:0] result_bits_8;
  logic        overflow_8;
  logic        negative_8;
  logic [32:0] above;
  logic signed [49:1] sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [48:0] shifted_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {upper_7, lower};
  assign shifted_sum = sum >>> shift;

  always_comb begin
    for (int bit_index = 0; bit_index < 33; bit_index++)
      above[bit_index] = 6'(bit_index) >= shift;
  end

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      result_bits_8 <= shifted_sum[15:0];
      overflow_8    <= |((sum[48:16] ^ {33{sum[49]}}) & above);
      negative_8    <= sum[49];
    end
  end

  // clamp
  logic signed [15:0] delta_9;

  always_ff @(posedge clock) begin
    if (clock_enable)
      delta_9 <= !overflow_8 ? result_bits_8 : negative_8 ? -16'sh8000 : 16'sh7fff;
  end

  // new position and level point
  // r_x_2 and r_y_2 hold the turn's rounding offsets until the next turn's inverse arrives.
  logic signed [19:0] check_q;
  logic signed [8:0]  check_r;
  logic signed [19:0] next_10;
  logic signed [20:0] level_point_10;
  logic [15:0] abs_delta_10;

  assign check_context = turn_context;
  assign check_q = y_position ? check_q_y : check_q_x;
  assign check_r = y_position ? r_y_2 : r_x_2;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      next_10        <= check_q - 20'(delta_9);
      level_point_10 <= 21'(check_q) + 21'(check_r) - 21'(delta_9);
      abs_delta_10   <= delta_9[15] ? 16'(-delta_9) : delta_9;
    end
  end

  // level tests of one component
  // The context stays busy until the result, so its registers are read directly.
  logic signed [23:0] point;
  logic [9:0]  extent;
  logic        outside;
  logic        converging;
  logic signed [11:0] check_tile;
  logic signed [11:0] tile_offset;
  logic        in_window;

  assign point      = 24'(level_point_10) <<< check_level;
  assign extent     = y_tests ? height : width;
  assign outside    = point < 24'sd0 || point > $signed({6'd0, extent - 10'd1, 8'h00});
  assign converging = abs_delta_10 < conv_threshold;

  assign check_tile  = y_tests ? 12'(check_tile_y) : check_tile_x;
  assign tile_offset = next_10[19:8] - check_tile;
  assign in_window   = tile_offset >= 12'sd4 && tile_offset <= 12'sd11;

  // x component, held for the y cycle
  logic signed [19:0] x_next;
  logic [23:0] x_point;
  logic        x_outside;
  logic        x_converging;
  logic        x_in_window;
  logic [2:0]  x_offset;

  always_ff @(posedge clock) begin
    if (clock_enable && !y_tests) begin
      x_next       <= next_10;
      x_point      <= point;
      x_outside    <= outside;
      x_converging <= converging;
      x_in_window  <= in_window;
      x_offset     <= 3'(tile_offset - 12'sd4);
    end
  end

  // outcome
  logic        border;
  logic [3:0]  iteration;
  logic [3:0]  growth;
  logic        diverged;
  logic        converged;
  logic        within_tile;

  assign border = x_outside || outside;
  assign iteration = check_iteration + 4'd1;
  assign growth = (check_iteration != 4'd0 && turn_rho > check_previous_rho) ? check_growth + 4'd1 : 4'd0;
  assign diverged = diverge_limit != 4'd0 && growth >= diverge_limit;
  assign converged = x_converging && converging;
  assign within_tile = x_in_window && in_window;

  always_ff @(posedge clock) begin
    if (clock_enable) begin
      result_context   <= turn_context;
      result_q_x       <= x_next;
      result_q_y       <= next_10;
      result_iteration <= iteration;
      result_growth    <= growth;
      result_rho       <= turn_rho;
      result_offset_x  <= x_offset;
      result_offset_y  <= 3'(tile_offset - 12'sd4);
      result_point_x   <= x_point;
      result_point_y   <= point;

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
