// Tracking control of one camera, from the host staging set to the pass of both engines.
// Host writes land in a staging set. A commit copies it into a free bank of the prediction memory
// and makes it the committed set, and a publish latches the committed set for the frame, reserves
// the result queue and runs both engines over the published buffer. A publish that arrives during
// a commit copy waits for it, so the set used always matches the generation in the header.
module tracking_control
  import vio_pkg::*;
#(
  parameter int SLOTS  = 96,
  parameter int CAMERA = 0
) (
  input  logic         clock,
  input  logic         reset_n,

  // register window
  input  logic         bus_select,
  input  logic         bus_write,
  input  logic [11:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_ready,
  output logic [31:0]  bus_read_data,

  // global control
  input  logic         commit,
  input  logic [7:0]   generation,

  // store
  input  logic         publish_valid,
  input  logic         publish_buffer,
  input  frame_tag_t   publish_tag,
  input  logic         publish_dropped,
  input  logic         publish_overrun,
  output logic         pass_release,
  output logic         pass_open,

  // result queue
  output logic         reserve_valid,
  output logic [7:0]   reserve_count,
  output record_t      reserve_header,
  input  logic         reserve_ready,
  input  logic         reserve_dropped,

  // both engines of the camera
  output logic               pass_start,
  output logic               pass_buffer,
  output logic [SLOTS-1:0]   pass_valid_mask [2],
  output logic [1:0]         pass_prediction_mode,
  output logic [15:0]        pass_conv_threshold,
  output logic [17:0]        pass_resid_threshold,
  output logic [3:0]         pass_diverge_limit,
  input  logic [1:0]         pass_count_valid,
  input  logic [7:0]         pass_count [2],
  output logic               pass_go,
  output logic [7:0]         pass_rank_base [2],
  input  logic [1:0]         pass_done,
  input  logic [SLOTS-1:0]   slot_live_engine [2],

  input  logic [1:0]         prediction_request_valid,
  output logic [1:0]         prediction_request_ready,
  input  logic [7:0]         prediction_request_slot [2],
  input  logic signed [19:0] prediction_request_x [2],
  input  logic signed [19:0] prediction_request_y [2],
  output logic [1:0]         prediction_response_valid,
  output logic               prediction_response_missing,
  output logic signed [19:0] prediction_response_x,
  output logic signed [19:0] prediction_response_y,

  // Gyro predictions from the IMU predictor. The latched sets form a chain towards the predictor,
  // and camera 0 passes on camera 1's set while the predictor selects it.
  output logic               gyro_frame_start,
  input  logic               gyro_frame_select,
  input  logic               gyro_upstream_has_origin,
  input  logic [31:0]        gyro_upstream_from,
  input  logic [31:0]        gyro_upstream_to,
  input  gyro_params_t       gyro_upstream_params,
  output logic               gyro_frame_has_origin,
  output logic [31:0]        gyro_frame_from,
  output logic [31:0]        gyro_frame_to,
  output gyro_params_t       gyro_frame_params,
  output logic               gyro_request_valid,
  input  logic               gyro_request_ready,
  output logic [7:0]         gyro_request_slot,
  output logic signed [19:0] gyro_request_x,
  output logic signed [19:0] gyro_request_y,
  input  logic               gyro_response_valid,
  input  logic               gyro_response_missing,
  input  logic signed [19:0] gyro_response_x,
  input  logic signed [19:0] gyro_response_y,

  // template builder
  input  logic [7:0]   slot_live_query,
  output logic         slot_live,
  output logic [5:0]   builder_det_log2_threshold,
  output logic [15:0]  builder_eig_threshold
);

  localparam int CAMERA_SLOTS = 2 * SLOTS;
  localparam int SLOT_BITS    = $clog2(SLOTS);
  localparam int MASK_WORDS   = (CAMERA_SLOTS + 31) / 32;
  localparam logic CAMERA_BIT = 1'(CAMERA);

  // register offsets
  localparam logic [11:0] REGISTER_STATUS          = 12'h000;
  localparam logic [11:0] REGISTER_PREDICTION_MODE = 12'h001;
  localparam logic [11:0] REGISTER_CONV_THRESHOLD  = 12'h002;
  localparam logic [11:0] REGISTER_RESID_THRESHOLD = 12'h003;
  localparam logic [11:0] REGISTER_DIVERGE_LIMIT   = 12'h004;
  localparam logic [11:0] REGISTER_DET_LOG2        = 12'h005;
  localparam logic [11:0] REGISTER_EIG_THRESHOLD   = 12'h006;
  localparam logic [11:0] REGISTER_LAST_COUNT      = 12'h007;
  localparam logic [11:0] REGISTER_PASS_CYCLES     = 12'h008;
  localparam logic [11:0] REGISTER_DROPPED_COUNT   = 12'h009;
  localparam logic [11:0] REGISTER_VALID           = 12'h010;
  localparam logic [11:0] REGISTER_GYRO_FIRST      = 12'h020;
  localparam logic [11:0] REGISTER_GYRO_LAST       = 12'h030;

  // gyro settings after reset, the model's defaults
  localparam gyro_params_t GYRO_RESET = {48'd0, 144'd0, 16'd0, 16'd1024, 16'd1024, 28'd0};

  typedef struct packed {
    logic [1:0]  prediction_mode;
    logic [15:0] conv_threshold;
    logic [17:0] resid_threshold;
    logic [3:0]  diverge_limit;
    logic [5:0]  det_log2_threshold;
    logic [15:0] eig_threshold;
  } scalars_t;

  // staging, committed and latched sets
  scalars_t                staged;
  scalars_t                committed;
  scalars_t                latched;
  logic [CAMERA_SLOTS-1:0] staged_valid;
  logic [CAMERA_SLOTS-1:0] committed_valid;
  logic [7:0]              committed_generation;
  logic [7:0]              latched_generation;
  logic [7:0]              header_generation;
  logic [15:0]             gyro_register [17];
  gyro_params_t            staged_gyro;
  gyro_params_t            committed_gyro;

  // The prediction memory holds four banks of 256 entries. Bank 0 is the staging table, and the
  // committed and latched tables live in banks 1 to 3 by pointer.
  logic [1:0] committed_bank;
  logic [1:0] latched_bank;
  logic [1:0] free_bank;

  always_comb begin
    free_bank = 2'd1;
    for (int bank = 3; bank >= 1; bank--)
      if (2'(bank) != committed_bank && 2'(bank) != latched_bank)
        free_bank = 2'(bank);
  end

  logic        memory_write_enable;
  logic [9:0]  memory_write_address;
  logic [39:0] memory_write_data;
  logic        memory_read_enable;
  logic [9:0]  memory_read_address;
  logic [39:0] memory_read_data;

  // Host writes go to bank 0 outside a copy and the copy writes the free bank, so no write meets
  // a read of the engines' latched bank, the copy's read or a host read.
  vio_sram_dp #(
    .WORDS   (1024),
    .BITS    (40),
    .OLD_DATA(0)
  ) prediction_memory (
    .clock        (clock),
    .write_enable (memory_write_enable),
    .write_address(memory_write_address),
    .write_data   (memory_write_data),
    .read_enable  (memory_read_enable),
    .read_address (memory_read_address),
    .read_data    (memory_read_data)
  );

  // commit copy, two cycles per slot
  logic       copy_busy;
  logic       copy_write_phase;
  logic [7:0] copy_index;
  logic [1:0] copy_bank;
  logic       copy_read;
  logic       engine_read;
  logic       host_read;
  logic       host_write;

  assign copy_read = copy_busy && !copy_write_phase && !engine_read;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_busy            <= 1'b0;
      copy_write_phase     <= 1'b0;
      copy_index           <= '0;
      copy_bank            <= 2'd1;
      committed_bank       <= 2'd1;
      committed            <= '0;
      committed_gyro       <= GYRO_RESET;
      committed_valid      <= '0;
      committed_generation <= '0;
    end else begin
      // Host writes to this window stall during a copy, so staging is stable until it ends.
      if (commit) begin
        committed_generation <= generation;
        if (!copy_busy) begin
          copy_busy        <= 1'b1;
          copy_write_phase <= 1'b0;
          copy_index       <= '0;
          copy_bank        <= free_bank;
        end
      end

      if (copy_read)
        copy_write_phase <= 1'b1;

      if (copy_busy && copy_write_phase) begin
        copy_write_phase <= 1'b0;
        copy_index       <= copy_index + 8'd1;
        if (copy_index == 8'(CAMERA_SLOTS - 1)) begin
          copy_busy       <= 1'b0;
          committed_bank  <= copy_bank;
          committed       <= staged;
          committed_gyro  <= staged_gyro;
          committed_valid <= staged_valid;
        end
      end
    end
  end

  // pass sequence
  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_COUNT,
    PASS_RESERVE,
    PASS_GO,
    PASS_RUN,
    PASS_RELEASE
  } pass_state_e;

  pass_state_e pass_state;
  logic        publish_pending;
  logic        pending_buffer;
  frame_tag_t  pending_tag;
  logic        pending_dropped;
  logic        pending_overrun;
  frame_tag_t  frame_tag;
  logic        frame_dropped;
  logic        frame_overrun;
  logic [1:0]  counts_seen;
  logic [1:0]  done_seen;
  logic [7:0]  count [2];
  logic        publish_overflow;
  logic [7:0]  last_count;
  logic [31:0] pass_cycles;
  logic [31:0] last_pass_cycles;
  logic        flagged;
  logic [15:0] dropped_count;
  logic        clear_overflow;
  logic        has_origin;
  logic [31:0] origin;
  logic         latched_has_origin;
  logic [31:0]  latched_from;
  logic [31:0]  latched_to;
  gyro_params_t latched_gyro;

  assign flagged = frame_dropped || frame_overrun;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_state         <= PASS_IDLE;
      publish_pending    <= 1'b0;
      pending_buffer     <= 1'b0;
      pending_tag        <= '0;
      pending_dropped    <= 1'b0;
      pending_overrun    <= 1'b0;
      frame_tag          <= '0;
      frame_dropped      <= 1'b0;
      frame_overrun      <= 1'b0;
      pass_buffer        <= 1'b0;
      latched            <= '0;
      latched_bank       <= 2'd1;
      latched_generation <= '0;
      header_generation  <= '0;
      pass_valid_mask[0] <= '0;
      pass_valid_mask[1] <= '0;
      counts_seen        <= '0;
      done_seen          <= '0;
      count[0]           <= '0;
      count[1]           <= '0;
      pass_start         <= 1'b0;
      pass_go            <= 1'b0;
      pass_release       <= 1'b0;
      publish_overflow   <= 1'b0;
      last_count         <= '0;
      pass_cycles        <= '0;
      last_pass_cycles   <= '0;
      dropped_count      <= '0;
      has_origin            <= 1'b0;
      origin                <= '0;
      gyro_frame_start      <= 1'b0;
      latched_has_origin    <= 1'b0;
      latched_from          <= '0;
      latched_to            <= '0;
      latched_gyro          <= GYRO_RESET;
    end else begin
      pass_start       <= 1'b0;
      pass_go          <= 1'b0;
      pass_release     <= 1'b0;
      gyro_frame_start <= 1'b0;

      // A clear goes before the set, so an overflow in the cycle of the clear stays
      if (clear_overflow)
        publish_overflow <= 1'b0;

      // one publish waits while a pass or a copy is in progress
      if (publish_valid) begin
        if (publish_pending)
          publish_overflow <= 1'b1;
        publish_pending <= 1'b1;
        pending_buffer  <= publish_buffer;
        pending_tag     <= publish_tag;
        pending_dropped <= publish_dropped;
        pending_overrun <= publish_overrun;
      end

      if (pass_state != PASS_IDLE)
        pass_cycles <= pass_cycles + 32'd1;

      case (pass_state)
        PASS_IDLE:
          if (publish_pending && !copy_busy) begin
            publish_pending    <= publish_valid;
            frame_tag          <= pending_tag;
            frame_dropped      <= pending_dropped;
            frame_overrun      <= pending_overrun;
            header_generation  <= committed_generation;
            counts_seen        <= '0;
            done_seen          <= '0;
            count[0]           <= '0;
            count[1]           <= '0;
            pass_cycles        <= '0;

            // A flagged frame has no pass, so the builder keeps the set of the last pass.
            if (pending_dropped || pending_overrun)
              pass_state <= PASS_RESERVE;
            else begin
              pass_buffer        <= pending_buffer;
              latched            <= committed;
              latched_bank       <= committed_bank;
              latched_generation <= committed_generation;
              pass_valid_mask[0] <= committed_valid[SLOTS-1:0];
              pass_valid_mask[1] <= committed_valid[CAMERA_SLOTS-1:SLOTS];
              pass_start         <= 1'b1;
              pass_state         <= PASS_COUNT;

              // T0 moves on at every published frame, whatever the prediction mode
              gyro_frame_start      <= committed.prediction_mode == 2'd2;
              latched_has_origin    <= has_origin;
              latched_from          <= origin;
              latched_to            <= pending_tag.timestamp;
              latched_gyro          <= committed_gyro;
              has_origin            <= 1'b1;
              origin                <= pending_tag.timestamp;
            end
          end

        PASS_COUNT: begin
          for (int engine = 0; engine < 2; engine++)
            if (pass_count_valid[engine]) begin
              counts_seen[engine] <= 1'b1;
              count[engine]       <= pass_count[engine];
            end
          if (&(counts_seen | pass_count_valid))
            pass_state <= PASS_RESERVE;
        end

        PASS_RESERVE:
          if (reserve_ready) begin
            last_count <= reserve_count;
            if (reserve_dropped)
              dropped_count <= dropped_count + 16'd1;
            if (flagged)
              pass_state <= PASS_RELEASE;
            else begin
              pass_go    <= 1'b1;
              pass_state <= PASS_RUN;
            end
          end

        PASS_RUN: begin
          done_seen <= done_seen | pass_done;
          if (&(done_seen | pass_done))
            pass_state <= PASS_RELEASE;
        end

        PASS_RELEASE: begin
          pass_release     <= 1'b1;
          last_pass_cycles <= pass_cycles;
          pass_state       <= PASS_IDLE;
        end

        default: pass_state <= PASS_IDLE;
      endcase
    end
  end

  // the set on its way to the predictor
  logic pass_upstream;

  assign pass_upstream         = CAMERA == 0 && gyro_frame_select;
  assign gyro_frame_has_origin = pass_upstream ? gyro_upstream_has_origin : latched_has_origin;
  assign gyro_frame_from       = pass_upstream ? gyro_upstream_from : latched_from;
  assign gyro_frame_to         = pass_upstream ? gyro_upstream_to : latched_to;
  assign gyro_frame_params     = pass_upstream ? gyro_upstream_params : latched_gyro;

  // From the publish until its release
  assign pass_open = publish_pending | (pass_state != PASS_IDLE);

  assign pass_prediction_mode = latched.prediction_mode;
  assign pass_conv_threshold  = latched.conv_threshold;
  assign pass_resid_threshold = latched.resid_threshold;
  assign pass_diverge_limit   = latched.diverge_limit;
  assign pass_rank_base[0]    = 8'd0;
  assign pass_rank_base[1]    = count[0];
  assign builder_det_log2_threshold = latched.det_log2_threshold;
  assign builder_eig_threshold      = latched.eig_threshold;

  // queue reservation
  assign reserve_valid = pass_state == PASS_RESERVE;
  assign reserve_count = flagged ? 8'd0 : count[0] + count[1];
  assign reserve_header = {2'b00, reserve_count, frame_overrun, frame_dropped, frame_tag.timestamp,
                           header_generation, frame_tag.number, CAMERA_BIT, RECORD_HEADER};

  // predictions
  // One request at a time. Host mode reads the latched table, gyro mode asks the IMU front end.
  typedef enum logic [1:0] {
    PREDICT_IDLE,
    PREDICT_TABLE,
    PREDICT_GYRO,
    PREDICT_WAIT
  } predict_state_e;

  predict_state_e     predict_state;
  logic               predict_engine;
  logic [7:0]         predict_slot;
  logic signed [19:0] predict_x;
  logic signed [19:0] predict_y;
  logic           accept;

  assign accept = predict_state == PREDICT_IDLE && |prediction_request_valid;
  assign engine_read = predict_state == PREDICT_TABLE;

  always_comb begin
    prediction_request_ready = 2'b00;
    if (accept) begin
      if (prediction_request_valid[0])
        prediction_request_ready[0] = 1'b1;
      else
        prediction_request_ready[1] = 1'b1;
    end
  end

  assign gyro_request_valid = predict_state == PREDICT_GYRO;
  assign gyro_request_slot  = predict_slot;
  assign gyro_request_x     = predict_x;
  assign gyro_request_y     = predict_y;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      predict_state               <= PREDICT_IDLE;
      predict_engine              <= 1'b0;
      predict_slot                <= '0;
      predict_x                   <= '0;
      predict_y                   <= '0;
      prediction_response_valid   <= '0;
      prediction_response_missing <= 1'b0;
      prediction_response_x       <= '0;
      prediction_response_y       <= '0;
    end else begin
      prediction_response_valid <= '0;

      case (predict_state)
        PREDICT_IDLE:
          if (accept) begin
            predict_engine <= !prediction_request_valid[0];
            predict_slot   <= prediction_request_valid[0] ? prediction_request_slot[0] :
                                                            prediction_request_slot[1];
            predict_x      <= prediction_request_valid[0] ? prediction_request_x[0] :
                                                            prediction_request_x[1];
            predict_y      <= prediction_request_valid[0] ? prediction_request_y[0] :
                                                            prediction_request_y[1];
            if (latched.prediction_mode == 2'd2)
              predict_state <= PREDICT_GYRO;
            else
              predict_state <= PREDICT_TABLE;
          end

        PREDICT_TABLE:
          predict_state <= PREDICT_WAIT;

        PREDICT_GYRO:
          if (gyro_request_ready)
            predict_state <= PREDICT_WAIT;

        PREDICT_WAIT:
          if (latched.prediction_mode != 2'd2) begin
            prediction_response_valid[predict_engine] <= 1'b1;
            prediction_response_missing <= 1'b0;
            prediction_response_x       <= memory_read_data[39:20];
            prediction_response_y       <= memory_read_data[19:0];
            predict_state               <= PREDICT_IDLE;
          end else if (gyro_response_valid) begin
            prediction_response_valid[predict_engine] <= 1'b1;
            prediction_response_missing <= gyro_response_missing;
            prediction_response_x       <= gyro_response_x;
            prediction_response_y       <= gyro_response_y;
            predict_state               <= PREDICT_IDLE;
          end

        default: predict_state <= PREDICT_IDLE;
      endcase
    end
  end

  // register window
  // Prediction entries are written as x then y, and the y write stores both.
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ_WAIT,
    BUS_DONE
  } bus_state_e;

  bus_state_e  bus_state;
  logic [19:0] held_x;
  logic        table_access;
  logic [7:0]  table_slot;
  logic        table_y;
  logic [4:0]  mask_word;
  logic [31:0] mask_read;
  logic        gyro_access;
  logic [4:0]  gyro_index;
  logic [31:0] gyro_read;

  assign table_access = bus_address[11:10] == 2'b01;
  assign clear_overflow = bus_state == BUS_IDLE && bus_select && bus_write && !copy_busy &&
                          bus_address == REGISTER_STATUS && bus_write_data[2];
  assign table_slot   = bus_address[8:1];
  assign table_y      = bus_address[0];
  assign mask_word    = 5'(bus_address[3:0]);
  assign gyro_access  = bus_address >= REGISTER_GYRO_FIRST && bus_address <= REGISTER_GYRO_LAST;
  assign gyro_index   = 5'(bus_address - REGISTER_GYRO_FIRST);

  // GYRO_BIAS x, y, z, IMU_ROTATION by rows, GYRO_SCALE, FOCAL_X, FOCAL_Y, CENTRE_X, CENTRE_Y
  assign staged_gyro = {gyro_register[2], gyro_register[1], gyro_register[0],
                        gyro_register[11], gyro_register[10], gyro_register[9],
                        gyro_register[8], gyro_register[7], gyro_register[6],
                        gyro_register[5], gyro_register[4], gyro_register[3],
                        gyro_register[12], gyro_register[13], gyro_register[14],
                        gyro_register[15][13:0], gyro_register[16][13:0]};

  always_comb begin
    if (gyro_index < 5'd12)
      gyro_read = {{16{gyro_register[gyro_index][15]}}, gyro_register[gyro_index]};
    else
      gyro_read = {16'd0, gyro_register[gyro_index]};
  end

  always_comb begin
    mask_read = '0;
    for (int index = 0; index < 32; index++)
      if (32'(mask_word) * 32 + index < CAMERA_SLOTS)
        mask_read[index] = staged_valid[32'(mask_word) * 32 + index];
  end

  assign host_read  = bus_state == BUS_IDLE && bus_select && !bus_write && table_access &&
                      !engine_read && !copy_read;
  assign host_write = bus_state == BUS_IDLE && bus_select && bus_write && table_access && table_y &&
                      !copy_busy;

  always_comb begin
    memory_read_enable  = 1'b0;
    memory_read_address = '0;
    if (engine_read) begin
      memory_read_enable  = 1'b1;
      memory_read_address = {latched_bank, predict_slot};
    end else if (copy_read) begin
      memory_read_enable  = 1'b1;
      memory_read_address = {2'd0, copy_index};
    end else if (host_read) begin
      memory_read_enable  = 1'b1;
      memory_read_address = {2'd0, table_slot};
    end

    memory_write_enable  = 1'b0;
    memory_write_address = '0;
    memory_write_data    = memory_read_data;
    if (copy_busy && copy_write_phase) begin
      memory_write_enable  = 1'b1;
      memory_write_address = {copy_bank, copy_index};
    end else if (host_write) begin
      memory_write_enable  = 1'b1;
      memory_write_address = {2'd0, table_slot};
      memory_write_data    = {held_x, bus_write_data[19:0]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bus_state     <= BUS_IDLE;
      bus_ready     <= 1'b0;
      bus_read_data <= '0;
      held_x        <= '0;
      staged        <= '0;
      for (int index = 0; index < 17; index++)
        gyro_register[index] <= (index == 13 || index == 14) ? 16'd1024 : 16'd0;
      staged_valid  <= '0;
    end else begin
      bus_ready <= 1'b0;

      case (bus_state)
        BUS_IDLE:
          if (bus_select) begin
            if (table_access) begin
              if (bus_write && !table_y && !copy_busy) begin
                held_x    <= bus_write_data[19:0];
                bus_ready <= 1'b1;
                bus_state <= BUS_DONE;
              end else if (host_write) begin
                bus_ready <= 1'b1;
                bus_state <= BUS_DONE;
              end else if (host_read)
                bus_state <= BUS_READ_WAIT;
            end else if (!bus_write) begin
              bus_ready <= 1'b1;
              bus_state <= BUS_DONE;
              case (bus_address)
                REGISTER_STATUS:
                  bus_read_data <= {8'd0, committed_generation, latched_generation, 5'd0,
                                    publish_overflow, copy_busy, pass_state != PASS_IDLE};
                REGISTER_PREDICTION_MODE: bus_read_data <= 32'(staged.prediction_mode);
                REGISTER_CONV_THRESHOLD:  bus_read_data <= 32'(staged.conv_threshold);
                REGISTER_RESID_THRESHOLD: bus_read_data <= 32'(staged.resid_threshold);
                REGISTER_DIVERGE_LIMIT:   bus_read_data <= 32'(staged.diverge_limit);
                REGISTER_DET_LOG2:        bus_read_data <= 32'(staged.det_log2_threshold);
                REGISTER_EIG_THRESHOLD:   bus_read_data <= 32'(staged.eig_threshold);
                REGISTER_LAST_COUNT:      bus_read_data <= 32'(last_count);
                REGISTER_PASS_CYCLES:     bus_read_data <= last_pass_cycles;
                REGISTER_DROPPED_COUNT:   bus_read_data <= 32'(dropped_count);
                default:
                  if (gyro_access)
                    bus_read_data <= gyro_read;
                  else
                    bus_read_data <= (bus_address[11:4] == REGISTER_VALID[11:4] &&
                                      32'(mask_word) < MASK_WORDS) ? mask_read : 32'd0;
              endcase
            end else if (!copy_busy) begin
              // staging writes wait for a commit copy to finish
              bus_ready <= 1'b1;
              bus_state <= BUS_DONE;
              case (bus_address)
                REGISTER_STATUS:          ;
                REGISTER_PREDICTION_MODE: staged.prediction_mode    <= bus_write_data[1:0];
                REGISTER_CONV_THRESHOLD:  staged.conv_threshold     <= bus_write_data[15:0];
                REGISTER_RESID_THRESHOLD: staged.resid_threshold    <= bus_write_data[17:0];
                REGISTER_DIVERGE_LIMIT:   staged.diverge_limit      <= bus_write_data[3:0];
                REGISTER_DET_LOG2:        staged.det_log2_threshold <= bus_write_data[5:0];
                REGISTER_EIG_THRESHOLD:   staged.eig_threshold      <= bus_write_data[15:0];
                default:
                  if (gyro_access)
                    gyro_register[gyro_index] <= gyro_index >= 5'd15 ? {2'b00, bus_write_data[13:0]} :
                                                                       bus_write_data[15:0];
                  else if (bus_address[11:4] == REGISTER_VALID[11:4])
                    for (int index = 0; index < 32; index++)
                      if (32'(mask_word) * 32 + index < CAMERA_SLOTS)
                        staged_valid[32'(mask_word) * 32 + index] <= bus_write_data[index];
              endcase
            end
          end

        BUS_READ_WAIT: begin
          bus_ready     <= 1'b1;
          bus_read_data <= table_y ? {{12{memory_read_data[19]}}, memory_read_data[19:0]} :
                                     {{12{memory_read_data[39]}}, memory_read_data[39:20]};
          bus_state     <= BUS_DONE;
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // slot liveness for the builder
  logic [SLOT_BITS-1:0] query_local;

  assign query_local = SLOT_BITS'(slot_live_query - 8'(SLOTS));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      slot_live <= 1'b0;
    else if (slot_live_query < 8'(SLOTS))
      slot_live <= slot_live_engine[0][SLOT_BITS'(slot_live_query)];
    else if (slot_live_query < 8'(CAMERA_SLOTS))
      slot_live <= slot_live_engine[1][query_local];
    else
      slot_live <= 1'b0;
  end

endmodule
