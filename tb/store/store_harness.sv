// Pyramid store on the behavioural pyramid macro, with flat ports for the C++ testbench
module store_harness
  import vio_pkg::*;
(
  input  logic                clock,
  input  logic                reset_n,
  input  logic                memory_reset_n,
  input  logic                macro_stall,
  input  logic [9:0]          width,
  input  logic [9:0]          height,

  input  logic [1:0]          segment_valid,
  output logic [1:0]          segment_ready,
  input  logic [1:0][1:0]     segment_level,
  input  logic [1:0][4:0]     segment_block_x,
  input  logic [1:0][8:0]     segment_row,
  input  logic [1:0][255:0]   segment_pixels,
  input  logic [1:0]          frame_start,
  input  logic [1:0][15:0]    frame_number,
  input  logic [1:0][31:0]    frame_timestamp,
  input  logic [1:0]          frame_end,
  input  logic [1:0]          frame_abort,

  output logic [1:0]          publish_valid,
  output logic [1:0]          publish_buffer,
  output logic [1:0][15:0]    publish_number,
  output logic [1:0][31:0]    publish_timestamp,
  output logic [1:0]          publish_dropped,
  output logic [1:0]          publish_overrun,
  input  logic [1:0]          pass_release,

  input  logic [1:0]          hold_request,
  input  logic [1:0][15:0]    hold_frame,
  output logic [1:0]          hold_grant,
  output logic [1:0]          hold_deny,
  output logic [1:0]          hold_buffer,
  input  logic [1:0]          hold_release,

  input  logic [5:0]          tile_request_valid,
  output logic [5:0]          tile_request_ready,
  input  logic [5:0]          tile_request_camera,
  input  logic [5:0]          tile_request_buffer,
  input  logic [5:0][1:0]     tile_request_level,
  input  logic [5:0][11:0]    tile_request_x,
  input  logic [5:0][10:0]    tile_request_y,
  input  logic [5:0]          tile_request_window,
  input  logic [5:0][3:0]     tile_request_tag,
  output logic [5:0]          tile_row_valid,
  output logic [5:0][3:0]     tile_row_tag,
  output logic [5:0][3:0]     tile_row_row,
  output logic [5:0]          tile_row_last,
  output logic [5:0]          tile_row_error,
  output logic [5:0][127:0]   tile_row_pixels,

  input  logic                bus_select,
  input  logic                bus_write,
  input  logic [11:0]         bus_address,
  input  logic [31:0]         bus_write_data,
  output logic                bus_ready,
  output logic [31:0]         bus_read_data,

  output logic                macro_reset_active,
  output logic                macro_ready_for_use,

  // store state, for naming the stage of a stalled request
  output logic                probe_sequence_busy,
  output logic [2:0]          probe_sequence_port,
  output logic [3:0]          probe_sequence_tag,
  output logic [3:0]          probe_sequence_row,
  output logic                probe_allocate,
  output logic [3:0]          probe_allocate_slot,
  output logic [15:0]         probe_slot_used,
  output logic [15:0]         probe_slot_fetched,
  output logic                probe_format_start,
  output logic [3:0]          probe_format_slot,

  // host row writes, for timing pixel reads against them
  output logic                probe_host_row_write,
  output logic [3:0]          probe_host_row
);

  assign probe_sequence_busy = store.sequence_state != store.SEQUENCE_IDLE;
  assign probe_sequence_port = store.tile_port;
  assign probe_sequence_tag  = store.tile.tag;
  assign probe_sequence_row  = store.tile_row_index;
  assign probe_allocate      = store.allocate_now;
  assign probe_allocate_slot = store.allocate_pointer;
  assign probe_slot_used     = store.slot_used;
  assign probe_slot_fetched  = store.slot_done_first & store.slot_done_second;
  assign probe_format_start  = store.format_start;
  assign probe_format_slot   = store.head_pointer;
  assign probe_host_row_write = store.host_rows.write_enable;
  assign probe_host_row       = store.host_rows.write_address;

  segment_t      segment [2];
  frame_tag_t    frame_tag [2];
  frame_tag_t    publish_tag [2];
  logic [15:0]   hold_frame_array [2];
  tile_request_t tile_request [6];
  tile_row_t     tile_row [6];

  always_comb
    for (int camera = 0; camera < 2; camera++) begin
      segment[camera].level          = segment_level[camera];
      segment[camera].block_x        = segment_block_x[camera];
      segment[camera].row            = segment_row[camera];
      segment[camera].pixels         = segment_pixels[camera];
      frame_tag[camera].number       = frame_number[camera];
      frame_tag[camera].timestamp    = frame_timestamp[camera];
      publish_number[camera]         = publish_tag[camera].number;
      publish_timestamp[camera]      = publish_tag[camera].timestamp;
      hold_frame_array[camera]       = hold_frame[camera];
    end

  always_comb
    for (int port = 0; port < 6; port++) begin
      tile_request[port].camera = tile_request_camera[port];
      tile_request[port].buffer = tile_request_buffer[port];
      tile_request[port].level  = tile_request_level[port];
      tile_request[port].x      = tile_request_x[port];
      tile_request[port].y      = tile_request_y[port];
      tile_request[port].window = tile_request_window[port];
      tile_request[port].tag    = tile_request_tag[port];
      tile_row_tag[port]        = tile_row[port].tag;
      tile_row_row[port]        = tile_row[port].row;
      tile_row_last[port]       = tile_row[port].last;
      tile_row_error[port]      = tile_row[port].error;
      tile_row_pixels[port]     = tile_row[port].pixels;
    end

  logic        macro_request_valid;
  logic        macro_request_ready;
  logic        macro_request_write;
  logic [23:0] macro_request_address;
  logic [4:0]  macro_request_length;
  logic [5:0]  macro_request_tag;
  logic        macro_write_valid;
  logic        macro_write_ready;
  logic [31:0] macro_write_data;
  logic        macro_response_valid;
  logic [5:0]  macro_response_tag;
  logic        macro_response_kind;
  logic [31:0] macro_response_data;
  logic        macro_response_last;
  logic        macro_response_error;

  // stalls the request and write-data handshakes between store and macro
  logic store_request_ready;
  logic store_write_ready;

  assign store_request_ready = macro_request_ready && !macro_stall;
  assign store_write_ready   = macro_write_ready && !macro_stall;

  pyramid_store store (
    .clock                 (clock),
    .reset_n               (reset_n),
    .width                 (width),
    .height                (height),
    .segment_valid         (segment_valid),
    .segment_ready         (segment_ready),
    .segment               (segment),
    .frame_start           (frame_start),
    .frame_tag             (frame_tag),
    .frame_end             (frame_end),
    .frame_abort           (frame_abort),
    .publish_valid         (publish_valid),
    .publish_buffer        (publish_buffer),
    .publish_tag           (publish_tag),
    .publish_dropped       (publish_dropped),
    .publish_overrun       (publish_overrun),
    .pass_release          (pass_release),
    .hold_request          (hold_request),
    .hold_frame            (hold_frame_array),
    .hold_grant            (hold_grant),
    .hold_deny             (hold_deny),
    .hold_buffer           (hold_buffer),
    .hold_release          (hold_release),
    .tile_request_valid    (tile_request_valid),
    .tile_request_ready    (tile_request_ready),
    .tile_request          (tile_request),
    .tile_row_valid        (tile_row_valid),
    .tile_row              (tile_row),
    .bus_select            (bus_select),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_ready             (bus_ready),
    .bus_read_data         (bus_read_data),
    .macro_request_valid   (macro_request_valid),
    .macro_request_ready   (store_request_ready),
    .macro_request_write   (macro_request_write),
    .macro_request_address (macro_request_address),
    .macro_request_length  (macro_request_length),
    .macro_request_tag     (macro_request_tag),
    .macro_write_valid     (macro_write_valid),
    .macro_write_ready     (store_write_ready),
    .macro_write_data      (macro_write_data),
    .macro_response_valid  (macro_response_valid),
    .macro_response_tag    (macro_response_tag),
    .macro_response_kind   (macro_response_kind),
    .macro_response_data   (macro_response_data),
    .macro_response_last   (macro_response_last),
    .macro_response_error  (macro_response_error),
    .macro_reset_active    (macro_reset_active),
    .macro_ready_for_use   (macro_ready_for_use)
  );

  pyramid_macro macro (
    .clock                 (clock),
    .reset_n               (reset_n),
    .memory_reset_n        (memory_reset_n),
    .macro_request_valid   (macro_request_valid && !macro_stall),
    .macro_request_ready   (macro_request_ready),
    .macro_request_write   (macro_request_write),
    .macro_request_address (macro_request_address),
    .macro_request_length  (macro_request_length),
    .macro_request_tag     (macro_request_tag),
    .macro_write_valid     (macro_write_valid && !macro_stall),
    .macro_write_ready     (macro_write_ready),
    .macro_write_data      (macro_write_data),
    .macro_response_valid  (macro_response_valid),
    .macro_response_tag    (macro_response_tag),
    .macro_response_kind   (macro_response_kind),
    .macro_response_data   (macro_response_data),
    .macro_response_last   (macro_response_last),
    .macro_response_error  (macro_response_error),
    .macro_reset_active    (macro_reset_active),
    .macro_ready_for_use   (macro_ready_for_use)
  );

endmodule
