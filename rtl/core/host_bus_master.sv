// Register bus master.
// Address bits 15:12 pick one of sixteen 4K-word windows. An access to a window that has no
// unit, or one that is not answered within ACCESS_TIMEOUT cycles, completes with read data 0
// and an error pulse, as does an access that its unit answers with bus_error.
module host_bus_master #(
  parameter logic [15:0] WINDOWS_PRESENT = 16'h03FF,
  // above the 416-cycle commit copy, during which tracking control holds its window
  parameter int          ACCESS_TIMEOUT  = 1023
) (
  input  logic              clock,
  input  logic              reset_n,

  input  logic              request_valid,
  output logic              request_ready,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [31:0]       request_data,

  output logic              reply_valid,
  input  logic              reply_ready,
  output logic [15:0]       reply_address,
  output logic [31:0]       reply_data,

  output logic [15:0]       bus_select,
  output logic              bus_write,
  output logic [11:0]       bus_address,
  output logic [31:0]       bus_write_data,
  input  logic [15:0]       bus_ready,
  input  logic [15:0][31:0] bus_read_data,
  input  logic [15:0]       bus_error,

  output logic              access_error
);

  localparam int TIMER_BITS = $clog2(ACCESS_TIMEOUT + 1);

  logic                  busy;
  logic [3:0]            window;
  logic [TIMER_BITS-1:0] wait_cycles;
  logic                  present;
  logic                  answered;
  logic                  timed_out;
  logic                  finish;

  assign present   = WINDOWS_PRESENT[window];
  assign answered  = bus_ready[window];
  assign timed_out = (wait_cycles == TIMER_BITS'(ACCESS_TIMEOUT));
  assign finish    = busy & (~present | answered | timed_out);

  // A new access waits until the previous read data has left.
  assign request_ready = ~busy & ~reply_valid;

  always_comb begin
    bus_select = '0;
    if (busy && present)
      bus_select[window] = 1'b1;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      busy           <= 1'b0;
      window         <= '0;
      wait_cycles    <= '0;
      bus_write      <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
      reply_valid    <= 1'b0;
      reply_address  <= '0;
      reply_data     <= '0;
      access_error   <= 1'b0;
    end else begin
      access_error <= 1'b0;

      if (reply_valid && reply_ready)
        reply_valid <= 1'b0;

      if (request_valid && request_ready) begin
        busy           <= 1'b1;
        window         <= request_address[15:12];
        bus_address    <= request_address[11:0];
        bus_write      <= request_write;
        bus_write_data <= request_data;
        reply_address  <= request_address;
        wait_cycles    <= '0;
      end else if (busy) begin
        wait_cycles <= wait_cycles + 1'b1;
      end

      // Completion
      if (finish) begin
        busy         <= 1'b0;
        reply_valid  <= ~bus_write;
        reply_data   <= (present && answered && !bus_error[window]) ? bus_read_data[window] : '0;
        access_error <= ~present | ~answered | bus_error[window];
      end
    end

endmodule
