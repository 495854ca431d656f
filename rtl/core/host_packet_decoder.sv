// Host packet decoder.
// Bytes from the bridge are COBS frames ended by a zero byte. The COBS layer turns them back into
// content bytes one for one, and the parser reads an opcode, a word address, the word count less
// one and, for writes, four bytes per word, each word becoming one register access as soon as it
// is complete. A malformed frame raises the framing flag and the rest of it is discarded.
module host_packet_decoder (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        bridge_in_reset,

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

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  typedef enum logic [2:0] {
    OPCODE,
    ADDRESS_LOW,
    ADDRESS_HIGH,
    COUNT,
    DATA,
    ACCESS,
    FRAME_END,
    DISCARD
  } state_e;

  state_e     state;
  logic       write_packet;
  logic [7:0] words_left;
  logic [1:0] byte_index;
  logic       abandon;
  logic       byte_fire;

  assign byte_ready = (state != ACCESS) & ~bridge_in_reset;
  assign byte_fire  = byte_valid & byte_ready;

  assign request_valid = (state == ACCESS);
  assign request_write = write_packet;

  // COBS layer
  //
  // A block ended by a code below 0xFF stands for a zero byte after it, but only if the frame
  // goes on. We hold that zero back and hand it over with the next code byte, so the delimiter
  // simply drops it.
  logic [7:0] block_left;
  logic       block_full;
  logic       zero_pending;
  logic       delimiter;
  logic       code_byte;
  logic       content_valid;
  logic [7:0] content;
  logic       overrun;

  assign delimiter     = byte_fire & (byte_data == 8'h00);
  assign code_byte     = byte_fire & ~delimiter & (block_left == 8'd0);
  assign content_valid = (state != DISCARD) & ((code_byte & zero_pending)
                                               | (byte_fire & ~delimiter & ~code_byte));
  assign content       = code_byte ? 8'h00 : byte_data;
  assign overrun       = delimiter & (block_left != 8'd0);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      block_left   <= '0;
      block_full   <= 1'b0;
      zero_pending <= 1'b0;
    end else if (bridge_in_reset || delimiter || state == DISCARD) begin
      block_left   <= '0;
      block_full   <= 1'b0;
      zero_pending <= 1'b0;
    end else if (code_byte) begin
      block_left   <= byte_data - 1'b1;
      block_full   <= (byte_data == 8'hFF);
      zero_pending <= (byte_data == 8'h01);
    end else if (byte_fire) begin
      block_left   <= block_left - 1'b1;
      zero_pending <= (block_left == 8'd1) & ~block_full;
    end

  // Packet parser
  //
  // The decoder starts in DISCARD, because a reset of either side empties the byte crossing and
  // may have cut a frame. A bridge reset that finds a word waiting lets its access finish first.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state           <= DISCARD;
      write_packet    <= 1'b0;
      words_left      <= '0;
      byte_index      <= '0;
      abandon         <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      framing_error   <= 1'b0;
    end else begin
      framing_error <= 1'b0;

      if (bridge_in_reset && state == ACCESS)
        abandon <= 1'b1;

      if (bridge_in_reset && state != ACCESS) begin
        state <= DISCARD;
      end else if (delimiter) begin
        if (state != DISCARD && state != OPCODE && state != FRAME_END)
          framing_error <= 1'b1;
        else if (overrun && state != DISCARD)
          framing_error <= 1'b1;
        state <= OPCODE;
      end else if (content_valid) begin
        case (state)
          OPCODE:
            if (content == OPCODE_WRITE || content == OPCODE_READ) begin
              write_packet <= (content == OPCODE_WRITE);
              state        <= ADDRESS_LOW;
            end else begin
              framing_error <= 1'b1;
              state         <= DISCARD;
            end

          ADDRESS_LOW: begin
            request_address[7:0] <= content;
            state                <= ADDRESS_HIGH;
          end

          ADDRESS_HIGH: begin
            request_address[15:8] <= content;
            state                 <= COUNT;
          end

          COUNT: begin
            words_left <= content;
            byte_index <= '0;
            if (write_packet)
              state <= DATA;
            else
              state <= ACCESS;
          end

          // Little-endian data word
          DATA: begin
            request_data <= {content, request_data[31:8]};
            byte_index   <= byte_index + 1'b1;
            if (byte_index == 2'd3)
              state <= ACCESS;
          end

          default: begin
            framing_error <= 1'b1;
            state         <= DISCARD;
          end
        endcase
      end else if (state == ACCESS && request_ready) begin
        request_address <= request_address + 1'b1;
        words_left      <= words_left - 1'b1;
        if (bridge_in_reset || abandon) begin
          abandon <= 1'b0;
          state   <= DISCARD;
        end else if (words_left == 8'd0) begin
          state <= FRAME_END;
        end else if (write_packet) begin
          state <= DATA;
        end
      end
    end

endmodule
