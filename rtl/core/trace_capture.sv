// Trace capture, register window 0x9.
// Every level start, iteration and finish that the four engines report while capture is armed
// goes through a small block-RAM FIFO per engine and a round-robin arbiter into a 4096-entry
// ring, one entry per cycle, so no engine is ever stalled. Each event is compared with the trigger
// registers as it enters its FIFO, and the first matching entry written (or a forced trigger)
// fixes the trigger index. Capture then keeps up to PRE_DEPTH older entries and fills the rest
// of the ring before it stops. The host reads entries through an index and three data words.
module trace_capture
  import vio_pkg::*;
#(
  parameter int SLOTS      = 96,
  parameter int FIFO_WORDS = 64
) (
  input  logic             clock,
  input  logic             clock_enable,
  input  logic             reset_n,
  input  logic             reset_request,
  output logic             clock_request,

  input  logic             bus_select,
  input  logic             bus_write,
  input  logic [11:0]      bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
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
  input  logic [3:0][2:0]  trace_status
);

  localparam int ENGINES      = 4;
  localparam int DEPTH        = 4096;
  localparam int INDEX_BITS   = 12;
  localparam int FIFO_BITS    = $clog2(FIFO_WORDS);
  localparam int PAYLOAD_BITS = 70;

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

  localparam logic [1:0] KIND_LEVEL_START = 2'd0;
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

  // Input registers
  logic [3:0]       event_valid;
  logic [3:0]       event_level_start;
  logic [3:0]       event_finish;
  logic [3:0][7:0]  event_slot;
  logic [3:0][1:0]  event_level;
  logic [3:0][3:0]  event_iteration;
  logic [3:0][17:0] event_x;
  logic [3:0][16:0] event_y;
  logic [3:0][17:0] event_rho;
  logic [3:0][3:0]  event_growth;
  logic [3:0][2:0]  event_status;

  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n)
      event_valid <= '0;
    else if (clock_enable)
      event_valid <= trace_valid & {ENGINES{armed & ~arm & ~stop}};

  always_ff @(posedge clock)
    if (clock_enable) begin
      event_level_start <= trace_level_start;
      event_finish      <= trace_finish;
      event_slot        <= trace_slot;
      event_level       <= trace_level;
      event_iteration   <= trace_iteration;
      event_x           <= trace_x;
      event_y           <= trace_y;
      event_rho         <= trace_rho;
      event_growth      <= trace_growth;
      event_status      <= trace_status;
    end

  // Per-engine FIFOs
  // Each payload is the entry without its engine field. The trigger match of each entry is kept
  // beside it in LUT RAM, because the trigger logic cannot wait for the slow block-RAM output.
  logic [3:0]                    fifo_push;
  logic [3:0]                    fifo_pop;
  logic [3:0]                    fifo_full;
  logic [3:0]                    fifo_empty;
  logic [3:0]                    fifo_dropped;
  logic [3:0]                    fifo_match;
  logic [PAYLOAD_BITS-1:0]       fifo_data_in  [ENGINES];
  logic [PAYLOAD_BITS-1:0]       fifo_data_out [ENGINES];
  logic                          flush;

  assign flush = arm | stop | ~armed;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    localparam logic [7:0] FIRST_SLOT = 8'((engine % 2) * SLOTS);

    logic [1:0]  kind;
    logic [6:0]  slot;
    logic [3:0]  info;
    logic [15:0] residual;
    logic        slot_match;
    logic        status_match;
    logic        iteration_match;
    logic        growth_match;
    logic [3:0]  conditions;
    logic        match;

    logic [FIFO_BITS-1:0] head;
    logic [FIFO_BITS-1:0] tail;
    logic [FIFO_BITS:0]   count;

    assign kind = event_level_start[engine] ? KIND_LEVEL_START :
                  event_finish[engine]      ? KIND_FINISH : KIND_ITERATION;
    assign slot = 7'(event_slot[engine] - FIRST_SLOT);
    assign info = (kind == KIND_ITERATION) ? event_growth[engine] :
                  (kind == KIND_FINISH)    ? {1'b0, event_status[engine]} : 4'd0;
    assign residual = (|event_rho[engine][17:16]) ? 16'hFFFF : event_rho[engine][15:0];

    // trigger conditions
    assign slot_match      = trigger_engine == 2'(engine) && trigger_slot == slot;
    assign status_match    = kind == KIND_FINISH && trigger_status == event_status[engine];
    assign iteration_match = kind == KIND_ITERATION && trigger_iteration == event_iteration[engine];
    assign growth_match    = kind == KIND_ITERATION && event_growth[engine] >= trigger_growth;
    assign conditions      = {growth_match, iteration_match, status_match, slot_match};
    assign match = (enable_conditions != 4'd0) &&
                   (match_all ? (conditions & enable_conditions) == enable_conditions
                              : |(conditions & enable_conditions));

    assign fifo_data_in[engine] = {residual, event_y[engine], event_x[engine], info,
                                   event_iteration[engine], event_level[engine], slot, kind};
    assign fifo_full[engine]    = count == (FIFO_BITS + 1)'(FIFO_WORDS);
    assign fifo_empty[engine]   = count == '0;
    assign fifo_push[engine]    = event_valid[engine] && !flush && !fifo_full[engine];
    assign fifo_dropped[engine] = event_valid[engine] && !flush && fifo_full[engine];

    // A push and a pop address the same word only when the FIFO is empty or full, and then one
    // of them is refused, so no read ever needs the word written in its own cycle.
    vio_sram_dp #(
      .WORDS    (FIFO_WORDS),
      .BITS     (PAYLOAD_BITS),
      .OLD_DATA (0)
    ) fifo (
      .clock         (clock),
      .write_enable  (clock_enable && fifo_push[engine]),
      .write_address (tail),
      .write_data    (fifo_data_in[engine]),
      .read_enable   (clock_enable && fifo_pop[engine]),
      .read_address  (head),
      .read_data     (fifo_data_out[engine])
    );

    vio_regfile #(
      .WORDS (FIFO_WORDS),
      .BITS  (1)
    ) match_flags (
      .clock          (clock),
      .write_enable   (clock_enable && fifo_push[engine]),
      .write_address  (tail),
      .write_data     (match),
      .read_address_a (head),
      .read_data_a    (fifo_match[engine]),
      .read_address_b (head),
      /* verilator lint_off PINCONNECTEMPTY */
      .read_data_b    ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    always_ff @(posedge clock or negedge capture_reset_n)
      if (!capture_reset_n) begin
        head  <= '0;
        tail  <= '0;
        count <= '0;
      end else if (clock_enable) begin
        if (flush) begin
          head  <= '0;
          tail  <= '0;
          count <= '0;
        end else begin
          if (fifo_push[engine])
            tail <= tail + 1'b1;
          if (fifo_pop[engine])
            head <= head + 1'b1;
          count <= count + (FIFO_BITS + 1)'(fifo_push[engine]) - (FIFO_BITS + 1)'(fifo_pop[engine]);
        end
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
      if (!fifo_empty[2'(last_engine + 2'(step))]) begin
        chosen      = 2'(last_engine + 2'(step));
        any_waiting = 1'b1;
      end
  end

  always_comb begin
    fifo_pop = '0;
    if (any_waiting && !flush)
      fifo_pop[chosen] = 1'b1;
  end

  logic                    write_valid;
  logic [1:0]              write_engine;
  logic [PAYLOAD_BITS-1:0] write_payload;
  logic                    write_match;
  trace_entry_t            write_entry;

  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n) begin
      write_valid <= 1'b0;
      last_engine <= '0;
    end else if (clock_enable) begin
      write_valid <= any_waiting && !flush;
      if (any_waiting)
        last_engine <= chosen;
    end

  // The popped word leaves its FIFO's macro in the next cycle, when the ring writes it.
  always_ff @(posedge clock)
    if (clock_enable) begin
      write_engine <= chosen;
      write_match  <= fifo_match[chosen];
    end

  assign write_payload = fifo_data_out[write_engine];
  assign write_entry = {write_payload[69:2], write_engine, write_payload[1:0]};

  // Ring pointers and trigger
  logic                  write_now;
  logic                  trigger_now;
  logic [INDEX_BITS:0]   kept;
  logic [INDEX_BITS:0]   next_count;

  assign write_now   = write_valid && armed && !arm && !stop;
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

  always_ff @(posedge clock or negedge capture_reset_n)
    if (!capture_reset_n) begin
      armed         <= 1'b0;
      triggered     <= 1'b0;
      full          <= 1'b0;
      write_index   <= '0;
      trigger_index <= '0;
      entry_count   <= '0;
      pre_count     <= '0;
    end else if (clock_enable) begin
      if (arm) begin
        armed         <= 1'b1;
        triggered     <= force_trigger;
        full          <= 1'b0;
        write_index   <= '0;
        trigger_index <= '0;
        entry_count   <= '0;
        pre_count     <= '0;
      end else if (stop) begin
        armed <= 1'b0;
      end else begin
        entry_count <= next_count;
        if (write_now)
          write_index <= write_index + 1'b1;
        if (trigger_now) begin
          triggered     <= 1'b1;
          trigger_index <= write_index;
          pre_count     <= INDEX_BITS'(kept);
        end
        if ((triggered || trigger_now) && next_count == (INDEX_BITS + 1)'(DEPTH)) begin
          armed <= 1'b0;
          full  <= 1'b1;
        end
      end
    end

  // Lost events, saturating
  logic [2:0]  dropped_now;
  logic [16:0] lost_sum;

  always_comb begin
    dropped_now = '0;
    for (int engine = 0; engine < ENGINES; engine++)
      dropped_now = dropped_now + 3'(fifo_dropped[engine]);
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
  assign ring_read_held = ring_read && write_valid && armed && read_address == write_index;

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
