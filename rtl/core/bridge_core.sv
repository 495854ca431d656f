// FT232H synchronous FIFO bridge on the usb clock.
// The pins pass through one I/O register each way, so a value driven in cycle m is sampled by the
// FT232H at edge m+2, and TXE#, RXF# and D seen in cycle m are the levels it presented at edge m.
// We keep one byte in flight. A byte is driven only after a cycle with WR# high, judged two cycles
// later by the TXE# level seen then, and driven again when TXE# was high.
module bridge_core #(
  parameter int BURST_LENGTH = 64,
  parameter int FLUSH_IDLE   = 32
) (
  input  logic       clock,
  input  logic       reset_n,

  input  logic [7:0] pin_data_in,
  input  logic       pin_rxf_n,
  input  logic       pin_txe_n,
  output logic [7:0] pin_data_out,
  output logic       pin_data_drive,
  output logic       pin_rd_n,
  output logic       pin_wr_n,
  output logic       pin_oe_n,
  output logic       pin_siwu_n,

  output logic       receive_valid,
  input  logic       receive_ready,
  output logic [7:0] receive_data,

  input  logic       transmit_valid,
  output logic       transmit_ready,
  input  logic [7:0] transmit_data,

  output logic       heartbeat
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    READ_ENABLE,
    READ
  } mode_e;

  mode_e mode;

  // Transmit buffer
  //
  // Two bytes: the one in flight and the next. send_pointer names the byte to drive, which is
  // the one after retire_pointer while a byte is in flight, so a byte judged taken is followed
  // by the next one in the same cycle without a multiplexer on TXE#.
  logic [7:0] transmit_buffer [2];
  logic [1:0] fill_pointer;
  logic [1:0] send_pointer;
  logic [1:0] retire_pointer;
  logic       transmit_pending;
  logic       transmit_fill;

  assign transmit_pending = (send_pointer != fill_pointer);
  assign transmit_ready   = (fill_pointer - retire_pointer) != 2'd2;
  assign transmit_fill    = transmit_valid & transmit_ready;

  // Index 0 driven last cycle, index 1 the cycle before
  logic [1:0] write_sent;
  logic       judge_taken;
  logic       judge_refused;
  logic       emit;

  assign judge_taken   = write_sent[1] & ~pin_txe_n;
  assign judge_refused = write_sent[1] & pin_txe_n;

  // Receive skid
  //
  // RD# acts on the FT232H two edges after we drive it, so reads are only started while the
  // skid has room for every byte that may still arrive.
  logic [7:0] skid [4];
  logic [2:0] skid_count;
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [1:0] read_sent;
  logic       read_taken;
  logic       read_room;
  logic       receive_fire;
  logic       read_strobe;

  assign read_taken    = read_sent[1] & ~pin_rxf_n;
  assign receive_fire  = receive_valid & receive_ready;
  assign read_room     = ({1'b0, skid_count} + {3'b0, read_sent[0]} + {3'b0, read_sent[1]}) < 4'd4;
  assign receive_valid = (skid_count != 3'd0);
  assign receive_data  = skid[skid_head];

  // Mode selection
  logic [6:0] burst_count;
  logic       burst_done;
  logic       receive_wanted;

  assign burst_done     = (burst_count >= 7'(BURST_LENGTH - 1));
  assign receive_wanted = ~pin_rxf_n;

  always_comb begin
    emit        = 1'b0;
    read_strobe = 1'b0;
    case (mode)
      WRITE:
        emit = transmit_pending & ~pin_txe_n & ~write_sent[0];
      READ:
        read_strobe = receive_wanted & read_room;
      default: ;
    endcase
  end

  // After a burst the other direction goes first, so neither can hold the bus.
  logic last_burst_write;
  logic write_possible;
  logic read_possible;

  assign write_possible = transmit_pending & ~pin_txe_n;
  assign read_possible  = receive_wanted & read_room;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      mode             <= IDLE;
      burst_count      <= '0;
      last_burst_write <= 1'b0;
    end else begin
      case (mode)
        IDLE:
          if (write_possible && !(last_burst_write && read_possible)) begin
            mode             <= WRITE;
            last_burst_write <= 1'b1;
          end else if (read_possible) begin
            mode             <= READ_ENABLE;
            last_burst_write <= 1'b0;
          end

        // The next byte may only reach the buffer in the cycle after a drive.
        WRITE:
          if ((!transmit_pending && !write_sent[0])
              || (receive_wanted && (burst_done || pin_txe_n)))
            mode <= IDLE;

        READ_ENABLE:
          mode <= READ;

        READ:
          if (!receive_wanted || (transmit_pending && !pin_txe_n && (burst_done || !read_room)))
            mode <= IDLE;

        default:
          mode <= IDLE;
      endcase

      if (mode == IDLE)
        burst_count <= '0;
      else if ((emit || read_strobe) && !burst_done)
        burst_count <= burst_count + 1'b1;
    end

  // Transmit bookkeeping
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      fill_pointer   <= '0;
      send_pointer   <= '0;
      retire_pointer <= '0;
      write_sent     <= '0;
    end else begin
      if (transmit_fill)
        fill_pointer <= fill_pointer + 1'b1;

      if (judge_taken)
        retire_pointer <= retire_pointer + 1'b1;

      if (judge_refused)
        send_pointer <= retire_pointer;
      else if (emit)
        send_pointer <= send_pointer + 1'b1;

      write_sent <= {write_sent[0], emit};
    end

  // Reset, because D is driven from the buffer for a cycle or two after a burst's last byte,
  // and an entry never written would put an unknown level on the pins.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      transmit_buffer <= '{default: '0};
    else if (transmit_fill)
      transmit_buffer[fill_pointer[0]] <= transmit_data;

  // Receive bookkeeping
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      read_sent  <= '0;
      skid_count <= '0;
      skid_head  <= '0;
      skid_tail  <= '0;
    end else begin
      read_sent <= {read_sent[0], read_strobe};

      if (read_taken)
        skid_tail <= skid_tail + 1'b1;
      if (receive_fire)
        skid_head <= skid_head + 1'b1;
      skid_count <= skid_count + {2'b0, read_taken} - {2'b0, receive_fire};
    end

  always_ff @(posedge clock)
    if (read_taken)
      skid[skid_tail] <= pin_data_in;

  // Send immediate after a quiet spell
  logic [5:0] quiet_count;
  logic       unflushed;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      quiet_count <= '0;
      unflushed   <= 1'b0;
      pin_siwu_n  <= 1'b1;
    end else begin
      pin_siwu_n <= 1'b1;
      if (judge_taken) begin
        unflushed   <= 1'b1;
        quiet_count <= '0;
      end else if (unflushed && !transmit_pending && mode != WRITE) begin
        if (quiet_count == 6'(FLUSH_IDLE - 1)) begin
          pin_siwu_n <= 1'b0;
          unflushed  <= 1'b0;
        end
        quiet_count <= quiet_count + 1'b1;
      end else begin
        quiet_count <= '0;
      end
    end

  // Pin drive
  assign pin_data_out   = transmit_buffer[send_pointer[0]];
  assign pin_data_drive = (mode == WRITE);
  assign pin_wr_n       = ~emit;
  assign pin_oe_n       = ~(mode == READ_ENABLE || mode == READ);
  assign pin_rd_n       = ~read_strobe;

  // Clock presence for the core-side detector
  logic [2:0] heartbeat_count;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      heartbeat_count <= '0;
    else
      heartbeat_count <= heartbeat_count + 1'b1;

  assign heartbeat = heartbeat_count[2];

endmodule
