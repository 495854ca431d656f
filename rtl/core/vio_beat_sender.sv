// Buffer and serializer at the sending end of a narrow link.
// Entries wait in a small LUT-RAM FIFO and leave as consecutive beats, least significant beat
// first, with the first beat marked. With CREDITS above zero an entry starts only while the
// receiver has room for it, which the sender knows from the receiver's running count of entries
// taken. With CREDITS zero the receiver must take every beat.
//
// An entry has at least two beats. The defaults are sizes no instance uses, as in vio_async_fifo.
module vio_beat_sender #(
  parameter int BITS      = 5,
  parameter int BEAT_BITS = 2,
  parameter int WORDS     = 3,
  parameter int CREDITS   = 0
) (
  input  logic                 clock,
  input  logic                 clock_enable,
  input  logic                 reset_n,
  input  logic                 flush,

  input  logic                 push,
  input  logic [BITS-1:0]      push_data,
  output logic                 full,

  output logic                 beat_valid,
  output logic                 beat_first,
  output logic [BEAT_BITS-1:0] beat_data,
  input  logic [1:0]           taken_count,

  output logic                 busy
);

  localparam int BEATS        = (BITS + BEAT_BITS - 1) / BEAT_BITS;
  localparam int ADDRESS_BITS = (WORDS > 1) ? $clog2(WORDS) : 1;
  localparam int COUNT_BITS   = $clog2(WORDS + 1);
  localparam int INDEX_BITS   = (BEATS > 1) ? $clog2(BEATS) : 1;

  function automatic logic [ADDRESS_BITS-1:0] next_address(input logic [ADDRESS_BITS-1:0] address);
    return (32'(address) == WORDS - 1) ? '0 : address + 1'b1;
  endfunction

  logic [ADDRESS_BITS-1:0]      head;
  logic [ADDRESS_BITS-1:0]      tail;
  logic [COUNT_BITS-1:0]        count;
  logic                         sending;
  logic [INDEX_BITS-1:0]        beat;
  logic [1:0]                   sent_count;
  logic                         room;
  logic                         start;
  logic                         pop;
  logic                         accept;
  logic                         beat_pending;
  logic [INDEX_BITS-1:0]        load_index;
  logic [BITS-1:0]              head_data;
  logic [BEATS*BEAT_BITS-1:0]   head_beats;

  // Credits
  // sent_count - taken_count is the number of entries the receiver holds or is assembling.
  if (CREDITS > 0) begin : credited
    assign room = 2'(sent_count - taken_count) < 2'(CREDITS);
  end else begin : free
    assign room = 1'b1;
  end

  // A pop frees the head in the same cycle, so a full buffer still takes a push then.
  assign pop    = sending && 32'(beat) == BEATS - 1;
  assign start  = !sending && count != '0 && room;
  assign full   = 32'(count) == WORDS && !pop;
  assign accept = push && !full && !flush;

  // Entries
  vio_regfile #(
    .WORDS (1 << ADDRESS_BITS),
    .BITS  (BITS)
  ) entries (
    .clock          (clock),
    .write_enable   (clock_enable && accept),
    .write_address  (tail),
    .write_data     (push_data),
    .read_address_a (head),
    .read_data_a    (head_data),
    .read_address_b (head),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data_b    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign head_beats = (BEATS * BEAT_BITS)'(head_data);
  assign load_index = start ? '0 : beat;

  // Pointers and beat sequence
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      head         <= '0;
      tail         <= '0;
      count        <= '0;
      sending      <= 1'b0;
      beat         <= '0;
      sent_count   <= '0;
      beat_pending <= 1'b0;
      beat_first   <= 1'b0;
    end else if (clock_enable) begin
      if (flush) begin
        head         <= '0;
        tail         <= '0;
        count        <= '0;
        sending      <= 1'b0;
        beat         <= '0;
        beat_pending <= 1'b0;
        beat_first   <= 1'b0;
      end else begin
        if (accept)
          tail <= next_address(tail);
        if (pop)
          head <= next_address(head);
        count <= count + COUNT_BITS'(accept) - COUNT_BITS'(pop);

        beat_pending <= start || sending;
        beat_first   <= start;
        if (start) begin
          sending    <= 1'b1;
          beat       <= INDEX_BITS'(1);
          sent_count <= sent_count + 2'(CREDITS > 0);
        end else if (pop) begin
          sending <= 1'b0;
          beat    <= '0;
        end else if (sending) begin
          beat <= beat + 1'b1;
        end
      end
    end

  always_ff @(posedge clock)
    if (clock_enable && (start || sending))
      beat_data <= head_beats[32'(load_index) * BEAT_BITS +: BEAT_BITS];

  // A beat is seen by the receiver in the one enabled cycle that follows its load.
  assign beat_valid = beat_pending && clock_enable;
  assign busy       = count != '0 || sending || beat_pending || 2'(sent_count - taken_count) != 2'd0;

endmodule
