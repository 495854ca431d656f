// Command registers of the template builders (window 0x4)
module builder_registers (
  input  logic                   clock,
  input  logic                   reset_n,

  // Register bus
  input  logic                   bus_select,
  input  logic                   bus_write,
  input  logic [11:0]            bus_address,
  input  logic [31:0]            bus_write_data,
  output logic                   bus_ready,
  output logic [31:0]            bus_read_data,

  // Commands, one per camera
  output logic [1:0]             command_valid,
  input  logic [1:0]             command_ready,
  output logic [1:0][7:0]        command_slot,
  output logic [1:0][19:0]       command_x,
  output logic [1:0][19:0]       command_y,
  output logic [1:0][15:0]       command_frame,
  input  logic [1:0]             builder_busy
);

  localparam logic [11:0] ADDRESS_SLOT   = 12'h000;
  localparam logic [11:0] ADDRESS_X      = 12'h001;
  localparam logic [11:0] ADDRESS_Y      = 12'h002;
  localparam logic [11:0] ADDRESS_FRAME  = 12'h003;
  localparam logic [11:0] ADDRESS_GO     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h005;

  logic [7:0]  staged_slot;
  logic [19:0] staged_x;
  logic [19:0] staged_y;
  logic [15:0] staged_frame;
  logic [1:0]  refused;

  logic write_strobe;
  logic go;
  logic go_camera;

  // No access completes while the registers are in reset
  logic running;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) running <= 1'b0;
    else          running <= 1'b1;
  end

  assign write_strobe = bus_select && bus_write && running;
  assign go           = write_strobe && bus_address == ADDRESS_GO;
  assign go_camera    = bus_write_data[0];

  // Staging and status
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_slot  <= '0;
      staged_x     <= '0;
      staged_y     <= '0;
      staged_frame <= '0;
      refused      <= '0;
    end else begin
      if (write_strobe) begin
        case (bus_address)
          ADDRESS_SLOT:   staged_slot  <= bus_write_data[7:0];
          ADDRESS_X:      staged_x     <= bus_write_data[19:0];
          ADDRESS_Y:      staged_y     <= bus_write_data[19:0];
          ADDRESS_FRAME:  staged_frame <= bus_write_data[15:0];
          ADDRESS_STATUS: refused      <= refused & ~bus_write_data[5:4];
          default: ;
        endcase
      end

      // One command waits per camera. A GO that finds it still waiting is dropped and flagged.
      if (go && command_valid[go_camera] && !(command_ready[go_camera])) begin
        refused[go_camera] <= 1'b1;
      end
    end
  end

  // Pending commands
  for (genvar camera = 0; camera < 2; camera++) begin : pending
    logic accept;

    assign accept = go && go_camera == 1'(camera)
                    && (!command_valid[camera] || command_ready[camera]);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        command_valid[camera] <= 1'b0;
      end else if (accept) begin
        command_valid[camera] <= 1'b1;
      end else if (command_ready[camera]) begin
        command_valid[camera] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (accept) begin
        command_slot[camera]  <= staged_slot;
        command_x[camera]     <= staged_x;
        command_y[camera]     <= staged_y;
        command_frame[camera] <= staged_frame;
      end
    end
  end

  // Read data
  assign bus_ready = bus_select && running;

  always_comb begin
    bus_read_data = '0;
    case (bus_address)
      ADDRESS_SLOT:   bus_read_data[7:0]  = staged_slot;
      ADDRESS_X:      bus_read_data[19:0] = staged_x;
      ADDRESS_Y:      bus_read_data[19:0] = staged_y;
      ADDRESS_FRAME:  bus_read_data[15:0] = staged_frame;
      ADDRESS_STATUS: bus_read_data[5:0]  = {refused, command_valid, builder_busy | command_valid};
      default: ;
    endcase
  end

  logic unused_write_bits;
  assign unused_write_bits = ^bus_write_data[31:20];

endmodule
