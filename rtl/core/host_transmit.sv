// Device-to-host record serializer.
// Records leave as nine bytes, least significant first. Register read data goes ahead of the
// result queue at every record boundary. After a bridge reset the record in progress is
// abandoned and feature records are skipped until the next header or results-dropped marker,
// so the host never receives a feature record without its header.
module host_transmit (
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 bridge_in_reset,

  input  logic                 reply_valid,
  output logic                 reply_ready,
  input  logic [15:0]          reply_address,
  input  logic [31:0]          reply_data,

  input  logic                 queue_valid,
  output logic                 queue_ready,
  input  vio_pkg::record_t     queue_record,

  output logic                 byte_valid,
  input  logic                 byte_ready,
  output logic [7:0]           byte_data
);

  import vio_pkg::record_t;
  import vio_pkg::RECORD_HEADER;
  import vio_pkg::RECORD_FEATURE;
  import vio_pkg::RECORD_DROPPED;
  import vio_pkg::RECORD_READ;

  record_t    shift;
  logic [3:0] bytes_left;
  logic       skip_features;
  logic       loading;
  logic       queue_skip;
  logic [2:0] queue_type;

  assign queue_type  = queue_record[2:0];
  assign queue_skip  = skip_features & (queue_type == RECORD_FEATURE);
  assign loading     = (bytes_left == 4'd0) & ~bridge_in_reset;
  assign reply_ready = loading;
  assign queue_ready = loading & ~reply_valid;

  assign byte_valid = (bytes_left != 4'd0) & ~bridge_in_reset;
  assign byte_data  = shift[7:0];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      shift            <= '0;
      bytes_left       <= '0;
      skip_features    <= 1'b0;
    end else begin

      if (bridge_in_reset) begin
        bytes_left    <= '0;
        skip_features <= 1'b1;
      end else if (loading) begin
        if (reply_valid) begin
          shift      <= {20'b0, reply_data, reply_address, 1'b0, RECORD_READ};
          bytes_left <= 4'd9;
        end else if (queue_valid) begin
          if (queue_type == RECORD_HEADER || queue_type == RECORD_DROPPED)
            skip_features <= 1'b0;
          if (!queue_skip) begin
            shift      <= queue_record;
            bytes_left <= 4'd9;
          end
        end
      end else if (byte_ready) begin
        shift      <= {8'b0, shift[71:8]};
        bytes_left <= bytes_left - 1'b1;
      end
    end

endmodule
