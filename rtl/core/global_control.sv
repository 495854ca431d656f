// Global control, register window 0x0.
// It holds the frame geometry, the camera enables, the free-running timebase and the trigger
// generator, whose single exposure register drives both EXPOSURE outputs so both cameras start
// in the same core cycle. It also owns the COMMIT generation, the per-domain reset pulses, the
// sticky error flags and a detector that resets the bridge when the usb clock stops. Geometry
// writes are refused while a camera is enabled or the core still uses the geometry.
module global_control #(
  parameter logic [31:0] IDENTITY        = 32'h5356_494F,
  parameter logic [31:0] VERSION         = 32'h0001_0000,
  parameter int          RESET_PULSE     = 64,
  parameter int          USB_STOP_CYCLES = 64
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                bus_select,
  input  logic                bus_write,
  input  logic [11:0]         bus_address,
  input  logic [31:0]         bus_write_data,
  output logic                bus_ready,
  output logic [31:0]         bus_read_data,
  output logic                bus_error,

  output logic [9:0]          width,
  output logic [9:0]          height,
  output logic [1:0]          camera_enable,
  output logic [31:0]         timebase,
  output logic                trigger,
  output vio_pkg::frame_tag_t trigger_tag,
  output logic [1:0]          exposure,
  output logic                commit,
  output logic [7:0]          generation,

  output logic [1:0]          camera_reset_request,
  output logic                sdram_reset_request,
  output logic                usb_reset_request,
  output logic                imu_reset_request,
  output logic [1:0]          pixel_reset_request,
  output logic                trace_reset_request,

  input  logic                geometry_busy,

  input  logic                usb_heartbeat,
  input  logic                access_error,
  input  logic                framing_error,
  input  logic [7:0]          error_events,

  output logic [3:0]          led
);

  localparam logic [11:0] ADDRESS_IDENTITY          = 12'h000;
  localparam logic [11:0] ADDRESS_VERSION           = 12'h001;
  localparam logic [11:0] ADDRESS_WIDTH             = 12'h002;
  localparam logic [11:0] ADDRESS_HEIGHT            = 12'h003;
  localparam logic [11:0] ADDRESS_CAMERA_ENABLE     = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_PERIOD      = 12'h005;
  localparam logic [11:0] ADDRESS_EXPOSURE_LENGTH   = 12'h006;
  localparam logic [11:0] ADDRESS_TRIGGER           = 12'h007;
  localparam logic [11:0] ADDRESS_TRIGGER_NUMBER    = 12'h008;
  localparam logic [11:0] ADDRESS_TRIGGER_TIMESTAMP = 12'h009;
  localparam logic [11:0] ADDRESS_TIMEBASE          = 12'h00A;
  localparam logic [11:0] ADDRESS_COMMIT            = 12'h00B;
  localparam logic [11:0] ADDRESS_RESET             = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR_FLAGS       = 12'h00D;
  localparam logic [11:0] ADDRESS_LED               = 12'h00E;

  // RESET bits with a domain behind them
  localparam logic [7:0] RESET_DOMAINS = 8'b1111_1111;

  localparam int PULSE_BITS = $clog2(RESET_PULSE + 1);
  localparam int STOP_BITS  = $clog2(USB_STOP_CYCLES + 1);

  // Register access
  logic access;
  logic write_access;

  assign access       = bus_select & ~bus_ready;
  assign write_access = access & bus_write;

  logic [31:0] frame_period;
  logic [15:0] exposure_length;
  logic [15:0] error_flags;
  logic [8:0]  led_control;
  logic [7:0]  reset_active;
  logic        manual_trigger;
  logic        geometry_rejected;

  // Geometry, a multiple of 16 within the specification's limits
  //
  // Capture, the store and the engines read the geometry registers directly, so a write is
  // refused while a camera is enabled, a pass is open or a build runs.
  logic        width_legal;
  logic        height_legal;
  logic        geometry_locked;

  assign geometry_locked = (|camera_enable) | geometry_busy;
  assign width_legal     = (bus_write_data[3:0] == 4'd0) && (bus_write_data[31:4] != '0)
                           && (bus_write_data[31:0] <= 32'd1008) && !geometry_locked;
  assign height_legal    = (bus_write_data[3:0] == 4'd0) && (bus_write_data[31:4] != '0)
                           && (bus_write_data[31:0] <= 32'd512) && !geometry_locked;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bus_ready         <= 1'b0;
      bus_read_data     <= '0;
      bus_error         <= 1'b0;
      width             <= 10'd752;
      height            <= 10'd480;
      camera_enable     <= 2'b00;
      frame_period      <= 32'd833_333;
      exposure_length   <= 16'd500;
      led_control       <= 9'h100;
      manual_trigger    <= 1'b0;
      geometry_rejected <= 1'b0;
    end else begin
      bus_ready         <= access;
      bus_error         <= 1'b0;
      bus_read_data     <= '0;
      manual_trigger    <= 1'b0;
      geometry_rejected <= 1'b0;

      if (access) begin
        case (bus_address)
          ADDRESS_IDENTITY:          bus_read_data <= IDENTITY;
          ADDRESS_VERSION:           bus_read_data <= VERSION;
          ADDRESS_WIDTH:             bus_read_data <= {22'b0, width};
          ADDRESS_HEIGHT:            bus_read_data <= {22'b0, height};
          ADDRESS_CAMERA_ENABLE:     bus_read_data <= {30'b0, camera_enable};
          ADDRESS_FRAME_PERIOD:      bus_read_data <= frame_period;
          ADDRESS_EXPOSURE_LENGTH:   bus_read_data <= {16'b0, exposure_length};
          ADDRESS_TRIGGER:           bus_read_data <= '0;
          ADDRESS_TRIGGER_NUMBER:    bus_read_data <= {16'b0, trigger_tag.number};
          ADDRESS_TRIGGER_TIMESTAMP: bus_read_data <= trigger_tag.timestamp;
          ADDRESS_TIMEBASE:          bus_read_data <= timebase;
          ADDRESS_COMMIT:            bus_read_data <= {24'b0, generation};
          ADDRESS_RESET:             bus_read_data <= {24'b0, reset_active};
          ADDRESS_ERROR_FLAGS:       bus_read_data <= {16'b0, error_flags};
          ADDRESS_LED:               bus_read_data <= {23'b0, led_control};
          default:                   bus_error     <= 1'b1;
        endcase
      end

      if (write_access) begin
        case (bus_address)
          ADDRESS_WIDTH:
            if (width_legal)
              width <= bus_write_data[9:0];
            else
              geometry_rejected <= 1'b1;
          ADDRESS_HEIGHT:
            if (height_legal)
              height <= bus_write_data[9:0];
            else
              geometry_rejected <= 1'b1;
          ADDRESS_CAMERA_ENABLE:   camera_enable   <= bus_write_data[1:0];
          ADDRESS_FRAME_PERIOD:    frame_period    <= bus_write_data;
          ADDRESS_EXPOSURE_LENGTH: exposure_length <= bus_write_data[15:0];
          ADDRESS_TRIGGER:         manual_trigger  <= 1'b1;
          ADDRESS_LED:             led_control     <= bus_write_data[8:0];
          default: ;
        endcase
      end
    end

  // Timebase
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      timebase <= '0;
    else
      timebase <= timebase + 1'b1;

  // Trigger generator
  //
  // A trigger that arrives while the exposure pulse is still high is refused and flagged,
  // because both EXPOSURE outputs must rise in the cycle of every trigger.
  logic [31:0] period_count;
  logic [15:0] exposure_count;
  logic        exposure_register;
  logic        periodic_due;
  logic        trigger_request;
  logic        trigger_refused;
  logic [15:0] trigger_count;

  assign periodic_due    = (frame_period != '0) && (period_count >= frame_period);
  assign trigger_request = periodic_due | manual_trigger;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      period_count      <= 32'd1;
      exposure_count    <= '0;
      exposure_register <= 1'b0;
      trigger           <= 1'b0;
      trigger_refused   <= 1'b0;
      trigger_count     <= '0;
      trigger_tag       <= '0;
    end else begin
      trigger         <= 1'b0;
      trigger_refused <= 1'b0;

      if (periodic_due || frame_period == '0)
        period_count <= 32'd1;
      else
        period_count <= period_count + 1'b1;

      if (exposure_register) begin
        if (exposure_count <= 16'd1)
          exposure_register <= 1'b0;
        exposure_count <= exposure_count - 1'b1;
      end

      if (trigger_request) begin
        if (exposure_register) begin
          trigger_refused <= 1'b1;
        end else begin
          exposure_register     <= 1'b1;
          exposure_count        <= exposure_length;
          trigger               <= 1'b1;
          trigger_tag.number    <= trigger_count;
          trigger_tag.timestamp <= timebase + 1'b1;
          trigger_count         <= trigger_count + 1'b1;
        end
      end
    end

  assign exposure = {2{exposure_register}};

  // Commit
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      commit     <= 1'b0;
      generation <= '0;
    end else begin
      commit <= write_access && bus_address == ADDRESS_COMMIT;
      if (write_access && bus_address == ADDRESS_COMMIT)
        generation <= generation + 1'b1;
    end

  // USB clock presence
  logic                  heartbeat_synced;
  logic                  heartbeat_last;
  logic [STOP_BITS-1:0]  silent_cycles;
  logic                  usb_stopped;

  vio_sync_cell #(.BITS(1)) heartbeat_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (usb_heartbeat),
    .q       (heartbeat_synced)
  );

  assign usb_stopped = (silent_cycles == STOP_BITS'(USB_STOP_CYCLES));

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      heartbeat_last <= 1'b0;
      silent_cycles  <= '0;
    end else begin
      heartbeat_last <= heartbeat_synced;
      if (heartbeat_synced != heartbeat_last || reset_active[3])
        silent_cycles <= '0;
      else if (!usb_stopped)
        silent_cycles <= silent_cycles + 1'b1;
    end

  // Reset pulses
  //
  // Bit 0 camera 0, 1 camera 1, 2 SDRAM controller, 3 bridge, 4 IMU front end, 5 and 6 the
  // pixel-clock domain of camera 0 and 1 alone, 7 trace capture.
  logic [PULSE_BITS-1:0] pulse_count [8];
  logic [7:0]            pulse_start;

  always_comb begin
    pulse_start = '0;
    if (write_access && bus_address == ADDRESS_RESET)
      pulse_start = bus_write_data[7:0] & RESET_DOMAINS;
    if (usb_stopped)
      pulse_start[3] = 1'b1;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      reset_active <= '0;
      for (int i = 0; i < 8; i++)
        pulse_count[i] <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (pulse_start[i]) begin
          reset_active[i] <= 1'b1;
          pulse_count[i]  <= PULSE_BITS'(RESET_PULSE - 1);
        end else if (reset_active[i]) begin
          if (pulse_count[i] == '0)
            reset_active[i] <= 1'b0;
          pulse_count[i] <= pulse_count[i] - 1'b1;
        end
      end
    end

  assign camera_reset_request = reset_active[1:0];
  assign sdram_reset_request  = reset_active[2];
  assign usb_reset_request    = reset_active[3];
  assign imu_reset_request    = reset_active[4];
  assign pixel_reset_request  = reset_active[6:5];
  assign trace_reset_request  = reset_active[7];

  // Sticky error flags, write one to clear
  logic [15:0] error_set;

  assign error_set = {error_events, 2'b00, trigger_refused, geometry_rejected,
                      usb_stopped & ~reset_active[3], 1'b0, framing_error, access_error};

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      error_flags <= '0;
    else if (write_access && bus_address == ADDRESS_ERROR_FLAGS)
      error_flags <= (error_flags & ~bus_write_data[15:0]) | error_set;
    else
      error_flags <= error_flags | error_set;

  // LEDs, automatic unless bit 8 of the control register is clear
  //
  // The bridge reset that a stop starts holds silent_cycles at zero, so the count
  // alone would light LED 3 again while the clock is still stopped. The stop is
  // remembered until a heartbeat arrives outside that reset.
  logic usb_silent;
  logic usb_alive;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      usb_silent <= 1'b0;
    else if (usb_stopped)
      usb_silent <= 1'b1;
    else if (heartbeat_synced != heartbeat_last && !reset_active[3])
      usb_silent <= 1'b0;

  assign usb_alive = ~usb_silent & (silent_cycles < STOP_BITS'(USB_STOP_CYCLES / 2));

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      led <= '0;
    else if (led_control[8])
      led <= {usb_alive, error_flags != '0, trigger_count[5], timebase[25]};
    else
      led <= led_control[3:0];

endmodule
