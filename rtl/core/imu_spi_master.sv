// SPI master for the IMU, mode 3, on the divided clock. A command selects the part,
// shifts out its first byte (the register address) and up to six more bytes, and keeps
// the last 48 bits read back. SCLK idles high, MOSI changes as SCLK falls, and MISO is
// sampled at the end of each high phase, so the slave's answer has a whole SCLK period
// to come back through the pin registers.
module imu_spi_master #(
  // CS# hold after the last rising SCLK edge and CS# high time between transfers, in ticks
  parameter int HOLD_TICKS = 13,
  parameter int GAP_TICKS  = 25
) (
  input  logic        clock,
  input  logic        clock_enable,
  input  logic        reset_n,

  input  logic        command_toggle,
  input  logic [2:0]  command_bytes,
  input  logic [7:0]  command_first,
  input  logic [7:0]  command_data,
  input  logic [7:0]  command_half_period,
  output logic        done_toggle,
  output logic [47:0] received,
  output logic        alive,

  output logic        serial_clock,
  output logic        serial_out,
  output logic        chip_select_n,
  input  logic        serial_in
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    LOW,
    HIGH,
    HOLD,
    GAP
  } state_e;

  state_e      state;
  logic [7:0]  count;
  logic [7:0]  half_period;
  logic [5:0]  bits_left;
  logic [15:0] shift_out;
  logic        toggle;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state         <= IDLE;
      count         <= '0;
      half_period   <= '0;
      bits_left     <= '0;
      shift_out     <= '0;
      toggle        <= 1'b0;
      done_toggle   <= 1'b0;
      received      <= '0;
      alive         <= 1'b0;
      serial_clock  <= 1'b1;
      serial_out    <= 1'b0;
      chip_select_n <= 1'b1;
    end else if (clock_enable) begin
      alive <= 1'b1;

      if (count != '0)
        count <= count - 8'd1;

      unique case (state)

        IDLE:
          if (command_toggle != done_toggle) begin
            toggle        <= command_toggle;
            half_period   <= command_half_period;
            bits_left     <= {command_bytes, 3'd0};
            shift_out     <= {command_first, command_data};
            count         <= command_half_period - 8'd1;
            chip_select_n <= 1'b0;
            state         <= SELECT;
          end

        SELECT:
          if (count == '0) begin
            serial_clock <= 1'b0;
            serial_out   <= shift_out[15];
            shift_out    <= {shift_out[14:0], 1'b0};
            count        <= half_period - 8'd1;
            state        <= LOW;
          end

        LOW:
          if (count == '0) begin
            serial_clock <= 1'b1;
            count        <= half_period - 8'd1;
            state        <= HIGH;
          end

        // Sample, then either the next falling edge or the deselect hold
        HIGH:
          if (count == '0) begin
            received  <= {received[46:0], serial_in};
            bits_left <= bits_left - 6'd1;
            count     <= half_period - 8'd1;
            if (bits_left == 6'd1) begin
              count <= 8'(HOLD_TICKS - 1);
              state <= HOLD;
            end else begin
              serial_clock <= 1'b0;
              serial_out   <= shift_out[15];
              shift_out    <= {shift_out[14:0], 1'b0};
              state        <= LOW;
            end
          end

        HOLD:
          if (count == '0) begin
            chip_select_n <= 1'b1;
            serial_out    <= 1'b0;
            count         <= 8'(GAP_TICKS - 1);
            state         <= GAP;
          end

        GAP:
          if (count == '0) begin
            done_toggle <= toggle;
            state       <= IDLE;
          end

        default: state <= IDLE;

      endcase
    end

endmodule
