// Behavioural model of the pyramid memory macro for ASIC simulation.
// Requests are queued and served one at a time in order. A read returns one two-word entry per
// cycle, and a write takes one beat per cycle before its completion entry. A low memory_reset_n
// drops everything queued and keeps the ports closed for INIT_CYCLES cycles after it ends, as
// the prototype's controller does while it reinitializes.
module pyramid_macro #(
  parameter int INIT_CYCLES = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        memory_reset_n,

  input  logic        macro_request_valid,
  output logic        macro_request_ready,
  input  logic        macro_request_write,
  input  logic [23:0] macro_request_address,
  input  logic [4:0]  macro_request_length,
  input  logic [5:0]  macro_request_tag,

  input  logic        macro_write_valid,
  output logic        macro_write_ready,
  input  logic [31:0] macro_write_data,

  output logic        macro_response_valid,
  output logic [5:0]  macro_response_tag,
  output logic        macro_response_kind,
  output logic [31:0] macro_response_data,
  output logic        macro_response_last,
  output logic        macro_response_error,

  output logic        macro_reset_active,
  output logic        macro_ready_for_use
);

  localparam int REQUEST_DEPTH = 8;
  localparam int BEAT_DEPTH    = 16;

  typedef struct packed {
    logic        write;
    logic        refused;
    logic [23:0] address;
    logic [4:0]  length;
    logic [5:0]  tag;
  } request_t;

  logic [15:0] memory [2**24];

  // Reset and initialization
  logic       internal_reset_n;
  logic [7:0] init_count;
  logic       running;

  vio_reset_sync reset_sync (
    .clock       (clock),
    .reset_in_n  (memory_reset_n & reset_n),
    .reset_out_n (internal_reset_n)
  );

  always_ff @(posedge clock or negedge internal_reset_n)
    if (!internal_reset_n) begin
      init_count <= 8'(INIT_CYCLES);
      running    <= 1'b0;
    end else if (init_count != 0) begin
      init_count <= init_count - 1'b1;
    end else begin
      running <= 1'b1;
    end

  assign macro_reset_active  = !running;
  assign macro_ready_for_use = running;

  // Request and beat queues
  request_t    requests [REQUEST_DEPTH];
  logic [2:0]  request_write_pointer;
  logic [2:0]  request_read_pointer;
  logic [3:0]  request_count;
  logic [31:0] beats [BEAT_DEPTH];
  logic [3:0]  beat_write_pointer;
  logic [3:0]  beat_read_pointer;
  logic [4:0]  beat_count;
  logic        request_fire;
  logic        beat_fire;
  logic        request_pop;
  logic        beat_pop;
  request_t    incoming;
  logic [9:0]  incoming_end;

  assign macro_request_ready = running && request_count != 4'(REQUEST_DEPTH);
  assign macro_write_ready   = running && beat_count != 5'(BEAT_DEPTH);
  assign request_fire        = macro_request_valid && macro_request_ready;
  assign beat_fire           = macro_write_valid && macro_write_ready;

  assign incoming_end = {1'b0, macro_request_address[8:0]} + {5'd0, macro_request_length};

  always_comb begin
    incoming.write   = macro_request_write;
    incoming.address = macro_request_address;
    incoming.length  = macro_request_length;
    incoming.tag     = macro_request_tag;
    incoming.refused = macro_request_length == 0 || macro_request_length > 5'd16
                       || incoming_end > 10'd512;
  end

  always_ff @(posedge clock) begin
    if (request_fire)
      requests[request_write_pointer] <= incoming;
    if (beat_fire)
      beats[beat_write_pointer] <= macro_write_data;
  end

  // Service of the oldest request
  request_t    active;
  logic        active_valid;
  logic [4:0]  position;
  logic [4:0]  position_next;
  logic        active_done;
  logic        emit;
  logic [23:0] word_address;
  logic        second_word;
  logic [31:0] beat;

  assign position_next = position + 5'd2;
  assign active_done   = position_next >= active.length;
  assign word_address  = active.address + 24'(position);
  assign second_word   = position + 5'd1 < active.length;
  assign beat          = beats[beat_read_pointer];
  assign request_pop   = running && !active_valid && request_count != 0;
  assign beat_pop      = running && active_valid && active.write && !active.refused
                         && beat_count != 0;
  assign emit          = running && active_valid
                         && (active.refused || !active.write || (beat_pop && active_done));

  always_ff @(posedge clock)
    if (beat_pop) begin
      memory[word_address] <= beat[15:0];
      if (second_word)
        memory[word_address + 24'd1] <= beat[31:16];
    end

  always_ff @(posedge clock or negedge internal_reset_n)
    if (!internal_reset_n) begin
      request_write_pointer <= '0;
      request_read_pointer  <= '0;
      request_count         <= '0;
      beat_write_pointer    <= '0;
      beat_read_pointer     <= '0;
      beat_count            <= '0;
      active                <= '0;
      active_valid          <= 1'b0;
      position              <= '0;
      macro_response_valid  <= 1'b0;
      macro_response_tag    <= '0;
      macro_response_kind   <= 1'b0;
      macro_response_data   <= '0;
      macro_response_last   <= 1'b0;
      macro_response_error  <= 1'b0;
    end else begin
      if (request_fire)
        request_write_pointer <= request_write_pointer + 1'b1;
      if (request_pop)
        request_read_pointer <= request_read_pointer + 1'b1;
      request_count <= request_count + 4'(request_fire) - 4'(request_pop);

      if (beat_fire)
        beat_write_pointer <= beat_write_pointer + 1'b1;
      if (beat_pop)
        beat_read_pointer <= beat_read_pointer + 1'b1;
      beat_count <= beat_count + 5'(beat_fire) - 5'(beat_pop);

      if (request_pop) begin
        active       <= requests[request_read_pointer];
        active_valid <= 1'b1;
        position     <= '0;
      end else if (active_valid && (active.refused || !active.write || beat_pop)) begin
        position <= position_next;
        if (active.refused || active_done)
          active_valid <= 1'b0;
      end

      macro_response_valid <= emit;
      macro_response_tag   <= active.tag;
      macro_response_kind  <= active.write;
      macro_response_error <= active.refused;
      macro_response_last  <= active.refused || active_done;
      macro_response_data  <= '0;
      if (!active.write && !active.refused)
        macro_response_data <= {second_word ? memory[word_address + 24'd1] : 16'd0,
                                memory[word_address]};
    end

endmodule
