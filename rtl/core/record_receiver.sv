// Receiving end of an engine's record link, beside the result queue.
// Four beats assemble a record, which then waits in the holding register until the queue takes
// it. The engine sends a record only while fewer than RECORD_CREDITS of its records are here,
// and learns of each one taken from taken_count, so no beat ever finds the assembly register full.
module record_receiver
  import vio_pkg::*;
#(
  parameter int SLOTS  = 96,
  parameter int ENGINE = 0
) (
  input  logic                        clock,
  input  logic                        reset_n,

  input  logic                        beat_valid,
  input  logic                        beat_first,
  input  logic [RECORD_BEAT_BITS-1:0] beat_data,
  output logic [1:0]                  taken_count,

  output logic                        record_valid,
  input  logic                        record_ready,
  output logic                        record_camera,
  output logic [7:0]                  record_rank,
  output record_t                     record
);

  localparam int         BEATS      = ($bits(record_payload_t) + RECORD_BEAT_BITS - 1) / RECORD_BEAT_BITS;
  localparam logic       CAMERA     = 1'(ENGINE / 2);
  localparam logic [7:0] FIRST_SLOT = 8'((ENGINE % 2) * SLOTS);

  // Assembly, whose last beat is padded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BEATS*RECORD_BEAT_BITS-1:0] assembly;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                        beat_index;
  logic                              assembled;
  logic                              move;
  record_payload_t                   held;

  assign move = assembled && (!record_valid || record_ready);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      beat_index <= '0;
      assembled  <= 1'b0;
    end else begin
      if (beat_valid)
        beat_index <= beat_first ? 2'd1 : beat_index + 2'd1;
      if (beat_valid && !beat_first && beat_index == 2'(BEATS - 1))
        assembled <= 1'b1;
      else if (move)
        assembled <= 1'b0;
    end

  // Beats shift in from the top, so the fourth leaves the first at the bottom.
  always_ff @(posedge clock)
    if (beat_valid)
      assembly <= {beat_data, assembly[BEATS*RECORD_BEAT_BITS-1:RECORD_BEAT_BITS]};

  // Holding register
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      record_valid <= 1'b0;
      taken_count  <= '0;
    end else begin
      if (move)
        record_valid <= 1'b1;
      else if (record_ready)
        record_valid <= 1'b0;
      if (record_valid && record_ready)
        taken_count <= taken_count + 2'd1;
    end

  always_ff @(posedge clock)
    if (move)
      held <= assembly[$bits(record_payload_t)-1:0];

  assign record_camera = CAMERA;
  assign record_rank   = held.rank;
  assign record        = {2'b00, held.exits, held.status, held.counts, held.y, held.x,
                          FIRST_SLOT + 8'(held.slot), CAMERA, RECORD_FEATURE};

endmodule
