// Per-feature projection through the homography G of the feature's camera
//
// One position at a time runs through a fixed program of 39 products on one signed 18x18
// multiplier and one accumulator. It forms Z, X and Y, normalizes Z, refines the seeded
// reciprocal by one third-order Newton-Raphson step and forms both quotients with the centre
// added, answering 51 cycles after the position is taken. Each camera's terms sit as 18-bit words
// in a small register file, loaded one word per cycle after the camera's frame job.
module imu_projection
  import vio_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,

  // terms of one camera, stable from load_start until load_done
  input  logic               load_start,
  input  logic               load_camera,
  input  logic signed [17:0] g00, g01, g10, g11, g22,
  input  logic signed [33:0] g02, g12,
  input  logic signed [26:0] g20, g21,
  input  logic [13:0]        centre_x,
  input  logic [13:0]        centre_y,
  output logic               load_done,

  output logic               issue_ready,
  input  logic               issue_valid,
  input  logic               issue_camera,
  input  logic               issue_missing,
  input  logic signed [19:0] issue_x,
  input  logic signed [19:0] issue_y,

  output logic               out_valid,
  output logic               out_camera,
  output logic               out_missing,
  output logic signed [19:0] out_x,
  output logic signed [19:0] out_y
);

  localparam int ACCUMULATOR = 48;

  // register-file words of one camera
  typedef enum logic [3:0] {
    TERM_G00,
    TERM_G01,
    TERM_G02_LOW,
    TERM_G02_HIGH,
    TERM_G10,
    TERM_G11,
    TERM_G12_LOW,
    TERM_G12_HIGH,
    TERM_G20_LOW,
    TERM_G20_HIGH,
    TERM_G21_LOW,
    TERM_G21_HIGH,
    TERM_G22,
    TERM_CENTRE_X,
    TERM_CENTRE_Y
  } term_e;

  // term load, one word per cycle
  logic       loading;
  logic       load_target;
  term_e      load_word;
  logic [17:0] load_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      loading     <= 1'b0;
      load_target <= 1'b0;
      load_word   <= TERM_G00;
      load_done   <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (load_start) begin
        loading     <= 1'b1;
        load_target <= load_camera;
        load_word   <= TERM_G00;
      end else if (loading) begin
        load_word <= term_e'(load_word + 4'd1);
        if (load_word == TERM_CENTRE_Y) begin
          loading   <= 1'b0;
          load_done <= 1'b1;
        end
      end
    end
  end

  // Wide terms are split into a 17-bit unsigned low word and a signed high word
  always_comb begin
    case (load_word)
      TERM_G00:       load_data = g00;
      TERM_G01:       load_data = g01;
      TERM_G02_LOW:   load_data = {1'b0, g02[16:0]};
      TERM_G02_HIGH:  load_data = 18'(g02 >>> 17);
      TERM_G10:       load_data = g10;
      TERM_G11:       load_data = g11;
      TERM_G12_LOW:   load_data = {1'b0, g12[16:0]};
      TERM_G12_HIGH:  load_data = 18'(g12 >>> 17);
      TERM_G20_LOW:   load_data = {1'b0, g20[16:0]};
      TERM_G20_HIGH:  load_data = 18'(g20 >>> 17);
      TERM_G21_LOW:   load_data = {1'b0, g21[16:0]};
      TERM_G21_HIGH:  load_data = 18'(g21 >>> 17);
      TERM_G22:       load_data = g22;
      TERM_CENTRE_X:  load_data = {4'd0, centre_x};
      default:        load_data = {4'd0, centre_y};
    endcase
  end

  // program
  typedef enum logic [2:0] {
    A_TERM,
    A_MANTISSA,
    A_SEED,
    A_FIELD,
    A_NUMERATOR_LOW,
    A_NUMERATOR_HIGH
  } operand_a_e;

  typedef enum logic [2:0] {
    B_LOW,
    B_HIGH,
    B_SEED,
    B_FIELD,
    B_RECIPROCAL,
    B_CONSTANT
  } operand_b_e;

  typedef enum logic [2:0] {
    CONSTANT_ONE,
    CONSTANT_TWO,
    CONSTANT_SIXTEEN,
    CONSTANT_128,
    CONSTANT_MINUS_128,
    CONSTANT_CENTRE
  } constant_e;

  typedef enum logic [2:0] {
    START_ZERO,
    START_NUMERATOR,
    START_ERROR,
    START_RECIPROCAL,
    START_QUOTIENT
  } start_e;

  typedef struct packed {
    logic       issue;
    term_e      term;
    operand_a_e a;
    operand_b_e b;
    logic       second;      // v for u, Y' for X'
    logic       high_field;  // accumulator bits 41:24, else 28:11
    constant_e  constant;
    logic [1:0] shift;       // product shifted by 17 * shift
    logic       clear;
    start_e     start;
  } step_t;

  localparam int STEP_U          = 0;
  localparam int STEP_V          = 1;
  localparam int STEP_DENOMINATOR = 13;
  localparam int STEP_NUMERATOR_X = 19;
  localparam int STEP_NUMERATOR_Y = 25;
  localparam int STEP_RECIPROCAL  = 37;
  localparam int STEP_QUOTIENT_X  = 44;
  localparam int STEP_QUOTIENT_Y  = 49;

  function automatic step_t program_step(input logic [5:0] index);
    step_t s;
    s = '{issue: 1'b1, term: TERM_G00, a: A_TERM, b: B_LOW, second: 1'b0, high_field: 1'b0,
          constant: CONSTANT_ONE, shift: 2'd0, clear: 1'b0, start: START_ZERO};
    case (index)
      // centre read for u and v
      6'd0: begin s.issue = 1'b0; s.term = TERM_CENTRE_X; end
      6'd1: begin s.issue = 1'b0; s.term = TERM_CENTRE_Y; end

      // Z = G20 u + G21 v + G22 2^24
      6'd2:  begin s.term = TERM_G20_LOW;  s.clear = 1'b1; end
      6'd3:  begin s.term = TERM_G20_LOW;  s.b = B_HIGH; s.shift = 2'd1; end
      6'd4:  begin s.term = TERM_G20_HIGH; s.shift = 2'd1; end
      6'd5:  begin s.term = TERM_G20_HIGH; s.b = B_HIGH; s.shift = 2'd2; end
      6'd6:  begin s.term = TERM_G21_LOW;  s.second = 1'b1; end
      6'd7:  begin s.term = TERM_G21_LOW;  s.second = 1'b1; s.b = B_HIGH; s.shift = 2'd1; end
      6'd8:  begin s.term = TERM_G21_HIGH; s.second = 1'b1; s.shift = 2'd1; end
      6'd9:  begin s.term = TERM_G21_HIGH; s.second = 1'b1; s.b = B_HIGH; s.shift = 2'd2; end
      6'd10: begin s.term = TERM_G22; s.b = B_CONSTANT; s.constant = CONSTANT_128; s.shift = 2'd1; end

      // X + 2^15 = G00 u + G01 v + 16 G02 + 2^15, then Y the same way
      6'd11, 6'd17: begin
        s.term = index == 6'd11 ? TERM_G00 : TERM_G10; s.clear = 1'b1; s.start = START_NUMERATOR;
      end
      6'd12, 6'd18: begin s.term = index == 6'd12 ? TERM_G00 : TERM_G10; s.b = B_HIGH; s.shift = 2'd1; end
      6'd13, 6'd19: begin s.term = index == 6'd13 ? TERM_G01 : TERM_G11; s.second = 1'b1; end
      6'd14, 6'd20: begin
        s.term = index == 6'd14 ? TERM_G01 : TERM_G11; s.second = 1'b1; s.b = B_HIGH; s.shift = 2'd1;
      end
      6'd15, 6'd21: begin
        s.term = index == 6'd15 ? TERM_G02_LOW : TERM_G12_LOW; s.b = B_CONSTANT;
        s.constant = CONSTANT_SIXTEEN;
      end
      6'd16, 6'd22: begin
        s.term = index == 6'd16 ? TERM_G02_HIGH : TERM_G12_HIGH; s.b = B_CONSTANT;
        s.constant = CONSTANT_SIXTEEN; s.shift = 2'd1;
      end

      // m s - 2^35 + 2047 = m' s' + 2^17 m' + 2^17 s' - 2^34 + 2047, whose bits 28:11 are -e
      6'd23: begin s.a = A_MANTISSA; s.b = B_SEED; s.clear = 1'b1; s.start = START_ERROR; end
      6'd24: begin s.a = A_MANTISSA; s.b = B_CONSTANT; s.shift = 2'd1; end
      6'd25: begin s.a = A_SEED; s.b = B_CONSTANT; s.shift = 2'd1; end

      // e^2 + 2^24 e, whose bits 41:24 are e + e2
      6'd28: begin s.a = A_FIELD; s.b = B_FIELD; s.clear = 1'b1; end
      6'd29: begin s.a = A_FIELD; s.b = B_CONSTANT; s.constant = CONSTANT_MINUS_128; s.shift = 2'd1; end

      // 2^24 s + s (e + e2) + 2^23, whose bits 42:24 are q
      6'd32: begin
        s.a = A_SEED; s.b = B_FIELD; s.high_field = 1'b1; s.clear = 1'b1; s.start = START_RECIPROCAL;
      end
      6'd33: begin s.a = A_FIELD; s.high_field = 1'b1; s.b = B_CONSTANT; s.shift = 2'd1; end
      6'd34: begin s.a = A_SEED; s.b = B_CONSTANT; s.constant = CONSTANT_128; s.shift = 2'd1; end

      // X' q + 2^(n - 24) + 16 CENTRE_X 2^(n - 23), with q = 2^18 + (q - 2^18), then Y'
      6'd37, 6'd42: begin
        s.a = A_NUMERATOR_LOW; s.second = index == 6'd42; s.high_field = 1'b1;
        s.b = index == 6'd37 ? B_FIELD : B_RECIPROCAL; s.clear = 1'b1; s.start = START_QUOTIENT;
      end
      6'd38, 6'd43: begin
        s.a = A_NUMERATOR_HIGH; s.second = index == 6'd43; s.b = B_RECIPROCAL; s.shift = 2'd1;
      end
      6'd39, 6'd44: begin
        s.a = A_NUMERATOR_LOW; s.second = index == 6'd44; s.b = B_CONSTANT; s.constant = CONSTANT_TWO;
        s.shift = 2'd1;
      end
      6'd40, 6'd45: begin
        s.a = A_NUMERATOR_HIGH; s.second = index == 6'd45; s.b = B_CONSTANT;
        s.constant = CONSTANT_TWO; s.shift = 2'd2;
      end
      6'd41, 6'd46: begin
        s.term = index == 6'd41 ? TERM_CENTRE_X : TERM_CENTRE_Y; s.b = B_CONSTANT;
        s.constant = CONSTANT_CENTRE; s.shift = 2'd1;
      end

      default: s.issue = 1'b0;
    endcase
    return s;
  endfunction

  // sequence
  logic               busy;
  logic [5:0]         step;
  logic               camera;
  logic               missing;
  logic signed [19:0] position_x;
  logic signed [19:0] position_y;
  step_t              now;

  assign issue_ready = !busy;
  assign now         = program_step(step);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      step      <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (issue_valid && !busy) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step == 6'(STEP_QUOTIENT_Y)) begin
          busy      <= 1'b0;
          out_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock)
    if (issue_valid && !busy) begin
      camera     <= issue_camera;
      position_x <= issue_x;
      position_y <= issue_y;
    end

  // terms of both cameras
  logic [17:0] term;

  vio_regfile #(
    .WORDS(32),
    .BITS (18)
  ) terms (
    .clock         (clock),
    .write_enable  (loading),
    .write_address ({load_target, load_word}),
    .write_data    (load_data),
    .read_address_a({camera, now.term}),
    .read_data_a   (term),
    .read_address_b(5'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data_b   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // centred position
  logic signed [20:0] u;
  logic signed [20:0] v;
  logic signed [20:0] centred;

  assign centred = 21'(step[0] ? position_y : position_x) - 21'({term[13:0], 4'b0000});

  always_ff @(posedge clock) begin
    if (busy && step == 6'(STEP_U))
      u <= centred;
    if (busy && step == 6'(STEP_V))
      v <= centred;
  end

  // normalized Z, its seed, X', Y' and q - 2^18
  logic signed [ACCUMULATOR-1:0] accumulator;
  logic [2:0]         length;       // n - 39
  logic [16:0]        mantissa;     // m below its leading one
  logic [16:0]        seed;         // s - 2^17
  logic signed [22:0] numerator_x;
  logic signed [22:0] numerator_y;
  logic signed [17:0] reciprocal;   // q - 2^18
  logic               z_small;
  logic [2:0]         length_now;

  // seed table, (2^35 / midpoint of the interval) rounded
  function automatic logic [17:0] seed_entry(input int index);
    longint midpoint;
    midpoint = (longint'(1) << 17) + (longint'(index) << 11) + (longint'(1) << 10);
    return 18'(((longint'(1) << 36) / midpoint + 1) >> 1);
  endfunction

  logic [17:0] seed_table [64];

  always_comb
    for (int index = 0; index < 64; index++)
      seed_table[index] = seed_entry(index);

  assign seed = seed_table[mantissa[16:11]][16:0];

  // Z is below 2^46, so its leading one is at bit 38 to 45 when Z is at least 2^38
  assign z_small = accumulator[47] || accumulator[46:38] == 9'd0;

  always_comb begin
    length_now = 3'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (accumulator[38 + bit_index])
        length_now = 3'(bit_index);
  end

  always_ff @(posedge clock) begin
    if (issue_valid && !busy)
      missing <= issue_missing;
    if (busy && step == 6'(STEP_DENOMINATOR)) begin
      length   <= length_now;
      mantissa <= 17'(accumulator >> (21 + int'(length_now)));
      if (z_small)
        missing <= 1'b1;
    end
    if (busy && step == 6'(STEP_NUMERATOR_X))
      numerator_x <= accumulator[38:16];
    if (busy && step == 6'(STEP_NUMERATOR_Y))
      numerator_y <= accumulator[38:16];
    if (busy && step == 6'(STEP_RECIPROCAL))
      reciprocal <= accumulator[41:24];
  end

  // operands
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [17:0] field;
  logic signed [20:0] centred_operand;
  logic signed [22:0] numerator;
  logic signed [17:0] constant;

  assign field           = now.high_field ? accumulator[41:24] : accumulator[28:11];
  assign centred_operand = now.second ? v : u;
  assign numerator       = now.second ? numerator_y : numerator_x;

  always_comb begin
    case (now.constant)
      CONSTANT_ONE:       constant = 18'sd1;
      CONSTANT_TWO:       constant = 18'sd2;
      CONSTANT_SIXTEEN:   constant = 18'sd16;
      CONSTANT_128:       constant = 18'sd128;
      CONSTANT_MINUS_128: constant = -18'sd128;
      default:            constant = 18'sd8 <<< length;
    endcase

    case (now.a)
      A_TERM:           operand_a = term;
      A_MANTISSA:       operand_a = {1'b0, mantissa};
      A_SEED:           operand_a = {1'b0, seed};
      A_FIELD:          operand_a = field;
      A_NUMERATOR_LOW:  operand_a = {1'b0, numerator[16:0]};
      default:          operand_a = 18'(numerator >>> 17);
    endcase

    case (now.b)
      B_LOW:        operand_b = {1'b0, centred_operand[16:0]};
      B_HIGH:       operand_b = 18'(centred_operand >>> 17);
      B_SEED:       operand_b = {1'b0, seed};
      B_FIELD:      operand_b = field;
      B_RECIPROCAL: operand_b = reciprocal;
      default:      operand_b = constant;
    endcase
  end

  logic signed [35:0] product;

  imu_multiplier multiplier (
    .clock  (clock),
    .a      (operand_a),
    .b      (operand_b),
    .product(product)
  );

  // accumulator, two cycles behind the issue
  typedef struct packed {
    logic       valid;
    logic [1:0] shift;
    logic       clear;
    start_e     start;
  } accumulate_t;

  accumulate_t issued [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued[0] <= '0;
      issued[1] <= '0;
    end else begin
      issued[0] <= '{valid: busy && now.issue, shift: now.shift, clear: now.clear, start: now.start};
      issued[1] <= issued[0];
    end
  end

  logic signed [ACCUMULATOR-1:0] start_value;
  logic signed [ACCUMULATOR-1:0] addend;

  always_comb begin
    case (issued[1].start)
      START_NUMERATOR:  start_value = ACCUMULATOR'(64'sd1 <<< 15);
      START_ERROR:      start_value = ACCUMULATOR'(64'sd2047 - (64'sd1 <<< 34));
      START_RECIPROCAL: start_value = ACCUMULATOR'((64'sd1 <<< 41) + (64'sd1 <<< 23));
      START_QUOTIENT:   start_value = ACCUMULATOR'(64'sd1 <<< (15 + int'(length)));
      default:          start_value = '0;
    endcase

    case (issued[1].shift)
      2'd0:    addend = ACCUMULATOR'(product);
      2'd1:    addend = ACCUMULATOR'(product) <<< 17;
      default: addend = ACCUMULATOR'(product) <<< 34;
    endcase
  end

  always_ff @(posedge clock)
    if (issued[1].valid)
      accumulator <= (issued[1].clear ? start_value : accumulator) + addend;

  // P = accumulator >> (n - 23), clamped to the 20-bit prediction format
  logic signed [31:0] quotient;
  logic signed [19:0] clamped;

  assign quotient = 32'(accumulator >>> (16 + int'(length)));

  always_comb begin
    if (quotient[31:19] == '0 || quotient[31:19] == '1)
      clamped = quotient[19:0];
    else
      clamped = quotient[31] ? 20'sh80000 : 20'sh7ffff;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_camera  <= 1'b0;
      out_missing <= 1'b0;
      out_x       <= '0;
      out_y       <= '0;
    end else if (busy) begin
      if (step == 6'(STEP_QUOTIENT_X))
        out_x <= clamped;
      if (step == 6'(STEP_QUOTIENT_Y)) begin
        out_camera  <= camera;
        out_missing <= missing;
        out_y       <= clamped;
        if (missing) begin
          out_x <= '0;
          out_y <= '0;
        end
      end
    end
  end

endmodule
