// Per-frame terms of the gyro projection for one camera at a time
//
// A job walks the IMU ring from its oldest entry and sums the weighted rates from T0 to T1, one
// entry per cycle on three multipliers. The same multipliers then run a fixed program for the
// angles, theta, the second-order products, the focal-length ratios and G, each product split
// into 17-bit chunks whose partial products add up in the lane's accumulator. An accumulator starts
// from the rounding constant of its result, so each result is a bit field of it.
module imu_frame_terms
  import vio_pkg::*;
(
  input  logic                clock,
  input  logic                reset_n,

  input  logic                start,
  input  logic                has_origin,
  input  logic [31:0]         from,
  input  logic [31:0]         to,
  /* verilator lint_off UNUSEDSIGNAL */
  input  gyro_params_t        params,      // the centre is used per feature
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                done,
  output logic                valid,

  output logic                ring_read_enable,
  output logic [7:0]          ring_read_address,
  input  imu_sample_t         ring_read_data,
  input  logic                ring_write,
  input  logic [7:0]          ring_write_index,
  input  logic [8:0]          ring_count,

  output logic signed [17:0]  g00, g01, g10, g11, g22,
  output logic signed [33:0]  g02, g12,
  output logic signed [26:0]  g20, g21
);

  localparam logic [31:0] INTERVAL_LIMIT = 32'd6_400_000;
  localparam int          SPAN_LIMIT     = 131_072;
  localparam int          ACCUMULATOR    = 58;

  // Program steps after the walk. A result is written three cycles after its last product, so a
  // step that uses it comes at least four steps later.
  localparam int STEP_PHI    = 4;
  localparam int STEP_THETA  = 10;
  localparam int STEP_HH     = 19;
  localparam int STEP_RATIO  = 27;
  localparam int STEP_R      = 30;
  localparam int STEP_G      = 32;
  localparam int STEP_FINISH = 39;

  typedef enum logic [2:0] {
    KIND_WALK,
    KIND_PHI,
    KIND_THETA,
    KIND_HH,
    KIND_RATIO,
    KIND_G
  } kind_e;

  typedef struct packed {
    logic        valid;
    logic        clear;
    logic        last;
    logic [1:0]  shift;      // product shifted by 17 * shift
    kind_e       kind;
    logic        item;       // second product of the lane in this group
    logic [2:0]  lanes;
  } control_t;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_WALK,
    JOB_PROGRAM,
    JOB_FINISH
  } job_state_e;

  job_state_e job_state;
  logic [5:0] step;

  // job inputs
  logic signed [15:0] bias [3];
  logic signed [15:0] rotation [3][3];
  logic [15:0]        scale;
  logic [15:0]        focal_x;
  logic [15:0]        focal_y;
  logic [31:0]        origin;
  logic [22:0]        interval;
  logic               in_range;
  logic [31:0]        interval_full;

  assign interval_full = to - from;
  assign in_range = params.focal_x >= 16'd1024 && params.focal_y >= 16'd1024 &&
                    {1'b0, params.focal_x} <= {params.focal_y, 1'b0} &&
                    {1'b0, params.focal_y} <= {params.focal_x, 1'b0};

  // results
  logic signed [39:0] sum [3];
  logic signed [24:0] phi [3];
  logic signed [19:0] theta [3];
  logic signed [15:0] hh [6];          // xx, yy, zz, xy, xz, yz
  logic signed [17:0] rotation_matrix [3][3];
  logic [17:0]        ratio_xy;
  logic [17:0]        ratio_yx;
  logic [30:0]        inverse_x;
  logic [30:0]        inverse_y;

  // restoring division of 2^40 by each focal length, x then y
  logic [15:0] focal [2];
  logic [30:0] inverse [2];
  logic [15:0] remainder [2];
  logic [16:0] trial [2];
  logic [5:0]  divide_count;
  logic        divide_done;

  assign divide_done = divide_count == 6'd41;
  assign focal_x     = focal[0];
  assign focal_y     = focal[1];
  assign inverse_x   = inverse[0];
  assign inverse_y   = inverse[1];

  always_comb
    for (int axis = 0; axis < 2; axis++)
      trial[axis] = {remainder[axis], divide_count == 6'd0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divide_count <= 6'd41;
      for (int axis = 0; axis < 2; axis++) begin
        remainder[axis] <= '0;
        inverse[axis]   <= '0;
      end
    end else if (start && job_state == JOB_IDLE) begin
      divide_count <= '0;
      for (int axis = 0; axis < 2; axis++)
        remainder[axis] <= '0;
    end else if (!divide_done) begin
      divide_count <= divide_count + 6'd1;
      for (int axis = 0; axis < 2; axis++) begin
        if (trial[axis] >= {1'b0, focal[axis]}) begin
          remainder[axis] <= 16'(trial[axis] - {1'b0, focal[axis]});
          inverse[axis]   <= {inverse[axis][29:0], 1'b1};
        end else begin
          remainder[axis] <= trial[axis][15:0];
          inverse[axis]   <= {inverse[axis][29:0], 1'b0};
        end
      end
    end
  end

  // ring walk, read side
  //
  // The job takes the ring as it stands at the end of its start cycle. The front end moves its
  // pointers only at the end of a write cycle, so the job adds a write in its start cycle to
  // both. On a full ring the walk then starts one entry later, past the entry that the new
  // sample has already replaced when the first read is issued.
  logic [8:0] read_count;
  logic [8:0] read_index;
  logic [7:0] first_address;
  logic       walking;
  logic       read_valid;
  logic       read_end;
  logic [8:0] count_after_write;
  logic [7:0] index_after_write;

  assign count_after_write = ring_count + 9'(ring_write && ring_count != 9'd256);
  assign index_after_write = ring_write_index + 8'(ring_write);

  assign ring_read_enable  = job_state == JOB_WALK && walking && read_index < read_count;
  assign ring_read_address = first_address + read_index[7:0];

  // entry stage: stamp relative to T0 and rates less bias
  typedef enum logic [1:0] {
    STREAM_SEARCH,
    STREAM_SUM,
    STREAM_STOPPED
  } stream_e;

  stream_e            stream;
  logic               entry_valid;
  logic               entry_end;
  logic signed [32:0] entry_relative;
  logic               entry_not_after_origin;
  logic               entry_within;
  logic signed [16:0] entry_difference [3];
  logic signed [31:0] relative_now;

  assign relative_now = $signed(ring_read_data.timestamp - origin);

  always_ff @(posedge clock) begin
    entry_relative         <= 33'(relative_now);
    entry_not_after_origin <= relative_now <= 32'sd0;
    entry_within           <= 33'(relative_now) <= $signed({10'd0, interval});
    for (int axis = 0; axis < 3; axis++)
      entry_difference[axis] <= 17'($signed(ring_read_data.rate[axis])) - 17'(bias[axis]);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_end   <= 1'b0;
    end else begin
      entry_valid <= read_valid && stream != STREAM_STOPPED;
      entry_end   <= read_end && stream != STREAM_STOPPED;
    end
  end

  // pair stage: the weight of the previous sample up to this one
  logic               have_previous;
  logic signed [32:0] previous_relative;
  logic signed [16:0] previous_difference [3];
  logic               walk_failed;
  logic               walk_ok;
  logic               pair;
  logic               pair_next;
  logic signed [33:0] pair_end;
  logic signed [33:0] pair_span;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] pair_weight;     // at most 2^17 once the span is checked
  /* verilator lint_on UNUSEDSIGNAL */
  logic               pair_bad;
  logic               walk_issue;
  logic               walk_last;

  assign pair = (stream == STREAM_SEARCH && have_previous &&
                 ((entry_valid && !entry_not_after_origin) || entry_end)) ||
                (stream == STREAM_SUM && (entry_valid || entry_end));
  assign pair_next   = entry_valid && entry_within;
  assign pair_end    = pair_next ? 34'(entry_relative) : $signed({11'd0, interval});
  assign pair_span   = pair_end - 34'(previous_relative);
  assign pair_weight = pair_end - (previous_relative[32] ? 34'sd0 : 34'(previous_relative));
  assign pair_bad    = pair_span > 34'(SPAN_LIMIT) || pair_span < 34'sd0;
  assign walk_issue  = pair && !pair_bad;
  assign walk_last   = walk_issue && !pair_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream            <= STREAM_STOPPED;
      have_previous     <= 1'b0;
      previous_relative <= '0;
      walk_failed       <= 1'b0;
      walk_ok           <= 1'b0;
      for (int axis = 0; axis < 3; axis++)
        previous_difference[axis] <= '0;
    end else if (start && job_state == JOB_IDLE) begin
      stream        <= STREAM_SEARCH;
      have_previous <= 1'b0;
      walk_failed   <= 1'b0;
      walk_ok       <= 1'b0;
    end else if (stream != STREAM_STOPPED) begin
      if (stream == STREAM_SEARCH && entry_valid && entry_not_after_origin) begin
        have_previous       <= 1'b1;
        previous_relative   <= entry_relative;
        previous_difference <= entry_difference;
      end else if (stream == STREAM_SEARCH && !have_previous && (entry_valid || entry_end)) begin
        stream      <= STREAM_STOPPED;
        walk_failed <= 1'b1;
      end else if (pair) begin
        if (pair_bad) begin
          stream      <= STREAM_STOPPED;
          walk_failed <= 1'b1;
        end else if (pair_next) begin
          stream              <= STREAM_SUM;
          previous_relative   <= entry_relative;
          previous_difference <= entry_difference;
        end else begin
          stream  <= STREAM_STOPPED;
          walk_ok <= 1'b1;
        end
      end
    end
  end

  // program step control and operands
  control_t           issue;
  logic signed [17:0] operand_a [3];
  logic signed [17:0] operand_b [3];
  logic               extra [3];

  // chunk k of a value, 17 bits unsigned below the top chunk, signed at the top
  function automatic logic signed [17:0] chunk(input logic signed [47:0] value,
                                               input logic [1:0] k, input logic top);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [47:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    case (k)
      2'd0:    shifted = value;
      2'd1:    shifted = value >>> 17;
      default: shifted = value >>> 34;
    endcase
    return top ? shifted[17:0] : {1'b0, shifted[16:0]};
  endfunction

  localparam int PROGRAM_HH_PAIRS [6][2] = '{'{0, 0}, '{1, 1}, '{2, 2}, '{0, 1}, '{0, 2}, '{1, 2}};

  always_comb begin
    int offset;
    logic [2:0] index;
    int k;
    int l;
    int position;
    position = int'(step);
    offset   = 0;
    index    = '0;
    k        = 0;
    l        = 0;
    issue = '0;
    for (int lane = 0; lane < 3; lane++) begin
      operand_a[lane] = '0;
      operand_b[lane] = '0;
      extra[lane]     = 1'b0;
    end

    // The walk's operands do not wait for the span check, which only decides the issue.
    if (job_state == JOB_WALK) begin
      issue.valid = walk_issue;
      issue.last  = walk_last;
      issue.kind  = KIND_WALK;
      issue.lanes = 3'b111;
      for (int lane = 0; lane < 3; lane++) begin
        operand_a[lane] = 18'(previous_difference[lane]);
        operand_b[lane] = {1'b0, pair_weight[16:0]};
        extra[lane]     = pair_weight[17];
      end
    end else if (job_state == JOB_PROGRAM) begin
      if (position >= STEP_PHI && position < STEP_PHI + 3) begin
        k = position - STEP_PHI;
        issue = '{valid: 1'b1, clear: k == 0, last: k == 2, shift: 2'(k), kind: KIND_PHI,
                  item: 1'b0, lanes: 3'b111};
        for (int lane = 0; lane < 3; lane++) begin
          operand_a[lane] = chunk(48'(sum[lane]), 2'(k), k == 2);
          operand_b[lane] = {2'b0, scale};
        end
      end else if (position >= STEP_THETA && position < STEP_THETA + 6) begin
        offset = position - STEP_THETA;
        index  = 3'(offset / 2);
        k      = offset % 2;
        issue = '{valid: 1'b1, clear: offset == 0, last: offset == 5, shift: 2'(k),
                  kind: KIND_THETA, item: 1'b0, lanes: 3'b111};
        for (int lane = 0; lane < 3; lane++) begin
          operand_a[lane] = chunk(48'(phi[index[1:0]]), 2'(k), k == 1);
          operand_b[lane] = 18'(rotation[lane][index[1:0]]);
        end
      end else if (position >= STEP_HH && position < STEP_HH + 8) begin
        offset = position - STEP_HH;
        k      = (offset % 4) / 2;
        l      = offset % 2;
        issue = '{valid: 1'b1, clear: offset % 4 == 0, last: offset % 4 == 3, shift: 2'(k + l),
                  kind: KIND_HH, item: offset >= 4, lanes: 3'b111};
        for (int lane = 0; lane < 3; lane++) begin
          index = 3'(2 * lane + offset / 4);
          operand_a[lane] = chunk(48'(theta[PROGRAM_HH_PAIRS[index][0]]), 2'(k), k == 1);
          operand_b[lane] = chunk(48'(theta[PROGRAM_HH_PAIRS[index][1]]), 2'(l), l == 1);
        end
      end else if (position >= STEP_RATIO && position < STEP_RATIO + 2) begin
        k = position - STEP_RATIO;
        issue = '{valid: divide_done, clear: k == 0, last: k == 1, shift: 2'(k), kind: KIND_RATIO,
                  item: 1'b0, lanes: 3'b011};
        operand_a[0] = chunk(48'(inverse_y), 2'(k), k == 1);
        operand_b[0] = {2'b0, focal_x};
        operand_a[1] = chunk(48'(inverse_x), 2'(k), k == 1);
        operand_b[1] = {2'b0, focal_y};
      end else if (position >= STEP_G && position < STEP_G + 4) begin
        offset = position - STEP_G;
        k      = offset % 2;
        issue = '{valid: 1'b1, clear: offset != 1 && offset != 3, last: offset != 0,
                  shift: 2'(k), kind: KIND_G, item: offset >= 2,
                  lanes: offset == 3 ? 3'b100 : 3'b111};
        // lane 2 takes two chunks for each of G20 and G21
        if (offset < 2) begin
          operand_a[0] = chunk(48'(ratio_xy), 2'(k), k == 1);
          operand_b[0] = rotation_matrix[0][1];
          operand_a[1] = chunk(48'(ratio_yx), 2'(k), k == 1);
          operand_b[1] = rotation_matrix[1][0];
          operand_a[2] = chunk(48'(inverse_x), 2'(k), k == 1);
          operand_b[2] = rotation_matrix[2][0];
        end else begin
          operand_a[0] = {2'b0, focal_x};
          operand_b[0] = rotation_matrix[0][2];
          operand_a[1] = {2'b0, focal_y};
          operand_b[1] = rotation_matrix[1][2];
          operand_a[2] = chunk(48'(inverse_y), 2'(k), k == 1);
          operand_b[2] = rotation_matrix[2][1];
        end
      end
    end
  end

  // lanes
  logic signed [35:0] product [3];
  control_t           control_1;
  control_t           control_2;
  /* verilator lint_off UNUSEDSIGNAL */
  control_t           control_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               extra_1 [3];
  logic               extra_2 [3];
  logic signed [16:0] extra_value_1 [3];
  logic signed [16:0] extra_value_2 [3];
  logic signed [ACCUMULATOR-1:0] accumulator [3];

  for (genvar lane = 0; lane < 3; lane++) begin : lanes
    imu_multiplier multiplier (
      .clock  (clock),
      .a      (operand_a[lane]),
      .b      (operand_b[lane]),
      .product(product[lane])
    );
  end

  // rounding constant a result starts from
  function automatic logic signed [ACCUMULATOR-1:0] rounding(input kind_e kind, input logic item,
                                                             input int lane);
    case (kind)
      KIND_PHI:   return ACCUMULATOR'(64'sd1 <<< 30);
      KIND_THETA: return ACCUMULATOR'(64'sd1 <<< 13);
      KIND_HH:    return ACCUMULATOR'(64'sd1 <<< 24);
      KIND_RATIO: return ACCUMULATOR'(64'sd1 <<< 23);
      KIND_G:
        if (lane == 2)
          return ACCUMULATOR'(64'sd1 <<< 19);
        else
          return item ? '0 : ACCUMULATOR'(64'sd1 <<< 15);
      default:    return '0;
    endcase
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control_1 <= '0;
      control_2 <= '0;
      control_3 <= '0;
    end else begin
      control_1 <= issue;
      control_2 <= control_1;
      control_3 <= control_2;
    end
  end

  always_ff @(posedge clock) begin
    extra_1       <= extra;
    extra_2       <= extra_1;
    for (int lane = 0; lane < 3; lane++)
      extra_value_1[lane] <= operand_a[lane][16:0];
    extra_value_2 <= extra_value_1;
  end

  function automatic logic signed [ACCUMULATOR-1:0] chunk_product(input logic signed [35:0] value,
                                                                  input logic [1:0] shift);
    case (shift)
      2'd0:    return ACCUMULATOR'(value);
      2'd1:    return ACCUMULATOR'(value) <<< 17;
      default: return ACCUMULATOR'(value) <<< 34;
    endcase
  endfunction

  always_ff @(posedge clock) begin
    if (start && job_state == JOB_IDLE) begin
      for (int lane = 0; lane < 3; lane++)
        accumulator[lane] <= '0;
    end else if (control_2.valid) begin
      for (int lane = 0; lane < 3; lane++)
        if (control_2.lanes[lane])
          accumulator[lane] <= (control_2.clear ? rounding(control_2.kind, control_2.item, lane) :
                                                  accumulator[lane]) +
                               chunk_product(product[lane], control_2.shift) +
                               (extra_2[lane] ? ACCUMULATOR'(extra_value_2[lane]) <<< 17 : '0);
    end
  end

  // results, each a bit field of its lane's accumulator
  function automatic logic signed [19:0] clamp_theta(input logic signed [ACCUMULATOR-1:0] value);
    logic signed [ACCUMULATOR-1:0] shifted;
    shifted = value >>> 14;
    if (shifted < -(ACCUMULATOR'(1) <<< 19))
      return 20'sh80000;
    else if (shifted > (ACCUMULATOR'(1) <<< 19) - 1)
      return 20'sh7ffff;
    else
      return shifted[19:0];
  endfunction

  always_ff @(posedge clock) begin
    if (control_3.valid && control_3.last) begin
      for (int lane = 0; lane < 3; lane++)
        if (control_3.lanes[lane])
          case (control_3.kind)
            KIND_WALK:  sum[lane]   <= accumulator[lane][39:0];
            KIND_PHI:   phi[lane]   <= accumulator[lane][55:31];
            KIND_THETA: theta[lane] <= clamp_theta(accumulator[lane]);
            KIND_HH:    hh[2 * lane + int'(control_3.item)] <= accumulator[lane][40:25];
            default: ;
          endcase
      if (control_3.kind == KIND_RATIO) begin
        ratio_xy <= accumulator[0][41:24];
        ratio_yx <= accumulator[1][41:24];
      end
      if (control_3.kind == KIND_G && !control_3.item) begin
        g01 <= accumulator[0][33:16];
        g10 <= accumulator[1][33:16];
      end
      if (control_3.kind == KIND_G && control_3.item && control_3.lanes[0]) begin
        g02 <= accumulator[0][33:0];
        g12 <= accumulator[1][33:0];
      end
      if (control_3.kind == KIND_G && !control_3.item)
        g20 <= accumulator[2][46:20];
      if (control_3.kind == KIND_G && control_3.item && !control_3.lanes[0])
        g21 <= accumulator[2][46:20];
    end
  end

  // second-order rotation
  logic signed [16:0] turn [3];

  always_comb
    for (int axis = 0; axis < 3; axis++)
      turn[axis] = 17'((21'(theta[axis]) + 21'sd8) >>> 4);

  always_ff @(posedge clock) begin
    if (job_state == JOB_PROGRAM && step == 6'(STEP_R)) begin
      rotation_matrix[0][0] <= 18'sd65536 - 18'(hh[1]) - 18'(hh[2]);
      rotation_matrix[0][1] <= 18'(turn[2]) + 18'(hh[3]);
      rotation_matrix[0][2] <= -18'(turn[1]) + 18'(hh[4]);
      rotation_matrix[1][0] <= -18'(turn[2]) + 18'(hh[3]);
      rotation_matrix[1][1] <= 18'sd65536 - 18'(hh[0]) - 18'(hh[2]);
      rotation_matrix[1][2] <= 18'(turn[0]) + 18'(hh[5]);
      rotation_matrix[2][0] <= 18'(turn[1]) + 18'(hh[4]);
      rotation_matrix[2][1] <= -18'(turn[0]) + 18'(hh[5]);
      rotation_matrix[2][2] <= 18'sd65536 - 18'(hh[0]) - 18'(hh[1]);
    end
  end

  assign g00 = rotation_matrix[0][0];
  assign g11 = rotation_matrix[1][1];
  assign g22 = rotation_matrix[2][2];

  // job sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_state     <= JOB_IDLE;
      step          <= '0;
      done          <= 1'b0;
      valid         <= 1'b0;
      walking       <= 1'b0;
      read_count    <= '0;
      read_index    <= '0;
      first_address <= '0;
      read_valid    <= 1'b0;
      read_end      <= 1'b0;
      origin        <= '0;
      interval      <= '0;
      scale         <= '0;
      focal[0]      <= 16'd1024;
      focal[1]      <= 16'd1024;
      for (int axis = 0; axis < 3; axis++) begin
        bias[axis] <= '0;
        for (int column = 0; column < 3; column++)
          rotation[axis][column] <= '0;
      end
    end else begin
      done       <= 1'b0;
      read_valid <= ring_read_enable;
      read_end   <= job_state == JOB_WALK && walking && read_index == read_count;

      case (job_state)
        JOB_IDLE:
          if (start) begin
            origin   <= from;
            interval <= interval_full[22:0];
            scale    <= params.scale;
            focal[0] <= params.focal_x;
            focal[1] <= params.focal_y;
            for (int axis = 0; axis < 3; axis++) begin
              bias[axis] <= params.bias[axis];
              for (int column = 0; column < 3; column++)
                rotation[axis][column] <= params.rotation[axis][column];
            end
            read_count    <= count_after_write;
            read_index    <= '0;
            first_address <= index_after_write - count_after_write[7:0];
            walking       <= 1'b1;
            valid         <= 1'b0;
            step          <= '0;
            // no prediction without T0, beyond the interval limit or outside the intrinsics' range
            if (!has_origin || interval_full > INTERVAL_LIMIT || !in_range)
              job_state <= JOB_FINISH;
            else
              job_state <= JOB_WALK;
          end

        JOB_WALK: begin
          if (walking && read_index <= read_count)
            read_index <= read_index + 9'd1;
          if (walking && read_index == read_count)
            walking <= 1'b0;
          // An IMU reset empties the ring, and a walk it cuts short has no prediction
          if (walk_failed || ring_count == 9'd0)
            job_state <= JOB_FINISH;
          else if (walk_ok)
            job_state <= JOB_PROGRAM;
        end

        JOB_PROGRAM:
          if (step == 6'(STEP_FINISH)) begin
            valid     <= 1'b1;
            job_state <= JOB_FINISH;
          end else if (!(step == 6'(STEP_RATIO) && !divide_done))
            step <= step + 6'd1;

        JOB_FINISH: begin
          done      <= 1'b1;
          walking   <= 1'b0;
          job_state <= JOB_IDLE;
        end

        default: job_state <= JOB_IDLE;
      endcase
    end
  end

endmodule
