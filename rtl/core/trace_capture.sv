// Trace capture, register window 0x9.
// Every level start, iteration and finish that the four engines report while capture is armed
// arrives as four beats on its engine's link and waits in that engine's holding register until
// a round-robin arbiter writes it into a 4096-entry ring, one entry per cycle, so no engine is
// ever stalled. Each event is compared with the trigger registers as it completes, and the first
// matching entry written (or a forced trigger) fixes the trigger index. Capture then keeps up to
// PRE_DEPTH older entries and fills the rest of the ring before it stops. The host reads entries
// through an index and three data words.
module trace_capture
  import vio_pkg::*;
(
  input  logic                            clock,
  input  logic                            clock_enable,
  input  logic                            reset_n,
  input  logic                            reset_request,
  output logic                            clock_request,

  input  logic                            bus_select,
  input  logic                            bus_write,
  input  logic [11:0]                     bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                     bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            bus_ready,
  output logic [31:0]                     bus_read_data,
  output logic                            bus_error,

  output logic                            trace_enable,
  input  logic [3:0]                      trace_beat_valid,
  input  logic [3:0]                      trace_beat_first,
  input  logic [3:0][TRACE_BEAT_BITS-1:0] trace_beat_data,
  input  logic [3:0]                      trace_dropped
);

  localparam int ENGINES      = 4;
  localparam int DEPTH        = 4096;
  localparam int INDEX_BITS   = 12;
  localparam int STAGED_BITS  = 3 * TRACE_BEAT_BITS;

  localparam logic [11:0] ADDRESS_CONTROL           = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS            = 12'h001;
  localparam logic [11:0] ADDRESS_TRIGGER_ENABLE    = 12'h002;
  localparam logic [11:0] ADDRESS_TRIGGER_SLOT      = 12'h003;
  localparam logic [11:0] ADDRESS_TRIGGER_STATUS    = 12'h004;
  localparam logic [11:0] ADDRESS_TRIGGER_ITERATION = 12'h005;
  localparam logic [11:0] ADDRESS_TRIGGER_GROWTH    = 12'h006;
  localparam logic [11:0] ADDRESS_PRE_DEPTH         = 12'h007;
  localparam logic [11:0] ADDRESS_WRITE_INDEX       = 12'h008;
  localparam logic [11:0] ADDRESS_TRIGGER_INDEX     = 12'h009;
  localparam logic [11:0] ADDRESS_ENTRY_COUNT       = 12'h00A;
  localparam logic [11:0] ADDRESS_PRE_COUNT         = 12'h00B;
  localparam logic [11:0] ADDRESS_FIRST_INDEX       = 12'h00C;
  localparam logic [11:0] ADDRESS_LOST              = 12'h00D;
  localparam logic [11:0] ADDRESS_READ_INDEX        = 12'h010;
  localparam logic [11:0] ADDRESS_DATA0             = 12'h011;
  localparam logic [11:0] ADDRESS_DATA1             = 12'h012;
  localparam logic [11:0] ADDRESS_DATA2             = 12'h013;

  localparam logic [1:0] KIND_ITERATION   = 2'd1;
  localparam logic [1:0] KIND_FINISH      = 2'd2;

  // Own reset
  //
  // RESET bit 7 holds the request for 64 cycles. The synchronizer releases the unit two edges
  // after it falls, and vio_core keeps the clock running for those edges through clock_request.
  logic capture_reset_n;
  logic resetting;

  vio_reset_sync capture_reset_sync (
    .clock       (clock),
    .reset_in_n  (reset_n & ~reset_request),
    .reset_out_n (capture_reset_n)
  );

  assign resetting = ~capture_reset_n;

  // Register access
  // Every access except a STATUS read waits while the unit is in reset.
  logic access;
  logic write_access;
  logic control_write;
  logic arm;
  logic stop;
  logic force_trigger;

  assign access        = bus_select & ~bus_ready &
                         (~resetting | (~bus_write & bus_address == ADDRESS_STATUS));
  assign write_access  = access & bus_write;
  assign control_write = write_access && bus_address == ADDRESS_CONTROL;
  assign arm           = control_write & bus_write_data[0];
  assign stop          = control_write & bus_write_data[1] & ~bus_write_data[0];
  assign force_trigger = control_write & bus_write_data[2];

  // Trigger and depth registers
  logic [3:0]  enable_conditions;
  logic        match_all;
  logic [1:0]  trigger_engine;
  logic [6:0]  trigger_slot;
  logic [2:0]  trigger_status;
  logic [3:0]  trigger_iteration;
  logic [3:0]  trigger_growth;
  logic [11:0] pre_depth;

  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n) begin
      enable_conditions <= '0;
      match_all         <= 1'b0;
      trigger_engine    <= '0;
      trigger_slot      <= '0;
      trigger_status    <= '0;
      trigger_iteration <= '0;
      trigger_growth    <= '0;
      pre_depth         <= '0;
    end else if (clock_enable && write_access) begin
      case (bus_address)
        ADDRESS_TRIGGER_ENABLE: begin
          enable_conditions <= bus_write_data[3:0];
          match_all         <= bus_write_data[8];
        end
        ADDRESS_TRIGGER_SLOT: begin
          trigger_slot   <= bus_write_data[6:0];
          trigger_engine <= bus_write_data[9:8];
        end
        ADDRESS_TRIGGER_STATUS:    trigger_status    <= bus_write_data[2:0];
        ADDRESS_TRIGGER_ITERATION: trigger_iteration <= bus_write_data[3:0];
        ADDRESS_TRIGGER_GROWTH:    trigger_growth    <= bus_write_data[3:0];
        ADDRESS_PRE_DEPTH:         pre_depth         <= bus_write_data[11:0];
        default: ;
      endcase
    end

  // Capture state
  logic                  armed;
  logic                  triggered;
  logic                  full;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] trigger_index;
  logic [INDEX_BITS:0]   entry_count;
  logic [INDEX_BITS-1:0] pre_count;
  logic [15:0]           lost;

  assign clock_request = armed | resetting;

  // Engine links
  //
  // A receiver keeps the first three beats of an event until the fourth completes it. The
  // complete event then waits in its holding register, which the arbiter empties within three
  // cycles, before the engine's next event can complete four beats later. A beat sequence cut
  // short by a flush is overwritten by the next first beat.
  logic                   accepting;
  logic [3:0]             held_valid;
  logic [3:0]             held_match;
  trace_payload_t         held_payload [ENGINES];
  logic [3:0]             taken;
  logic [3:0]             overrun;

  assign accepting = armed & ~arm & ~stop;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    logic [1:0]             beat_index;
    logic                   assembling;
    logic [STAGED_BITS-1:0] staged;
    logic                   complete;
    trace_payload_t         payload;
    logic                   slot_match;
    logic                   status_match;
    logic                   iteration_match;
    logic                   growth_match;
    logic [3:0]             conditions;
    logic                   match;
    logic                   holding;
    logic                   holding_match;
    trace_payload_t         holding_payload;

    assign held_valid[engine]   = holding;
    assign held_match[engine]   = holding_match;
    assign held_payload[engine] = holding_payload;

    assign complete = accepting && trace_beat_valid[engine] && !trace_beat_first[engine] &&
                      assembling && beat_index == 2'd3;
    assign payload  = trace_payload_t'({trace_beat_data[engine], staged});

    // trigger conditions
    assign slot_match      = trigger_engine == 2'(engine) && trigger_slot == payload.slot;
    assign status_match    = payload.kind == KIND_FINISH && trigger_status == payload.info[2:0];
    assign iteration_match = payload.kind == KIND_ITERATION && trigger_iteration == payload.iteration;
    assign growth_match    = payload.kind == KIND_ITERATION && payload.info >= trigger_growth;
    assign conditions      = {growth_match, iteration_match, status_match, slot_match};
    assign match = (enable_conditions != 4'd0) &&
                   (match_all ? (conditions & enable_conditions) == enable_conditions
                              : |(conditions & enable_conditions));

    assign overrun[engine] = complete && held_valid[engine] && !taken[engine];

    always_ff @(posedge clock or negedge capture_reset_n)
      if (!capture_reset_n) begin
        beat_index <= '0;
        assembling <= 1'b0;
        holding    <= 1'b0;
      end else if (clock_enable) begin
        if (!accepting) begin
          assembling <= 1'b0;
          holding    <= 1'b0;
        end else begin
          if (trace_beat_valid[engine]) begin
            if (trace_beat_first[engine]) begin
              assembling <= 1'b1;
              beat_index <= 2'd1;
            end else if (assembling) begin
              assembling <= beat_index != 2'd3;
              beat_index <= beat_index + 2'd1;
            end
          end
          if (complete)
            holding <= 1'b1;
          else if (taken[engine])
            holding <= 1'b0;
        end
      end

    // Beats shift in from the top, so three beats after a first one it sits at the bottom.
    always_ff @(posedge clock)
      if (clock_enable && trace_beat_valid[engine])
        staged <= {trace_beat_data[engine], staged[STAGED_BITS-1:TRACE_BEAT_BITS]};

    always_ff @(posedge clock)
      if (clock_enable && complete) begin
        holding_payload <= payload;
        holding_match   <= match;
      end
  end

  // Round-robin arbiter, one entry per cycle
  logic [1:0] last_engine;
  logic [1:0] chosen;
  logic       any_waiting;

  always_comb begin
    chosen      = last_engine;
    any_waiting = 1'b0;
    for (int step = ENGINES; step >= 1; step--)
      if (held_valid[2'(last_engine + 2'(step))]) begin
        chosen      = 2'(last_engine + 2'(step));
        any_waiting = 1'b1;
      end
  end

  always_comb begin
    taken = '0;
    if (any_waiting && accepting)
      taken[chosen] = 1'b1;
  end

  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n)
      last_engine <= '0;
    else if (clock_enable && any_waiting)
      last_engine <= chosen;

  trace_payload_t write_payload;
  logic           write_match;
  trace_entry_t   write_entry;

  assign write_payload = held_payload[chosen];
  assign write_match   = held_match[chosen];
  assign write_entry   = {write_payload[$bits(trace_payload_t)-1:2], chosen, write_payload.kind};

  // Ring pointers and trigger
  logic                  write_now;
  logic                  trigger_now;
  logic [INDEX_BITS:0]   kept;
  logic [INDEX_BITS:0]   next_count;

  assign write_now   = any_waiting && accepting;
  assign trigger_now = armed && !triggered && !arm && !stop &&
                       (force_trigger || (write_now && write_match));
  assign kept        = (entry_count < {1'b0, pre_depth}) ? entry_count : {1'b0, pre_depth};

  always_comb begin
    next_count = entry_count;
    if (trigger_now)
      next_count = kept + (INDEX_BITS + 1)'(write_now);
    else if (write_now && (triggered || entry_count != (INDEX_BITS + 1)'(DEPTH)))
      next_count = entry_count + 1'b1;
  end

  // The engines buffer events only while trace_enable is high and drop their buffers when it
  // falls. It falls for one cycle at every ARM, so no event from before a rearm is captured.
  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n) begin
      armed         <= 1'b0;
      triggered     <= 1'b0;
      full          <= 1'b0;
      write_index   <= '0;
      trigger_index <= '0;
      entry_count   <= '0;
      pre_count     <= '0;
      trace_enable  <= 1'b0;
    end else if (clock_enable) begin
      if (arm) begin
        armed         <= 1'b1;
        triggered     <= force_trigger;
        full          <= 1'b0;
        write_index   <= '0;
        trigger_index <= '0;
        entry_count   <= '0;
        pre_count     <= '0;
        trace_enable  <= 1'b0;
      end else if (stop) begin
        armed        <= 1'b0;
        trace_enable <= 1'b0;
      end else begin
        trace_enable <= armed;
        entry_count  <= next_count;
        if (write_now)
          write_index <= write_index + 1'b1;
        if (trigger_now) begin
          triggered     <= 1'b1;
          trigger_index <= write_index;
          pre_count     <= INDEX_BITS'(kept);
        end
        if ((triggered || trigger_now) && next_count == (INDEX_BITS + 1)'(DEPTH)) begin
          armed        <= 1'b0;
          full         <= 1'b1;
          trace_enable <= 1'b0;
        end
      end
    end

  // Lost events, saturating
  // An engine drops an event only at a full buffer, and a holding register is overwritten only
  // if the arbiter broke its bound. Both count, though neither happens within the
  // specification's rate.
  logic [3:0]  dropped_now;
  logic [16:0] lost_sum;

  always_comb begin
    dropped_now = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      dropped_now = dropped_now + 4'(trace_dropped[engine] && accepting) + 4'(overrun[engine]);
  end

  assign lost_sum = {1'b0, lost} + 17'(dropped_now);

  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n)
      lost <= '0;
    else if (clock_enable) begin
      if (arm)
        lost <= '0;
      else
        lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end

  // Trace buffer
  logic                  read_enable;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] read_address;
  trace_entry_t          read_entry;
  logic                  ring_read;
  logic                  ring_read_held;
  logic                  index_write;
  logic                  advance;

  // A READ_INDEX write or DATA2 read that would read the entry written in this cycle waits one
  // cycle and then reads the new entry, because the ring gives no defined data for that read.
  assign ring_read      = access && (bus_write ? bus_address == ADDRESS_READ_INDEX
                                               : bus_address == ADDRESS_DATA2);
  assign read_address   = bus_write ? bus_write_data[11:0] : read_index + 1'b1;
  assign ring_read_held = ring_read && write_now && read_address == write_index;

  assign index_write = ring_read && bus_write && !ring_read_held;
  assign advance     = ring_read && !bus_write && !ring_read_held;
  assign read_enable = index_write || advance;

  vio_sram_dp #(
    .WORDS    (DEPTH),
    .BITS     ($bits(trace_entry_t)),
    .OLD_DATA (0)
  ) buffer (
    .clock         (clock),
    .write_enable  (clock_enable && write_now),
    .write_address (write_index),
    .write_data    (write_entry),
    .read_enable   (clock_enable && read_enable),
    .read_address  (read_address),
    .read_data     (read_entry)
  );

  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n)
      read_index <= '0;
    else if (clock_enable) begin
      if (index_write)
        read_index <= bus_write_data[11:0];
      else if (advance)
        read_index <= read_index + 1'b1;
    end

  // Read data
  logic [31:0] register_data;
  logic        register_known;

  always_comb begin
    register_data  = '0;
    register_known = 1'b1;
    case (bus_address)
      ADDRESS_CONTROL:           ;
      ADDRESS_STATUS:            register_data[3:0]  = {resetting, full, triggered, armed};
      ADDRESS_TRIGGER_ENABLE:    register_data[8:0]  = {match_all, 4'd0, enable_conditions};
      ADDRESS_TRIGGER_SLOT:      register_data[9:0]  = {trigger_engine, 1'b0, trigger_slot};
      ADDRESS_TRIGGER_STATUS:    register_data[2:0]  = trigger_status;
      ADDRESS_TRIGGER_ITERATION: register_data[3:0]  = trigger_iteration;
      ADDRESS_TRIGGER_GROWTH:    register_data[3:0]  = trigger_growth;
      ADDRESS_PRE_DEPTH:         register_data[11:0] = pre_depth;
      ADDRESS_WRITE_INDEX:       register_data[11:0] = write_index;
      ADDRESS_TRIGGER_INDEX:     register_data[11:0] = trigger_index;
      ADDRESS_ENTRY_COUNT:       register_data[12:0] = entry_count;
      ADDRESS_PRE_COUNT:         register_data[11:0] = pre_count;
      ADDRESS_FIRST_INDEX:       register_data[11:0] = write_index - INDEX_BITS'(entry_count);
      ADDRESS_LOST:              register_data[15:0] = lost;
      ADDRESS_READ_INDEX:        register_data[11:0] = read_index;
      ADDRESS_DATA0:             register_data       = read_entry[31:0];
      ADDRESS_DATA1:             register_data       = read_entry[63:32];
      ADDRESS_DATA2:             register_data[7:0]  = read_entry[71:64];
      default:                   register_known      = 1'b0;
    endcase
  end

  // The answer flops stay on the core reset, so STATUS answers during the unit's own reset.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bus_ready     <= 1'b0;
      bus_read_data <= '0;
      bus_error     <= 1'b0;
    end else if (clock_enable) begin
      bus_ready     <= access & ~ring_read_held;
      bus_error     <= access & ~register_known;
      bus_read_data <= (access && !bus_write) ? register_data : '0;
    end

endmodule
