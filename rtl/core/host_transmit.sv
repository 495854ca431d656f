// Device-to-host record serializer.
// Each record leaves as one COBS frame of eleven bytes: a code byte, the nine record bytes least
// significant first with every zero byte replaced by a code, and the zero delimiter. Register
// read data goes ahead of the result queue at every record boundary. After a bridge reset a lone
// zero byte goes first, and feature records are skipped until the next header or results-dropped
// marker, so the host never receives a feature record without its header.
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

  localparam int FRAME_BYTES = 11;

  record_t    shift;
  logic [9:0] code_mask;
  logic [3:0] bytes_left;
  logic       skip_features;
  logic       loading;
  logic       queue_skip;
  logic [2:0] queue_type;
  record_t    load_record;

  assign queue_type  = queue_record[2:0];
  assign queue_skip  = skip_features & (queue_type == RECORD_FEATURE);
  assign loading     = (bytes_left == 4'd0) & ~bridge_in_reset;
  assign reply_ready = loading;
  assign queue_ready = loading & ~reply_valid;
  assign load_record = reply_valid ? {20'b0, reply_data, reply_address, 1'b0, RECORD_READ}
                                   : queue_record;

  // Code bytes
  //
  // Bit 0 of code_mask marks a code byte in the position about to leave, which is the leading
  // one or a zero record byte. A code is the distance to the next marked position or to the
  // delimiter, so ones are shifted in from the top.
  logic [3:0] code;

  always_comb begin
    code = 4'd10;
    for (int position = 9; position >= 1; position--)
      if (code_mask[position])
        code = 4'(position);
  end

  assign byte_valid = (bytes_left != 4'd0) & ~bridge_in_reset;

  always_comb begin
    if (bytes_left == 4'd1)
      byte_data = 8'h00;
    else if (code_mask[0])
      byte_data = {4'b0, code};
    else
      byte_data = shift[7:0];
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      shift         <= '0;
      code_mask     <= '0;
      bytes_left    <= '0;
      skip_features <= 1'b0;
    end else begin

      // The lone delimiter ends whatever part of a frame the FT232H still holds.
      if (bridge_in_reset) begin
        bytes_left    <= 4'd1;
        skip_features <= 1'b1;
      end else if (loading) begin
        if (queue_valid && !reply_valid
            && (queue_type == RECORD_HEADER || queue_type == RECORD_DROPPED))
          skip_features <= 1'b0;
        if (reply_valid || (queue_valid && !queue_skip)) begin
          shift        <= load_record;
          bytes_left   <= 4'(FRAME_BYTES);
          code_mask[0] <= 1'b1;
          for (int index = 0; index < 9; index++)
            code_mask[index + 1] <= (load_record[8 * index +: 8] == 8'h00);
        end
      end else if (byte_ready) begin
        // Record holds still behind the leading code
        if (bytes_left != 4'(FRAME_BYTES))
          shift <= {8'b0, shift[71:8]};
        code_mask  <= {1'b1, code_mask[9:1]};
        bytes_left <= bytes_left - 1'b1;
      end
    end

endmodule
