// Host packet decoder.
// A packet is a sync byte, an opcode, a 16-bit word address, a count byte holding count-1 and,
// for writes, four bytes per data word. Each word becomes one register access with the address
// incrementing. Bytes outside a packet that are not the sync byte are dropped and flagged, and
// a packet that stalls for PACKET_TIMEOUT cycles or meets a bridge reset is abandoned.
module host_packet_decoder #(
  parameter int PACKET_TIMEOUT = 131072
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        abort,

  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,

  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  output logic        framing_error
);

  localparam logic [7:0] SYNC_BYTE    = 8'hA5;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;
  localparam int         TIMER_BITS   = $clog2(PACKET_TIMEOUT + 1);

  typedef enum logic [2:0] {
    SYNC,
    OPCODE,
    ADDRESS_LOW,
    ADDRESS_HIGH,
    COUNT,
    DATA,
    ACCESS
  } state_e;

  state_e          state;
  logic            write_packet;
  logic [8:0]      words_left;
  logic [1:0]      byte_index;
  logic [TIMER_BITS-1:0] idle_cycles;
  logic            byte_fire;
  logic            timed_out;

  assign byte_ready = (state != ACCESS) & ~abort;
  assign byte_fire  = byte_valid & byte_ready;
  assign timed_out  = (idle_cycles == TIMER_BITS'(PACKET_TIMEOUT));

  assign request_valid = (state == ACCESS);
  assign request_write = write_packet;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state           <= SYNC;
      write_packet    <= 1'b0;
      words_left      <= '0;
      byte_index      <= '0;
      request_address <= '0;
      request_data    <= '0;
      idle_cycles     <= '0;
      framing_error   <= 1'b0;
    end else begin
      framing_error <= 1'b0;

      // Stall timer
      if (state == SYNC || state == ACCESS || byte_fire)
        idle_cycles <= '0;
      else if (!timed_out)
        idle_cycles <= idle_cycles + 1'b1;

      if (abort) begin
        state <= SYNC;
      end else if (timed_out) begin
        state         <= SYNC;
        framing_error <= 1'b1;
      end else begin
        case (state)
          SYNC:
            if (byte_fire) begin
              if (byte_data == SYNC_BYTE)
                state <= OPCODE;
              else
                framing_error <= 1'b1;
            end

          OPCODE:
            if (byte_fire) begin
              write_packet <= (byte_data == OPCODE_WRITE);
              if (byte_data == OPCODE_WRITE || byte_data == OPCODE_READ)
                state <= ADDRESS_LOW;
              else begin
                state         <= SYNC;
                framing_error <= 1'b1;
              end
            end

          ADDRESS_LOW:
            if (byte_fire) begin
              request_address[7:0] <= byte_data;
              state                <= ADDRESS_HIGH;
            end

          ADDRESS_HIGH:
            if (byte_fire) begin
              request_address[15:8] <= byte_data;
              state                 <= COUNT;
            end

          COUNT:
            if (byte_fire) begin
              words_left <= {1'b0, byte_data} + 9'd1;
              byte_index <= '0;
              if (write_packet)
                state <= DATA;
              else
                state <= ACCESS;
            end

          // Little-endian data word
          DATA:
            if (byte_fire) begin
              request_data <= {byte_data, request_data[31:8]};
              byte_index   <= byte_index + 1'b1;
              if (byte_index == 2'd3)
                state <= ACCESS;
            end

          ACCESS:
            if (request_ready) begin
              request_address <= request_address + 1'b1;
              words_left      <= words_left - 1'b1;
              if (words_left == 9'd1)
                state <= SYNC;
              else if (write_packet)
                state <= DATA;
            end

          default:
            state <= SYNC;
        endcase
      end
    end

endmodule
