// Four-state check of the engine and tracking control control outputs after reset
module tb_four_state;
  import vio_pkg::*;

  localparam int SLOTS = 96;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #10 clock = !clock;

  // engine
  logic             pass_count_valid;
  logic [7:0]       pass_count;
  logic             pass_done;
  logic [SLOTS-1:0] slot_live;
  logic             prediction_request_valid;
  logic [7:0]       prediction_request_slot;
  logic             tile_request_valid;
  tile_request_t    tile_request;
  logic                        record_valid;
  logic                        record_first;
  logic [RECORD_BEAT_BITS-1:0] record_data;
  logic                        trace_valid;
  logic                        trace_first;
  logic [TRACE_BEAT_BITS-1:0]  trace_data;
  logic                        trace_dropped;
  logic                        link_busy;

  tracking_engine #(
    .SLOTS (SLOTS),
    .ENGINE(0)
  ) engine (
    .clock                      (clock),
    .clock_enable               (1'b1),
    .reset_n                    (reset_n),
    .width                      (10'd752),
    .height                     (10'd480),
    .pass_start                 (1'b0),
    .pass_buffer                (1'b0),
    .pass_valid_mask            ('0),
    .pass_prediction_mode       (2'd0),
    .pass_conv_threshold        (16'd0),
    .pass_resid_threshold       (18'd0),
    .pass_diverge_limit         (4'd0),
    .pass_count_valid           (pass_count_valid),
    .pass_count                 (pass_count),
    .pass_go                    (1'b0),
    .pass_rank_base             (8'd0),
    .pass_done                  (pass_done),
    .slot_live                  (slot_live),
    .prediction_request_valid   (prediction_request_valid),
    .prediction_request_ready   (1'b1),
    .prediction_request_slot    (prediction_request_slot),
    .prediction_response_valid  (1'b0),
    .prediction_response_missing(1'b0),
    .prediction_response_x      (20'sd0),
    .prediction_response_y      (20'sd0),
    .tile_request_valid         (tile_request_valid),
    .tile_request_ready         (1'b1),
    .tile_request               (tile_request),
    .tile_row_valid             (1'b0),
    .tile_row                   ('0),
    .template_write_valid       (1'b0),
    .template_write_slot        (8'd0),
    .template_write_level       (2'd0),
    .template_write_row         (4'd0),
    .template_write_pixels      (80'd0),
    .inverse_write_valid        (1'b0),
    .inverse_write_slot         (8'd0),
    .inverse_write_level        (2'd0),
    .inverse_write              ('0),
    .slot_ready_set             (1'b0),
    .slot_ready_clear           (1'b0),
    .slot_ready_slot            (8'd0),
    .slot_ready_x               (20'd0),
    .slot_ready_y               (20'd0),
    .record_beat_valid          (record_valid),
    .record_beat_first          (record_first),
    .record_beat_data           (record_data),
    .record_taken_count         (2'd0),
    .trace_enable               (1'b1),
    .trace_beat_valid           (trace_valid),
    .trace_beat_first           (trace_first),
    .trace_beat_data            (trace_data),
    .trace_dropped              (trace_dropped),
    .link_busy                  (link_busy)
  );

  // tracking control
  logic               bus_ready;
  logic [31:0]        bus_read_data;
  logic               pass_release;
  logic               reserve_valid;
  logic [7:0]         reserve_count;
  record_t            reserve_header;
  logic               control_pass_start;
  logic               pass_buffer;
  logic [SLOTS-1:0]   pass_valid_mask [2];
  logic [1:0]         pass_prediction_mode;
  logic [15:0]        pass_conv_threshold;
  logic [17:0]        pass_resid_threshold;
  logic [3:0]         pass_diverge_limit;
  logic               control_pass_go;
  logic [7:0]         pass_rank_base [2];
  logic [1:0]         prediction_request_ready;
  logic [1:0]         prediction_response_valid;
  logic               prediction_response_missing;
  logic signed [19:0] prediction_response_x;
  logic signed [19:0] prediction_response_y;
  logic               gyro_request_valid;
  logic [7:0]         gyro_request_slot;
  logic               gyro_frame_start;
  logic signed [19:0] request_positions [2];
  logic               builder_slot_live;
  logic [5:0]         builder_det_log2_threshold;
  logic [15:0]        builder_eig_threshold;
  logic [7:0]         no_counts [2];
  logic [SLOTS-1:0]   live_sets [2];
  logic [7:0]         request_slots [2];

  assign no_counts[0] = 8'd0;
  assign no_counts[1] = 8'd0;
  assign live_sets[0] = slot_live;
  assign live_sets[1] = '0;
  assign request_slots[0] = 8'd0;
  assign request_slots[1] = 8'd0;
  assign request_positions[0] = 20'sd0;
  assign request_positions[1] = 20'sd0;

  tracking_control #(
    .SLOTS (SLOTS),
    .CAMERA(0)
  ) control (
    .clock                      (clock),
    .reset_n                    (reset_n),
    .bus_select                 (1'b0),
    .bus_write                  (1'b0),
    .bus_address                (12'd0),
    .bus_write_data             (32'd0),
    .bus_ready                  (bus_ready),
    .bus_read_data              (bus_read_data),
    .commit                     (1'b0),
    .generation                 (8'd0),
    .publish_valid              (1'b0),
    .publish_buffer             (1'b0),
    .publish_tag                ('0),
    .publish_dropped            (1'b0),
    .publish_overrun            (1'b0),
    .pass_release               (pass_release),
    .pass_open                  (),
    .reserve_valid              (reserve_valid),
    .reserve_count              (reserve_count),
    .reserve_header             (reserve_header),
    .reserve_ready              (1'b1),
    .reserve_dropped            (1'b0),
    .pass_start                 (control_pass_start),
    .pass_buffer                (pass_buffer),
    .pass_valid_mask            (pass_valid_mask),
    .pass_prediction_mode       (pass_prediction_mode),
    .pass_conv_threshold        (pass_conv_threshold),
    .pass_resid_threshold       (pass_resid_threshold),
    .pass_diverge_limit         (pass_diverge_limit),
    .pass_count_valid           (2'b00),
    .pass_count                 (no_counts),
    .pass_go                    (control_pass_go),
    .pass_rank_base             (pass_rank_base),
    .pass_done                  (2'b00),
    .slot_live_engine           (live_sets),
    .prediction_request_valid   (2'b00),
    .prediction_request_ready   (prediction_request_ready),
    .prediction_request_slot    (request_slots),
    .prediction_request_x       (request_positions),
    .prediction_request_y       (request_positions),
    .prediction_response_valid  (prediction_response_valid),
    .prediction_response_missing(prediction_response_missing),
    .prediction_response_x      (prediction_response_x),
    .prediction_response_y      (prediction_response_y),
    .gyro_frame_start           (gyro_frame_start),
    .gyro_frame_select          (1'b0),
    .gyro_upstream_has_origin   (1'b0),
    .gyro_upstream_from         (32'd0),
    .gyro_upstream_to           (32'd0),
    .gyro_upstream_params       ('0),
    .gyro_frame_has_origin      (),
    .gyro_frame_from            (),
    .gyro_frame_to              (),
    .gyro_frame_params          (),
    .gyro_request_valid         (gyro_request_valid),
    .gyro_request_ready         (1'b1),
    .gyro_request_x             (),
    .gyro_request_y             (),
    .gyro_request_slot          (gyro_request_slot),
    .gyro_response_valid        (1'b0),
    .gyro_response_missing      (1'b0),
    .gyro_response_x            (20'sd0),
    .gyro_response_y            (20'sd0),
    .slot_live_query            (8'd3),
    .slot_live                  (builder_slot_live),
    .builder_det_log2_threshold (builder_det_log2_threshold),
    .builder_eig_threshold      (builder_eig_threshold)
  );

  logic [20:0] controls;

  assign controls = {pass_count_valid, pass_done, ^slot_live, prediction_request_valid,
                     tile_request_valid, record_valid, record_first, trace_valid, trace_first,
                     trace_dropped, link_busy, bus_ready, pass_release,
                     reserve_valid, control_pass_start, control_pass_go, gyro_request_valid,
                     ^prediction_request_ready, ^prediction_response_valid, builder_slot_live,
                     gyro_frame_start};

  int unknown = 0;

  // the planted run never asserts reset, so the flops stay unknown
  initial begin
    if ($test$plusargs("planted"))
      reset_n = 1'b1;
    repeat (3) @(posedge clock);
    #1 reset_n = 1'b1;
    repeat (200) begin
      @(negedge clock);
      if ($isunknown(controls))
        unknown++;
    end
    if (unknown != 0) begin
      $display("FAIL: control outputs unknown in %0d cycles after reset (%b)", unknown, controls);
      $display("TEST FAILED");
    end else
      $display("TEST PASSED");
    $finish;
  end

endmodule
