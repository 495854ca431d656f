// IMU front end, register window 0x8.
// After every reset the unit writes the sensor's configuration table over SPI, then reads the
// six gyro bytes in one burst per data-ready interrupt. The interrupt is synchronized and
// stamped on the core timebase at its rising edge, and each sample goes to a 256-entry ring for
// the predictor and as a type-5 record to the result queue. The SPI master runs on a divided
// clock, and nothing in the core domain accepts a transfer until it reports itself out of reset.
module imu_front_end
  import vio_pkg::*;
#(
  parameter int SPI_DIVIDE          = 2,
  // Divided-clock ticks per SCLK half-period. The configuration limit is 520 ns at 50 MHz
  // (961.5 kHz), and the data limit of 80 ns leaves the part's MISO a whole SCLK period to
  // come back through the pin registers.
  parameter int CONFIG_HALF_MINIMUM = 13,
  parameter int DATA_HALF_MINIMUM   = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         reset_request,
  input  logic [31:0]  timebase,

  input  logic         bus_select,
  input  logic         bus_write,
  input  logic [11:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_ready,
  output logic [31:0]  bus_read_data,
  output logic         bus_error,

  output logic         spi_clock_pin,
  output logic         spi_data_out,
  output logic         spi_chip_select_n,
  input  logic         spi_data_in,
  input  logic         interrupt_pin,

  output logic         imu_record_valid,
  input  logic         imu_record_ready,
  output record_t      imu_record,

  input  logic         ring_read_enable,
  input  logic [7:0]   ring_read_address,
  output imu_sample_t  ring_read_data,
  output logic         ring_write,
  output logic [7:0]   ring_write_index,
  output logic [8:0]   ring_count
);

  localparam int ENTRIES = 16;

  // Resets
  //
  // The request resets the core side and the SPI master together. With a real divided clock
  // the master leaves reset several core cycles after the core side, so the core side waits for
  // the master's own out-of-reset flag before it takes any transfer.
  logic spi_clock;
  logic spi_enable;
  logic unit_reset_n;
  logic spi_reset_n;
  logic spi_alive;
  logic ready;

  vio_clock_divider #(
    .DIVIDE (SPI_DIVIDE)
  ) spi_divider (
    .clock_in   (clock),
    .reset_n    (reset_n),
    .clock_out  (spi_clock),
    .enable_out (spi_enable)
  );

  vio_reset_sync unit_reset_sync (
    .clock       (clock),
    .reset_in_n  (reset_n & ~reset_request),
    .reset_out_n (unit_reset_n)
  );

  vio_reset_sync spi_reset_sync (
    .clock       (spi_clock),
    .reset_in_n  (reset_n & ~reset_request),
    .reset_out_n (spi_reset_n)
  );

  vio_sync_cell #(
    .BITS (1)
  ) alive_sync (
    .clock   (clock),
    .reset_n (unit_reset_n),
    .d       (spi_alive),
    .q       (ready)
  );

  // Interrupt edge
  //
  // The synchronizer and the edge register stay on the core reset, so an IMU reset cannot make
  // a level that is already high look like a new edge.
  logic interrupt_level;
  logic interrupt_last;
  logic interrupt_rise;

  vio_sync_cell #(
    .BITS (1)
  ) interrupt_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (interrupt_pin),
    .q       (interrupt_level)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      interrupt_last <= 1'b0;
    else
      interrupt_last <= interrupt_level;

  assign interrupt_rise = interrupt_level & ~interrupt_last;

  // SPI master
  logic        command_toggle;
  logic [2:0]  command_bytes;
  logic [7:0]  command_first;
  logic [7:0]  command_data;
  logic [7:0]  command_half_period;
  logic        done_toggle;
  logic [47:0] received;
  logic        transfer_done;

  imu_spi_master spi (
    .clock               (spi_clock),
    .clock_enable        (spi_enable),
    .reset_n             (spi_reset_n),
    .command_toggle      (command_toggle),
    .command_bytes       (command_bytes),
    .command_first       (command_first),
    .command_data        (command_data),
    .command_half_period (command_half_period),
    .done_toggle         (done_toggle),
    .received            (received),
    .alive               (spi_alive),
    .serial_clock        (spi_clock_pin),
    .serial_out          (spi_data_out),
    .chip_select_n       (spi_chip_select_n),
    .serial_in           (spi_data_in)
  );

  assign transfer_done = (done_toggle == command_toggle);

  // Register offsets
  localparam logic [11:0] ADDRESS_STATUS             = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL            = 12'h001;
  localparam logic [11:0] ADDRESS_CONFIG_COUNT       = 12'h002;
  localparam logic [11:0] ADDRESS_BURST_ADDRESS      = 12'h003;
  localparam logic [11:0] ADDRESS_CONFIG_HALF_PERIOD = 12'h004;
  localparam logic [11:0] ADDRESS_DATA_HALF_PERIOD   = 12'h005;
  localparam logic [11:0] ADDRESS_SAMPLES            = 12'h006;
  localparam logic [11:0] ADDRESS_INTERRUPTS         = 12'h007;
  localparam logic [11:0] ADDRESS_OVERRUNS           = 12'h008;
  localparam logic [11:0] ADDRESS_RECORDS_SKIPPED    = 12'h009;
  localparam logic [11:0] ADDRESS_LATEST_TIMESTAMP   = 12'h00A;
  localparam logic [11:0] ADDRESS_LATEST_XY          = 12'h00B;
  localparam logic [11:0] ADDRESS_LATEST_Z           = 12'h00C;
  localparam logic [11:0] ADDRESS_CONFIG_TABLE       = 12'h010;

  // Assumed MPU-6500 set-up: wake on the gyro PLL, SPI only, 1 kHz output with the 184 Hz
  // filter, +-2000 deg/s, active-high 50 us interrupt pulse on data ready
  localparam logic [ENTRIES-1:0][14:0] TABLE_DEFAULT = {
    {9{15'h0000}},
    {8'h01, 7'h38},   // INT_ENABLE, RAW_RDY_EN
    {8'h00, 7'h37},   // INT_PIN_CFG
    {8'h18, 7'h1B},   // GYRO_CONFIG, FS_SEL 3
    {8'h01, 7'h1A},   // CONFIG, DLPF_CFG 1
    {8'h00, 7'h19},   // SMPLRT_DIV
    {8'h10, 7'h6A},   // USER_CTRL, I2C_IF_DIS
    {8'h01, 7'h6B}    // PWR_MGMT_1, CLKSEL 1
  };

  // Settings, kept through an IMU reset
  logic                    enable;
  logic [4:0]              config_count;
  logic [6:0]              burst_address;
  logic [7:0]              config_half_period;
  logic [7:0]              data_half_period;
  logic [ENTRIES-1:0][14:0] config_table;

  // Register access
  //
  // STATUS always answers. Every other offset waits while the unit is in reset.
  logic        access;
  logic        write_access;
  logic        table_access;
  logic        rerun_request;
  logic [7:0]  written_byte;
  logic [31:0] register_data;

  logic        configured;
  logic        rerun_pending;
  logic        burst_pending;
  logic [31:0] samples;
  logic [31:0] interrupts;
  logic [15:0] overruns;
  logic [15:0] records_skipped;
  imu_sample_t latest;
  logic [2:0]  sequencer_state;

  assign access        = bus_select & ~bus_ready & (ready | (bus_address == ADDRESS_STATUS));
  assign write_access  = access & bus_write;
  assign table_access  = (bus_address[11:4] == ADDRESS_CONFIG_TABLE[11:4]);
  assign rerun_request = write_access & (bus_address == ADDRESS_CONTROL) & bus_write_data[1];
  assign written_byte  = (bus_write_data[31:8] != '0) ? 8'hFF : bus_write_data[7:0];

  always_comb begin
    register_data = '0;
    unique case (bus_address)
      ADDRESS_STATUS:
        register_data = {7'b0, ring_count, ring_write_index, 3'b0, imu_record_valid,
                         burst_pending, ready & ~configured, configured, ready};
      ADDRESS_CONTROL:            register_data = {30'b0, rerun_pending | ~configured, enable};
      ADDRESS_CONFIG_COUNT:       register_data = {27'b0, config_count};
      ADDRESS_BURST_ADDRESS:      register_data = {25'b0, burst_address};
      ADDRESS_CONFIG_HALF_PERIOD: register_data = {24'b0, config_half_period};
      ADDRESS_DATA_HALF_PERIOD:   register_data = {24'b0, data_half_period};
      ADDRESS_SAMPLES:            register_data = samples;
      ADDRESS_INTERRUPTS:         register_data = interrupts;
      ADDRESS_OVERRUNS:           register_data = {16'b0, overruns};
      ADDRESS_RECORDS_SKIPPED:    register_data = {16'b0, records_skipped};
      ADDRESS_LATEST_TIMESTAMP:   register_data = latest.timestamp;
      ADDRESS_LATEST_XY:          register_data = {latest.rate[1], latest.rate[0]};
      ADDRESS_LATEST_Z:           register_data = {16'b0, latest.rate[2]};
      default:
        if (table_access)
          register_data = {16'b0, config_table[bus_address[3:0]][14:7], 1'b0,
                           config_table[bus_address[3:0]][6:0]};
    endcase
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bus_ready          <= 1'b0;
      bus_read_data      <= '0;
      bus_error          <= 1'b0;
      enable             <= 1'b1;
      config_count       <= 5'd7;
      burst_address      <= 7'h43;
      config_half_period <= 8'(CONFIG_HALF_MINIMUM);
      data_half_period   <= 8'd3;
      config_table       <= TABLE_DEFAULT;
    end else begin
      bus_ready     <= access;
      bus_error     <= 1'b0;
      bus_read_data <= '0;

      if (access) begin
        bus_read_data <= bus_write ? 32'd0 : register_data;
        if (!table_access && bus_address > ADDRESS_LATEST_Z)
          bus_error <= 1'b1;
      end

      if (write_access) begin
        unique case (bus_address)
          ADDRESS_CONTROL:       enable        <= bus_write_data[0];
          ADDRESS_CONFIG_COUNT:  config_count  <= (bus_write_data > 32'd16) ? 5'd16
                                                                             : bus_write_data[4:0];
          ADDRESS_BURST_ADDRESS: burst_address <= bus_write_data[6:0];
          ADDRESS_CONFIG_HALF_PERIOD:
            config_half_period <= (written_byte < 8'(CONFIG_HALF_MINIMUM)) ?
                                  8'(CONFIG_HALF_MINIMUM) : written_byte;
          ADDRESS_DATA_HALF_PERIOD:
            data_half_period <= (written_byte < 8'(DATA_HALF_MINIMUM)) ?
                                8'(DATA_HALF_MINIMUM) : written_byte;
          default:
            if (table_access)
              config_table[bus_address[3:0]] <= {bus_write_data[15:8], bus_write_data[6:0]};
        endcase
      end
    end

  // Sequencer
  //
  // Configuration writes run first after every reset and on a rerun request. An accepted
  // interrupt holds its stamp until its burst has been read and written to the ring.
  localparam logic [2:0] STATE_CONFIGURE      = 3'd0;
  localparam logic [2:0] STATE_CONFIGURE_WAIT = 3'd1;
  localparam logic [2:0] STATE_IDLE           = 3'd2;
  localparam logic [2:0] STATE_BURST_WAIT     = 3'd3;

  logic [4:0]  entry;
  logic [31:0] stamp;
  logic        sampling;
  logic        sample_write;
  logic [14:0] entry_setting;

  assign sampling      = configured & enable & ~rerun_pending;
  assign entry_setting = config_table[entry[3:0]];

  always_ff @(posedge clock or negedge unit_reset_n)
    if (!unit_reset_n) begin
      sequencer_state     <= STATE_CONFIGURE;
      entry               <= '0;
      configured          <= 1'b0;
      rerun_pending       <= 1'b0;
      burst_pending       <= 1'b0;
      stamp               <= '0;
      command_toggle      <= 1'b0;
      command_bytes       <= '0;
      command_first       <= '0;
      command_data        <= '0;
      command_half_period <= '0;
      sample_write        <= 1'b0;
      latest              <= '0;
      interrupts          <= '0;
      overruns            <= '0;
    end else begin
      sample_write <= 1'b0;

      if (rerun_request)
        rerun_pending <= 1'b1;

      // Interrupt edges, counted only once the master is out of reset. The pending flag
      // clears a cycle before the ring write, so an edge in the write cycle is caught by
      // sample_write and counts as an overrun of the sample being written.
      if (ready && interrupt_rise) begin
        interrupts <= interrupts + 32'd1;
        if (sampling) begin
          if (burst_pending || sample_write) begin
            if (overruns != 16'hFFFF)
              overruns <= overruns + 16'd1;
          end else begin
            burst_pending <= 1'b1;
            stamp         <= timebase;
          end
        end
      end

      if (ready) begin
        unique case (sequencer_state)
          STATE_CONFIGURE:
            if (entry < config_count) begin
              command_toggle      <= ~command_toggle;
              command_bytes       <= 3'd2;
              command_first       <= {1'b0, entry_setting[6:0]};
              command_data        <= entry_setting[14:7];
              command_half_period <= config_half_period;
              sequencer_state     <= STATE_CONFIGURE_WAIT;
            end else begin
              configured      <= 1'b1;
              sequencer_state <= STATE_IDLE;
            end

          STATE_CONFIGURE_WAIT:
            if (transfer_done) begin
              entry           <= entry + 5'd1;
              sequencer_state <= STATE_CONFIGURE;
            end

          STATE_IDLE:
            if (burst_pending) begin
              command_toggle      <= ~command_toggle;
              command_bytes       <= 3'd7;
              command_first       <= {1'b1, burst_address};
              command_data        <= 8'd0;
              command_half_period <= data_half_period;
              sequencer_state     <= STATE_BURST_WAIT;
            end else if (rerun_pending) begin
              rerun_pending   <= 1'b0;
              configured      <= 1'b0;
              entry           <= '0;
              sequencer_state <= STATE_CONFIGURE;
            end

          STATE_BURST_WAIT:
            if (transfer_done) begin
              burst_pending    <= 1'b0;
              sample_write     <= 1'b1;
              latest.timestamp <= stamp;
              latest.rate[0]   <= received[47:32];
              latest.rate[1]   <= received[31:16];
              latest.rate[2]   <= received[15:0];
              sequencer_state  <= STATE_IDLE;
            end

          default: sequencer_state <= STATE_IDLE;
        endcase
      end
    end

  // Ring and record
  //
  // The ring pointers move in the cycle the entry is written, so a read issued once
  // ring_count has risen returns the new entry.
  always_ff @(posedge clock or negedge unit_reset_n)
    if (!unit_reset_n) begin
      ring_write_index <= '0;
      ring_count       <= '0;
      samples          <= '0;
      imu_record_valid <= 1'b0;
      imu_record       <= '0;
      records_skipped  <= '0;
    end else begin
      if (imu_record_valid && imu_record_ready)
        imu_record_valid <= 1'b0;

      if (sample_write) begin
        ring_write_index <= ring_write_index + 8'd1;
        samples          <= samples + 32'd1;
        if (ring_count != 9'd256)
          ring_count <= ring_count + 9'd1;

        if (!imu_record_valid || imu_record_ready) begin
          imu_record_valid <= 1'b1;
          imu_record       <= {latest.rate[2], latest.rate[1], latest.rate[0],
                               latest.timestamp[19:0], 1'b0, RECORD_IMU};
        end else if (records_skipped != 16'hFFFF) begin
          records_skipped <= records_skipped + 16'd1;
        end
      end
    end

  assign ring_write = sample_write;

  vio_sram_dp #(
    .WORDS (256),
    .BITS  ($bits(imu_sample_t))
  ) ring (
    .clock         (clock),
    .write_enable  (sample_write),
    .write_address (ring_write_index),
    .write_data    (latest),
    .read_enable   (ring_read_enable & ready),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data)
  );

endmodule
