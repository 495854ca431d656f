// Result queue, register window 0x7.
// A 512-entry ring of 72-bit records is allocated and read in order. A frame's header and all
// its records are allocated at publish, each engine record lands at its rank, and the reader
// waits at the head until a written flag, holding the lap parity of the entry's pointer, shows
// it filled. Frames that find no room join a results-dropped marker held per camera outside the
// ring, which is written ahead of everything else once a general entry is free.
module result_queue #(
  parameter int ENGINES = 4
) (
  input  logic                                clock,
  input  logic                                reset_n,

  input  logic                                bus_select,
  input  logic                                bus_write,
  input  logic [11:0]                         bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                         bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                bus_ready,
  output logic [31:0]                         bus_read_data,
  output logic                                bus_error,

  input  logic [ENGINES-1:0]                  record_valid,
  output logic [ENGINES-1:0]                  record_ready,
  input  logic [ENGINES-1:0]                  record_camera,
  input  logic [ENGINES-1:0][7:0]             record_rank,
  input  vio_pkg::record_t [ENGINES-1:0]      record,

  input  logic [1:0]                          reserve_valid,
  output logic [1:0]                          reserve_ready,
  input  logic [1:0][7:0]                     reserve_count,
  input  vio_pkg::record_t [1:0]              reserve_header,
  output logic [1:0]                          reserve_dropped,

  input  logic [1:0]                          reply_reserve_valid,
  output logic [1:0]                          reply_reserve_ready,
  input  logic [1:0]                          reply_valid,
  input  vio_pkg::record_t [1:0]              reply,

  input  logic                                imu_record_valid,
  output logic                                imu_record_ready,
  input  vio_pkg::record_t                    imu_record,

  output logic                                queue_valid,
  input  logic                                queue_ready,
  output vio_pkg::record_t                    queue_record
);

  import vio_pkg::record_t;
  import vio_pkg::RECORD_DROPPED;

  localparam int ENTRIES      = 512;
  localparam int ENGINE_BITS  = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  typedef logic [9:0] pointer_t;

  // Flag sweep after reset
  logic       initialized;
  logic [6:0] sweep_address;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      initialized   <= 1'b0;
      sweep_address <= '0;
    end else if (!initialized) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 7'd127)
        initialized <= 1'b1;
    end

  // Ring pointers and space
  pointer_t allocate_pointer;
  pointer_t read_pointer;
  pointer_t used;
  pointer_t general_free;

  logic [1:0] reply_outstanding;
  logic [1:0] reply_pending;
  pointer_t   reply_entry [2];
  record_t    reply_record [2];

  // A kept entry is free again only once the reader has passed it.
  logic [1:0] reply_kept_in_use;
  pointer_t   kept_entry [2];

  assign used = allocate_pointer - read_pointer;

  // General space, kept as a count so that no subtraction sits in the grant path
  logic     general_available;
  logic     kept_release;
  pointer_t general_taken;
  logic     read_issue;

  assign general_available = (general_free != '0);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      general_free <= pointer_t'(ENTRIES - 2);
    else
      general_free <= general_free - general_taken + pointer_t'(read_issue && !kept_release);

  // Frame of each camera
  pointer_t   frame_base [2];
  logic [7:0] frame_count [2];
  logic [1:0] frame_dropped;

  // Pending results-dropped markers
  logic [1:0]  marker_pending;
  logic [15:0] marker_first [2];
  logic [15:0] marker_last [2];
  logic [7:0]  marker_first_generation [2];
  logic [7:0]  marker_last_generation [2];
  logic [7:0]  marker_flagged [2];
  logic [11:0] marker_records [2];

  // Build-reply requests
  //
  // The builders sit across the device, so their requests are registered here before they reach
  // the grant. A request stays in the register for two cycles after its grant, until the builder
  // has seen the grant, and the outstanding reply keeps it from being granted again.
  logic [1:0] reply_request;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      reply_request <= '0;
    else
      reply_request <= reply_reserve_valid;

  // Arbitration, one operation per cycle
  //
  // A marker needs a general entry, so while one is free it goes ahead of its camera's
  // reservation. A reservation granted with no general entry free cannot fit and only extends
  // the marker.
  typedef enum logic [2:0] {
    GRANT_NONE,
    GRANT_MARKER,
    GRANT_RESERVE,
    GRANT_REPLY_RESERVE,
    GRANT_REPLY,
    GRANT_RECORD,
    GRANT_IMU
  } grant_e;

  grant_e                 grant;
  logic                   grant_index;
  logic [ENGINE_BITS-1:0] grant_engine;
  logic [ENGINE_BITS-1:0] engine_turn;

  always_comb begin
    grant        = GRANT_NONE;
    grant_index  = 1'b0;
    grant_engine = engine_turn;
    if (initialized) begin
      if (marker_pending[0] && general_available) begin
        grant = GRANT_MARKER;
      end else if (marker_pending[1] && general_available) begin
        grant       = GRANT_MARKER;
        grant_index = 1'b1;
      end else if (reserve_valid[0]) begin
        grant = GRANT_RESERVE;
      end else if (reserve_valid[1]) begin
        grant       = GRANT_RESERVE;
        grant_index = 1'b1;
      end else if (reply_request[0] && !reply_outstanding[0]
                   && (general_available || !reply_kept_in_use[0])) begin
        grant = GRANT_REPLY_RESERVE;
      end else if (reply_request[1] && !reply_outstanding[1]
                   && (general_available || !reply_kept_in_use[1])) begin
        grant       = GRANT_REPLY_RESERVE;
        grant_index = 1'b1;
      end else if (reply_pending[0]) begin
        grant = GRANT_REPLY;
      end else if (reply_pending[1]) begin
        grant       = GRANT_REPLY;
        grant_index = 1'b1;
      end else if (record_valid != '0) begin
        grant = GRANT_RECORD;
        for (int step = ENGINES - 1; step >= 0; step--) begin
          if (record_valid[ENGINE_BITS'((32'(engine_turn) + step) % ENGINES)])
            grant_engine = ENGINE_BITS'((32'(engine_turn) + step) % ENGINES);
        end
      end else if (imu_record_valid) begin
        grant = GRANT_IMU;
      end
    end
  end

  // Operation decode
  logic       reserve_fits;
  logic [8:0] reserve_size;
  logic       record_camera_granted;
  logic [7:0] record_rank_granted;
  logic       record_in_range;

  assign reserve_size          = {1'b0, reserve_count[grant_index]} + 9'd1;
  assign reserve_fits          = (general_free >= {1'b0, reserve_size});
  assign record_camera_granted = record_camera[grant_engine];
  assign record_rank_granted   = record_rank[grant_engine];
  assign record_in_range       = (record_rank_granted < frame_count[record_camera_granted]);

  always_comb begin
    reserve_ready       = '0;
    reserve_dropped     = '0;
    reply_reserve_ready = '0;
    record_ready        = '0;
    imu_record_ready    = 1'b0;
    case (grant)
      GRANT_RESERVE: begin
        reserve_ready[grant_index]   = 1'b1;
        reserve_dropped[grant_index] = ~reserve_fits;
      end
      GRANT_REPLY_RESERVE: reply_reserve_ready[grant_index] = 1'b1;
      GRANT_RECORD:        record_ready[grant_engine]       = 1'b1;
      GRANT_IMU:           imu_record_ready                 = 1'b1;
      default: ;
    endcase
  end

  // Marker record of the granted camera
  record_t marker_record;

  assign marker_record = {marker_records[grant_index], marker_flagged[grant_index],
                          marker_last_generation[grant_index],
                          marker_first_generation[grant_index], marker_last[grant_index],
                          marker_first[grant_index], grant_index, RECORD_DROPPED};

  // Entry write
  logic     write_enable;
  pointer_t write_pointer;
  record_t  write_record;
  logic     imu_dropped;
  logic     record_discarded;
  logic     record_error;

  always_comb begin
    write_enable     = 1'b0;
    write_pointer    = allocate_pointer;
    write_record     = reserve_header[grant_index];
    imu_dropped      = 1'b0;
    record_discarded = 1'b0;
    record_error     = 1'b0;
    case (grant)
      GRANT_MARKER: begin
        write_enable = 1'b1;
        write_record = marker_record;
      end
      GRANT_RESERVE:
        write_enable = reserve_fits;
      GRANT_REPLY: begin
        write_enable  = 1'b1;
        write_pointer = reply_entry[grant_index];
        write_record  = reply_record[grant_index];
      end
      GRANT_RECORD: begin
        write_pointer = frame_base[record_camera_granted] + 10'd1 + {2'b0, record_rank_granted};
        write_record  = record[grant_engine];
        if (frame_dropped[record_camera_granted])
          record_discarded = 1'b1;
        else if (!record_in_range)
          record_error = 1'b1;
        else
          write_enable = 1'b1;
      end
      GRANT_IMU:
        if (general_available) begin
          write_enable = 1'b1;
          write_record = imu_record;
        end else begin
          imu_dropped = 1'b1;
        end
      default: ;
    endcase
  end

  // Allocation state
  always_comb begin
    general_taken = '0;
    case (grant)
      GRANT_MARKER:
        general_taken = 10'd1;
      GRANT_RESERVE:
        if (reserve_fits)
          general_taken = {1'b0, reserve_size};
      GRANT_REPLY_RESERVE:
        if (general_available)
          general_taken = 10'd1;
      GRANT_IMU:
        if (general_available)
          general_taken = 10'd1;
      default: ;
    endcase
  end

  always_comb begin
    kept_release = 1'b0;
    for (int b = 0; b < 2; b++)
      if (reply_kept_in_use[b] && kept_entry[b] == read_pointer)
        kept_release = 1'b1;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      allocate_pointer  <= '0;
      engine_turn       <= '0;
      frame_dropped     <= 2'b11;
      reply_outstanding <= '0;
      reply_pending     <= '0;
      reply_kept_in_use <= '0;
      for (int c = 0; c < 2; c++) begin
        frame_base[c]   <= '0;
        frame_count[c]  <= '0;
        reply_entry[c]  <= '0;
        reply_record[c] <= '0;
        kept_entry[c]   <= '0;
      end
    end else begin
      case (grant)
        GRANT_MARKER:
          allocate_pointer <= allocate_pointer + 10'd1;
        GRANT_RESERVE: begin
          frame_base[grant_index]    <= allocate_pointer;
          frame_count[grant_index]   <= reserve_count[grant_index];
          frame_dropped[grant_index] <= ~reserve_fits;
          if (reserve_fits)
            allocate_pointer <= allocate_pointer + {1'b0, reserve_size};
        end
        GRANT_REPLY_RESERVE: begin
          allocate_pointer               <= allocate_pointer + 10'd1;
          reply_entry[grant_index]       <= allocate_pointer;
          reply_outstanding[grant_index] <= 1'b1;
          if (!general_available) begin
            reply_kept_in_use[grant_index] <= 1'b1;
            kept_entry[grant_index]        <= allocate_pointer;
          end
        end
        GRANT_REPLY: begin
          reply_pending[grant_index]     <= 1'b0;
          reply_outstanding[grant_index] <= 1'b0;
        end
        GRANT_RECORD:
          engine_turn <= ENGINE_BITS'((32'(grant_engine) + 1) % ENGINES);
        GRANT_IMU:
          if (general_available)
            allocate_pointer <= allocate_pointer + 10'd1;
        default: ;
      endcase

      // A reply waits here for a write slot, so the builder needs no ready.
      for (int b = 0; b < 2; b++)
        if (reply_valid[b] && reply_outstanding[b] && !reply_pending[b]) begin
          reply_pending[b] <= 1'b1;
          reply_record[b]  <= reply[b];
        end

      for (int b = 0; b < 2; b++)
        if (read_issue && reply_kept_in_use[b] && kept_entry[b] == read_pointer)
          reply_kept_in_use[b] <= 1'b0;
    end

  // Marker bookkeeping
  //
  // A frame whose reservation fails joins its camera's marker, as the first frame of an empty
  // one. The counts saturate at their field widths.
  /* verilator lint_off UNUSEDSIGNAL */
  record_t     join_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        join_marker;
  logic        join_flagged;
  logic [12:0] join_records;

  assign join_header  = reserve_header[grant_index];
  assign join_marker  = (grant == GRANT_RESERVE) & ~reserve_fits;
  assign join_flagged = join_header[60] | join_header[61];
  assign join_records = (marker_pending[grant_index] ? {1'b0, marker_records[grant_index]} : 13'd0)
                        + {5'b0, reserve_count[grant_index]};

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      marker_pending <= '0;
      for (int c = 0; c < 2; c++) begin
        marker_first[c]            <= '0;
        marker_last[c]             <= '0;
        marker_first_generation[c] <= '0;
        marker_last_generation[c]  <= '0;
        marker_flagged[c]          <= '0;
        marker_records[c]          <= '0;
      end
    end else if (grant == GRANT_MARKER) begin
      marker_pending[grant_index] <= 1'b0;
    end else if (join_marker) begin
      marker_pending[grant_index]         <= 1'b1;
      marker_last[grant_index]            <= join_header[19:4];
      marker_last_generation[grant_index] <= join_header[27:20];
      marker_records[grant_index]         <= join_records[12] ? 12'hFFF : join_records[11:0];
      if (!marker_pending[grant_index]) begin
        marker_first[grant_index]            <= join_header[19:4];
        marker_first_generation[grant_index] <= join_header[27:20];
        marker_flagged[grant_index]          <= {7'b0, join_flagged};
      end else if (join_flagged && marker_flagged[grant_index] != 8'hFF) begin
        marker_flagged[grant_index] <= marker_flagged[grant_index] + 1'b1;
      end
    end

  // Entry write stage
  //
  // The write lands one cycle after its grant to keep the grant decode and the pointer adder
  // out of the flag read-modify-write path. The reader only sees an entry once its flag is
  // written, so the extra cycle costs latency and nothing else.
  logic     store_enable;
  pointer_t store_pointer;
  record_t  store_record;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      store_enable  <= 1'b0;
      store_pointer <= '0;
      store_record  <= '0;
    end else begin
      store_enable  <= write_enable;
      store_pointer <= write_pointer;
      store_record  <= write_record;
    end

  // Records
  // An entry is written once per lap and read only after its flag shows the write, so the reader
  // never meets the write of its own word.
  vio_sram_dp #(.WORDS(ENTRIES), .BITS(72), .OLD_DATA(0)) entries (
    .clock         (clock),
    .write_enable  (store_enable),
    .write_address (store_pointer[8:0]),
    .write_data    (store_record),
    .read_enable   (read_issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (queue_record)
  );

  // Written flags, four per word, updated by read-modify-write
  logic [6:0] flag_write_address;
  logic [3:0] flag_write_data;
  logic [3:0] flag_old;
  logic [3:0] flag_head;
  logic       flag_write_enable;

  always_comb begin
    flag_write_address = store_pointer[8:2];
    flag_write_data    = flag_old;
    flag_write_data[store_pointer[1:0]] = ~store_pointer[9];
    flag_write_enable  = store_enable;
    if (!initialized) begin
      flag_write_address = sweep_address;
      flag_write_data    = '0;
      flag_write_enable  = 1'b1;
    end
  end

  vio_regfile #(.WORDS(128), .BITS(4)) flags (
    .clock          (clock),
    .write_enable   (flag_write_enable),
    .write_address  (flag_write_address),
    .write_data     (flag_write_data),
    .read_address_a (read_pointer[8:2]),
    .read_data_a    (flag_head),
    .read_address_b (store_pointer[8:2]),
    .read_data_b    (flag_old)
  );

  // In-order reader
  logic head_written;

  assign head_written = initialized & (used != '0)
                        & (flag_head[read_pointer[1:0]] == ~read_pointer[9]);
  assign read_issue   = head_written & (~queue_valid | queue_ready);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      read_pointer <= '0;
      queue_valid  <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
        queue_valid  <= 1'b1;
      end else if (queue_ready) begin
        queue_valid <= 1'b0;
      end
    end

  // Registers
  localparam logic [11:0] ADDRESS_STATUS            = 12'h000;
  localparam logic [11:0] ADDRESS_HIGH_WATER        = 12'h001;
  localparam logic [11:0] ADDRESS_FRAMES_DROPPED    = 12'h002;
  localparam logic [11:0] ADDRESS_MARKERS           = 12'h003;
  localparam logic [11:0] ADDRESS_IMU_DROPPED       = 12'h004;
  localparam logic [11:0] ADDRESS_RECORDS_DISCARDED = 12'h005;
  localparam logic [11:0] ADDRESS_RECORD_ERRORS     = 12'h006;
  localparam logic [11:0] ADDRESS_CLEAR             = 12'h007;

  logic        access;
  logic        clear;
  pointer_t    high_water;
  logic [15:0] frames_dropped;
  logic [15:0] markers_written;
  logic [15:0] imus_dropped;
  logic [15:0] records_discarded;
  logic [15:0] record_errors;
  logic        reply_error;

  assign access      = bus_select & ~bus_ready;
  assign clear       = access & bus_write & (bus_address == ADDRESS_CLEAR) & bus_write_data[0];
  assign reply_error = |(reply_valid & ~reply_outstanding);

  function automatic logic [15:0] saturating_increment(logic [15:0] value, logic enable);
    return (enable && value != 16'hFFFF) ? value + 1'b1 : value;
  endfunction

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bus_ready         <= 1'b0;
      bus_read_data     <= '0;
      bus_error         <= 1'b0;
      high_water        <= '0;
      frames_dropped    <= '0;
      markers_written   <= '0;
      imus_dropped      <= '0;
      records_discarded <= '0;
      record_errors     <= '0;
    end else begin
      bus_ready     <= access;
      bus_error     <= 1'b0;
      bus_read_data <= '0;

      if (access) begin
        case (bus_address)
          ADDRESS_STATUS:            bus_read_data <= {6'b0, used, 15'b0, initialized};
          ADDRESS_HIGH_WATER:        bus_read_data <= {22'b0, high_water};
          ADDRESS_FRAMES_DROPPED:    bus_read_data <= {16'b0, frames_dropped};
          ADDRESS_MARKERS:           bus_read_data <= {16'b0, markers_written};
          ADDRESS_IMU_DROPPED:       bus_read_data <= {16'b0, imus_dropped};
          ADDRESS_RECORDS_DISCARDED: bus_read_data <= {16'b0, records_discarded};
          ADDRESS_RECORD_ERRORS:     bus_read_data <= {16'b0, record_errors};
          ADDRESS_CLEAR:             bus_read_data <= '0;
          default:                   bus_error     <= 1'b1;
        endcase
      end

      // An event in the cycle of a clear is counted after it
      if (clear || used > high_water)
        high_water <= used;
      frames_dropped    <= saturating_increment(clear ? '0 : frames_dropped, join_marker);
      markers_written   <= saturating_increment(clear ? '0 : markers_written,
                                                grant == GRANT_MARKER);
      imus_dropped      <= saturating_increment(clear ? '0 : imus_dropped, imu_dropped);
      records_discarded <= saturating_increment(clear ? '0 : records_discarded, record_discarded);
      record_errors     <= saturating_increment(clear ? '0 : record_errors,
                                                record_error | reply_error);
    end

endmodule
