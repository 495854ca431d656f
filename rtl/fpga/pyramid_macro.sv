// Pyramid macro on the prototype, backed by the SDRAM.
// Requests and their write beats are merged into one entry stream and cross to the sdram domain
// in one asynchronous FIFO, so the controller sees every write's beats right behind its request.
// Responses come back in a second FIFO. The controller's initialized flag, synchronized into the
// core domain, gates both directions so that nothing moves while the controller is in reset or
// initializing.
module pyramid_macro (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        memory_reset_n,

  input  logic        macro_request_valid,
  output logic        macro_request_ready,
  input  logic        macro_request_write,
  input  logic [23:0] macro_request_address,
  input  logic [4:0]  macro_request_length,
  input  logic [5:0]  macro_request_tag,

  input  logic        macro_write_valid,
  output logic        macro_write_ready,
  input  logic [31:0] macro_write_data,

  output logic        macro_response_valid,
  output logic [5:0]  macro_response_tag,
  output logic        macro_response_kind,
  output logic [31:0] macro_response_data,
  output logic        macro_response_last,
  output logic        macro_response_error,

  output logic        macro_reset_active,
  output logic        macro_ready_for_use,

  input  logic        sdram_clock,
  input  logic        sdram_shift_clock,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // Resets of the sdram domain
  logic controller_reset_n;
  logic power_reset_n;

  vio_reset_sync controller_reset_sync (
    .clock       (sdram_clock),
    .reset_in_n  (memory_reset_n & reset_n),
    .reset_out_n (controller_reset_n)
  );

  vio_reset_sync power_reset_sync (
    .clock       (sdram_clock),
    .reset_in_n  (reset_n),
    .reset_out_n (power_reset_n)
  );

  // Controller state seen from the core
  logic initialized;
  logic running;

  vio_sync_cell #(.BITS(1)) initialized_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (initialized),
    .q       (running)
  );

  assign macro_reset_active  = !running;
  assign macro_ready_for_use = running;

  // Entry stream, a request followed by its beats
  logic        entry_valid;
  logic        entry_ready;
  logic [35:0] entry_data;
  logic [3:0]  beats_left;
  logic        request_fire;
  logic        beat_fire;
  logic [9:0]  request_end;
  logic        request_legal;

  assign request_end   = {1'b0, macro_request_address[8:0]} + {5'd0, macro_request_length};
  assign request_legal = macro_request_length != 0 && macro_request_length <= 5'd16
                         && request_end <= 10'd512;

  assign macro_request_ready = running && entry_ready && beats_left == 0;
  assign macro_write_ready   = running && entry_ready && beats_left != 0;
  assign request_fire        = macro_request_valid && macro_request_ready;
  assign beat_fire           = macro_write_valid && macro_write_ready;

  assign entry_valid = running && (beats_left == 0 ? macro_request_valid : macro_write_valid);
  assign entry_data  = beats_left == 0
                       ? {macro_request_write, macro_request_address, macro_request_length,
                          macro_request_tag}
                       : {4'd0, macro_write_data};

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      beats_left <= '0;
    else if (!running)
      beats_left <= '0;
    else if (request_fire && macro_request_write && request_legal)
      beats_left <= 4'((macro_request_length + 5'd1) >> 1);
    else if (beat_fire)
      beats_left <= beats_left - 1'b1;

  logic        command_valid;
  logic        command_ready;
  logic [35:0] command_data;

  vio_async_fifo #(
    .BITS       (36),
    .DEPTH_LOG2 (5)
  ) command_fifo (
    .write_clock   (clock),
    .write_reset_n (reset_n),
    .write_valid   (entry_valid),
    .write_ready   (entry_ready),
    .write_data    (entry_data),
    .read_clock    (sdram_clock),
    .read_reset_n  (controller_reset_n),
    .read_valid    (command_valid),
    .read_ready    (command_ready),
    .read_data     (command_data)
  );

  // Controller and pins
  logic        response_valid;
  logic        response_ready;
  logic [40:0] response_data;
  logic [3:0]  phy_command;
  logic [1:0]  phy_bank;
  logic [12:0] phy_address;
  logic [1:0]  phy_mask;
  logic [15:0] phy_write_data;
  logic        phy_drive;
  logic [15:0] phy_read_data;

  sdram_controller controller (
    .clock          (sdram_clock),
    .reset_n        (controller_reset_n),
    .power_reset_n  (power_reset_n),
    .entry_valid    (command_valid),
    .entry_ready    (command_ready),
    .entry_data     (command_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .initialized    (initialized),
    .phy_command    (phy_command),
    .phy_bank       (phy_bank),
    .phy_address    (phy_address),
    .phy_mask       (phy_mask),
    .phy_write_data (phy_write_data),
    .phy_drive      (phy_drive),
    .phy_read_data  (phy_read_data)
  );

  sdram_phy phy (
    .clock       (sdram_clock),
    .shift_clock (sdram_shift_clock),
    .command     (phy_command),
    .bank        (phy_bank),
    .address     (phy_address),
    .mask        (phy_mask),
    .write_data  (phy_write_data),
    .drive       (phy_drive),
    .read_data   (phy_read_data),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // Responses
  logic        returned_valid;
  logic [40:0] returned_data;
  logic        response_held;
  logic [40:0] response_entry;

  vio_async_fifo #(
    .BITS       (41),
    .DEPTH_LOG2 (4)
  ) response_fifo (
    .write_clock   (sdram_clock),
    .write_reset_n (controller_reset_n),
    .write_valid   (response_valid),
    .write_ready   (response_ready),
    .write_data    (response_data),
    .read_clock    (clock),
    .read_reset_n  (reset_n),
    .read_valid    (returned_valid),
    .read_ready    (1'b1),
    .read_data     (returned_data)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      response_held  <= 1'b0;
      response_entry <= '0;
    end else begin
      response_held  <= returned_valid && running;
      response_entry <= returned_data;
    end

  assign macro_response_valid = response_held && running;
  assign macro_response_tag   = response_entry[40:35];
  assign macro_response_kind  = response_entry[34];
  assign macro_response_last  = response_entry[33];
  assign macro_response_error = response_entry[32];
  assign macro_response_data  = response_entry[31:0];

endmodule
