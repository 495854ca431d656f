// Tracking engine for one half of a camera's slots, four features in flight.
// Each context holds one feature at one level with its 16x16 tile, and the contexts take 16-cycle
// turns on the four bilinear lanes, one iteration per turn and at most one turn in three per
// context. A manager dispatches live slots in slot order, starts each level, and retires finished
// features as ranked records while the lanes keep working on the other contexts.
module tracking_engine
  import vio_pkg::*;
#(
  parameter int SLOTS  = 96,
  parameter int ENGINE = 0
) (
  input  logic         clock,
  input  logic         clock_enable,
  input  logic         reset_n,

  input  logic [9:0]   width,
  input  logic [9:0]   height,

  // pass control
  input  logic             pass_start,
  input  logic             pass_buffer,
  input  logic [SLOTS-1:0] pass_valid_mask,
  input  logic [1:0]       pass_prediction_mode,
  input  logic [15:0]      pass_conv_threshold,
  input  logic [17:0]      pass_resid_threshold,
  input  logic [3:0]       pass_diverge_limit,
  output logic             pass_count_valid,
  output logic [7:0]       pass_count,
  input  logic             pass_go,
  input  logic [7:0]       pass_rank_base,
  output logic             pass_done,
  output logic [SLOTS-1:0] slot_live,

  // predictions in host and gyro modes
  output logic               prediction_request_valid,
  input  logic               prediction_request_ready,
  output logic [7:0]         prediction_request_slot,
  output logic signed [19:0] prediction_request_x,
  output logic signed [19:0] prediction_request_y,
  input  logic               prediction_response_valid,
  input  logic               prediction_response_missing,
  input  logic signed [19:0] prediction_response_x,
  input  logic signed [19:0] prediction_response_y,

  // tile reads
  output logic            tile_request_valid,
  input  logic            tile_request_ready,
  output tile_request_t   tile_request,
  input  logic            tile_row_valid,
  input  tile_row_t       tile_row,

  // template builder
  input  logic         template_write_valid,
  input  logic [7:0]   template_write_slot,
  input  logic [1:0]   template_write_level,
  input  logic [3:0]   template_write_row,
  input  logic [79:0]  template_write_pixels,
  input  logic         inverse_write_valid,
  input  logic [7:0]   inverse_write_slot,
  input  logic [1:0]   inverse_write_level,
  input  inverse_t     inverse_write,
  input  logic         slot_ready_set,
  input  logic         slot_ready_clear,
  input  logic [7:0]   slot_ready_slot,
  input  logic [19:0]  slot_ready_x,
  input  logic [19:0]  slot_ready_y,

  // record link
  output logic                        record_beat_valid,
  output logic                        record_beat_first,
  output logic [RECORD_BEAT_BITS-1:0] record_beat_data,
  input  logic [1:0]                  record_taken_count,

  // trace link
  input  logic                        trace_enable,
  output logic                        trace_beat_valid,
  output logic                        trace_beat_first,
  output logic [TRACE_BEAT_BITS-1:0]  trace_beat_data,
  output logic                        trace_dropped,

  // the link buffers still hold something
  output logic                        link_busy
);

  localparam int  CONTEXTS       = 4;
  localparam int  SLOT_BITS      = $clog2(SLOTS);
  localparam int  INDEX_BITS     = $clog2(SLOTS + 1);
  localparam int  TEMPLATE_WORDS = SLOTS * LEVELS * 10;
  localparam int  TEMPLATE_ADDRESS_BITS = $clog2(TEMPLATE_WORDS);
  localparam int  BANK_WORDS     = 2048;
  localparam int  BANKS          = (TEMPLATE_WORDS + BANK_WORDS - 1) / BANK_WORDS;
  localparam int  LAST_BANK_WORDS = 1 << $clog2(TEMPLATE_WORDS - (BANKS - 1) * BANK_WORDS);
  localparam int  INVERSE_WORDS  = SLOTS * LEVELS;
  localparam int  INVERSE_ADDRESS_BITS = $clog2(INVERSE_WORDS);
  localparam logic       CAMERA     = 1'(ENGINE / 2);
  localparam logic [7:0] FIRST_SLOT = 8'((ENGINE % 2) * SLOTS);

  localparam logic [2:0] OUTCOME_CONTINUE  = 3'd0;
  localparam logic [2:0] OUTCOME_LEVEL_END = 3'd1;
  localparam logic [2:0] OUTCOME_TILE_EXIT = 3'd2;
  localparam logic [2:0] OUTCOME_BORDER    = 3'd3;

  typedef enum logic [2:0] {
    CONTEXT_IDLE,
    CONTEXT_TILE_WAIT,
    CONTEXT_READY,
    CONTEXT_BUSY,
    CONTEXT_LEVEL_END,
    CONTEXT_FINISH
  } context_state_e;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_COUNT,
    PASS_WAIT_GO,
    PASS_RUN
  } pass_state_e;

  typedef enum logic [3:0] {
    MANAGER_IDLE,
    MANAGER_LEVEL_END,
    MANAGER_DISPATCH_READ,
    MANAGER_DISPATCH_POSITION,
    MANAGER_PREDICT,
    MANAGER_PREDICT_WAIT,
    MANAGER_LEVEL_READ,
    MANAGER_LEVEL_SETUP,
    MANAGER_LEVEL_TILE,
    MANAGER_RECORD_PREPARE,
    MANAGER_RECORD,
    MANAGER_WRITEBACK
  } manager_state_e;

  function automatic logic [SLOT_BITS-1:0] local_slot(input logic [7:0] slot);
    return SLOT_BITS'(slot - FIRST_SLOT);
  endfunction

  function automatic logic owns_slot(input logic [7:0] slot);
    return 8'(slot - FIRST_SLOT) < 8'(SLOTS);
  endfunction

  function automatic logic [TEMPLATE_ADDRESS_BITS-1:0] template_address(
      input logic [SLOT_BITS-1:0] slot, input logic [1:0] level, input logic [3:0] row);
    logic [TEMPLATE_ADDRESS_BITS-1:0] slot_base;
    logic [5:0] level_base;
    slot_base  = (TEMPLATE_ADDRESS_BITS'(slot) << 5) + (TEMPLATE_ADDRESS_BITS'(slot) << 3);
    level_base = {1'b0, level, 3'b000} + {3'b000, level, 1'b0};
    return slot_base + TEMPLATE_ADDRESS_BITS'(level_base) + TEMPLATE_ADDRESS_BITS'(row);
  endfunction

  function automatic logic border_fail(input logic signed [23:0] point_x,
                                       input logic signed [23:0] point_y);
    return point_x < 24'sd0 || point_y < 24'sd0 ||
           point_x > $signed({6'd0, width - 10'd1, 8'h00}) ||
           point_y > $signed({6'd0, height - 10'd1, 8'h00});
  endfunction

  // level-0 points clamped to the record fields, by bit tests rather than comparators
  function automatic logic [17:0] clamp_x(input logic signed [23:0] point);
    if (point[23])
      return '0;
    if (|point[22:18])
      return '1;
    return point[17:0];
  endfunction

  function automatic logic [16:0] clamp_y(input logic signed [23:0] point);
    if (point[23])
      return '0;
    if (|point[22:17])
      return '1;
    return point[16:0];
  endfunction

  // slot state
  // A slot is live from the pass start until its write-back, so a build held behind its
  // record may refresh it from then on.
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] live;
  logic             writeback_now;
  logic [SLOT_BITS-1:0] manager_slot;
  logic             builder_slot_write;
  logic [SLOTS-1:0] slot_select;

  assign slot_live = live;

  // The builder's ready writes and the manager's write-back never share a cycle, so one decoder
  // serves the ready and live bits of both.
  assign slot_select = SLOTS'(1) << (builder_slot_write ? local_slot(slot_ready_slot) : manager_slot);

  // context registers
  context_state_e             context_state [CONTEXTS];
  logic [SLOT_BITS-1:0]       context_slot [CONTEXTS];
  logic [7:0]                 context_rank [CONTEXTS];
  logic [1:0]                 context_level [CONTEXTS];
  logic signed [19:0]         context_q_x [CONTEXTS];
  logic signed [19:0]         context_q_y [CONTEXTS];
  logic signed [8:0]          context_r_x [CONTEXTS];
  logic signed [8:0]          context_r_y [CONTEXTS];
  logic signed [19:0]         context_prediction_x [CONTEXTS];
  logic signed [19:0]         context_prediction_y [CONTEXTS];
  logic signed [11:0]         context_tile_x [CONTEXTS];
  logic signed [10:0]         context_tile_y [CONTEXTS];
  logic [2:0]                 context_offset_x [CONTEXTS];
  logic [2:0]                 context_offset_y [CONTEXTS];
  logic [3:0]                 context_iteration [CONTEXTS];
  logic [15:0]                context_counts [CONTEXTS];
  logic [3:0]                 context_exits [CONTEXTS];
  logic [17:0]                context_rho [CONTEXTS];
  logic [3:0]                 context_growth [CONTEXTS];
  feature_status_e            context_status [CONTEXTS];
  logic                       context_tile_error [CONTEXTS];
  logic                       context_start_lost [CONTEXTS];
  logic [TEMPLATE_ADDRESS_BITS-1:0] context_template_base [CONTEXTS];

  logic [CONTEXTS-1:0] context_is_idle;
  logic [CONTEXTS-1:0] context_is_ready;
  logic [CONTEXTS-1:0] context_is_level_end;
  logic [CONTEXTS-1:0] context_is_finish;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      context_is_idle[index]         = context_state[index] == CONTEXT_IDLE;
      context_is_ready[index]        = context_state[index] == CONTEXT_READY;
      context_is_level_end[index]    = context_state[index] == CONTEXT_LEVEL_END;
      context_is_finish[index]       = context_state[index] == CONTEXT_FINISH;
    end
  end

  function automatic logic [1:0] first_set(input logic [CONTEXTS-1:0] mask);
    logic [1:0] index;
    index = 2'd0;
    for (int bit_index = CONTEXTS - 1; bit_index >= 0; bit_index--)
      if (mask[bit_index])
        index = 2'(bit_index);
    return index;
  endfunction

  // pass parameters
  pass_state_e      pass_state;
  logic             buffer;
  logic [1:0]       prediction_mode;
  logic [15:0]      conv_threshold;
  logic [17:0]      resid_threshold;
  logic [3:0]       diverge_limit;
  logic [INDEX_BITS-1:0] scan_index;
  logic [7:0]       live_count;
  logic [7:0]       next_rank;
  logic             candidate_valid;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic             scan_live;
  logic             dispatch_take;
  logic             count_pulse;
  logic             done_pulse;
  manager_state_e   manager_state;
  logic [1:0]       manager_context;
  logic [1:0]       manager_level;
  logic             record_busy;

  assign scan_live = scan_index < INDEX_BITS'(SLOTS) && live[SLOT_BITS'(scan_index)];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_state       <= PASS_IDLE;
      buffer           <= 1'b0;
      prediction_mode  <= '0;
      conv_threshold   <= '0;
      resid_threshold  <= '0;
      diverge_limit    <= '0;
      live             <= '0;
      scan_index       <= '0;
      live_count       <= '0;
      next_rank        <= '0;
      candidate_valid  <= 1'b0;
      candidate_slot   <= '0;
      count_pulse      <= 1'b0;
      done_pulse       <= 1'b0;
    end else if (clock_enable) begin
      count_pulse      <= 1'b0;
      done_pulse       <= 1'b0;

      case (pass_state)
        PASS_IDLE:
          if (pass_start) begin
            live       <= pass_valid_mask & slot_ready;
            buffer     <= pass_buffer;
            prediction_mode <= pass_prediction_mode;
            conv_threshold  <= pass_conv_threshold;
            resid_threshold <= pass_resid_threshold;
            diverge_limit   <= pass_diverge_limit;
            scan_index <= '0;
            live_count <= '0;
            pass_state <= PASS_COUNT;
          end

        PASS_COUNT: begin
          live_count <= live_count + 8'(scan_live);
          scan_index <= scan_index + 1'b1;
          if (scan_index == INDEX_BITS'(SLOTS - 1)) begin
            count_pulse      <= 1'b1;
            pass_state       <= PASS_WAIT_GO;
          end
        end

        PASS_WAIT_GO:
          if (pass_go) begin
            next_rank  <= pass_rank_base;
            scan_index <= '0;
            pass_state <= PASS_RUN;
          end

        PASS_RUN: begin
          if (!candidate_valid && scan_index < INDEX_BITS'(SLOTS)) begin
            candidate_valid <= scan_live;
            candidate_slot  <= SLOT_BITS'(scan_index);
            scan_index      <= scan_index + 1'b1;
          end

          if (dispatch_take) begin
            candidate_valid <= 1'b0;
            next_rank       <= next_rank + 8'd1;
          end

          if (!candidate_valid && scan_index == INDEX_BITS'(SLOTS) && &context_is_idle &&
              manager_state == MANAGER_IDLE && !record_busy) begin
            done_pulse <= 1'b1;
            pass_state <= PASS_IDLE;
          end
        end

        default: pass_state <= PASS_IDLE;
      endcase

      for (int slot = 0; slot < SLOTS; slot++)
        if (writeback_now && slot_select[slot])
          live[slot] <= 1'b0;
    end
  end

  // Pulses to units on the ungated clock last one enabled cycle.
  assign pass_count       = live_count;
  assign pass_count_valid = count_pulse && clock_enable;
  assign pass_done        = done_pulse && clock_enable;

  // template memory
  // Every memory of the engine is read only for slots live in the pass, and the builder writes
  // only slots that are not, so a read never meets a builder write of its word. The manager reads
  // and writes back positions in different states.
  logic                             template_read_enable;
  logic [TEMPLATE_ADDRESS_BITS-1:0] template_read_address;
  logic [79:0]                      template_read_data;
  logic [TEMPLATE_ADDRESS_BITS-1:0] template_write_address;
  logic                             template_write_ours;
  wire  [BANKS*80-1:0]              bank_read_data;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANK_BITS-1:0]             read_bank;

  assign template_write_ours = template_write_valid && owns_slot(template_write_slot);
  assign template_write_address = template_address(local_slot(template_write_slot),
                                                   template_write_level, template_write_row);

  // The last bank is cut to the power of two that holds its rows, so at 104 slots its 64 rows
  // take three 512 x 36 blocks rather than nine 2K x 9.
  for (genvar bank_number = 0; bank_number < BANKS; bank_number++) begin : template_bank
    localparam int FIRST_BIT = bank_number * 80;
    localparam int WORDS     = (bank_number == BANKS - 1) ? LAST_BANK_WORDS : BANK_WORDS;
    localparam int ADDRESS_BITS = $clog2(WORDS);

    vio_sram_dp #(
      .WORDS   (WORDS),
      .BITS    (80),
      .OLD_DATA(0)
    ) bank_memory (
      .clock        (clock),
      .write_enable (clock_enable && template_write_ours &&
                     32'(template_write_address) / BANK_WORDS == bank_number),
      .write_address(ADDRESS_BITS'(template_write_address)),
      .write_data   (template_write_pixels),
      .read_enable  (clock_enable && template_read_enable &&
                     32'(template_read_address) / BANK_WORDS == bank_number),
      .read_address (ADDRESS_BITS'(template_read_address)),
      .read_data    (bank_read_data[FIRST_BIT +: 80])
    );
  end

  always_ff @(posedge clock) begin
    if (clock_enable && template_read_enable)
      read_bank <= BANK_BITS'(32'(template_read_address) / BANK_WORDS);
  end

  always_comb begin
    template_read_data = bank_read_data[79:0];
    for (int choice = 1; choice < BANKS; choice++)
      if (32'(read_bank) == choice)
        template_read_data = bank_read_data[choice*80 +: 80];
  end

  // inverse Hessians
  logic                            inverse_read_enable;
  logic [INVERSE_ADDRESS_BITS-1:0] inverse_read_address;
  inverse_t                        inverse_read_data;
  logic [77:0]                     inverse_read_bits;

  vio_sram_dp #(
    .WORDS   (INVERSE_WORDS),
    .BITS    ($bits(inverse_t)),
    .OLD_DATA(0)
  ) inverse_memory (
    .clock        (clock),
    .write_enable (clock_enable && inverse_write_valid && owns_slot(inverse_write_slot)),
    .write_address(INVERSE_ADDRESS_BITS'({local_slot(inverse_write_slot), inverse_write_level})),
    .write_data   (inverse_write),
    .read_enable  (clock_enable && inverse_read_enable),
    .read_address (inverse_read_address),
    .read_data    (inverse_read_bits)
  );

  assign inverse_read_data = inverse_read_bits;

  // slot positions
  logic                 position_read_enable;
  logic                 position_write_enable;
  logic [SLOT_BITS-1:0] position_write_address;
  logic [39:0]          position_write_data;
  logic [39:0]          position_read_data;
  logic                 builder_position_write;
  logic                 manager_position_write;

  assign builder_slot_write     = (slot_ready_set || slot_ready_clear) && owns_slot(slot_ready_slot);
  assign builder_position_write = builder_slot_write && slot_ready_set;

  vio_sram_dp #(
    .WORDS   (SLOTS),
    .BITS    (40),
    .OLD_DATA(0)
  ) position_memory (
    .clock        (clock),
    .write_enable (clock_enable && position_write_enable),
    .write_address(position_write_address),
    .write_data   (position_write_data),
    .read_enable  (clock_enable && position_read_enable),
    .read_address (manager_slot),
    .read_data    (position_read_data)
  );

  // tile buffers, 16 rows per context
  // The lanes read a context's rows only for a valid or chosen next turn, which needs the whole
  // tile, so a read never meets the store's write of its word.
  logic         tile_read_enable;
  logic [5:0]   tile_read_address;
  logic [127:0] tile_read_data;

  vio_sram_dp #(
    .WORDS   (CONTEXTS * 16),
    .BITS    (128),
    .OLD_DATA(0)
  ) tile_buffer (
    .clock        (clock),
    .write_enable (clock_enable && tile_row_valid),
    .write_address({tile_row.tag[1:0], tile_row.row}),
    .write_data   (tile_row.pixels),
    .read_enable  (clock_enable && tile_read_enable),
    .read_address (tile_read_address),
    .read_data    (tile_read_data)
  );

  // turn schedule
  // The next turn is chosen in cycle 8 so that its first tile and template rows can be staged
  // during the rest of the current turn.
  logic [3:0] phase;
  logic       turn_valid;
  logic [1:0] turn_context;
  logic       next_valid;
  logic [1:0] next_context;
  logic [1:0] last_selected;
  logic [CONTEXTS-1:0] rotated_ready;
  logic [1:0] selected;
  logic       select_now;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++)
      rotated_ready[index] = context_is_ready[2'(index) + last_selected + 2'd1];
    selected = first_set(rotated_ready) + last_selected + 2'd1;
  end

  assign select_now = phase == 4'd8 && |context_is_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase         <= '0;
      turn_valid    <= 1'b0;
      turn_context  <= '0;
      next_valid    <= 1'b0;
      next_context  <= '0;
      last_selected <= '0;
    end else if (clock_enable) begin
      phase <= phase + 4'd1;

      if (phase == 4'd8) begin
        next_valid   <= select_now;
        next_context <= selected;
        if (select_now)
          last_selected <= selected;
      end

      if (phase == 4'd15) begin
        turn_valid   <= next_valid;
        turn_context <= next_context;
        next_valid   <= 1'b0;
      end
    end
  end

  // The fields of the turn's context are taken with the turn from the next-turn reads, since a
  // context chosen for a turn keeps them until its result.
  logic [2:0]                       turn_offset_x;
  logic [2:0]                       turn_offset_y;
  logic [7:0]                       turn_fraction_x;
  logic [7:0]                       turn_fraction_y;
  logic [TEMPLATE_ADDRESS_BITS-1:0] turn_template_base;

  always_ff @(posedge clock) begin
    if (clock_enable && phase == 4'd15) begin
      turn_offset_x      <= context_offset_x[next_context];
      turn_offset_y      <= context_offset_y[next_context];
      turn_fraction_x    <= context_q_x[next_context][7:0];
      turn_fraction_y    <= context_q_y[next_context][7:0];
      turn_template_base <= context_template_base[next_context];
    end
  end

  // lanes
  logic               sum_valid;
  logic [1:0]         sum_context;
  logic signed [27:0] sum_bx;
  logic signed [27:0] sum_by;
  logic [17:0]        sum_rho;

  engine_lanes #(
    .TEMPLATE_ADDRESS_BITS(TEMPLATE_ADDRESS_BITS)
  ) lanes (
    .clock                 (clock),
    .clock_enable          (clock_enable),
    .reset_n               (reset_n),
    .phase                 (phase),
    .turn_valid            (turn_valid),
    .turn_context          (turn_context),
    .turn_offset_x         (turn_offset_x),
    .turn_offset_y         (turn_offset_y),
    .turn_fraction_x       (turn_fraction_x),
    .turn_fraction_y       (turn_fraction_y),
    .turn_template_base    (turn_template_base),
    .next_valid            (next_valid),
    .next_context          (next_context),
    .next_offset_x         (context_offset_x[next_context]),
    .next_offset_y         (context_offset_y[next_context]),
    .next_template_base    (context_template_base[next_context]),
    .tile_read_enable      (tile_read_enable),
    .tile_read_address     (tile_read_address),
    .tile_read_data        (tile_read_data),
    .template_read_enable  (template_read_enable),
    .template_read_address (template_read_address),
    .template_read_data    (template_read_data),
    .sum_valid             (sum_valid),
    .sum_context           (sum_context),
    .sum_bx                (sum_bx),
    .sum_by                (sum_by),
    .sum_rho               (sum_rho)
  );

  // update
  logic [1:0]         check_context;
  logic               result_valid;
  logic [1:0]         result_context;
  logic signed [19:0] result_q_x;
  logic signed [19:0] result_q_y;
  logic [3:0]         result_iteration;
  logic [3:0]         result_growth;
  logic [17:0]        result_rho;
  logic [2:0]         result_offset_x;
  logic [2:0]         result_offset_y;
  logic [2:0]         result_outcome;
  logic [23:0]        result_point_x;
  logic [23:0]        result_point_y;

  engine_update update (
    .clock             (clock),
    .clock_enable      (clock_enable),
    .reset_n           (reset_n),
    .sum_valid         (sum_valid),
    .sum_context       (sum_context),
    .sum_bx            (sum_bx),
    .sum_by            (sum_by),
    .sum_rho           (sum_rho),
    .inverse           (inverse_read_data),
    .check_context     (check_context),
    .check_q_x         (context_q_x[check_context]),
    .check_q_y         (context_q_y[check_context]),
    .check_level       (context_level[check_context]),
    .check_tile_x      (context_tile_x[check_context]),
    .check_tile_y      (context_tile_y[check_context]),
    .check_iteration   (context_iteration[check_context]),
    .check_previous_rho(context_rho[check_context]),
    .check_growth      (context_growth[check_context]),
    .width             (width),
    .height            (height),
    .conv_threshold    (conv_threshold),
    .diverge_limit     (diverge_limit),
    .result_valid      (result_valid),
    .result_context    (result_context),
    .result_q_x        (result_q_x),
    .result_q_y        (result_q_y),
    .result_iteration  (result_iteration),
    .result_growth     (result_growth),
    .result_rho        (result_rho),
    .result_offset_x   (result_offset_x),
    .result_offset_y   (result_offset_y),
    .result_outcome    (result_outcome),
    .result_point_x    (result_point_x),
    .result_point_y    (result_point_y)
  );

  // tile requests, one waiting at a time
  logic               request_pending;
  logic               request_load;
  tile_request_t      request_held;
  logic signed [11:0] start_tile_x;
  logic signed [10:0] start_tile_y;

  assign tile_request_valid = request_pending && clock_enable;
  assign tile_request = request_held;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_pending <= 1'b0;
      request_held    <= '0;
    end else if (clock_enable) begin
      if (request_pending && tile_request_ready)
        request_pending <= 1'b0;
      if (request_load) begin
        request_pending <= 1'b1;
        request_held <= {CAMERA, buffer, manager_level, start_tile_x, start_tile_y, 1'b0,
                         2'b00, manager_context};
      end
    end
  end

  // manager
  logic signed [21:0] base_x;
  logic signed [21:0] base_y;
  logic [1:0]         level_end_context;
  logic [1:0]         finish_context;
  logic [1:0]         idle_context;
  logic signed [19:0] stored_x;
  logic signed [19:0] stored_y;
  logic signed [21:0] start_x;
  logic signed [21:0] start_y;
  logic signed [19:0] setup_q_x;
  logic signed [19:0] setup_q_y;
  logic signed [23:0] setup_point_x;
  logic signed [23:0] setup_point_y;
  logic signed [20:0] finish_level_x;
  logic signed [20:0] finish_level_y;
  logic signed [23:0] finish_point_x;
  logic signed [23:0] finish_point_y;
  logic [17:0]        record_x;
  logic [16:0]        record_y;
  feature_status_e    finish_status;

  assign level_end_context = first_set(context_is_level_end);
  assign finish_context    = first_set(context_is_finish);
  assign idle_context      = first_set(context_is_idle);
  assign dispatch_take     = manager_state == MANAGER_IDLE && !(|context_is_level_end) &&
                             !(|context_is_finish) && |context_is_idle && candidate_valid &&
                             pass_state == PASS_RUN;

  assign request_load = manager_state == MANAGER_LEVEL_TILE && !request_pending;
  assign start_tile_x = context_q_x[manager_context][19:8] - 12'sd8;
  assign start_tile_y = 11'(context_q_y[manager_context][19:8]) - 11'sd8;

  assign stored_x = position_read_data[39:20];
  assign stored_y = position_read_data[19:0];

  // level 3 point of a level 0 position
  function automatic logic signed [21:0] coarsest(input logic signed [19:0] position);
    logic signed [20:0] rounded;
    rounded = 21'(position) + 21'sd4;
    return 22'(rounded >>> 3);
  endfunction

  assign start_x = (prediction_mode == 2'd0) ? coarsest(stored_x) : coarsest(prediction_response_x);
  assign start_y = (prediction_mode == 2'd0) ? coarsest(stored_y) : coarsest(prediction_response_y);

  assign setup_q_x = 20'(base_x - 22'(inverse_read_data.r_x));
  assign setup_q_y = 20'(base_y - 22'(inverse_read_data.r_y));
  assign setup_point_x = 24'(base_x) <<< manager_level;
  assign setup_point_y = 24'(base_y) <<< manager_level;

  assign finish_level_x = 21'(context_q_x[manager_context]) + 21'(context_r_x[manager_context]);
  assign finish_level_y = 21'(context_q_y[manager_context]) + 21'(context_r_y[manager_context]);
  assign finish_point_x = 24'(finish_level_x) <<< context_level[manager_context];
  assign finish_point_y = 24'(finish_level_y) <<< context_level[manager_context];
  assign record_x = clamp_x(finish_point_x);
  assign record_y = clamp_y(finish_point_y);
  assign finish_status = context_status[manager_context];

  // Records
  //
  // A finishing context keeps its fields until the write-back, so the record is taken from them
  // while the manager waits in MANAGER_RECORD.
  logic            record_push;
  logic            record_full;
  record_payload_t record_payload;

  assign record_push = manager_state == MANAGER_RECORD;
  assign record_payload = {context_rank[manager_context], context_exits[manager_context], finish_status,
                           context_counts[manager_context], record_y, record_x,
                           7'(context_slot[manager_context])};

  vio_beat_sender #(
    .BITS      ($bits(record_payload_t)),
    .BEAT_BITS (RECORD_BEAT_BITS),
    .WORDS     (RECORD_BUFFER_WORDS),
    .CREDITS   (RECORD_CREDITS)
  ) record_sender (
    .clock        (clock),
    .clock_enable (clock_enable),
    .reset_n      (reset_n),
    .flush        (1'b0),
    .push         (record_push),
    .push_data    (record_payload),
    .full         (record_full),
    .beat_valid   (record_beat_valid),
    .beat_first   (record_beat_first),
    .beat_data    (record_beat_data),
    .taken_count  (record_taken_count),
    .busy         (record_busy)
  );

  assign prediction_request_valid = manager_state == MANAGER_PREDICT && clock_enable;
  assign prediction_request_slot  = FIRST_SLOT + 8'(manager_slot);
  // the stored position, which the context holds from MANAGER_DISPATCH_POSITION until level setup
  assign prediction_request_x     = context_q_x[manager_context];
  assign prediction_request_y     = context_q_y[manager_context];

  assign position_read_enable = manager_state == MANAGER_DISPATCH_READ;
  assign inverse_read_enable  = sum_valid || manager_state == MANAGER_LEVEL_READ;
  assign inverse_read_address = sum_valid ?
      INVERSE_ADDRESS_BITS'({context_slot[sum_context], context_level[sum_context]}) :
      INVERSE_ADDRESS_BITS'({manager_slot, manager_level});

  // The builder's ready and position writes have no back-pressure, so the engine's write-back
  // waits for a cycle without them. Both never name the same slot, since the builder writes a
  // slot only after its write-back has ended its live bit.
  assign writeback_now = manager_state == MANAGER_WRITEBACK && !builder_slot_write;
  assign manager_position_write = writeback_now &&
                                  (finish_status == STATUS_TRACKED || finish_status == STATUS_STORE_ERROR);
  assign position_write_enable  = builder_position_write || manager_position_write;
  assign position_write_address = builder_position_write ? local_slot(slot_ready_slot) : manager_slot;
  // A store error leaves the slot at its prediction, so that every slot of the camera holds a
  // position of this frame for the next gyro interval.
  always_comb begin
    if (builder_position_write)
      position_write_data = {slot_ready_x, slot_ready_y};
    else if (finish_status == STATUS_STORE_ERROR)
      position_write_data = {context_prediction_x[manager_context], context_prediction_y[manager_context]};
    else
      position_write_data = {20'(finish_level_x), 20'(finish_level_y)};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      manager_state   <= MANAGER_IDLE;
      manager_context <= '0;
      manager_slot    <= '0;
      manager_level   <= '0;
      base_x          <= '0;
      base_y          <= '0;
    end else if (clock_enable) begin
      case (manager_state)
        MANAGER_IDLE:
          if (|context_is_level_end) begin
            manager_context <= level_end_context;
            manager_slot    <= context_slot[level_end_context];
            manager_state   <= MANAGER_LEVEL_END;
          end else if (|context_is_finish) begin
            manager_context <= finish_context;
            manager_slot    <= context_slot[finish_context];
            manager_state   <= MANAGER_RECORD_PREPARE;
          end else if (dispatch_take) begin
            manager_context <= idle_context;
            manager_slot    <= candidate_slot;
            manager_level   <= 2'd3;
            manager_state   <= MANAGER_DISPATCH_READ;
          end

        MANAGER_LEVEL_END:
          if (context_level[manager_context] == 2'd0)
            manager_state <= MANAGER_IDLE;
          else begin
            manager_level <= context_level[manager_context] - 2'd1;
            base_x        <= 22'(finish_level_x) <<< 1;
            base_y        <= 22'(finish_level_y) <<< 1;
            manager_state <= MANAGER_LEVEL_READ;
          end

        MANAGER_DISPATCH_READ:
          manager_state <= MANAGER_DISPATCH_POSITION;

        MANAGER_DISPATCH_POSITION: begin
          base_x <= start_x;
          base_y <= start_y;
          if (prediction_mode == 2'd0)
            manager_state <= MANAGER_LEVEL_READ;
          else
            manager_state <= MANAGER_PREDICT;
        end

        MANAGER_PREDICT:
          if (prediction_request_ready)
            manager_state <= MANAGER_PREDICT_WAIT;

        MANAGER_PREDICT_WAIT:
          if (prediction_response_valid) begin
            base_x <= start_x;
            base_y <= start_y;
            if (prediction_response_missing)
              manager_state <= MANAGER_IDLE;
            else
              manager_state <= MANAGER_LEVEL_READ;
          end

        MANAGER_LEVEL_READ:
          if (!sum_valid)
            manager_state <= MANAGER_LEVEL_SETUP;

        MANAGER_LEVEL_SETUP:
          manager_state <= MANAGER_LEVEL_TILE;

        MANAGER_LEVEL_TILE:
          if (!request_pending)
            manager_state <= MANAGER_IDLE;

        MANAGER_RECORD_PREPARE:
          manager_state <= MANAGER_RECORD;

        MANAGER_RECORD:
          if (!record_full)
            manager_state <= MANAGER_WRITEBACK;

        MANAGER_WRITEBACK:
          if (writeback_now)
            manager_state <= MANAGER_IDLE;

        default: manager_state <= MANAGER_IDLE;
      endcase
    end
  end

  // context registers, each written by the one agent its state names
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < CONTEXTS; index++)
        context_state[index] <= CONTEXT_IDLE;
    end else if (clock_enable) begin

      // level end at level 0
      if (manager_state == MANAGER_LEVEL_END && context_level[manager_context] == 2'd0) begin
        context_state[manager_context]  <= CONTEXT_FINISH;
        if (context_rho[manager_context] > resid_threshold)
          context_status[manager_context] <= STATUS_LOST_RESIDUAL;
        else
          context_status[manager_context] <= STATUS_TRACKED;
      end

      // dispatch
      if (dispatch_take) begin
        context_state[idle_context]  <= CONTEXT_BUSY;
        context_slot[idle_context]   <= candidate_slot;
        context_rank[idle_context]   <= next_rank;
        context_counts[idle_context] <= '0;
        context_exits[idle_context]  <= '0;
        context_status[idle_context] <= STATUS_TRACKED;
      end

      // stored position, reported if no prediction comes
      if (manager_state == MANAGER_DISPATCH_POSITION) begin
        context_q_x[manager_context]          <= stored_x;
        context_q_y[manager_context]          <= stored_y;
        context_prediction_x[manager_context] <= stored_x;
        context_prediction_y[manager_context] <= stored_y;
        context_r_x[manager_context]   <= '0;
        context_r_y[manager_context]   <= '0;
        context_level[manager_context] <= 2'd0;
      end

      if (manager_state == MANAGER_PREDICT_WAIT && prediction_response_valid) begin
        context_prediction_x[manager_context] <= prediction_response_x;
        context_prediction_y[manager_context] <= prediction_response_y;
      end

      if (manager_state == MANAGER_PREDICT_WAIT && prediction_response_valid &&
          prediction_response_missing) begin
        context_state[manager_context]  <= CONTEXT_FINISH;
        context_status[manager_context] <= STATUS_NO_PREDICTION;
      end

      // level start
      if (manager_state == MANAGER_LEVEL_SETUP) begin
        context_level[manager_context]      <= manager_level;
        context_q_x[manager_context]        <= setup_q_x;
        context_q_y[manager_context]        <= setup_q_y;
        context_r_x[manager_context]        <= inverse_read_data.r_x;
        context_r_y[manager_context]        <= inverse_read_data.r_y;
        context_offset_x[manager_context]   <= 3'd4;
        context_offset_y[manager_context]   <= 3'd4;
        context_iteration[manager_context]  <= '0;
        context_growth[manager_context]     <= '0;
        context_rho[manager_context]        <= '0;
        context_tile_error[manager_context] <= 1'b0;
        context_start_lost[manager_context] <= border_fail(setup_point_x, setup_point_y);
        context_template_base[manager_context] <= template_address(manager_slot, manager_level, 4'd0);
      end

      if (request_load) begin
        context_state[manager_context]  <= CONTEXT_TILE_WAIT;
        context_tile_x[manager_context] <= start_tile_x;
        context_tile_y[manager_context] <= start_tile_y;
      end

      // finished features leave
      if (writeback_now)
        context_state[manager_context] <= CONTEXT_IDLE;

      // tile rows, only for a context that waits for them
      if (tile_row_valid && context_state[tile_row.tag[1:0]] == CONTEXT_TILE_WAIT) begin
        if (tile_row.error)
          context_tile_error[tile_row.tag[1:0]] <= 1'b1;
        if (tile_row.last) begin
          if (tile_row.error || context_tile_error[tile_row.tag[1:0]]) begin
            context_state[tile_row.tag[1:0]]  <= CONTEXT_FINISH;
            context_status[tile_row.tag[1:0]] <= STATUS_STORE_ERROR;
          end else if (context_start_lost[tile_row.tag[1:0]]) begin
            context_state[tile_row.tag[1:0]]  <= CONTEXT_FINISH;
            context_status[tile_row.tag[1:0]] <= STATUS_LOST_BORDER;
          end else
            context_state[tile_row.tag[1:0]] <= CONTEXT_READY;
        end
      end

      // turn taken
      if (select_now)
        context_state[selected] <= CONTEXT_BUSY;

      // iteration done
      if (result_valid) begin
        context_q_x[result_context]       <= result_q_x;
        context_q_y[result_context]       <= result_q_y;
        context_iteration[result_context] <= result_iteration;
        context_growth[result_context]    <= result_growth;
        context_rho[result_context]       <= result_rho;
        context_offset_x[result_context]  <= result_offset_x;
        context_offset_y[result_context]  <= result_offset_y;
        context_counts[result_context][{context_level[result_context], 2'b00} +: 4] <= result_iteration;

        case (result_outcome)
          OUTCOME_CONTINUE:
            context_state[result_context] <= CONTEXT_READY;
          OUTCOME_LEVEL_END:
            context_state[result_context] <= CONTEXT_LEVEL_END;
          OUTCOME_TILE_EXIT: begin
            context_state[result_context] <= CONTEXT_LEVEL_END;
            context_exits[result_context][context_level[result_context]] <= 1'b1;
          end
          OUTCOME_BORDER: begin
            context_state[result_context]  <= CONTEXT_FINISH;
            context_status[result_context] <= STATUS_LOST_BORDER;
          end
          default: begin
            context_state[result_context]  <= CONTEXT_FINISH;
            context_status[result_context] <= STATUS_LOST_DIVERGED;
          end
        endcase
      end
    end
  end

  // ready bits
  logic ready_write;
  logic ready_value;

  assign ready_write = builder_slot_write ||
                       (writeback_now && finish_status != STATUS_TRACKED && finish_status != STATUS_STORE_ERROR);
  assign ready_value = builder_slot_write && slot_ready_set;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      slot_ready <= '0;
    else if (clock_enable && ready_write)
      slot_ready <= ready_value ? slot_ready | slot_select : slot_ready & ~slot_select;
  end

  // Trace events
  //
  // A feature's iterations, level starts and finish enter the trace buffer one per cycle. An
  // iteration and a manager event can meet in one cycle, so the manager event is held for one
  // cycle, which is always free of both kinds, because results come one per 16-cycle turn and
  // manager events (level setup, record prepare) at least three cycles apart.
  logic           manager_event;
  logic [3:0]     finish_iterations;
  trace_payload_t result_trace;
  trace_payload_t manager_trace;
  trace_payload_t held_trace;
  logic           held_valid;
  logic           trace_push;
  trace_payload_t trace_fields;
  trace_payload_t trace_payload;
  logic           trace_full;
  logic           trace_busy;
  logic           dropped_pulse;

  // Points and residuals are chosen before they are clamped, so one clamp serves every event.
  logic signed [23:0] manager_point_x;
  logic signed [23:0] manager_point_y;
  logic [17:0]        manager_rho;
  logic signed [23:0] held_point_x;
  logic signed [23:0] held_point_y;
  logic [17:0]        held_rho;
  logic signed [23:0] trace_point_x;
  logic signed [23:0] trace_point_y;
  logic [17:0]        trace_rho;

  function automatic logic [15:0] saturated(input logic [17:0] rho);
    return (|rho[17:16]) ? 16'hFFFF : rho[15:0];
  endfunction

  assign manager_event = manager_state == MANAGER_LEVEL_SETUP ||
                         manager_state == MANAGER_RECORD_PREPARE;
  assign finish_iterations = context_counts[manager_context][{context_level[manager_context], 2'b00} +: 4];

  always_comb begin
    result_trace           = '0;
    result_trace.kind      = 2'd1;
    result_trace.slot      = 7'(context_slot[result_context]);
    result_trace.level     = context_level[result_context];
    result_trace.iteration = result_iteration;
    result_trace.info      = result_growth;

    manager_trace          = '0;
    manager_trace.slot     = 7'(manager_slot);
    if (manager_state == MANAGER_RECORD_PREPARE) begin
      manager_trace.kind      = 2'd2;
      manager_trace.level     = context_level[manager_context];
      manager_trace.iteration = finish_iterations;
      manager_trace.info      = {1'b0, finish_status};
      manager_point_x         = finish_point_x;
      manager_point_y         = finish_point_y;
      manager_rho             = (finish_iterations == 4'd0) ? 18'd0 : context_rho[manager_context];
    end else begin
      manager_trace.level = manager_level;
      manager_point_x     = setup_point_x;
      manager_point_y     = setup_point_y;
      manager_rho         = '0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid    <= 1'b0;
      dropped_pulse <= 1'b0;
    end else if (clock_enable) begin
      held_valid    <= result_valid && manager_event;
      dropped_pulse <= trace_enable && trace_push && trace_full;
    end
  end

  always_ff @(posedge clock) begin
    if (clock_enable && result_valid && manager_event) begin
      held_trace   <= manager_trace;
      held_point_x <= manager_point_x;
      held_point_y <= manager_point_y;
      held_rho     <= manager_rho;
    end
  end

  assign trace_push    = result_valid || manager_event || held_valid;
  assign trace_fields  = result_valid ? result_trace : held_valid ? held_trace : manager_trace;
  assign trace_point_x = result_valid ? result_point_x : held_valid ? held_point_x : manager_point_x;
  assign trace_point_y = result_valid ? result_point_y : held_valid ? held_point_y : manager_point_y;
  assign trace_rho     = result_valid ? result_rho : held_valid ? held_rho : manager_rho;

  always_comb begin
    trace_payload          = trace_fields;
    trace_payload.x        = clamp_x(trace_point_x);
    trace_payload.y        = clamp_y(trace_point_y);
    trace_payload.residual = saturated(trace_rho);
  end

  assign trace_dropped = dropped_pulse && clock_enable;

  // The buffer holds events only while capture is armed, and its depth covers the burst bound
  // of the events at the link's rate of one event per four cycles.
  vio_beat_sender #(
    .BITS      ($bits(trace_payload_t)),
    .BEAT_BITS (TRACE_BEAT_BITS),
    .WORDS     (TRACE_BUFFER_WORDS),
    .CREDITS   (0)
  ) trace_sender (
    .clock        (clock),
    .clock_enable (clock_enable),
    .reset_n      (reset_n),
    .flush        (!trace_enable),
    .push         (trace_push),
    .push_data    (trace_payload),
    .full         (trace_full),
    .beat_valid   (trace_beat_valid),
    .beat_first   (trace_beat_first),
    .beat_data    (trace_beat_data),
    .taken_count  (2'd0),
    .busy         (trace_busy)
  );

  assign link_busy = record_busy || trace_busy;

endmodule
