// DP16KD for the netlist simulation, in the forms synth_ecp5 instantiates
//
// The installed simulation library has the cell as a black box only. Both ports share one
// width of 9, 18 or 36 bits. At 36 bits port A writes {DIB, DIA} with byte enables on
// ADA[3:0] and port B reads {DOB, DOA}. At 18 bits ADx[1:0] are the byte enables. Output
// registers, chip-select decoding and mixed widths are not modelled and stop the
// simulation at its start.

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter INIT_DATA           = "STATIC"
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
              DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
              ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
              DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
              DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
              ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
              DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam integer WIDTH = DATA_WIDTH_A;

  // Bytes per word and the lowest address bit of a word
  localparam integer BYTES       = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;
  localparam integer ADDRESS_LSB = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : 3;

  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                           DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                           DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
                           ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
                           ADB2, ADB1, ADB0};

  wire clock_a  = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b  = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // 2048 bytes of 9 bits, all zero at configuration like every INITVAL here
  reg [8:0]  memory [0:2047];
  reg [17:0] output_a;
  reg [17:0] output_b;
  reg [35:0] output_wide;

  integer index;

  initial begin
    for (index = 0; index < 2048; index = index + 1)
      memory[index] = 9'd0;
    output_a    = 18'd0;
    output_b    = 18'd0;
    output_wide = 36'd0;
  end

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || (WIDTH != 9 && WIDTH != 18 && WIDTH != 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000"
        || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: output registers and chip-select decoding are not modelled");
    if (WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_B == "WRITETHROUGH")
      $fatal(1, "DP16KD %m: write-through is not modelled");
    if (|{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03,
          INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A,
          INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F, INITVAL_10, INITVAL_11,
          INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17, INITVAL_18,
          INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
          INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26,
          INITVAL_27, INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D,
          INITVAL_2E, INITVAL_2F, INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34,
          INITVAL_35, INITVAL_36, INITVAL_37, INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B,
          INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F})
      $fatal(1, "DP16KD %m: initial contents are not modelled");
  end

  // Words at the two addresses and their byte enables
  wire [35:0] word_a;
  wire [35:0] word_b;
  wire [3:0]  enables_a;
  wire [3:0]  enables_b;

  for (genvar position = 0; position < 4; position++) begin : byte_lane
    if (position < BYTES) begin : used
      assign word_a[9 * position +: 9] = memory[address_a[13:ADDRESS_LSB] * BYTES + position];
      assign word_b[9 * position +: 9] = memory[address_b[13:ADDRESS_LSB] * BYTES + position];
    end else begin : unused
      assign word_a[9 * position +: 9] = 9'd0;
      assign word_b[9 * position +: 9] = 9'd0;
    end
  end

  assign enables_a = WIDTH == 36 ? address_a[3:0] : WIDTH == 18 ? {2'b00, address_a[1:0]} : 4'b0001;
  assign enables_b = WIDTH == 18 ? {2'b00, address_b[1:0]} : 4'b0001;

  wire [35:0] write_data_a = WIDTH == 36 ? {data_b, data_a} : {18'd0, data_a};
  wire [35:0] write_data_b = {18'd0, data_b};

  // Port A, the write port at 36 bits
  //
  // Memory writes are nonblocking, so a read on the other port at the same edge gets the
  // old word whichever port is evaluated first.
  always @(posedge clock_a or posedge RSTA)
    if (RSTA && RESETMODE == "ASYNC") begin
      output_a <= 18'd0;
    end else if (CEA && select_a) begin
      if (WEA)
        for (index = 0; index < BYTES; index = index + 1)
          if (enables_a[index])
            memory[address_a[13:ADDRESS_LSB] * BYTES + index] <= write_data_a[9 * index +: 9];
      if (RSTA)
        output_a <= 18'd0;
      else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        output_a <= word_a[17:0];
    end

  // Port B, the read port at 36 bits
  always @(posedge clock_b or posedge RSTB)
    if (RSTB && RESETMODE == "ASYNC") begin
      output_b    <= 18'd0;
      output_wide <= 36'd0;
    end else if (CEB && select_b) begin
      if (WEB && WIDTH != 36)
        for (index = 0; index < BYTES; index = index + 1)
          if (enables_b[index])
            memory[address_b[13:ADDRESS_LSB] * BYTES + index] <= write_data_b[9 * index +: 9];
      if (RSTB) begin
        output_b    <= 18'd0;
        output_wide <= 36'd0;
      end else if (WIDTH == 36) begin
        output_wide <= word_b;
      end else if (!WEB || WRITEMODE_B == "READBEFOREWRITE") begin
        output_b <= word_b[17:0];
      end
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = WIDTH == 36 ? output_wide[17:0] : output_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = WIDTH == 36 ? output_wide[35:18] : output_b;

endmodule
