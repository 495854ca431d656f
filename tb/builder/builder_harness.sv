// Both template builders behind their command registers and clock gates
module builder_harness
  import vio_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic                   bus_select,
  input  logic                   bus_write,
  input  logic [11:0]            bus_address,
  input  logic [31:0]            bus_write_data,
  output logic                   bus_ready,
  output logic [31:0]            bus_read_data,

  output logic [1:0]             clock_request,
  input  logic [1:0][5:0]        det_log2_threshold,
  input  logic [1:0][15:0]       eig_threshold,

  output logic [1:0]             reply_reserve_valid,
  input  logic [1:0]             reply_reserve_ready,
  output logic [1:0]             reply_valid,
  output logic [1:0][71:0]       reply,

  output logic [1:0]             hold_request,
  output logic [1:0][15:0]       hold_frame,
  input  logic [1:0]             hold_grant,
  input  logic [1:0]             hold_deny,
  input  logic [1:0]             hold_buffer,
  output logic [1:0]             hold_release,

  output logic [1:0][7:0]        slot_live_query,
  input  logic [1:0]             slot_live,

  output logic [1:0]             tile_request_valid,
  input  logic [1:0]             tile_request_ready,
  output logic [1:0]             tile_request_camera,
  output logic [1:0]             tile_request_buffer,
  output logic [1:0][1:0]        tile_request_level,
  output logic [1:0][11:0]       tile_request_x,
  output logic [1:0][10:0]       tile_request_y,
  output logic [1:0]             tile_request_window,
  output logic [1:0][3:0]        tile_request_tag,
  input  logic [1:0]             tile_row_valid,
  input  logic [1:0][3:0]        tile_row_tag,
  input  logic [1:0][3:0]        tile_row_row,
  input  logic [1:0]             tile_row_last,
  input  logic [1:0]             tile_row_error,
  input  logic [1:0][127:0]      tile_row_pixels,

  output logic [1:0]             template_write_valid,
  output logic [1:0][7:0]        template_write_slot,
  output logic [1:0][1:0]        template_write_level,
  output logic [1:0][3:0]        template_write_row,
  output logic [1:0][79:0]       template_write_pixels,
  output logic [1:0]             inverse_write_valid,
  output logic [1:0][7:0]        inverse_write_slot,
  output logic [1:0][1:0]        inverse_write_level,
  output logic [1:0][17:0]       inverse_m_xx,
  output logic [1:0][17:0]       inverse_m_xy,
  output logic [1:0][17:0]       inverse_m_yy,
  output logic [1:0][5:0]        inverse_k0,
  output logic [1:0][8:0]        inverse_r_x,
  output logic [1:0][8:0]        inverse_r_y,
  output logic [1:0]             slot_ready_set,
  output logic [1:0]             slot_ready_clear,
  output logic [1:0][7:0]        slot_ready_slot,
  output logic [1:0][19:0]       slot_ready_x,
  output logic [1:0][19:0]       slot_ready_y
);

  logic [1:0]        command_valid;
  logic [1:0]        command_ready;
  logic [1:0][7:0]   command_slot;
  logic [1:0][19:0]  command_x;
  logic [1:0][19:0]  command_y;
  logic [1:0][15:0]  command_frame;

  builder_registers registers (
    .clock          (clock),
    .reset_n        (reset_n),
    .bus_select     (bus_select),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_ready      (bus_ready),
    .bus_read_data  (bus_read_data),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_slot   (command_slot),
    .command_x      (command_x),
    .command_y      (command_y),
    .command_frame  (command_frame),
    .builder_busy   (clock_request)
  );

  for (genvar camera = 0; camera < 2; camera++) begin : builders
    logic          gated_clock;
    logic          clock_enable;
    tile_request_t request;
    tile_row_t     row;
    inverse_t      inverse;

    vio_clock_gate gate (
      .clock_in    (clock),
      .enable      (clock_request[camera]),
      .test_enable (test_enable),
      .clock_out   (gated_clock),
      .enable_out  (clock_enable)
    );

    assign row.tag    = tile_row_tag[camera];
    assign row.row    = tile_row_row[camera];
    assign row.last   = tile_row_last[camera];
    assign row.error  = tile_row_error[camera];
    assign row.pixels = tile_row_pixels[camera];

    template_builder #(
      .CAMERA (1'(camera))
    ) builder (
      .clock                 (gated_clock),
      .clock_enable          (clock_enable),
      .reset_n               (reset_n),
      .clock_request         (clock_request[camera]),
      .command_valid         (command_valid[camera]),
      .command_ready         (command_ready[camera]),
      .command_slot          (command_slot[camera]),
      .command_x             (command_x[camera]),
      .command_y             (command_y[camera]),
      .command_frame         (command_frame[camera]),
      .det_log2_threshold    (det_log2_threshold[camera]),
      .eig_threshold         (eig_threshold[camera]),
      .reply_reserve_valid   (reply_reserve_valid[camera]),
      .reply_reserve_ready   (reply_reserve_ready[camera]),
      .reply_valid           (reply_valid[camera]),
      .reply                 (reply[camera]),
      .hold_request          (hold_request[camera]),
      .hold_frame            (hold_frame[camera]),
      .hold_grant            (hold_grant[camera]),
      .hold_deny             (hold_deny[camera]),
      .hold_buffer           (hold_buffer[camera]),
      .hold_release          (hold_release[camera]),
      .slot_live_query       (slot_live_query[camera]),
      .slot_live             (slot_live[camera]),
      .tile_request_valid    (tile_request_valid[camera]),
      .tile_request_ready    (tile_request_ready[camera]),
      .tile_request          (request),
      .tile_row_valid        (tile_row_valid[camera]),
      .tile_row              (row),
      .template_write_valid  (template_write_valid[camera]),
      .template_write_slot   (template_write_slot[camera]),
      .template_write_level  (template_write_level[camera]),
      .template_write_row    (template_write_row[camera]),
      .template_write_pixels (template_write_pixels[camera]),
      .inverse_write_valid   (inverse_write_valid[camera]),
      .inverse_write_slot    (inverse_write_slot[camera]),
      .inverse_write_level   (inverse_write_level[camera]),
      .inverse_write         (inverse),
      .slot_ready_set        (slot_ready_set[camera]),
      .slot_ready_clear      (slot_ready_clear[camera]),
      .slot_ready_slot       (slot_ready_slot[camera]),
      .slot_ready_x          (slot_ready_x[camera]),
      .slot_ready_y          (slot_ready_y[camera])
    );

    assign tile_request_camera[camera] = request.camera;
    assign tile_request_buffer[camera] = request.buffer;
    assign tile_request_level[camera]  = request.level;
    assign tile_request_x[camera]      = request.x;
    assign tile_request_y[camera]      = request.y;
    assign tile_request_window[camera] = request.window;
    assign tile_request_tag[camera]    = request.tag;

    assign inverse_m_xx[camera] = inverse.m_xx;
    assign inverse_m_xy[camera] = inverse.m_xy;
    assign inverse_m_yy[camera] = inverse.m_yy;
    assign inverse_k0[camera]   = inverse.k0;
    assign inverse_r_x[camera]  = inverse.r_x;
    assign inverse_r_y[camera]  = inverse.r_y;
  end

endmodule
