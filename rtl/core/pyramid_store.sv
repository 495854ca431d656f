// The pyramid store keeps both cameras' double-buffered pyramids in the pyramid macro, block-linear.
// Segments from the builders become 16-word writes, and tile requests from the engines, the
// template builders and the host become row fetches of at most nine words, split at block
// boundaries. Fetched rows land in a ring of row slots and leave in request order, with pixels
// outside the level replaced by the nearest edge pixel. Writes go first, then tile rows.
module pyramid_store
  import vio_pkg::*;
#(
  parameter int TILE_PORTS = 6
) (
  input  logic          clock,
  input  logic          reset_n,

  input  logic [9:0]    width,
  input  logic [9:0]    height,

  input  logic [1:0]    segment_valid,
  output logic [1:0]    segment_ready,
  input  segment_t      segment [2],
  input  logic [1:0]    frame_start,
  input  frame_tag_t    frame_tag [2],
  input  logic [1:0]    frame_end,
  input  logic [1:0]    frame_abort,

  output logic [1:0]    publish_valid,
  output logic [1:0]    publish_buffer,
  output frame_tag_t    publish_tag [2],
  output logic [1:0]    publish_dropped,
  output logic [1:0]    publish_overrun,
  input  logic [1:0]    pass_release,

  input  logic [1:0]    hold_request,
  input  logic [15:0]   hold_frame [2],
  output logic [1:0]    hold_grant,
  output logic [1:0]    hold_deny,
  output logic [1:0]    hold_buffer,
  input  logic [1:0]    hold_release,

  input  logic [TILE_PORTS-1:0] tile_request_valid,
  output logic [TILE_PORTS-1:0] tile_request_ready,
  input  tile_request_t         tile_request [TILE_PORTS],
  output logic [TILE_PORTS-1:0] tile_row_valid,
  output tile_row_t             tile_row [TILE_PORTS],

  input  logic          bus_select,
  input  logic          bus_write,
  input  logic [11:0]   bus_address,
  input  logic [31:0]   bus_write_data,
  output logic          bus_ready,
  output logic [31:0]   bus_read_data,

  output logic          macro_request_valid,
  input  logic          macro_request_ready,
  output logic          macro_request_write,
  output logic [23:0]   macro_request_address,
  output logic [4:0]    macro_request_length,
  output logic [5:0]    macro_request_tag,
  output logic          macro_write_valid,
  input  logic          macro_write_ready,
  output logic [31:0]   macro_write_data,
  input  logic          macro_response_valid,
  input  logic [5:0]    macro_response_tag,
  input  logic          macro_response_kind,
  input  logic [31:0]   macro_response_data,
  input  logic          macro_response_last,
  input  logic          macro_response_error,
  input  logic          macro_reset_active,
  input  logic          macro_ready_for_use
);

  localparam int PORTS      = TILE_PORTS + 1;
  localparam int HOST_PORT  = TILE_PORTS;
  localparam int PORT_BITS  = $clog2(PORTS);
  localparam int SLOTS      = 16;
  localparam int SLOT_BITS  = 4;

  typedef logic [PORT_BITS-1:0] port_t;
  typedef logic [SLOT_BITS-1:0] slot_t;

  logic        response_valid;
  logic [5:0]  response_tag;
  logic        response_kind;
  logic [31:0] response_data;
  logic        response_last;
  logic        response_error;

  // No port takes a transfer until the first cycle after reset
  logic running;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      running <= 1'b0;
    else
      running <= 1'b1;

  // Frame control per camera
  logic [1:0]  write_pending;
  segment_t    write_segment [2];
  logic [1:0]  write_buffer;
  logic [1:0]  write_taken;
  logic [1:0]  write_issued;
  logic [5:0]  buffer_status [2];
  logic [3:0]  flag_status [2];
  logic [15:0] published_count [2];
  logic [15:0] dropped_count [2];
  logic [15:0] overrun_count [2];
  logic [15:0] replaced_count [2];

  for (genvar camera = 0; camera < 2; camera++) begin : g_camera
    store_frame_control frame_control (
      .clock               (clock),
      .reset_n             (reset_n),
      .running             (running),
      .frame_start         (frame_start[camera]),
      .frame_tag           (frame_tag[camera]),
      .frame_end           (frame_end[camera]),
      .frame_abort         (frame_abort[camera]),
      .segment_valid       (segment_valid[camera]),
      .segment_ready       (segment_ready[camera]),
      .segment             (segment[camera]),
      .write_pending       (write_pending[camera]),
      .write_segment       (write_segment[camera]),
      .write_buffer        (write_buffer[camera]),
      .write_taken         (write_taken[camera]),
      .write_issued        (write_issued[camera]),
      .write_issued_buffer (response_tag[0]),
      .macro_reset_active  (macro_reset_active),
      .publish_valid       (publish_valid[camera]),
      .publish_buffer      (publish_buffer[camera]),
      .publish_tag         (publish_tag[camera]),
      .publish_dropped     (publish_dropped[camera]),
      .publish_overrun     (publish_overrun[camera]),
      .pass_release        (pass_release[camera]),
      .hold_request        (hold_request[camera]),
      .hold_frame          (hold_frame[camera]),
      .hold_grant          (hold_grant[camera]),
      .hold_deny           (hold_deny[camera]),
      .hold_buffer         (hold_buffer[camera]),
      .hold_release        (hold_release[camera]),
      .buffer_status       (buffer_status[camera]),
      .flag_status         (flag_status[camera]),
      .published_count     (published_count[camera]),
      .dropped_count       (dropped_count[camera]),
      .overrun_count       (overrun_count[camera]),
      .replaced_count      (replaced_count[camera])
    );
  end

  // Address map: row {0, camera, buffer, level, by[3:0], bx[4:1]}, bank {bx[1]^by[0], bx[0]}
  function automatic logic [23:0] word_address(logic camera, logic buffer, logic [1:0] level,
                                               logic [4:0] block_x, logic [8:0] level_row,
                                               logic [3:0] word);
    logic [3:0] block_y;
    block_y = level_row[8:5];
    return {1'b0, camera, buffer, level, block_y, block_x[4:1],
            block_x[1] ^ block_y[0], block_x[0], level_row[4:0], word};
  endfunction

  // Host read port, a 16x16 window read through the register window
  logic          host_request_valid;
  tile_request_t host_request;

  // Tile request arbitration, round robin, host last
  tile_request_t request_in [PORTS];
  logic [TILE_PORTS-1:0] priority_mask;
  logic          accept;
  logic          grant_found;
  port_t         grant_port;

  always_comb begin
    for (int port = 0; port < TILE_PORTS; port++)
      request_in[port] = tile_request[port];
    request_in[HOST_PORT] = host_request;
  end

  typedef enum logic [1:0] { SEQUENCE_IDLE, SEQUENCE_SETUP, SEQUENCE_ROWS } sequence_state_e;
  sequence_state_e sequence_state;

  assign accept = running && sequence_state == SEQUENCE_IDLE && !macro_reset_active && macro_ready_for_use;

  always_comb begin
    grant_found = 1'b0;
    grant_port  = port_t'(HOST_PORT);
    for (int port = TILE_PORTS - 1; port >= 0; port--)
      if (tile_request_valid[port] && !priority_mask[port]) begin
        grant_found = 1'b1;
        grant_port  = port_t'(port);
      end
    for (int port = TILE_PORTS - 1; port >= 0; port--)
      if (tile_request_valid[port] && priority_mask[port]) begin
        grant_found = 1'b1;
        grant_port  = port_t'(port);
      end
    if (!grant_found && host_request_valid)
      grant_found = 1'b1;
  end

  always_comb
    for (int port = 0; port < TILE_PORTS; port++)
      tile_request_ready[port] = accept && grant_found && grant_port == port_t'(port);

  logic host_request_ready;
  assign host_request_ready = accept && grant_found && grant_port == port_t'(HOST_PORT);

  // Tile geometry
  tile_request_t tile;
  port_t         tile_port;
  logic [9:0]    level_height;
  logic          tile_failed;
  logic [3:0]    tile_row_index;
  logic          tile_part;
  logic          tile_split;
  logic [8:0]    first_word;
  logic [4:0]    final_block;
  logic [4:0]    first_length;
  logic [4:0]    second_length;
  logic [3:0]    second_position;
  logic signed [5:0] pixel_shift;
  logic [1:0]    pixel_low;
  logic [4:0]    pixel_high;

  logic [9:0]    setup_width;
  logic [9:0]    setup_height;
  logic signed [12:0] setup_limit;
  logic signed [12:0] setup_left;
  logic signed [12:0] setup_right;
  logic [9:0]    setup_first_pixel;
  logic [9:0]    setup_final_pixel;
  logic [8:0]    setup_first_word;
  logic [8:0]    setup_final_word;
  logic [9:0]    setup_base_pixel;
  logic signed [12:0] setup_shift;

  always_comb begin
    setup_width  = width >> tile.level;
    setup_height = height >> tile.level;
    setup_limit  = $signed({3'd0, setup_width}) - 13'sd1;
    setup_left   = 13'($signed(tile.x));
    setup_right  = setup_left + (tile.window ? 13'sd9 : 13'sd15);

    if (setup_left < 0)
      setup_first_pixel = '0;
    else if (setup_left > setup_limit)
      setup_first_pixel = setup_width - 10'd1;
    else
      setup_first_pixel = setup_left[9:0];

    if (setup_right < 0)
      setup_final_pixel = '0;
    else if (setup_right > setup_limit)
      setup_final_pixel = setup_width - 10'd1;
    else
      setup_final_pixel = setup_right[9:0];

    setup_first_word = setup_first_pixel[9:1];
    setup_final_word = setup_final_pixel[9:1];
    setup_base_pixel = {setup_first_pixel[9:2], 2'b00};
    setup_shift      = setup_left - $signed({3'd0, setup_base_pixel});
  end

  // Row fetch of the current row and part
  logic signed [11:0] row_y;
  logic signed [11:0] row_limit;
  logic [8:0]    row_level_y;
  logic          part_ready;
  logic [23:0]   part_address;
  logic [4:0]    part_length;
  slot_t         allocate_pointer;
  slot_t         head_pointer;
  logic [SLOTS-1:0] slot_used;
  logic          part_issue;
  logic          failed_row;
  logic          tile_final_part;

  always_comb begin
    row_y     = 12'($signed(tile.y)) + $signed({8'd0, tile_row_index});
    row_limit = $signed({2'd0, level_height}) - 12'sd1;
    if (row_y < 0)
      row_level_y = '0;
    else if (row_y > row_limit)
      row_level_y = 9'(level_height - 10'd1);
    else
      row_level_y = row_y[8:0];

    if (tile_part)
      part_address = word_address(tile.camera, tile.buffer, tile.level, final_block,
                                  row_level_y, 4'd0);
    else
      part_address = word_address(tile.camera, tile.buffer, tile.level, first_word[8:4],
                                  row_level_y, first_word[3:0]);
    part_length = tile_part ? second_length : first_length;
  end

  assign tile_final_part = tile_part || !tile_split;
  assign part_ready = sequence_state == SEQUENCE_ROWS && !tile_failed && !macro_reset_active &&
                      (tile_part || !slot_used[allocate_pointer]);
  assign failed_row = sequence_state == SEQUENCE_ROWS && (tile_failed || macro_reset_active) &&
                      (tile_part || !slot_used[allocate_pointer]);

  // Issue arbiter, writes first
  logic        request_free;
  logic        data_free;
  logic        write_camera;
  logic        write_choice_valid;
  logic        write_priority;
  logic [255:0] data_register;
  logic [3:0]  data_beats;

  assign request_free = (!macro_request_valid || macro_request_ready) && !macro_reset_active;
  assign data_free    = data_beats == 0 || (data_beats == 4'd1 && macro_write_ready);

  always_comb begin
    write_choice_valid = write_pending[0] || write_pending[1];
    if (write_pending[0] && write_pending[1])
      write_camera = write_priority;
    else
      write_camera = write_pending[1];
  end

  assign write_taken[0] = request_free && data_free && write_choice_valid && !write_camera;
  assign write_taken[1] = request_free && data_free && write_choice_valid && write_camera;
  assign part_issue     = request_free && !(data_free && write_choice_valid) && part_ready;

  assign macro_write_valid = data_beats != 0;
  assign macro_write_data  = data_register[31:0];

  // Row slots
  logic [SLOTS-1:0] slot_done_first;
  logic [SLOTS-1:0] slot_done_second;
  logic [SLOTS-1:0] slot_failed;
  port_t       slot_port [SLOTS];
  logic [3:0]  slot_tag [SLOTS];
  logic [3:0]  slot_row [SLOTS];
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_window;
  logic [SLOTS-1:0] slot_first_position;
  logic [3:0]  slot_second_position [SLOTS];
  logic [4:0]  slot_first_length [SLOTS];
  logic [4:0]  slot_second_length [SLOTS];
  logic signed [5:0] slot_shift [SLOTS];
  logic [1:0]  slot_low [SLOTS];
  logic [4:0]  slot_high [SLOTS];

  logic        allocate_now;
  logic        free_now;
  slot_t       free_slot;
  slot_t       current_slot;

  assign allocate_now = (part_issue && !tile_part) || (failed_row && !tile_part);
  assign current_slot = tile_part ? allocate_pointer - 1'b1 : allocate_pointer;

  // Registered macro response
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      response_valid <= 1'b0;
    else
      response_valid <= macro_response_valid && !macro_reset_active;

  always_ff @(posedge clock) begin
    response_tag   <= macro_response_tag;
    response_kind  <= macro_response_kind;
    response_data  <= macro_response_data;
    response_last  <= macro_response_last;
    response_error <= macro_response_error;
  end

  assign write_issued[0] = response_valid && response_kind && response_tag[5] && !response_tag[1];
  assign write_issued[1] = response_valid && response_kind && response_tag[5] && response_tag[1];

  // Read data into the slot's even and odd word memories
  logic        read_response;
  slot_t       response_slot;
  logic        response_part;
  logic [3:0]  response_position;
  logic        response_high_valid;
  logic [4:0]  response_length;
  logic [2:0]  response_beat;
  logic        even_write;
  logic [6:0]  even_write_address;
  logic [15:0] even_write_data;
  logic        odd_write;
  logic [6:0]  odd_write_address;
  logic [15:0] odd_write_data;
  logic [2:0]  response_entry;

  assign read_response = response_valid && !response_kind && !response_tag[5] && !macro_reset_active;
  assign response_slot = response_tag[4:1];
  assign response_part = response_tag[0];

  // Entries of one request arrive together and in request order, so one count serves all slots.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      response_beat <= '0;
    else if (macro_reset_active || (read_response && response_last))
      response_beat <= '0;
    else if (read_response)
      response_beat <= response_beat + 3'd1;

  always_comb begin
    response_length   = response_part ? slot_second_length[response_slot]
                                      : slot_first_length[response_slot];
    response_position = (response_part ? slot_second_position[response_slot]
                                       : {3'd0, slot_first_position[response_slot]})
                        + {response_beat, 1'b0};
    response_high_valid = {1'b0, response_beat, 1'b1} < response_length;
    response_entry      = response_position[3:1];

    // An odd position puts the beat's low word in the odd memory and its high word in the next
    // even entry.
    if (!response_position[0]) begin
      even_write         = read_response;
      even_write_address = {response_slot, response_entry};
      even_write_data    = response_data[15:0];
      odd_write          = read_response && response_high_valid;
      odd_write_address  = {response_slot, response_entry};
      odd_write_data     = response_data[31:16];
    end else begin
      odd_write          = read_response;
      odd_write_address  = {response_slot, response_entry};
      odd_write_data     = response_data[15:0];
      even_write         = read_response && response_high_valid;
      even_write_address = {response_slot, response_entry + 3'd1};
      even_write_data    = response_data[31:16];
    end
  end

  // Row formatter
  typedef enum logic { FORMAT_IDLE, FORMAT_READ } format_state_e;
  format_state_e format_state;
  slot_t       format_slot;
  logic [2:0]  format_entry;
  logic [2:0]  format_entries;
  logic        format_start;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [15:0] even_read_data;
  logic [15:0] odd_read_data;

  assign format_start = format_state == FORMAT_IDLE && slot_used[head_pointer] &&
                        slot_done_first[head_pointer] && slot_done_second[head_pointer];
  assign read_enable  = format_state == FORMAT_READ;
  assign read_address = {format_slot, format_entry};
  assign free_now     = format_state == FORMAT_READ && format_entry == format_entries - 3'd1;
  assign free_slot    = format_slot;

  // The formatter reads a slot only once all its data have arrived and frees it after the last
  // read, so no response writes a word that the formatter reads.
  vio_sram_dp #(.WORDS(SLOTS * 8), .BITS(16), .OLD_DATA(0)) even_words (
    .clock         (clock),
    .write_enable  (even_write),
    .write_address (even_write_address),
    .write_data    (even_write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (even_read_data)
  );

  vio_sram_dp #(.WORDS(SLOTS * 8), .BITS(16), .OLD_DATA(0)) odd_words (
    .clock         (clock),
    .write_enable  (odd_write),
    .write_address (odd_write_address),
    .write_data    (odd_write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (odd_read_data)
  );

  // Row metadata of the slot in the formatter
  port_t       format_port;
  logic [3:0]  format_tag;
  logic [3:0]  format_row;
  logic        format_last;
  logic        format_failed;
  logic        format_window;
  logic [4:0]  format_shift;
  logic [1:0]  format_low;
  logic [4:0]  format_high;
  logic signed [6:0] format_low_edge;
  logic signed [6:0] format_high_edge;
  logic        data_valid;
  logic [2:0]  data_entry;
  logic        data_last;
  logic [7:0]  assembled [16];
  logic [7:0]  assembled_next [16];
  logic [4:0]  pixel_index [16];
  logic [7:0]  entry_bytes [4];

  always_comb begin
    entry_bytes[0] = even_read_data[7:0];
    entry_bytes[1] = even_read_data[15:8];
    entry_bytes[2] = odd_read_data[7:0];
    entry_bytes[3] = odd_read_data[15:8];
    for (int i = 0; i < 16; i++) begin
      // edges relative to the output pixel, so each test is against a constant
      if (7'(i) < format_low_edge)
        pixel_index[i] = 5'(format_low);
      else if (7'(i) > format_high_edge)
        pixel_index[i] = format_high;
      else
        pixel_index[i] = 5'(format_shift) + 5'(i);

      assembled_next[i] = assembled[i];
      if (data_valid && pixel_index[i][4:2] == data_entry)
        assembled_next[i] = entry_bytes[pixel_index[i][1:0]];
    end
  end

  always_ff @(posedge clock)
    for (int i = 0; i < 16; i++)
      assembled[i] <= assembled_next[i];

  // Delivered row, shared by every port
  logic [PORTS-1:0] row_valid;
  tile_row_t        row_out;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      row_valid <= '0;
      row_out   <= '0;
    end else begin
      row_valid <= '0;
      if (data_valid && data_last) begin
        row_valid[format_port] <= 1'b1;
        row_out.tag   <= format_tag;
        row_out.row   <= format_row;
        row_out.last  <= format_last;
        row_out.error <= format_failed;
        for (int i = 0; i < 16; i++)
          row_out.pixels[8*i +: 8] <= (format_failed || (format_window && i >= 10)) ? 8'd0
                                                                                    : assembled_next[i];
      end
    end

  assign tile_row_valid = row_valid[TILE_PORTS-1:0];
  always_comb
    for (int port = 0; port < TILE_PORTS; port++)
      tile_row[port] = row_out;

  // Sequencer, slots and formatter state
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      sequence_state   <= SEQUENCE_IDLE;
      priority_mask    <= '0;
      tile             <= '0;
      tile_port        <= '0;
      level_height     <= '0;
      tile_failed      <= 1'b0;
      tile_row_index   <= '0;
      tile_part        <= 1'b0;
      tile_split       <= 1'b0;
      first_word       <= '0;
      final_block      <= '0;
      first_length     <= '0;
      second_length    <= '0;
      second_position  <= '0;
      pixel_shift      <= '0;
      pixel_low        <= '0;
      pixel_high       <= '0;
      allocate_pointer <= '0;
      head_pointer     <= '0;
      slot_used        <= '0;
      slot_done_first  <= '0;
      slot_done_second <= '0;
      slot_failed      <= '0;
      macro_request_valid   <= 1'b0;
      macro_request_write   <= 1'b0;
      macro_request_address <= '0;
      macro_request_length  <= '0;
      macro_request_tag     <= '0;
      data_beats       <= '0;
      write_priority   <= 1'b0;
      format_state     <= FORMAT_IDLE;
      format_slot      <= '0;
      format_entry     <= '0;
      format_entries   <= '0;
      data_valid       <= 1'b0;
      data_entry       <= '0;
      data_last        <= 1'b0;
    end else begin
      // Tile accept and setup
      if (accept && grant_found) begin
        sequence_state <= SEQUENCE_SETUP;
        tile           <= request_in[grant_port];
        tile_port      <= grant_port;
        tile_failed    <= 1'b0;
        tile_row_index <= '0;
        tile_part      <= 1'b0;
        if (grant_port != port_t'(HOST_PORT))
          for (int port = 0; port < TILE_PORTS; port++)
            priority_mask[port] <= port > int'(grant_port);
      end

      if (sequence_state == SEQUENCE_SETUP) begin
        sequence_state  <= SEQUENCE_ROWS;
        level_height    <= setup_height;
        first_word      <= setup_first_word;
        final_block     <= setup_final_word[8:4];
        tile_split      <= setup_first_word[8:4] != setup_final_word[8:4];
        if (setup_first_word[8:4] != setup_final_word[8:4])
          first_length <= 5'd16 - {1'b0, setup_first_word[3:0]};
        else
          first_length <= 5'(setup_final_word - setup_first_word) + 5'd1;
        second_length   <= {1'b0, setup_final_word[3:0]} + 5'd1;
        second_position <= 4'({setup_final_word[8:4], 4'd0} - {setup_first_word[8:1], 1'b0});
        if (setup_shift < -13'sd16)
          pixel_shift <= -6'sd16;
        else if (setup_shift > 13'sd19)
          pixel_shift <= 6'sd19;
        else
          pixel_shift <= 6'(setup_shift);
        pixel_low  <= setup_first_pixel[1:0];
        pixel_high <= 5'(setup_final_pixel - setup_base_pixel);
      end

      // A reset fails the tile, and its remaining rows leave as errors without a fetch
      if (sequence_state == SEQUENCE_ROWS && macro_reset_active)
        tile_failed <= 1'b1;

      if (part_issue || failed_row) begin
        if (part_issue && !tile_final_part) begin
          tile_part <= 1'b1;
        end else begin
          tile_part <= 1'b0;
          tile_row_index <= tile_row_index + 4'd1;
          if (tile_row_index == (tile.window ? 4'd9 : 4'd15))
            sequence_state <= SEQUENCE_IDLE;
        end
      end

      if (allocate_now) begin
        allocate_pointer <= allocate_pointer + 1'b1;
        slot_used[allocate_pointer]        <= 1'b1;
        slot_done_first[allocate_pointer]  <= failed_row;
        slot_done_second[allocate_pointer] <= failed_row || !tile_split;
        slot_failed[allocate_pointer]      <= failed_row;
      end

      // Write and read requests
      if (macro_request_valid && macro_request_ready)
        macro_request_valid <= 1'b0;

      if (write_taken != 2'b00) begin
        macro_request_valid   <= 1'b1;
        macro_request_write   <= 1'b1;
        macro_request_address <= word_address(write_camera, write_buffer[write_camera],
                                              write_segment[write_camera].level,
                                              write_segment[write_camera].block_x,
                                              write_segment[write_camera].row, 4'd0);
        macro_request_length  <= 5'd16;
        macro_request_tag     <= {1'b1, 3'd0, write_camera, write_buffer[write_camera]};
        write_priority        <= !write_camera;
      end else if (part_issue) begin
        macro_request_valid   <= 1'b1;
        macro_request_write   <= 1'b0;
        macro_request_address <= part_address;
        macro_request_length  <= part_length;
        macro_request_tag     <= {1'b0, current_slot, tile_part};
      end

      if (write_taken != 2'b00)
        data_beats <= 4'd8;
      else if (macro_write_valid && macro_write_ready)
        data_beats <= data_beats - 4'd1;

      if (macro_reset_active) begin
        macro_request_valid <= 1'b0;
        data_beats          <= '0;
      end

      // Read data
      if (read_response && response_last) begin
        if (response_part)
          slot_done_second[response_slot] <= 1'b1;
        else
          slot_done_first[response_slot] <= 1'b1;
        if (response_error)
          slot_failed[response_slot] <= 1'b1;
      end

      // Every row still waiting for data ends with an error
      if (macro_reset_active)
        for (int slot = 0; slot < SLOTS; slot++)
          if (slot_used[slot] && !(slot_done_first[slot] && slot_done_second[slot])) begin
            slot_done_first[slot]  <= 1'b1;
            slot_done_second[slot] <= 1'b1;
            slot_failed[slot]      <= 1'b1;
          end

      // Formatter
      data_valid <= read_enable;
      data_entry <= format_entry;
      data_last  <= free_now;

      if (format_start) begin
        format_state   <= FORMAT_READ;
        format_slot    <= head_pointer;
        format_entry   <= '0;
        format_entries <= slot_failed[head_pointer] ? 3'd1 : slot_high[head_pointer][4:2] + 3'd1;
        head_pointer   <= head_pointer + 1'b1;
      end else if (format_state == FORMAT_READ) begin
        format_entry <= format_entry + 3'd1;
        if (free_now)
          format_state <= FORMAT_IDLE;
      end

      if (free_now)
        slot_used[free_slot] <= 1'b0;
    end

  // Slot metadata, written at allocation
  always_ff @(posedge clock)
    if (allocate_now) begin
      slot_port[allocate_pointer]            <= tile_port;
      slot_tag[allocate_pointer]             <= tile.tag;
      slot_row[allocate_pointer]             <= tile_row_index;
      slot_last[allocate_pointer]            <= tile_row_index == (tile.window ? 4'd9 : 4'd15);
      slot_window[allocate_pointer]          <= tile.window;
      slot_first_position[allocate_pointer]  <= first_word[0];
      slot_second_position[allocate_pointer] <= second_position;
      slot_first_length[allocate_pointer]    <= first_length;
      slot_second_length[allocate_pointer]   <= second_length;
      slot_shift[allocate_pointer]           <= pixel_shift;
      slot_low[allocate_pointer]             <= pixel_low;
      slot_high[allocate_pointer]            <= pixel_high;
    end

  always_ff @(posedge clock)
    if (format_start) begin
      format_port   <= slot_port[head_pointer];
      format_tag    <= slot_tag[head_pointer];
      format_row    <= slot_row[head_pointer];
      format_last   <= slot_last[head_pointer];
      format_failed <= slot_failed[head_pointer];
      format_window <= slot_window[head_pointer];
      format_shift  <= 5'(slot_shift[head_pointer]);
      format_low    <= slot_low[head_pointer];
      format_high   <= slot_high[head_pointer];
      format_low_edge  <= $signed({5'd0, slot_low[head_pointer]}) - 7'(slot_shift[head_pointer]);
      format_high_edge <= $signed({2'd0, slot_high[head_pointer]}) - 7'(slot_shift[head_pointer]);
    end

  always_ff @(posedge clock)
    if (write_taken != 2'b00)
      data_register <= write_segment[write_camera].pixels;
    else if (macro_write_valid && macro_write_ready)
      data_register <= {32'd0, data_register[255:32]};

  // Host read port and registers
  logic          host_busy;
  logic          host_done;
  logic          host_error;
  logic [31:0]   host_window;
  logic          host_row_write;
  logic [127:0]  host_read_data;
  logic [1:0]    host_word;
  logic          bus_access;
  logic          pixel_address;
  logic          pixel_read_held;
  logic [31:0]   register_data;
  logic          data_select;
  logic [15:0]   error_rows;
  logic [15:0]   controller_resets;
  logic          reset_seen;

  // A pixel access that names the row written in this cycle is held one cycle and then returns
  // the new row. Block RAM leaves that read undefined, and the wait keeps the row memory bare.
  assign pixel_address   = bus_address[11:8] == 4'h1 && bus_address[7:6] == 2'b00;
  assign host_row_write  = row_valid[HOST_PORT];
  assign pixel_read_held = bus_select && !bus_ready && pixel_address && host_row_write &&
                           row_out.row == bus_address[5:2];
  assign bus_access      = bus_select && !bus_ready && !pixel_read_held;

  always_comb begin
    host_request        = '0;
    host_request.x      = host_window[11:0];
    host_request.y      = host_window[22:12];
    host_request.level  = host_window[25:24];
    host_request.buffer = host_window[26];
    host_request.camera = host_window[27];
    host_request.window = 1'b0;
  end

  vio_sram_dp #(.WORDS(16), .BITS(128), .OLD_DATA(0)) host_rows (
    .clock         (clock),
    .write_enable  (host_row_write),
    .write_address (row_out.row),
    .write_data    (row_out.pixels),
    .read_enable   (bus_access && pixel_address),
    .read_address  (bus_address[5:2]),
    .read_data     (host_read_data)
  );

  always_comb begin
    register_data = '0;
    case (bus_address)
      12'h000: register_data = {6'd0, macro_reset_active, macro_ready_for_use, 4'd0,
                                flag_status[1], buffer_status[1], flag_status[0], buffer_status[0]};
      12'h001: register_data = host_window;
      12'h002: register_data = {29'd0, host_error, host_done, host_busy};
      12'h004: register_data = {overrun_count[0], dropped_count[0]};
      12'h005: register_data = {replaced_count[0], published_count[0]};
      12'h006: register_data = {overrun_count[1], dropped_count[1]};
      12'h007: register_data = {replaced_count[1], published_count[1]};
      12'h008: register_data = {controller_resets, error_rows};
      default: ;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      bus_ready          <= 1'b0;
      data_select        <= 1'b0;
      host_word          <= '0;
      host_window        <= '0;
      host_request_valid <= 1'b0;
      host_busy          <= 1'b0;
      host_done          <= 1'b0;
      host_error         <= 1'b0;
      error_rows         <= '0;
      controller_resets  <= '0;
      reset_seen         <= 1'b0;
    end else begin
      bus_ready   <= bus_access;
      data_select <= pixel_address;
      host_word   <= bus_address[1:0];

      if (bus_access && bus_write && bus_address == 12'h001 && !host_busy) begin
        host_window        <= bus_write_data;
        host_request_valid <= 1'b1;
        host_busy          <= 1'b1;
        host_done          <= 1'b0;
        host_error         <= 1'b0;
      end

      if (host_request_ready)
        host_request_valid <= 1'b0;

      if (host_row_write) begin
        if (row_out.error)
          host_error <= 1'b1;
        if (row_out.last) begin
          host_busy <= 1'b0;
          host_done <= 1'b1;
        end
      end

      if (row_valid != '0 && row_out.error)
        error_rows <= error_rows + 16'd1;

      reset_seen <= macro_reset_active;
      if (macro_reset_active && !reset_seen)
        controller_resets <= controller_resets + 16'd1;
    end

  // Host pixels come from the row memory, read in the cycle of the access
  logic [31:0] register_read;

  always_ff @(posedge clock)
    if (bus_access)
      register_read <= register_data;

  assign bus_read_data = data_select ? host_read_data[32*host_word +: 32] : register_read;

endmodule
