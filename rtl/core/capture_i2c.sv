// Byte-level I2C master for sensor setup. Each command sends an optional START or
// repeated START, one byte out or in with its acknowledge bit, and an optional STOP,
// then leaves SCL low while the bus is kept. A bit takes five ticks of the divided
// clock, and SCL is released and waited for, so a slave may stretch any bit. A slave
// left holding SDA low by a reset is clocked free before a START, and a bus that
// stays low ends the command with bus_held set.
module capture_i2c (
  input  logic       clock,
  input  logic       clock_enable,
  input  logic       reset_n,

  input  logic       command_toggle,
  input  logic       command_start,
  input  logic       command_stop,
  input  logic       command_read,
  input  logic       command_nack,
  input  logic [7:0] command_data,
  output logic       done_toggle,
  output logic [7:0] received_data,
  output logic       acknowledge_missing,
  output logic       bus_held,

  input  logic       scl_in,
  input  logic       sda_in,
  output logic       scl_drive_low,
  output logic       sda_drive_low
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    BYTE,
    STOP
  } state_e;

  state_e     state;
  logic [2:0] step;
  logic [3:0] bit_index;
  logic [7:0] shift;
  logic       read;
  logic       nack;
  logic       stop;
  logic       toggle;

  // Ticks per phase
  //
  // START and STOP hold SCL high for two ticks after it is seen high, which
  // covers the standard-mode setup and hold times at a 2.5 us tick.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state               <= IDLE;
      step                <= '0;
      bit_index           <= '0;
      shift               <= '0;
      read                <= 1'b0;
      nack                <= 1'b0;
      stop                <= 1'b0;
      toggle              <= 1'b0;
      done_toggle         <= 1'b0;
      received_data       <= '0;
      acknowledge_missing <= 1'b0;
      bus_held            <= 1'b0;
      scl_drive_low       <= 1'b0;
      sda_drive_low       <= 1'b0;
    end else if (clock_enable) begin
      unique case (state)

        IDLE:
          if (command_toggle != done_toggle) begin
            toggle    <= command_toggle;
            read      <= command_read;
            nack      <= command_nack;
            stop      <= command_stop;
            shift     <= command_read ? 8'd0 : command_data;
            bit_index <= '0;
            step      <= '0;
            state     <= command_start ? START : BYTE;

            acknowledge_missing <= 1'b0;
            bus_held            <= 1'b0;
          end

        // Bus clear
        //
        // SDA is checked with SCL high, two ticks after SCL is seen high, so the line
        // synchronizer's delay has passed. A slave that a reset cut inside its
        // acknowledge or a read bit still holds SDA low, and a START would then be no
        // edge at all. Up to nine SCL pulses let it finish its byte and release SDA.
        // bit_index counts the pulses.
        START: begin
          unique case (step)
            3'd0: sda_drive_low <= 1'b0;
            3'd1: scl_drive_low <= 1'b0;
            3'd2: ;
            3'd4:
              if (sda_in)
                sda_drive_low <= 1'b1;
              else if (bit_index != 4'd9)
                scl_drive_low <= 1'b1;
            3'd6: scl_drive_low <= 1'b1;
            default: ;
          endcase
          if (step == 3'd4 && !sda_in) begin
            step <= '0;
            if (bit_index == 4'd9) begin
              bus_held    <= 1'b1;
              state       <= IDLE;
              done_toggle <= toggle;
            end else begin
              bit_index <= bit_index + 4'd1;
            end
          end else if (step == 3'd6) begin
            step      <= '0;
            bit_index <= '0;
            state     <= BYTE;
          end else if (step != 3'd2 || scl_in) begin
            step <= step + 3'd1;
          end
        end

        // Bit phases: data, SCL release, wait for SCL, sample, SCL low
        BYTE: begin
          unique case (step)
            3'd0:
              if (bit_index == 4'd8)
                sda_drive_low <= read & ~nack;
              else
                sda_drive_low <= ~read & ~shift[7];
            3'd1: scl_drive_low <= 1'b0;
            3'd3:
              if (bit_index == 4'd8) begin
                if (!read)
                  acknowledge_missing <= sda_in;
              end else begin
                shift <= {shift[6:0], sda_in};
              end
            3'd4: scl_drive_low <= 1'b1;
            default: ;
          endcase

          if (step == 3'd4) begin
            step <= '0;
            if (bit_index == 4'd8) begin
              if (read)
                received_data <= shift;
              if (stop) begin
                state <= STOP;
              end else begin
                state       <= IDLE;
                done_toggle <= toggle;
              end
            end else begin
              bit_index <= bit_index + 4'd1;
            end
          end else if (step != 3'd2 || scl_in) begin
            step <= step + 3'd1;
          end
        end

        STOP: begin
          unique case (step)
            3'd0: sda_drive_low <= 1'b1;
            3'd1: scl_drive_low <= 1'b0;
            3'd4: sda_drive_low <= 1'b0;
            default: ;
          endcase
          if (step == 3'd6) begin
            step        <= '0;
            state       <= IDLE;
            done_toggle <= toggle;
          end else if (step != 3'd2 || scl_in) begin
            step <= step + 3'd1;
          end
        end

        default: state <= IDLE;

      endcase
    end

endmodule
