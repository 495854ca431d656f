`timescale 1ns / 1fs

// Four-state run of vio_top: no unknown value on any pin after reset

`define CHECK_KNOWN(pin) \
  if ($isunknown(pin)) unknown_pin(`"pin`", $sformatf("%b", pin));

module four_state_bench;

  // Run plan, in ns
  localparam real REFERENCE_HALF = 20.0;
  localparam real USB_HALF       = 1000.0 / 60.0 / 2.0;
  localparam real PIXEL_HALF     = 1000.0 / 27.0 / 2.0;
  localparam real POWER_TIME     = 1.0;
  localparam real LOCK_TIME      = 2000.0;
  localparam real RELEASE_TIME   = 5000.0;
  localparam real CHECK_END      = RELEASE_TIME + 30000.0;

  // Checks start once every domain's reset synchronizer has seen two edges, the slowest
  // being a pixel clock's 74 ns.
  localparam real CHECK_START    = RELEASE_TIME + 200.0;

  // Pins are checked this long after each clock edge, once the netlist has settled and
  // before the FT232H model answers the edge.
  localparam real SETTLE = 0.01;

  // The FT232H changes its outputs this long after CLKOUT
  localparam real BRIDGE_DELAY = 1.0;

  // Board side
  reg         reference_clock = 1'b0;
  reg         reset_button_n;
  reg         usb_clock       = 1'b0;
  reg         camera0_pixel_clock = 1'b0;
  reg         camera1_pixel_clock = 1'b0;

  wire        camera0_exposure;
  wire        camera0_standby;
  wire        camera0_reset_bar;
  wire        camera1_exposure;
  wire        camera1_standby;
  wire        camera1_reset_bar;
  wire        sdram_clock;
  wire        sdram_clock_enable;
  wire        sdram_chip_select_n;
  wire        sdram_row_strobe_n;
  wire        sdram_column_strobe_n;
  wire        sdram_write_enable_n;
  wire [1:0]  sdram_bank;
  wire [12:0] sdram_address;
  wire [1:0]  sdram_mask;
  wire        usb_read_n;
  wire        usb_write_n;
  wire        usb_output_enable_n;
  wire        usb_send_immediate_n;
  wire        imu_serial_clock;
  wire        imu_serial_out;
  wire        imu_chip_select_n;
  wire [3:0]  led;

  // No SDRAM part sits on DQ, so a released bus floats and every bit the FPGA does not
  // drive reads as Z. The DQ input registers then hold unknowns, which must never reach
  // a control output.
  wire [15:0] sdram_data;

  // I2C lines have board pull-ups and no slave answers
  tri1        camera0_serial_clock;
  tri1        camera0_serial_data;
  tri1        camera1_serial_clock;
  tri1        camera1_serial_data;

  // FT232H side of the bridge
  wire [7:0]  usb_data;
  reg         bridge_drive = 1'b0;
  reg  [7:0]  bridge_data  = 8'h00;
  reg         usb_receive_full_n   = 1'b1;
  reg         usb_transmit_empty_n = 1'b0;

  assign usb_data = bridge_drive ? bridge_data : 8'hzz;

  vio_top dut (
    .reference_clock       (reference_clock),
    .reset_button_n        (reset_button_n),
    .camera0_data          (10'd0),
    .camera0_pixel_clock   (camera0_pixel_clock),
    .camera0_line_valid    (1'b0),
    .camera0_frame_valid   (1'b0),
    .camera0_exposure      (camera0_exposure),
    .camera0_standby       (camera0_standby),
    .camera0_reset_bar     (camera0_reset_bar),
    .camera0_serial_clock  (camera0_serial_clock),
    .camera0_serial_data   (camera0_serial_data),
    .camera1_data          (10'd0),
    .camera1_pixel_clock   (camera1_pixel_clock),
    .camera1_line_valid    (1'b0),
    .camera1_frame_valid   (1'b0),
    .camera1_exposure      (camera1_exposure),
    .camera1_standby       (camera1_standby),
    .camera1_reset_bar     (camera1_reset_bar),
    .camera1_serial_clock  (camera1_serial_clock),
    .camera1_serial_data   (camera1_serial_data),
    .sdram_clock           (sdram_clock),
    .sdram_clock_enable    (sdram_clock_enable),
    .sdram_chip_select_n   (sdram_chip_select_n),
    .sdram_row_strobe_n    (sdram_row_strobe_n),
    .sdram_column_strobe_n (sdram_column_strobe_n),
    .sdram_write_enable_n  (sdram_write_enable_n),
    .sdram_bank            (sdram_bank),
    .sdram_address         (sdram_address),
    .sdram_mask            (sdram_mask),
    .sdram_data            (sdram_data),
    .usb_clock             (usb_clock),
    .usb_data              (usb_data),
    .usb_receive_full_n    (usb_receive_full_n),
    .usb_transmit_empty_n  (usb_transmit_empty_n),
    .usb_read_n            (usb_read_n),
    .usb_write_n           (usb_write_n),
    .usb_output_enable_n   (usb_output_enable_n),
    .usb_send_immediate_n  (usb_send_immediate_n),
    .imu_serial_clock      (imu_serial_clock),
    .imu_serial_out        (imu_serial_out),
    .imu_serial_in         (1'b0),
    .imu_chip_select_n     (imu_chip_select_n),
    .imu_interrupt         (1'b0),
    .led                   (led)
  );

  // Results
  integer failures      = 0;
  integer unknown_count = 0;
  integer edges_checked = 0;
  integer sdram_writes  = 0;
  integer bridge_writes = 0;
  real    last_unknown_time = -1.0;
  string  last_unknown_name = "";
  reg     checking = 1'b0;

  // Unknown values by pin
  localparam integer PIN_LIMIT = 64;

  string  unknown_names [0:PIN_LIMIT-1];
  integer unknown_edges [0:PIN_LIMIT-1];
  real    unknown_first [0:PIN_LIMIT-1];
  real    unknown_last  [0:PIN_LIMIT-1];
  integer unknown_pins = 0;

  task fail(input string message);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL %0.3f us: %s", $realtime / 1000.0, message);
    end
  endtask

  task unknown_pin(input string name, input string value);
    integer index;
    begin
      if (checking) begin
        unknown_count = unknown_count + 1;
        fail($sformatf("%s is %s", name, value));
        index = 0;
        while (index < unknown_pins && unknown_names[index] != name)
          index = index + 1;
        if (index == unknown_pins && index < PIN_LIMIT) begin
          unknown_names[index] = name;
          unknown_edges[index] = 0;
          unknown_first[index] = $realtime;
          unknown_pins = unknown_pins + 1;
        end
        if (index < PIN_LIMIT) begin
          unknown_edges[index] = unknown_edges[index] + 1;
          unknown_last[index]  = $realtime;
        end
      end else begin
        last_unknown_time = $realtime;
        last_unknown_name = name;
      end
    end
  endtask

  // Board clocks
  always #(REFERENCE_HALF) reference_clock = ~reference_clock;

  initial begin
    #(USB_HALF * 0.37);
    forever #(USB_HALF) usb_clock = ~usb_clock;
  end

  initial begin
    #(PIXEL_HALF * 0.21);
    forever #(PIXEL_HALF) camera0_pixel_clock = ~camera0_pixel_clock;
  end

  initial begin
    #(PIXEL_HALF * 0.64);
    forever #(PIXEL_HALF) camera1_pixel_clock = ~camera1_pixel_clock;
  end

  // PLL
  //
  // As in the Verilator harness, the PLL model's outputs are driven from its own
  // settings. They start on the first reference edge after lock, each at its phase in
  // eighths of a VCO cycle.
  real vco_period;
  real core_half;
  real sdram_half;
  real shift_half;

  function real phase_delay(input integer eighths, input integer divide);
    integer steps;
    begin
      steps = ((eighths % (8 * divide)) + 8 * divide) % (8 * divide);
      phase_delay = steps * vco_period / 8.0;
    end
  endfunction

  initial begin
    vco_period = 2.0 * REFERENCE_HALF * dut.\pll.pll .VCO_DIVIDER / dut.\pll.pll .VCO_MULTIPLIER;
    core_half  = dut.\pll.pll .CLKOP_DIV * vco_period / 2.0;
    sdram_half = dut.\pll.pll .CLKOS_DIV * vco_period / 2.0;
    shift_half = dut.\pll.pll .CLKOS2_DIV * vco_period / 2.0;
    if (core_half != 10.0 || sdram_half != 5.0 || shift_half != sdram_half)
      fail($sformatf("PLL settings give half periods of %0.3f, %0.3f and %0.3f ns", core_half,
                     sdram_half, shift_half));
    #(POWER_TIME) dut.\pll.pll .locked = 1'b0;
    #(LOCK_TIME - POWER_TIME);
    @(posedge reference_clock);
    dut.\pll.pll .locked = 1'b1;
  end

  initial begin
    wait (dut.\pll.pll .locked === 1'b1);
    #(phase_delay(dut.\pll.pll .PHASE_OP, dut.\pll.pll .CLKOP_DIV));
    forever begin
      dut.\pll.pll .output_op = 1'b1;
      #(core_half) dut.\pll.pll .output_op = 1'b0;
      #(core_half);
    end
  end

  initial begin
    wait (dut.\pll.pll .locked === 1'b1);
    #(phase_delay(dut.\pll.pll .PHASE_OS, dut.\pll.pll .CLKOS_DIV));
    forever begin
      dut.\pll.pll .output_os = 1'b1;
      #(sdram_half) dut.\pll.pll .output_os = 1'b0;
      #(sdram_half);
    end
  end

  initial begin
    wait (dut.\pll.pll .locked === 1'b1);
    #(phase_delay(dut.\pll.pll .PHASE_OS2, dut.\pll.pll .CLKOS2_DIV));
    forever begin
      dut.\pll.pll .output_os2 = 1'b1;
      #(shift_half) dut.\pll.pll .output_os2 = 1'b0;
      #(shift_half);
    end
  end

  // Reset button, held from power-up
  initial begin
    #(POWER_TIME) reset_button_n = 1'b0;
    #(RELEASE_TIME - POWER_TIME) reset_button_n = 1'b1;
  end

  // Pin checks
  //
  // Every output pin must be 0 or 1. A bidirectional pad may float only where the design
  // releases it, and an unknown output enable or a driven unknown shows as X on the pad.
  task check_pins;
    begin
      if (checking)
        edges_checked = edges_checked + 1;

      `CHECK_KNOWN(camera0_exposure)
      `CHECK_KNOWN(camera0_standby)
      `CHECK_KNOWN(camera0_reset_bar)
      `CHECK_KNOWN(camera1_exposure)
      `CHECK_KNOWN(camera1_standby)
      `CHECK_KNOWN(camera1_reset_bar)

      `CHECK_KNOWN(sdram_clock)
      `CHECK_KNOWN(sdram_clock_enable)
      `CHECK_KNOWN(sdram_chip_select_n)
      `CHECK_KNOWN(sdram_row_strobe_n)
      `CHECK_KNOWN(sdram_column_strobe_n)
      `CHECK_KNOWN(sdram_write_enable_n)
      `CHECK_KNOWN(sdram_bank)
      `CHECK_KNOWN(sdram_address)
      `CHECK_KNOWN(sdram_mask)

      `CHECK_KNOWN(usb_read_n)
      `CHECK_KNOWN(usb_write_n)
      `CHECK_KNOWN(usb_output_enable_n)
      `CHECK_KNOWN(usb_send_immediate_n)

      `CHECK_KNOWN(imu_serial_clock)
      `CHECK_KNOWN(imu_serial_out)
      `CHECK_KNOWN(imu_chip_select_n)
      `CHECK_KNOWN(led)

      // Released bits float (Z), so only X is an error on these pads
      for (int bit_index = 0; bit_index < 16; bit_index++)
        if (sdram_data[bit_index] === 1'bx)
          unknown_pin($sformatf("sdram_data[%0d]", bit_index), "x");
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (usb_data[bit_index] === 1'bx)
          unknown_pin($sformatf("usb_data[%0d]", bit_index), "x");
      `CHECK_KNOWN(camera0_serial_clock)
      `CHECK_KNOWN(camera0_serial_data)
      `CHECK_KNOWN(camera1_serial_clock)
      `CHECK_KNOWN(camera1_serial_data)
    end
  endtask

  initial begin
    #(CHECK_START) checking = 1'b1;
    #(CHECK_END - CHECK_START) checking = 1'b0;
  end

  always @(reference_clock) #(SETTLE) check_pins;
  always @(dut.\pll.pll .output_op) #(SETTLE) check_pins;
  always @(dut.\pll.pll .output_os) #(SETTLE) check_pins;
  always @(dut.\pll.pll .output_os2) #(SETTLE) check_pins;
  always @(usb_clock) #(SETTLE) check_pins;
  always @(camera0_pixel_clock) #(SETTLE) check_pins;
  always @(camera1_pixel_clock) #(SETTLE) check_pins;

  // A WRITE command must come with its data on DQ
  always @(posedge dut.\pll.pll .output_os)
    if (checking && {sdram_chip_select_n, sdram_row_strobe_n, sdram_column_strobe_n,
                     sdram_write_enable_n} === 4'b0100) begin
      sdram_writes = sdram_writes + 1;
      if ($isunknown(sdram_data))
        fail($sformatf("SDRAM WRITE with DQ %b", sdram_data));
    end

  // FT232H
  //
  // The host's bytes wait in a queue and RXF# stays low while any is left. D is driven
  // while OE# is low, a byte is taken at an edge with RD#, OE# and RXF# low, and TXE#
  // stays low, as in an idle FT232H whose host drains every byte at once.
  byte unsigned to_device [$];
  byte unsigned from_device [$];

  always @(usb_output_enable_n)
    #(BRIDGE_DELAY) bridge_drive = usb_output_enable_n === 1'b0;

  always @(posedge usb_clock) begin
    if (usb_write_n === 1'b0 && usb_transmit_empty_n === 1'b0) begin
      bridge_writes = bridge_writes + 1;
      if ($isunknown(usb_data))
        fail($sformatf("bridge WR# low with D %b", usb_data));
      else
        from_device.push_back(usb_data);
    end
    if (usb_read_n === 1'b0 && usb_output_enable_n === 1'b0 && usb_receive_full_n === 1'b0)
      to_device.delete(0);
    if (usb_read_n === 1'b0 && usb_output_enable_n !== 1'b0)
      fail("bridge RD# low with OE# high");
    #(BRIDGE_DELAY);
    usb_receive_full_n = to_device.size() == 0;
    bridge_data        = to_device.size() != 0 ? to_device[0] : 8'hff;
  end

  // Host packets
  task send_frame(input byte unsigned content [$]);
    byte unsigned block [$];
    begin
      foreach (content[index]) begin
        if (content[index] == 8'h00) begin
          to_device.push_back(block.size() + 1);
          foreach (block[position])
            to_device.push_back(block[position]);
          block.delete();
        end else begin
          block.push_back(content[index]);
        end
      end
      to_device.push_back(block.size() + 1);
      foreach (block[position])
        to_device.push_back(block[position]);
      to_device.push_back(8'h00);
    end
  endtask

  task write_register(input [15:0] address, input [31:0] value);
    send_frame('{8'h01, address[7:0], address[15:8], 8'h00,
                 value[7:0], value[15:8], value[23:16], value[31:24]});
  endtask

  task read_register(input [15:0] address);
    send_frame('{8'h02, address[7:0], address[15:8], 8'h00});
  endtask

  // Device records, COBS frames of nine content bytes
  reg [71:0] records [0:15];
  integer    record_count = 0;

  task decode_stream;
    byte unsigned frame [$];
    byte unsigned content [$];
    byte unsigned value;
    integer code;
    integer position;
    reg [71:0] record;
    begin
      while (from_device.size() != 0) begin
        value = from_device.pop_front();
        if (value != 8'h00) begin
          frame.push_back(value);
        end else if (frame.size() != 0) begin
          content.delete();
          position = 0;
          while (position < frame.size()) begin
            code = frame[position];
            position = position + 1;
            for (int index = 1; index < code; index++) begin
              content.push_back(frame[position]);
              position = position + 1;
            end
            if (code != 255 && position < frame.size())
              content.push_back(8'h00);
          end
          if (content.size() == 9 && record_count < 16) begin
            for (int index = 0; index < 9; index++)
              record[8 * index +: 8] = content[index];
            records[record_count] = record;
            record_count = record_count + 1;
          end else begin
            fail($sformatf("device frame of %0d bytes decodes to %0d", frame.size(), content.size()));
          end
          frame.delete();
        end
      end
    end
  endtask

  // Register read answers in order of the reads
  task expect_read(input integer index, input [15:0] address, input [31:0] value);
    begin
      if (index >= record_count)
        fail($sformatf("no answer to the read of 0x%04x", address));
      else if (records[index][2:0] !== 3'd6 || records[index][19:4] !== address
               || records[index][51:20] !== value)
        fail($sformatf("read of 0x%04x answered by record %h, expected data 0x%08x", address,
                       records[index], value));
      else
        $display("PASS register 0x%04x reads 0x%08x", address, value);
    end
  endtask

  // Traffic
  //
  // The session starts with a zero byte, as the host's first frame must. The LED
  // register leaves automatic mode with the value 5, a trigger pulses EXPOSURE on both
  // cameras, and IDENTITY and LED are read back.
  real exposure_rise [0:1];
  real exposure_fall [0:1];

  initial begin
    exposure_rise[0] = -1.0;
    exposure_rise[1] = -1.0;
    exposure_fall[0] = -1.0;
    exposure_fall[1] = -1.0;
  end

  always @(posedge camera0_exposure) if (checking) exposure_rise[0] = $realtime;
  always @(posedge camera1_exposure) if (checking) exposure_rise[1] = $realtime;
  always @(negedge camera0_exposure) if (checking) exposure_fall[0] = $realtime;
  always @(negedge camera1_exposure) if (checking) exposure_fall[1] = $realtime;

  initial begin
    #(CHECK_START);
    to_device.push_back(8'h00);
    write_register(16'h000E, 32'h0000_0005);
    write_register(16'h0007, 32'h0000_0001);
    read_register(16'h0000);
    read_register(16'h000E);

    #(CHECK_END - CHECK_START);
    decode_stream();

    // Results
    if (to_device.size() != 0)
      fail($sformatf("%0d host bytes never read by the bridge", to_device.size()));
    expect_read(0, 16'h0000, 32'h5356_494F);
    expect_read(1, 16'h000E, 32'h0000_0005);
    if (record_count != 2)
      fail($sformatf("%0d records received, 2 expected", record_count));
    if (led !== 4'b0101)
      fail($sformatf("LED pins %b after LED was written with 5", led));
    else
      $display("PASS LED pins 0101 after LED was written with 5");
    if (exposure_rise[0] < 0.0 || exposure_rise[0] != exposure_rise[1] || exposure_fall[0] < 0.0
        || exposure_fall[0] != exposure_fall[1])
      fail($sformatf("EXPOSURE rose at %0.3f and %0.3f ns, fell at %0.3f and %0.3f ns",
                     exposure_rise[0], exposure_rise[1], exposure_fall[0], exposure_fall[1]));
    else
      $display("PASS EXPOSURE pulse of %0.3f us on both cameras", (exposure_fall[0] - exposure_rise[0]) / 1000.0);

    if (unknown_count == 0)
      $display("PASS no unknown pin value at %0d clock edges from %0.1f to %0.1f us", edges_checked,
               CHECK_START / 1000.0, CHECK_END / 1000.0);
    for (int index = 0; index < unknown_pins; index++)
      $display("FAIL %s unknown at %0d clock edges from %0.3f to %0.3f us", unknown_names[index],
               unknown_edges[index], unknown_first[index] / 1000.0, unknown_last[index] / 1000.0);
    if (last_unknown_name == "")
      $display("no pin unknown from power-up to %0.1f us", CHECK_START / 1000.0);
    else
      $display("before the checks, %s last unknown at %0.3f us", last_unknown_name,
               last_unknown_time / 1000.0);
    $display("%0d clock edges checked, %0d bridge bytes written, %0d SDRAM writes", edges_checked,
             bridge_writes, sdram_writes);

    if (failures == 0) begin
      $display("four-state: passed");
      $finish;
    end else begin
      $display("four-state: failed, %0d failures", failures);
      $fatal(1);
    end
  end

endmodule
