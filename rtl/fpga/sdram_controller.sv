// SDRAM controller for one x16 SDR part at 100 MHz, burst length 1, CAS latency 2.
// Requests and their write beats arrive as one ordered entry stream. One request is looked ahead
// so that its bank can be precharged and activated while the current request still issues
// single-word column commands into its open row. Every READ, write completion and refused
// request leaves a record in a delay line that meets the captured read data, so responses
// leave in request order and a write is reported only after its last word was at the pins.
module sdram_controller #(
  parameter int          T_RCD            = 2,
  parameter int          T_RP             = 2,
  parameter int          T_RAS            = 5,
  parameter int          T_RC             = 7,
  parameter int          T_RRD            = 2,
  parameter int          T_WR             = 2,
  parameter int          T_MRD            = 2,
  parameter int          T_RFC            = 7,
  parameter int          REFRESH_INTERVAL = 760,
  parameter int          POWER_UP_WAIT    = 10000,
  parameter int          RESET_WAIT       = 8,
  parameter int          READ_LATENCY     = 4,
  parameter int          TURNAROUND       = 4,
  parameter logic [12:0] MODE             = 13'h020
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        power_reset_n,

  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [35:0] entry_data,

  output logic        response_valid,
  input  logic        response_ready,
  output logic [40:0] response_data,

  output logic        initialized,

  output logic [3:0]  phy_command,
  output logic [1:0]  phy_bank,
  output logic [12:0] phy_address,
  output logic [1:0]  phy_mask,
  output logic [15:0] phy_write_data,
  output logic        phy_drive,
  input  logic [15:0] phy_read_data
);

  // {CS#, RAS#, CAS#, WE#}
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  localparam int QUEUE_DEPTH  = 16;
  localparam int BUFFER_DEPTH = 16;
  localparam int LINE_LENGTH  = READ_LATENCY + 2;

  typedef struct packed {
    logic        write;
    logic        refused;
    logic [12:0] row;
    logic [1:0]  bank;
    logic [8:0]  column;
    logic [4:0]  remaining;
    logic [5:0]  tag;
    logic        odd;
  } request_t;

  typedef struct packed {
    logic       valid;
    logic       read;
    logic       kind;
    logic       error;
    logic       last;
    logic       odd;
    logic [5:0] tag;
  } record_t;

  typedef enum logic [3:0] {
    STATE_RESET_WAIT,
    STATE_POWER_WAIT,
    STATE_INIT_PRECHARGE,
    STATE_INIT_MODE,
    STATE_INIT_REFRESH,
    STATE_INIT_REFRESH_LAST,
    STATE_RUN,
    STATE_REFRESH
  } state_e;

  // Entry stream parser
  request_t   next;
  logic       next_valid;
  logic [3:0] beats_expected;
  logic       parse_request;
  logic       parse_beat;
  request_t   parsed;
  logic [9:0] parsed_end;
  logic [4:0] parsed_length;

  logic [31:0] write_buffer [BUFFER_DEPTH];
  logic [3:0]  buffer_write_pointer;
  logic [3:0]  buffer_read_pointer;
  logic [4:0]  buffer_count;
  logic        buffer_full;
  logic        buffer_ready;
  logic        buffer_pop;

  // Count and ready flag are registered, and every outcome of a push and a pop is worked out
  // from the count beforehand, so that the command choice only selects between them
  logic [4:0]  buffer_more;
  logic [4:0]  buffer_less;
  logic        buffer_some;
  logic        buffer_several;

  assign buffer_more    = buffer_count + 1'b1;
  assign buffer_less    = buffer_count - 1'b1;
  assign buffer_some    = buffer_count != 0;
  assign buffer_several = buffer_count > 5'd1;
  assign buffer_full    = buffer_count[4];

  // Entry register, so that the FIFO's block RAM output drives no logic
  logic        held_valid;
  logic [35:0] held;
  logic        parser_ready;

  assign parser_ready  = (beats_expected == 0) ? !next_valid : !buffer_full;
  assign entry_ready   = !held_valid || parser_ready;
  assign parse_request = held_valid && parser_ready && beats_expected == 0;
  assign parse_beat    = held_valid && parser_ready && beats_expected != 0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      held_valid <= 1'b0;
      held       <= '0;
    end else if (entry_ready) begin
      held_valid <= entry_valid;
      held       <= entry_data;
    end

  assign parsed_length = held[10:6];
  assign parsed_end    = {1'b0, held[19:11]} + {5'd0, parsed_length};

  always_comb begin
    parsed.write     = held[35];
    parsed.row       = held[34:22];
    parsed.bank      = held[21:20];
    parsed.column    = held[19:11];
    parsed.remaining = parsed_length;
    parsed.tag       = held[5:0];
    parsed.odd       = 1'b0;
    parsed.refused   = parsed_length == 0 || parsed_length > 5'd16 || parsed_end > 10'd512;
  end

  always_ff @(posedge clock)
    if (parse_beat)
      write_buffer[buffer_write_pointer] <= held[31:0];

  // Bank table and timers
  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  logic [2:0]  column_wait [4];
  logic [2:0]  precharge_wait [4];
  logic [2:0]  activate_wait [4];
  logic [2:0]  activate_spacing;
  logic [2:0]  read_spacing;
  logic [3:0]  column_ready;
  logic [3:0]  precharge_ready;
  logic [3:0]  activate_ready;
  logic [3:0]  closable;
  logic        activate_free;
  logic        write_free;

  // Sequencer
  state_e      state;
  logic [13:0] wait_count;
  logic        wait_done;
  logic [9:0]  refresh_timer;
  logic        refresh_pending;
  logic        powered_up;

  // Current request
  //
  // The row matches are registered and lag the bank table by up to two cycles. The readiness
  // flags cover the lag, since a column command waits tRCD after its ACTIVE and a precharged
  // bank shows closed at once.
  request_t current;
  logic     current_valid;
  logic     current_hit;
  logic     current_hit_now;
  logic     next_hit;
  logic     next_hit_now;
  logic     next_settled;
  logic     next_apart;

  assign current_hit_now = bank_open[current.bank] && bank_row[current.bank] == current.row;
  assign next_hit_now    = bank_open[next.bank] && bank_row[next.bank] == next.row;

  // Response records and output queue
  record_t     line [LINE_LENGTH];
  logic [15:0] read_word;
  logic [15:0] low_word;
  logic [40:0] queue [QUEUE_DEPTH];
  logic [4:0]  queue_write_pointer;
  logic [4:0]  queue_read_pointer;
  logic [4:0]  reserve_count;
  logic        reserved;
  logic        credit;
  logic        queue_push;
  logic [40:0] queue_entry;
  logic        queue_pop;

  // Command choice
  logic        issue_column;
  logic        issue_refused;
  logic        issue_precharge;
  logic        issue_precharge_all;
  logic        issue_activate;
  logic        issue_refresh;
  logic        issue_mode;
  logic [1:0]  target_bank;
  logic [3:0]  precharge_banks;
  logic [3:0]  activate_banks;
  logic [12:0] target_row;
  logic        reserve;
  logic        finishing;
  logic        advance;
  logic        all_closable;
  logic        lookahead;
  logic        next_needs_precharge;
  logic        next_needs_activate;
  logic        current_column_ready;
  logic        current_needs_precharge;
  logic        current_needs_activate;

  assign all_closable = &closable;


  assign next_needs_precharge = precharge_ready[next.bank] && !next_hit;
  assign next_needs_activate  = activate_ready[next.bank] && activate_free;
  assign lookahead = next_settled && next_apart && (next_needs_precharge || next_needs_activate);

  assign current_column_ready = current_hit && column_ready[current.bank]
                                && (current.write ? buffer_ready && write_free
                                                    && (credit || current.remaining != 1)
                                                  : credit || current.odd);
  assign current_needs_precharge = precharge_ready[current.bank] && !current_hit;
  assign current_needs_activate  = activate_ready[current.bank] && activate_free;

  always_comb begin
    issue_column        = 1'b0;
    issue_refused       = 1'b0;
    issue_precharge     = 1'b0;
    issue_precharge_all = 1'b0;
    issue_activate      = 1'b0;
    issue_refresh       = 1'b0;
    issue_mode          = 1'b0;
    target_bank         = current.bank;
    target_row          = current.row;

    if (wait_done)
      case (state)
        STATE_INIT_PRECHARGE:    issue_precharge_all = 1'b1;
        STATE_INIT_MODE:         issue_mode = 1'b1;
        STATE_INIT_REFRESH,
        STATE_INIT_REFRESH_LAST,
        STATE_REFRESH:           issue_refresh = 1'b1;
        STATE_RUN:
          if (refresh_pending) begin
            issue_precharge_all = all_closable;
          end else if (lookahead) begin
            target_bank     = next.bank;
            target_row      = next.row;
            issue_precharge = next_needs_precharge;
            issue_activate  = !next_needs_precharge;
          end else if (current_valid) begin
            if (current.refused)
              issue_refused = credit;
            else if (current_column_ready)
              issue_column = 1'b1;
            else if (current_needs_precharge)
              issue_precharge = 1'b1;
            else if (current_needs_activate)
              issue_activate = 1'b1;
          end
        default: ;
      endcase
  end

  always_comb
    for (int b = 0; b < 4; b++) begin
      precharge_banks[b] = issue_precharge_all || (issue_precharge && target_bank == 2'(b));
      activate_banks[b]  = issue_activate && target_bank == 2'(b);
    end

  assign finishing = issue_refused || (issue_column && current.remaining == 1);
  // The next request moves up only into an empty slot, which costs one cycle per request but
  // keeps the command choice off the clock enables of the request registers
  assign advance   = next_valid && !current_valid;
  assign reserve   = issue_refused
                     || (issue_column && (current.write ? current.remaining == 1 : !current.odd));
  assign buffer_pop = issue_column && current.write && (current.odd || current.remaining == 1);

  // Sequencer and refresh timer
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state           <= STATE_RESET_WAIT;
      wait_count      <= 14'(RESET_WAIT);
      wait_done       <= RESET_WAIT == 0;
      refresh_timer   <= 10'(REFRESH_INTERVAL);
      refresh_pending <= 1'b0;
      initialized     <= 1'b0;
    end else begin
      if (wait_count != 0) begin
        wait_count <= wait_count - 1'b1;
        wait_done  <= wait_count == 1;
      end

      if (issue_refresh) begin
        refresh_timer   <= 10'(REFRESH_INTERVAL);
        refresh_pending <= 1'b0;
      end else if (state == STATE_RUN && refresh_timer != 0) begin
        refresh_timer   <= refresh_timer - 1'b1;
        refresh_pending <= refresh_timer == 1;
      end

      case (state)
        STATE_RESET_WAIT:
          if (wait_count == 0) begin
            state      <= powered_up ? STATE_INIT_PRECHARGE : STATE_POWER_WAIT;
            wait_count <= powered_up ? 14'd0 : 14'(POWER_UP_WAIT);
            wait_done  <= powered_up;
          end
        STATE_POWER_WAIT:
          if (wait_count == 0)
            state <= STATE_INIT_PRECHARGE;
        STATE_INIT_PRECHARGE:
          if (wait_count == 0) begin
            state      <= STATE_INIT_MODE;
            wait_count <= 14'(T_RP - 1);
            wait_done  <= T_RP - 1 == 0;
          end
        STATE_INIT_MODE:
          if (wait_count == 0) begin
            state      <= STATE_INIT_REFRESH;
            wait_count <= 14'(T_MRD - 1);
            wait_done  <= T_MRD - 1 == 0;
          end
        STATE_INIT_REFRESH:
          if (wait_count == 0) begin
            state      <= STATE_INIT_REFRESH_LAST;
            wait_count <= 14'(T_RFC - 1);
            wait_done  <= T_RFC - 1 == 0;
          end
        STATE_INIT_REFRESH_LAST:
          if (wait_count == 0) begin
            state       <= STATE_RUN;
            wait_count <= 14'(T_RFC - 1);
            wait_done  <= T_RFC - 1 == 0;
            initialized <= 1'b1;
          end
        STATE_RUN:
          if (issue_precharge_all) begin
            state      <= STATE_REFRESH;
            wait_count <= 14'(T_RP - 1);
            wait_done  <= T_RP - 1 == 0;
          end
        STATE_REFRESH:
          if (wait_count == 0) begin
            state      <= STATE_RUN;
            wait_count <= 14'(T_RFC - 1);
            wait_done  <= T_RFC - 1 == 0;
          end
        default:
          state <= STATE_RESET_WAIT;
      endcase
    end

  // Only a global reset repeats the 100 us power-up wait. A controller reset alone skips it,
  // because a wait that long would let refreshes lapse while the part still holds data.
  always_ff @(posedge clock or negedge power_reset_n)
    if (!power_reset_n)
      powered_up <= 1'b0;
    else if (state == STATE_POWER_WAIT && wait_count == 0)
      powered_up <= 1'b1;

  // Bank table
  //
  // The counters hold the cycles left before a command may follow. The command choice reads one
  // registered readiness flag per bank instead.
  logic [3:0]  bank_open_next;
  logic [2:0]  column_wait_next [4];
  logic [2:0]  precharge_wait_next [4];
  logic [2:0]  activate_wait_next [4];
  logic [2:0]  activate_spacing_next;
  logic [2:0]  read_spacing_next;

  always_comb begin
    activate_spacing_next = activate_spacing - 3'(activate_spacing != 0);
    read_spacing_next     = read_spacing - 3'(read_spacing != 0);
    if (issue_activate)
      activate_spacing_next = 3'(T_RRD - 1);
    if (issue_column && !current.write)
      read_spacing_next = 3'(TURNAROUND - 1);

    for (int b = 0; b < 4; b++) begin
      bank_open_next[b]      = bank_open[b];
      column_wait_next[b]    = column_wait[b] - 3'(column_wait[b] != 0);
      precharge_wait_next[b] = precharge_wait[b] - 3'(precharge_wait[b] != 0);
      activate_wait_next[b]  = activate_wait[b] - 3'(activate_wait[b] != 0);

      if (precharge_banks[b]) begin
        bank_open_next[b] = 1'b0;
        if (activate_wait[b] < 3'(T_RP))
          activate_wait_next[b] = 3'(T_RP - 1);
      end

      if (activate_banks[b]) begin
        bank_open_next[b]      = 1'b1;
        column_wait_next[b]    = 3'(T_RCD - 1);
        precharge_wait_next[b] = 3'(T_RAS - 1);
        activate_wait_next[b]  = 3'(T_RC - 1);
      end

      if (issue_column && current.write && current.bank == 2'(b)
          && precharge_wait[b] < 3'(T_WR))
        precharge_wait_next[b] = 3'(T_WR - 1);
    end
  end

  // Every timer that a command sets starts above zero, so a bank touched by this cycle's command
  // is never ready in the next, and an untouched one is ready when its timer is at most one.
  logic [3:0] column_ready_next;
  logic [3:0] precharge_ready_next;
  logic [3:0] activate_ready_next;
  logic [3:0] closable_next;
  logic [3:0] written_banks;

  always_comb
    for (int b = 0; b < 4; b++) begin
      written_banks[b]        = issue_column && current.write && current.bank == 2'(b);
      column_ready_next[b]    = !activate_banks[b] && !precharge_banks[b]
                                && bank_open[b] && column_wait[b] <= 3'd1;
      precharge_ready_next[b] = !activate_banks[b] && !precharge_banks[b] && !written_banks[b]
                                && bank_open[b] && precharge_wait[b] <= 3'd1;
      activate_ready_next[b]  = !activate_banks[b] && !precharge_banks[b]
                                && !bank_open[b] && activate_wait[b] <= 3'd1;
      closable_next[b]        = precharge_banks[b]
                                || (!activate_banks[b] && !written_banks[b]
                                    && (!bank_open[b] || precharge_wait[b] <= 3'd1));
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bank_open        <= '0;
      activate_spacing <= '0;
      read_spacing     <= '0;
      activate_free    <= 1'b1;
      write_free       <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        bank_row[b]        <= '0;
        column_wait[b]     <= '0;
        precharge_wait[b]  <= '0;
        activate_wait[b]   <= '0;
        column_ready[b]    <= 1'b0;
        precharge_ready[b] <= 1'b0;
        activate_ready[b]  <= 1'b1;
        closable[b]        <= 1'b1;
      end
    end else begin
      bank_open        <= bank_open_next;
      activate_spacing <= activate_spacing_next;
      read_spacing     <= read_spacing_next;
      activate_free    <= !issue_activate && activate_spacing <= 3'd1;
      write_free       <= !(issue_column && !current.write) && read_spacing <= 3'd1;
      for (int b = 0; b < 4; b++) begin
        if (activate_banks[b])
          bank_row[b] <= target_row;
        column_wait[b]     <= column_wait_next[b];
        precharge_wait[b]  <= precharge_wait_next[b];
        activate_wait[b]   <= activate_wait_next[b];
        column_ready[b]    <= column_ready_next[b];
        precharge_ready[b] <= precharge_ready_next[b];
        activate_ready[b]  <= activate_ready_next[b];
        closable[b]        <= closable_next[b];
      end
    end

  // Request stages
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      next_valid           <= 1'b0;
      next                 <= '0;
      current_valid        <= 1'b0;
      current              <= '0;
      current_hit          <= 1'b0;
      beats_expected       <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_ready         <= 1'b0;
      buffer_count         <= '0;
      next_hit             <= 1'b0;
      next_settled         <= 1'b0;
      next_apart           <= 1'b0;
    end else begin
      // Exact whenever next_settled is set, because neither request changes bank without
      // clearing it
      next_hit     <= next_hit_now;
      next_settled <= next_valid && !advance;
      next_apart   <= !next.refused && (!current_valid || next.bank != current.bank);

      if (parse_request) begin
        next       <= parsed;
        next_valid <= 1'b1;
        if (parsed.write && !parsed.refused)
          beats_expected <= 4'((parsed_length + 5'd1) >> 1);
      end else if (advance) begin
        next_valid <= 1'b0;
      end

      if (parse_beat) begin
        beats_expected       <= beats_expected - 1'b1;
        buffer_write_pointer <= buffer_write_pointer + 1'b1;
      end
      if (buffer_pop)
        buffer_read_pointer <= buffer_read_pointer + 1'b1;
      if (parse_beat && !buffer_pop)
        buffer_count <= buffer_more;
      else if (buffer_pop && !parse_beat)
        buffer_count <= buffer_less;
      buffer_ready <= buffer_pop ? buffer_several || (buffer_some && parse_beat)
                                 : buffer_some || parse_beat;

      if (advance) begin
        current       <= next;
        current_valid <= 1'b1;
        current_hit   <= next_settled ? next_hit : 1'b0;
      end else begin
        current_hit <= current_hit_now;
        if (finishing)
          current_valid <= 1'b0;
        else if (issue_column) begin
          current.column    <= current.column + 1'b1;
          current.remaining <= current.remaining - 1'b1;
          current.odd       <= !current.odd;
        end
      end
    end

  // Command registers
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      phy_command    <= COMMAND_NOP;
      phy_bank       <= '0;
      phy_address    <= '0;
      phy_mask       <= 2'b11;
      phy_write_data <= '0;
      phy_drive      <= 1'b0;
    end else begin
      phy_command    <= COMMAND_NOP;
      phy_bank       <= target_bank;
      phy_address    <= {4'd0, current.column};
      phy_mask       <= {2{state != STATE_RUN}};
      phy_write_data <= current.odd ? write_buffer[buffer_read_pointer][31:16]
                                    : write_buffer[buffer_read_pointer][15:0];
      phy_drive      <= issue_column && current.write;

      if (issue_column)
        phy_command <= current.write ? COMMAND_WRITE : COMMAND_READ;
      if (issue_activate) begin
        phy_command <= COMMAND_ACTIVE;
        phy_address <= target_row;
      end
      if (issue_precharge) begin
        phy_command <= COMMAND_PRECHARGE;
        phy_address <= '0;
      end
      if (issue_precharge_all) begin
        phy_command <= COMMAND_PRECHARGE;
        phy_address <= 13'h0400;
      end
      if (issue_refresh)
        phy_command <= COMMAND_REFRESH;
      if (issue_mode) begin
        phy_command <= COMMAND_MODE;
        phy_bank    <= '0;
        phy_address <= MODE;
      end
    end

  // Record line, aligned with the captured word at its last stage
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      for (int s = 0; s < LINE_LENGTH; s++)
        line[s] <= '0;
      read_word <= '0;
      low_word  <= '0;
    end else begin
      line[0].valid <= issue_refused || (issue_column && (!current.write || current.remaining == 1));
      line[0].read  <= issue_column && !current.write;
      line[0].kind  <= current.write;
      line[0].error <= issue_refused;
      line[0].last  <= finishing;
      line[0].odd   <= current.odd;
      line[0].tag   <= current.tag;
      for (int s = 1; s < LINE_LENGTH; s++)
        line[s] <= line[s-1];

      read_word <= phy_read_data;
      if (line[LINE_LENGTH-1].valid && line[LINE_LENGTH-1].read && !line[LINE_LENGTH-1].odd)
        low_word <= read_word;
    end

  always_comb begin
    record_t record;
    record      = line[LINE_LENGTH-1];
    queue_push  = record.valid && (!record.read || record.odd || record.last);
    queue_entry = {record.tag, record.kind, record.last, record.error, 32'd0};
    if (record.read)
      queue_entry[31:0] = record.odd ? {read_word, low_word} : {16'd0, read_word};
  end

  // Output queue
  assign response_valid = queue_write_pointer != queue_read_pointer;
  assign response_data  = queue[queue_read_pointer[3:0]];
  assign queue_pop      = response_valid && response_ready;

  always_ff @(posedge clock)
    if (queue_push)
      queue[queue_write_pointer[3:0]] <= queue_entry;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      reserve_count       <= '0;
      reserved            <= 1'b0;
      credit              <= 1'b1;
    end else begin
      if (queue_push)
        queue_write_pointer <= queue_write_pointer + 1'b1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 1'b1;

      // Credit lags the reservations by two cycles, so it keeps room for the two not yet counted
      reserved <= reserve;
      if (reserved)
        reserve_count <= reserve_count + 1'b1;
      credit <= 5'(reserve_count - queue_read_pointer) < 5'(QUEUE_DEPTH - 2);
    end

endmodule
