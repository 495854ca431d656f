// Dual-clock FIFO on a two-clock SRAM macro with Gray-coded pointers.
// A reset of either side is asserted at once in both domains and released in each
// domain by its own synchronizer, so both pointers and both pointer synchronizers
// are cleared together and the FIFO comes out of any reset empty. The write side
// also waits until it has seen the read side leave reset, so no transfer is taken
// while the logic behind the FIFO is still held.
//
// The defaults are sizes no instance uses. Verilator 5.046, linting several tops
// at once, gives an instance whose overrides equal the defaults the ports of a
// differently sized instance.
module vio_async_fifo #(
  parameter int BITS       = 1,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic            write_clock,
  input  logic            write_reset_n,
  input  logic            write_valid,
  output logic            write_ready,
  input  logic [BITS-1:0] write_data,

  input  logic            read_clock,
  input  logic            read_reset_n,
  output logic            read_valid,
  input  logic            read_ready,
  output logic [BITS-1:0] read_data
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Joint reset
  //
  // Either reset input clears both sides asynchronously. Logic that samples
  // write_ready or read_valid in the domain that is not being reset sees them
  // drop without warning; any transfer in that cycle is lost with the rest of
  // the FIFO contents, so the peer must treat the drop like a flush.
  logic joint_reset_n;
  logic write_side_reset_n;
  logic read_side_reset_n;

  assign joint_reset_n = write_reset_n & read_reset_n;

  vio_reset_sync write_reset_sync (
    .clock       (write_clock),
    .reset_in_n  (joint_reset_n),
    .reset_out_n (write_side_reset_n)
  );

  vio_reset_sync read_reset_sync (
    .clock       (read_clock),
    .reset_in_n  (joint_reset_n),
    .reset_out_n (read_side_reset_n)
  );

  // Read side seen from the write side
  logic read_side_out_of_reset;
  logic read_side_running;

  always_ff @(posedge read_clock or negedge read_side_reset_n)
    if (!read_side_reset_n)
      read_side_out_of_reset <= 1'b0;
    else
      read_side_out_of_reset <= 1'b1;

  vio_sync_cell #(.BITS(1)) running_sync (
    .clock   (write_clock),
    .reset_n (write_side_reset_n),
    .d       (read_side_out_of_reset),
    .q       (read_side_running)
  );

  // Pointers
  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t read_gray_synced;
  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t write_gray_synced;
  logic     write_fire;
  logic     full;
  logic     empty;
  logic     fetch;

  // Write side
  assign full = (write_binary ^ gray_to_binary(read_gray_synced))
                == {1'b1, {DEPTH_LOG2{1'b0}}};
  assign write_ready = read_side_running & ~full;
  assign write_fire  = write_valid & write_ready;

  always_ff @(posedge write_clock or negedge write_side_reset_n)
    if (!write_side_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_fire) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= binary_to_gray(write_binary + 1'b1);
    end

  vio_sync_cell #(.BITS(POINTER_BITS)) read_pointer_sync (
    .clock   (write_clock),
    .reset_n (write_side_reset_n),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  // Read side and prefetch
  //
  // The macro output register holds the head word. A slot is freed as soon as it
  // has been read into that register, because the register keeps its value until
  // the next read.
  assign empty = (read_gray == write_gray_synced);
  assign fetch = ~empty & (~read_valid | read_ready);

  always_ff @(posedge read_clock or negedge read_side_reset_n)
    if (!read_side_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= binary_to_gray(read_binary + 1'b1);
      end
      if (fetch)
        read_valid <= 1'b1;
      else if (read_ready)
        read_valid <= 1'b0;
    end

  vio_sync_cell #(.BITS(POINTER_BITS)) write_pointer_sync (
    .clock   (read_clock),
    .reset_n (read_side_reset_n),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  // Storage
  vio_sram_2clock #(
    .WORDS (2 ** DEPTH_LOG2),
    .BITS  (BITS)
  ) storage (
    .write_clock   (write_clock),
    .write_enable  (write_fire),
    .write_address (write_binary[DEPTH_LOG2-1:0]),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (fetch),
    .read_address  (read_binary[DEPTH_LOG2-1:0]),
    .read_data     (read_data)
  );

endmodule
