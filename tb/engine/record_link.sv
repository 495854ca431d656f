// An engine's record buffer and link into the receiver beside the result queue
module record_link
  import vio_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,

  input  logic            push,
  input  record_payload_t push_data,
  output logic            full,

  output logic            record_valid,
  input  logic            record_ready,
  output logic            record_camera,
  output logic [7:0]      record_rank,
  output record_t         record
);

  logic                        beat_valid;
  logic                        beat_first;
  logic [RECORD_BEAT_BITS-1:0] beat_data;
  logic [1:0]                  taken_count;

  vio_beat_sender #(
    .BITS      ($bits(record_payload_t)),
    .BEAT_BITS (RECORD_BEAT_BITS),
    .WORDS     (RECORD_BUFFER_WORDS),
    .CREDITS   (RECORD_CREDITS)
  ) sender (
    .clock        (clock),
    .clock_enable (1'b1),
    .reset_n      (reset_n),
    .flush        (1'b0),
    .push         (push),
    .push_data    (push_data),
    .full         (full),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_data    (beat_data),
    .taken_count  (taken_count),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  record_receiver #(
    .SLOTS  (96),
    .ENGINE (3)
  ) receiver (
    .clock         (clock),
    .reset_n       (reset_n),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .taken_count   (taken_count),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_camera (record_camera),
    .record_rank   (record_rank),
    .record        (record)
  );

endmodule
