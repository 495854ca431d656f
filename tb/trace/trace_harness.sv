// Trace capture behind its clock gate, as vio_core places it, with probes for the testbench
module trace_harness
  import vio_pkg::*;
(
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
  output logic             ring_write_pending
);

  logic trace_clock;
  logic trace_clock_enable;
  logic clock_request;

  assign gate_enable = clock_request | bus_select | reset_request;

  vio_clock_gate gate (
    .clock_in    (clock),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clock_out   (trace_clock),
    .enable_out  (trace_clock_enable)
  );

  trace_capture #(
    .SLOTS (96)
  ) unit (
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
    .trace_valid       (trace_valid),
    .trace_level_start (trace_level_start),
    .trace_finish      (trace_finish),
    .trace_slot        (trace_slot),
    .trace_level       (trace_level),
    .trace_iteration   (trace_iteration),
    .trace_x           (trace_x),
    .trace_y           (trace_y),
    .trace_rho         (trace_rho),
    .trace_growth      (trace_growth),
    .trace_status      (trace_status)
  );

  // probes
  assign unit_in_reset = unit.resetting;
  assign fifo_dropped  = unit.fifo_dropped;
  assign fifo_count[0] = unit.engines[0].count;
  assign fifo_count[1] = unit.engines[1].count;
  assign fifo_count[2] = unit.engines[2].count;
  assign fifo_count[3] = unit.engines[3].count;
  assign ring_write_index   = unit.write_index;
  assign ring_write_pending = unit.write_valid & unit.armed;

endmodule
