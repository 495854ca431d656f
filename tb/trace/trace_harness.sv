// Trace capture behind its clock gate with the engine ends of its links, as vio_core places
// them, and probes for the testbench
module trace_harness
  import vio_pkg::*;
#(
  parameter int SLOTS = 96
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             reset_request,

  input  logic             bus_select,
  input  logic             bus_write,
  input  logic [11:0]      bus_address,
  input  logic [31:0]      bus_write_data,
  output logic             bus_ready,
  output logic [31:0]      bus_read_data,
  output logic             bus_error,

  input  logic [3:0]       trace_valid,
  input  logic [3:0]       trace_level_start,
  input  logic [3:0]       trace_finish,
  input  logic [3:0][7:0]  trace_slot,
  input  logic [3:0][1:0]  trace_level,
  input  logic [3:0][3:0]  trace_iteration,
  input  logic [3:0][17:0] trace_x,
  input  logic [3:0][16:0] trace_y,
  input  logic [3:0][17:0] trace_rho,
  input  logic [3:0][3:0]  trace_growth,
  input  logic [3:0][2:0]  trace_status,

  output logic             gate_enable,
  output logic             unit_in_reset,
  output logic [3:0][6:0]  fifo_count,
  output logic [3:0]       fifo_dropped,
  output logic [11:0]      ring_write_index,
  output logic             ring_write_pending,
  output logic             link_enabled
);

  logic trace_clock;
  logic trace_clock_enable;
  logic clock_request;
  logic trace_enable;

  logic [3:0]                      beat_valid;
  logic [3:0]                      beat_first;
  logic [3:0][TRACE_BEAT_BITS-1:0] beat_data;
  logic [3:0]                      dropped;

  assign gate_enable = clock_request | bus_select | reset_request;

  // Engine ends of the links, each packing its port's events as the engine does
  for (genvar engine = 0; engine < 4; engine++) begin : senders
    localparam logic [7:0] FIRST_SLOT = 8'((engine % 2) * SLOTS);

    trace_payload_t payload;
    logic           full;
    logic           dropped_pulse;

    assign payload.kind      = trace_level_start[engine] ? 2'd0 : trace_finish[engine] ? 2'd2 : 2'd1;
    assign payload.slot      = 7'(trace_slot[engine] - FIRST_SLOT);
    assign payload.level     = trace_level[engine];
    assign payload.iteration = trace_iteration[engine];
    assign payload.info      = trace_level_start[engine] ? 4'd0 :
                               trace_finish[engine] ? {1'b0, trace_status[engine]} : trace_growth[engine];
    assign payload.x         = trace_x[engine];
    assign payload.y         = trace_y[engine];
    assign payload.residual  = (|trace_rho[engine][17:16]) ? 16'hFFFF : trace_rho[engine][15:0];

    vio_beat_sender #(
      .BITS      ($bits(trace_payload_t)),
      .BEAT_BITS (TRACE_BEAT_BITS),
      .WORDS     (TRACE_BUFFER_WORDS),
      .CREDITS   (0)
    ) sender (
      .clock        (clock),
      .clock_enable (1'b1),
      .reset_n      (reset_n),
      .flush        (!trace_enable),
      .push         (trace_valid[engine]),
      .push_data    (payload),
      .full         (full),
      .beat_valid   (beat_valid[engine]),
      .beat_first   (beat_first[engine]),
      .beat_data    (beat_data[engine]),
      .taken_count  (2'd0),
      /* verilator lint_off PINCONNECTEMPTY */
      .busy         ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n)
        dropped_pulse <= 1'b0;
      else
        dropped_pulse <= trace_enable && trace_valid[engine] && full;

    assign dropped[engine]      = dropped_pulse;
    assign fifo_dropped[engine] = trace_enable && trace_valid[engine] && full;
    assign fifo_count[engine]   = 7'(sender.count);
  end

  vio_clock_gate gate (
    .clock_in    (clock),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clock_out   (trace_clock),
    .enable_out  (trace_clock_enable)
  );

  trace_capture unit (
    .clock             (trace_clock),
    .clock_enable      (trace_clock_enable),
    .reset_n           (reset_n),
    .reset_request     (reset_request),
    .clock_request     (clock_request),
    .bus_select        (bus_select),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_ready         (bus_ready),
    .bus_read_data     (bus_read_data),
    .bus_error         (bus_error),
    .trace_enable      (trace_enable),
    .trace_beat_valid  (beat_valid),
    .trace_beat_first  (beat_first),
    .trace_beat_data   (beat_data),
    .trace_dropped     (dropped)
  );

  // probes
  assign unit_in_reset = unit.resetting;
  assign ring_write_index   = unit.write_index;
  assign ring_write_pending = unit.write_now;
  assign link_enabled       = trace_enable;

endmodule
