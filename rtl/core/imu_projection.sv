// Per-feature projection through the homography G of the feature's camera
//
// A position enters on an even cycle and its prediction leaves 22 cycles later. The pipeline forms
// X, Y and Z, normalizes Z, takes its reciprocal from a seed and one third-order Newton-Raphson
// step, and forms the two quotients on eight signed 18x18 multipliers. Two positions in flight are
// always an even number of stages apart, so a multiplier shared by two stages an odd number apart
// is never asked twice in one cycle.
module imu_projection
  import vio_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,

  output logic               issue_slot,      // a position may enter in this cycle
  input  logic               issue_valid,
  input  logic               issue_camera,
  input  logic               issue_missing,
  input  logic signed [19:0] issue_x,
  input  logic signed [19:0] issue_y,

  // per-camera terms, stable while the camera's positions are in flight
  input  logic signed [17:0] g00 [2], g01 [2], g10 [2], g11 [2], g22 [2],
  input  logic signed [33:0] g02 [2], g12 [2],
  input  logic signed [26:0] g20 [2], g21 [2],
  input  logic [13:0]        centre_x [2],
  input  logic [13:0]        centre_y [2],

  output logic               out_valid,
  output logic               out_camera,
  output logic               out_missing,
  output logic signed [19:0] out_x,
  output logic signed [19:0] out_y
);

  localparam int STAGES = 22;

  // seed table, (2^35 / midpoint of the interval) rounded
  function automatic logic [17:0] seed(input int index);
    longint midpoint;
    midpoint = (longint'(1) << 17) + (longint'(index) << 11) + (longint'(1) << 10);
    return 18'(((longint'(1) << 36) / midpoint + 1) >> 1);
  endfunction

  logic [17:0] seed_table [64];

  always_comb
    for (int index = 0; index < 64; index++)
      seed_table[index] = seed(index);

  // g times a 3-bit unsigned value, in adders
  function automatic logic signed [29:0] times_small(input logic signed [26:0] g,
                                                     input logic [2:0] factor);
    logic signed [29:0] wide;
    wide = 30'(g);
    return (factor[0] ? wide : 30'sd0) + (factor[1] ? wide <<< 1 : 30'sd0) +
           (factor[2] ? wide <<< 2 : 30'sd0);
  endfunction

  // stage valid, camera and missing flags
  logic       valid_at [STAGES];
  logic       camera_at [STAGES];
  logic       missing_at [STAGES];
  logic       phase;

  assign issue_slot = !phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++)
        valid_at[stage] <= 1'b0;
    end else begin
      phase       <= !phase;
      valid_at[0] <= issue_valid && issue_slot;
      for (int stage = 1; stage < STAGES; stage++)
        valid_at[stage] <= valid_at[stage - 1];
    end
  end

  logic z_small;

  always_ff @(posedge clock) begin
    camera_at[0]  <= issue_camera;
    missing_at[0] <= issue_missing;
    for (int stage = 1; stage < STAGES; stage++) begin
      camera_at[stage]  <= camera_at[stage - 1];
      missing_at[stage] <= missing_at[stage - 1];
    end
    if (valid_at[6] && z_small)
      missing_at[7] <= 1'b1;
  end

  // 0: position
  logic signed [19:0] x0;
  logic signed [19:0] y0;

  always_ff @(posedge clock) begin
    x0 <= issue_x;
    y0 <= issue_y;
  end

  // 1: centred position
  logic signed [20:0] u;
  logic signed [20:0] v;
  logic               c1;

  assign c1 = camera_at[1];

  always_ff @(posedge clock) begin
    u <= 21'(x0) - 21'({centre_x[camera_at[0]], 4'b0000});
    v <= 21'(y0) - 21'({centre_y[camera_at[0]], 4'b0000});
  end

  // 2: upper parts for the multipliers, low three bits in adders
  logic signed [17:0] u_high;
  logic signed [17:0] v_high;
  logic [2:0]         u_low;
  logic [2:0]         v_low;
  logic signed [22:0] low_x;
  logic signed [22:0] low_y;
  logic signed [30:0] low_z;
  logic               c2;

  assign c2 = camera_at[2];

  always_ff @(posedge clock) begin
    u_high <= 18'(u >>> 3);
    v_high <= 18'(v >>> 3);
    u_low  <= u[2:0];
    v_low  <= v[2:0];
    low_x  <= 23'(times_small(27'(g00[c1]), u[2:0])) + 23'(times_small(27'(g01[c1]), v[2:0]));
    low_y  <= 23'(times_small(27'(g10[c1]), u[2:0])) + 23'(times_small(27'(g11[c1]), v[2:0]));
  end

  // multipliers 0 to 3, the X and Y products at stage 1 and the Z products at stage 2
  logic signed [17:0] xyz_a [4];
  logic signed [17:0] xyz_b [4];
  logic signed [35:0] xyz_product [4];
  logic signed [17:0] u_high_now;
  logic signed [17:0] v_high_now;

  assign u_high_now = 18'(u >>> 3);
  assign v_high_now = 18'(v >>> 3);

  always_comb begin
    if (valid_at[1]) begin
      xyz_a[0] = g00[c1];
      xyz_a[1] = g01[c1];
      xyz_a[2] = g10[c1];
      xyz_a[3] = g11[c1];
      xyz_b[0] = u_high_now;
      xyz_b[1] = v_high_now;
      xyz_b[2] = u_high_now;
      xyz_b[3] = v_high_now;
    end else begin
      xyz_a[0] = {1'b0, g20[c2][16:0]};
      xyz_a[1] = 18'($signed(g20[c2][26:17]));
      xyz_a[2] = {1'b0, g21[c2][16:0]};
      xyz_a[3] = 18'($signed(g21[c2][26:17]));
      xyz_b[0] = u_high;
      xyz_b[1] = u_high;
      xyz_b[2] = v_high;
      xyz_b[3] = v_high;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : xyz_lanes
    imu_multiplier multiplier (
      .clock  (clock),
      .a      (xyz_a[lane]),
      .b      (xyz_b[lane]),
      .product(xyz_product[lane])
    );
  end

  // 3: X and Y products, Z low part with G22
  logic signed [37:0] sum_x;
  logic signed [37:0] sum_y;
  logic signed [38:0] low_x_g02;
  logic signed [38:0] low_y_g12;
  logic signed [46:0] low_z_full;
  logic signed [22:0] low_x_3;
  logic signed [22:0] low_y_3;
  logic               c3;

  assign c3 = camera_at[3];

  always_ff @(posedge clock) begin
    low_z   <= 31'(times_small(g20[c2], u_low)) + 31'(times_small(g21[c2], v_low));
    low_x_3 <= low_x;
    low_y_3 <= low_y;
  end

  always_ff @(posedge clock) begin
    sum_x      <= 38'(xyz_product[0]) + 38'(xyz_product[1]);
    sum_y      <= 38'(xyz_product[2]) + 38'(xyz_product[3]);
    low_x_g02  <= 39'(low_x_3) + (39'(g02[c3]) <<< 4);
    low_y_g12  <= 39'(low_y_3) + (39'(g12[c3]) <<< 4);
    low_z_full <= 47'(low_z) + (47'(g22[c3]) <<< 24);
  end

  // 4: X, Y and the Z products
  logic signed [38:0] numerator_x;
  logic signed [38:0] numerator_y;
  logic signed [45:0] z_u;
  logic signed [45:0] z_v;
  logic signed [46:0] low_z_5;

  always_ff @(posedge clock) begin
    numerator_x <= (39'(sum_x) <<< 3) + low_x_g02;
    numerator_y <= (39'(sum_y) <<< 3) + low_y_g12;
    z_u         <= (46'(xyz_product[1]) <<< 17) + 46'(xyz_product[0]);
    z_v         <= (46'(xyz_product[3]) <<< 17) + 46'(xyz_product[2]);
    low_z_5     <= low_z_full;
  end

  // 5: Z and the rounded numerators
  logic signed [46:0] denominator;
  logic signed [22:0] rounded_x [6:18];
  logic signed [22:0] rounded_y [6:19];

  always_ff @(posedge clock) begin
    denominator  <= ((47'(z_u) + 47'(z_v)) <<< 3) + low_z_5;
    rounded_x[6] <= 23'((numerator_x + 39'sd32768) >>> 16);
    rounded_y[6] <= 23'((numerator_y + 39'sd32768) >>> 16);
    for (int stage = 7; stage <= 18; stage++)
      rounded_x[stage] <= rounded_x[stage - 1];
    for (int stage = 7; stage <= 19; stage++)
      rounded_y[stage] <= rounded_y[stage - 1];
  end

  // 6: normalize Z, whose leading one is at bit 38 to 45 when it is at least 2^38
  logic [2:0]  position;
  logic [16:0] mantissa_now;   // below the leading one

  assign z_small = denominator[46] || denominator[45:38] == 8'd0;

  always_comb begin
    position = 3'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (denominator[38 + bit_index])
        position = 3'(bit_index);
    mantissa_now = 17'(denominator >> (21 + int'(position)));
  end

  // 7: seed and m times s, as (2^17 + m') (2^17 + s')
  logic [16:0] mantissa;
  logic [2:0]  length_at [7:20];
  logic [17:0] seed_at [7:15];
  logic [17:0] mantissa_seed_sum;
  logic [17:0] multiplier_4_a;
  logic [17:0] multiplier_4_b;
  logic signed [35:0] mantissa_seed_product;

  always_ff @(posedge clock) begin
    mantissa     <= mantissa_now;
    length_at[7] <= position;
    for (int stage = 8; stage <= 20; stage++)
      length_at[stage] <= length_at[stage - 1];
  end

  assign seed_at[7]     = seed_table[mantissa[16:11]];
  assign multiplier_4_a = {1'b0, mantissa[16:0]};
  assign multiplier_4_b = {1'b0, seed_at[7][16:0]};

  imu_multiplier mantissa_seed (
    .clock  (clock),
    .a      (multiplier_4_a),
    .b      (multiplier_4_b),
    .product(mantissa_seed_product)
  );

  always_ff @(posedge clock) begin
    mantissa_seed_sum <= 18'(mantissa[16:0]) + 18'(seed_at[7][16:0]);
    for (int stage = 8; stage <= 15; stage++)
      seed_at[stage] <= seed_at[stage - 1];
  end

  logic [17:0] mantissa_seed_sum_9;

  always_ff @(posedge clock)
    mantissa_seed_sum_9 <= mantissa_seed_sum;

  // 9: relative error e = (2^35 - m s) >> 11
  logic signed [17:0] error_value [10:12];
  logic signed [36:0] error_full;

  assign error_full = (37'sd1 <<< 34) - (37'({1'b0, mantissa_seed_sum_9}) <<< 17) -
                      37'(mantissa_seed_product);

  always_ff @(posedge clock) begin
    error_value[10] <= 18'(error_full >>> 11);
    error_value[11] <= error_value[10];
    error_value[12] <= error_value[11];
  end

  // multiplier 5, e times e at stage 10 and s' times (e + e^2) at stage 13
  logic signed [17:0] newton_a;
  logic signed [17:0] newton_b;
  logic signed [35:0] newton_product;
  logic signed [17:0] step_value [13:15];

  always_comb begin
    if (valid_at[10]) begin
      newton_a = error_value[10];
      newton_b = error_value[10];
    end else begin
      newton_a = {1'b0, seed_at[13][16:0]};
      newton_b = step_value[13];
    end
  end

  imu_multiplier newton (
    .clock  (clock),
    .a      (newton_a),
    .b      (newton_b),
    .product(newton_product)
  );

  // 12: e + e^2 >> 24
  always_ff @(posedge clock) begin
    step_value[13] <= error_value[12] + 18'(newton_product[35:24]);
    step_value[14] <= step_value[13];
    step_value[15] <= step_value[14];
  end

  // 15: q = s + ((s (e + e2) + 2^23) >> 24), from 2^17 + 1 to 2^18
  logic [18:0]        reciprocal;
  logic signed [36:0] seed_step;

  assign seed_step = (37'(step_value[15]) <<< 17) + 37'(newton_product);

  always_ff @(posedge clock)
    reciprocal <= 19'(seed_at[15]) + 19'((seed_step + 37'sd8388608) >>> 24);

  // multipliers 6 and 7, X' q at stage 16 and Y' q at stage 17, with q = 2^17 + q'
  logic [17:0]        excess;
  logic [17:0]        excess_17;
  logic               top_x [17:18];
  logic               top_y [18:19];
  logic signed [17:0] quotient_a [2];
  logic signed [17:0] quotient_b;
  logic signed [35:0] quotient_product [2];

  assign excess = 18'(reciprocal - 19'd131072);

  always_ff @(posedge clock) begin
    excess_17   <= excess;
    top_x[17]   <= excess[17];
    top_x[18]   <= top_x[17];
    top_y[18]   <= excess_17[17];
    top_y[19]   <= top_y[18];
  end

  always_comb begin
    if (valid_at[16]) begin
      quotient_a[0] = {1'b0, rounded_x[16][16:0]};
      quotient_a[1] = 18'($signed(rounded_x[16][22:17]));
      quotient_b    = {1'b0, excess[16:0]};
    end else begin
      quotient_a[0] = {1'b0, rounded_y[17][16:0]};
      quotient_a[1] = 18'($signed(rounded_y[17][22:17]));
      quotient_b    = {1'b0, excess_17[16:0]};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : quotient_lanes
    imu_multiplier multiplier (
      .clock  (clock),
      .a      (quotient_a[lane]),
      .b      (quotient_b),
      .product(quotient_product[lane])
    );
  end

  // 18: X' q, 19: Y' q
  logic signed [41:0] scaled_x;
  logic signed [41:0] scaled_y;

  function automatic logic signed [41:0] quotient(input logic top, input logic signed [22:0] value,
                                                  input logic signed [35:0] low,
                                                  input logic signed [35:0] high);
    if (top)
      return 42'(value) <<< 18;
    else
      return ((42'(value) + 42'(high)) <<< 17) + 42'(low);
  endfunction

  always_ff @(posedge clock) begin
    scaled_x <= quotient(top_x[18], rounded_x[18], quotient_product[0], quotient_product[1]);
    scaled_y <= quotient(top_y[19], rounded_y[19], quotient_product[0], quotient_product[1]);
  end

  // 19 and 20: P = (X' q + 2^(n - 24)) >> (n - 23), n - 23 = 16 + length
  function automatic logic signed [25:0] offset(input logic signed [41:0] value,
                                                input logic [2:0] length);
    logic signed [42:0] rounded;
    rounded = 43'(value) + (43'sd1 <<< (15 + int'(length)));
    return 26'(rounded >>> (16 + int'(length)));
  endfunction

  logic signed [25:0] offset_x;
  logic signed [25:0] offset_y;

  always_ff @(posedge clock) begin
    offset_x <= offset(scaled_x, length_at[19]);
    offset_y <= offset(scaled_y, length_at[20]);
  end

  // 20 to 22: add the centre, clamp, output
  function automatic logic signed [19:0] clamp(input logic [13:0] centre,
                                               input logic signed [25:0] value);
    logic signed [26:0] sum;
    sum = 27'({centre, 4'b0000}) + 27'(value);
    if (sum < -27'sd524288)
      return 20'sh80000;
    else if (sum > 27'sd524287)
      return 20'sh7ffff;
    else
      return sum[19:0];
  endfunction

  logic signed [19:0] position_x_21;

  always_ff @(posedge clock)
    position_x_21 <= clamp(centre_x[camera_at[20]], offset_x);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid   <= 1'b0;
      out_camera  <= 1'b0;
      out_missing <= 1'b0;
      out_x       <= '0;
      out_y       <= '0;
    end else begin
      out_valid   <= valid_at[21];
      out_camera  <= camera_at[21];
      out_missing <= missing_at[21];
      out_x       <= missing_at[21] ? 20'sd0 : position_x_21;
      out_y       <= missing_at[21] ? 20'sd0 : clamp(centre_y[camera_at[21]], offset_y);
    end
  end

endmodule
