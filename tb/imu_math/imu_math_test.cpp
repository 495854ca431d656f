// imu_predictor against the model's integrate_samples, gyro_frame and project, bit for bit
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vimu_predictor.h"
#include "Vimu_predictor___024root.h"
#include "verilated.h"
#include "vio/gyro.hpp"

namespace {

constexpr int response_cycles = 51;

int64_t sign_extend(uint64_t value, int bits) {
  const uint64_t mask = bits == 64 ? ~uint64_t(0) : (uint64_t(1) << bits) - 1;
  value &= mask;
  if (bits < 64 && (value >> (bits - 1)) & 1)
    value |= ~mask;
  return int64_t(value);
}

// what one camera's frame should give
struct Expected {
  vio::GyroParams params;
  uint32_t from = 0;
  uint32_t to = 0;
  bool has_origin = false;
  bool valid = false;            // the frame has a prediction
  vio::GyroIntegration integration;
  vio::GyroFrame frame;
};

struct Pending {
  int camera = 0;
  int64_t x = 0;
  int64_t y = 0;
  uint64_t accept_edge = 0;
  vio::Projection model;
};

// coverage of the cases the specification names
struct Coverage {
  int valid_frames = 0;
  int no_origin = 0;
  int interval_limit = 0;
  int interval_at_limit = 0;
  int missing_start = 0;
  int span_fail = 0;
  int span_at_limit = 0;
  int out_of_range = 0;
  int wrapped = 0;
  int full_ring = 0;
  int empty_ring = 0;
  int theta_clamped = 0;
  int theta_free = 0;
  int z_small = 0;
  int z_near_below = 0;
  int z_near_above = 0;
  int clamped_output = 0;
  int both_cameras = 0;
  int restarted = 0;
  int resets = 0;
  std::array<std::array<int, 4>, 2> ring_write{};   // valid frames by partial or full ring and write cycle
  std::array<int, 64> seed_interval{};
  std::array<int, 8> length{};
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    dut_ = std::make_unique<Vimu_predictor>();
    root_ = dut_->rootp;
    dut_->clock = 0;
    dut_->reset_n = 0;
    dut_->frame_start = 0;
    dut_->request_valid = 0;
    dut_->ring_count = 0;
    dut_->ring_write_index = 0;
    dut_->eval();
    for (int i = 0; i < 4; ++i)
      tick();
    dut_->reset_n = 1;
    tick();
  }

  int failures() const { return failures_; }
  const Coverage &coverage() const { return coverage_; }
  uint64_t worst_terms_alone() const { return worst_terms_alone_; }
  uint64_t worst_terms_second() const { return worst_terms_second_; }
  int responses() const { return responses_; }
  int latency_min() const { return latency_min_; }
  int latency_max() const { return latency_max_; }

  void run_case(int number, int write_offset = -1, bool full = false);

 private:
  // ring
  std::array<vio::ImuSample, 256> ring_{};
  int write_index_ = 0;
  int count_ = 0;
  std::deque<vio::ImuSample> model_ring_;

  // One sample written while a job runs, in the job's start cycle or up to three cycles later,
  // the way the front end writes it: the pointers move at the edge, and a read of the entry
  // being written returns the old entry.
  int write_offset_ = -1;
  bool write_full_ = false;
  bool write_done_ = false;
  bool job_seen_ = false;
  uint64_t job_edge_ = 0;
  vio::ImuSample write_sample_;

  void set_ring(const std::vector<vio::ImuSample> &samples) {
    count_ = int(std::min<size_t>(samples.size(), 256));
    write_index_ = int(random_() % 256);
    model_ring_.clear();
    for (int index = 0; index < count_; ++index) {
      const vio::ImuSample &sample = samples[samples.size() - count_ + index];
      ring_[(write_index_ - count_ + index + 512) % 256] = sample;
      model_ring_.push_back(sample);
    }
    // stale entries outside the valid part must never be read
    for (int index = count_; index < 256; ++index)
      ring_[(write_index_ + index - count_ + 512) % 256] =
          vio::ImuSample{uint32_t(random_()), {int16_t(random_()), int16_t(random_()), int16_t(random_())}};
    dut_->ring_write_index = uint8_t(write_index_);
    dut_->ring_count = uint16_t(count_);
  }

  void tick() {
    dut_->clock = 0;
    dut_->eval();
    const bool read = dut_->ring_read_enable;
    const int address = dut_->ring_read_address;
    if (read && outside_ring(address))
      ++stale_reads_;
    if (write_offset_ >= 0 && !job_seen_ && root_->imu_predictor__DOT__job_start) {
      job_seen_ = true;
      job_edge_ = edges_;
    }
    const bool write = write_offset_ >= 0 && !write_done_ && job_seen_ && edges_ == job_edge_ + uint64_t(write_offset_);
    dut_->ring_write = write;
    dut_->eval();
    dut_->clock = 1;
    dut_->eval();
    ++edges_;
    drive_frame();
    if (read) {
      const vio::ImuSample &sample = ring_[address];
      dut_->ring_read_data[0] = sample.timestamp;
      dut_->ring_read_data[1] = uint32_t(uint16_t(sample.rate[0])) | uint32_t(uint16_t(sample.rate[1])) << 16;
      dut_->ring_read_data[2] = uint16_t(sample.rate[2]);
    }
    if (write) {
      ring_[write_index_] = write_sample_;
      write_index_ = (write_index_ + 1) % 256;
      count_ = std::min(count_ + 1, 256);
      dut_->ring_write_index = uint8_t(write_index_);
      dut_->ring_count = uint16_t(count_);
      write_done_ = true;
    }
    dut_->ring_write = 0;
    dut_->eval();
    observe();
  }

  // a read outside the ring's valid entries
  bool outside_ring(int address) const {
    const int age = (write_index_ - 1 - address + 512) % 256;
    return age >= count_;
  }

  // Each camera's latched set, of which the predictor sees the one that frame_select names, as
  // tracking control's chain gives it
  std::array<std::array<uint32_t, 9>, 2> frame_words_{};
  std::array<uint32_t, 2> frame_from_{};
  std::array<uint32_t, 2> frame_to_{};
  std::array<bool, 2> frame_origin_{};

  void drive_frame() {
    const int camera = dut_->frame_select & 1;
    for (int index = 0; index < 9; ++index)
      dut_->frame_params[index] = frame_words_[size_t(camera)][size_t(index)];
    dut_->frame_from = frame_from_[size_t(camera)];
    dut_->frame_to = frame_to_[size_t(camera)];
    dut_->frame_has_origin = frame_origin_[size_t(camera)];
    dut_->eval();
  }

  void set_params(int camera, const vio::GyroParams &params, uint32_t from, uint32_t to,
                  bool has_origin) {
    auto &word = frame_words_[size_t(camera)];
    word.fill(0);
    int bit = 0;
    auto put = [&](uint32_t value, int bits) {
      for (int index = 0; index < bits; ++index, ++bit)
        if ((value >> index) & 1)
          word[size_t(bit / 32)] |= 1u << (bit % 32);
    };
    put(params.centre_y, 14);
    put(params.centre_x, 14);
    put(params.focal_y, 16);
    put(params.focal_x, 16);
    put(params.scale, 16);
    for (int row = 0; row < 3; ++row)
      for (int column = 0; column < 3; ++column)
        put(uint16_t(params.rotation[row][column]), 16);
    for (int axis = 0; axis < 3; ++axis)
      put(uint16_t(params.bias[axis]), 16);
    frame_from_[size_t(camera)] = from;
    frame_to_[size_t(camera)] = to;
    frame_origin_[size_t(camera)] = has_origin;
    drive_frame();
  }

  void mismatch(const char *name, int camera, long long got, long long expected) {
    ++failures_;
    if (failures_ > 20)
      return;
    std::printf("mismatch %s: case %d camera %d got %lld expected %lld", name, case_number_, camera, got, expected);
    if (write_offset_ >= 0)
      std::printf(" with a ring write %d cycles into the job, %s ring", write_offset_,
                  write_full_ ? "full" : "partly filled");
    std::printf("\n");
  }

  void compare(const char *name, int camera, long long got, long long expected) {
    if (got != expected)
      mismatch(name, camera, got, expected);
  }

  // per-frame terms at the end of each job
  void check_terms(int camera) {
    const Expected &expected = expected_[camera];
    const bool valid = root_->imu_predictor__DOT__terms_valid;
    compare("frame valid", camera, valid, expected.valid);
    if (!valid || !expected.valid)
      return;
    const vio::GyroFrame &frame = expected.frame;
    for (int axis = 0; axis < 3; ++axis) {
      compare("sum", camera, sign_extend(root_->imu_predictor__DOT__frame_terms__DOT__sum[axis], 40),
              expected.integration.sum[axis]);
      compare("phi", camera, sign_extend(root_->imu_predictor__DOT__frame_terms__DOT__phi[axis], 25),
              frame.angle[axis]);
      compare("theta", camera, sign_extend(root_->imu_predictor__DOT__frame_terms__DOT__theta[axis], 20),
              frame.theta[axis]);
      for (int column = 0; column < 3; ++column)
        compare("rotation", camera,
                sign_extend(root_->imu_predictor__DOT__frame_terms__DOT__rotation_matrix[axis][column], 18),
                frame.rotation[axis][column]);
    }
    for (int axis = 0; axis < 3; ++axis) {
      const int64_t theta = frame.theta[axis];
      if (theta == -(1 << 19) || theta == (1 << 19) - 1)
        ++coverage_.theta_clamped;
      else
        ++coverage_.theta_free;
    }
    compare("inverse_x", camera, root_->imu_predictor__DOT__frame_terms__DOT__inverse_x, frame.inverse_x);
    compare("inverse_y", camera, root_->imu_predictor__DOT__frame_terms__DOT__inverse_y, frame.inverse_y);
    compare("ratio_xy", camera, root_->imu_predictor__DOT__frame_terms__DOT__ratio_xy, frame.ratio_xy);
    compare("ratio_yx", camera, root_->imu_predictor__DOT__frame_terms__DOT__ratio_yx, frame.ratio_yx);
    const auto &h = frame.homography;
    compare("G00", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g00, 18), h[0][0]);
    compare("G01", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g01, 18), h[0][1]);
    compare("G02", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g02, 34), h[0][2]);
    compare("G10", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g10, 18), h[1][0]);
    compare("G11", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g11, 18), h[1][1]);
    compare("G12", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g12, 34), h[1][2]);
    compare("G20", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g20, 27), h[2][0]);
    compare("G21", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g21, 27), h[2][1]);
    compare("G22", camera, sign_extend(dut_->rootp->imu_predictor__DOT__terms_g22, 18), h[2][2]);
  }

  // pipeline registers of the features in flight, and the responses
  void observe() {
    // a job overtaken by a second publish of its camera is run again and not compared
    if (root_->imu_predictor__DOT__terms_done) {
      const int camera = root_->imu_predictor__DOT__job_camera;
      if (!((root_->imu_predictor__DOT__pending >> camera) & 1)) {
        check_terms(camera);
        terms_seen_[camera] = true;
      }
    }
    if (root_->imu_predictor__DOT__projection__DOT__busy && !in_flight_.empty())
      check_step(in_flight_.front(), root_->imu_predictor__DOT__projection__DOT__step);

    // never an answer without a request, after a reset least of all
    for (int camera = 0; camera < 2; ++camera)
      if ((dut_->response_valid >> camera) & 1 &&
          std::none_of(in_flight_.begin(), in_flight_.end(),
                       [&](const Pending &feature) { return feature.camera == camera; }))
        mismatch("response without request", camera, 1, 0);
  }

  // Registers and accumulator of the sequenced projection in the cycle of its step. The
  // accumulator holds each sum with the rounding constant of its result.
  void check_step(const Pending &feature, int step) {
    const Expected &expected = expected_[feature.camera];
    if (!expected.valid)
      return;
    auto *p = root_;
    const vio::Projection &model = feature.model;
    const int camera = feature.camera;
    const int64_t accumulator = sign_extend(p->imu_predictor__DOT__projection__DOT__accumulator, 48);
    const int64_t x_rounded = (model.numerator_x + (1 << 15)) >> 16;
    const int64_t y_rounded = (model.numerator_y + (1 << 15)) >> 16;
    switch (step) {
      case 2:
        compare("u", camera, sign_extend(p->imu_predictor__DOT__projection__DOT__u, 21), model.u);
        compare("v", camera, sign_extend(p->imu_predictor__DOT__projection__DOT__v, 21), model.v);
        return;
      case 13:
        compare("Z", camera, accumulator, model.denominator);
        return;
      case 19:
        compare("X", camera, accumulator, model.numerator_x + (1 << 15));
        return;
      case 20:
        compare("X'", camera, sign_extend(p->imu_predictor__DOT__projection__DOT__numerator_x, 23), x_rounded);
        return;
      case 25:
        compare("Y", camera, accumulator, model.numerator_y + (1 << 15));
        return;
      case 26:
        compare("Y'", camera, sign_extend(p->imu_predictor__DOT__projection__DOT__numerator_y, 23), y_rounded);
        return;
      default:
        break;
    }
    if (!model.valid)
      return;

    // the reciprocal's steps, with the model's seed and Newton-Raphson formulas
    const int64_t seed = vio::reciprocal_seed(int((model.mantissa >> 11) & 63));
    const int64_t error = ((int64_t(1) << 35) - model.mantissa * seed) >> 11;
    const int64_t step_value = error + ((error * error) >> 24);
    const int shift = model.length - 23;
    auto quotient_sum = [&](int64_t rounded, uint32_t centre) {
      return rounded * model.reciprocal + (int64_t(1) << (shift - 1)) + (16 * int64_t(centre) << shift);
    };
    switch (step) {
      case 14:
        compare("length", camera, 39 + p->imu_predictor__DOT__projection__DOT__length, model.length);
        compare("mantissa", camera, (1 << 17) | p->imu_predictor__DOT__projection__DOT__mantissa, model.mantissa);
        compare("seed", camera, (1 << 17) | p->imu_predictor__DOT__projection__DOT__seed, seed);
        break;
      case 28:
        compare("m s", camera, accumulator, model.mantissa * seed - (int64_t(1) << 35) + 2047);
        compare("e", camera, -sign_extend(uint64_t(accumulator) >> 11, 18), error);
        break;
      case 32:
        compare("e + e2", camera, sign_extend(uint64_t(accumulator) >> 24, 18), step_value);
        break;
      case 37:
        compare("reciprocal", camera, (accumulator >> 24) & 0x7ffff, model.reciprocal);
        break;
      case 38:
        compare("q - 2^18", camera, sign_extend(p->imu_predictor__DOT__projection__DOT__reciprocal, 18),
                model.reciprocal - (1 << 18));
        break;
      case 44:
        compare("P x", camera, accumulator, quotient_sum(x_rounded, expected.params.centre_x));
        break;
      case 49:
        compare("P y", camera, accumulator, quotient_sum(y_rounded, expected.params.centre_y));
        break;
      default:
        break;
    }
  }

  uint64_t edges_ = 0;
  int stale_reads_ = 0;
  int failures_ = 0;
  int case_number_ = 0;
  int responses_ = 0;
  int latency_min_ = 1 << 30;
  int latency_max_ = 0;
  uint64_t worst_terms_alone_ = 0;
  uint64_t worst_terms_second_ = 0;
  std::array<bool, 2> terms_seen_{};
  std::array<Expected, 2> expected_;
  std::vector<Pending> in_flight_;
  Coverage coverage_;
  std::mt19937 random_;
  std::unique_ptr<Vimu_predictor> dut_;
  Vimu_predictor___024root *root_ = nullptr;

  int64_t uniform(int64_t low, int64_t high) {
    return low + int64_t(random_() % uint64_t(high - low + 1));
  }

  vio::GyroParams random_params(bool out_of_range);
  std::vector<vio::ImuSample> random_samples(int kind, uint32_t &from, uint32_t &to, int count = 0);
  std::vector<std::array<int64_t, 2>> positions(int camera);
  void expect(int camera, const vio::GyroParams &params, uint32_t from, uint32_t to, bool has_origin);
  void project(const std::vector<std::array<int64_t, 2>> (&lists)[2], int cameras);
  void reset_midway(int cameras);
  int reset_after_ = -1;        // responses before a reset in the middle of the projections
};

// Reset with a job or positions in flight. Nothing may be accepted or answered during the reset
// and after it until the next publish, which the next case makes in the first cycle after it.
void Bench::reset_midway(int cameras) {
  in_flight_.clear();
  dut_->request_valid = uint8_t(cameras);
  dut_->reset_n = 0;
  for (int cycle = 0; cycle < 3; ++cycle) {
    dut_->clock = 0;
    dut_->eval();
    if (dut_->frame_ready || dut_->request_ready || dut_->response_valid)
      mismatch("handshake during reset", 0, 1, 0);
    tick();
  }
  dut_->reset_n = 1;
  for (int cycle = 0; cycle < 40; ++cycle) {
    dut_->clock = 0;
    dut_->eval();
    if (dut_->frame_ready || dut_->request_ready || dut_->response_valid || dut_->ring_read_enable)
      mismatch("handshake after reset", 0, cycle, -1);
    tick();
  }
  dut_->request_valid = 0;
  ++coverage_.resets;
}

vio::GyroParams Bench::random_params(bool out_of_range) {
  vio::GyroParams params;
  const int bias_range = random_() % 4 == 0 ? 32767 : 200;
  for (int axis = 0; axis < 3; ++axis)
    params.bias[axis] = int16_t(uniform(-bias_range - (bias_range == 32767), bias_range));
  if (random_() % 2) {
    // near a rotation, Q1.14
    for (int row = 0; row < 3; ++row)
      for (int column = 0; column < 3; ++column)
        params.rotation[row][column] = int16_t((row == column ? 16384 : 0) + uniform(-400, 400));
  } else {
    for (int row = 0; row < 3; ++row)
      for (int column = 0; column < 3; ++column)
        params.rotation[row][column] = int16_t(random_());
  }
  const int scale_kind = random_() % 4;
  params.scale = uint16_t(scale_kind == 0 ? 65535 : scale_kind == 1 ? 47928 : uniform(0, 65535) >> uniform(0, 12));
  params.focal_x = uint16_t(uniform(1024, 65535));
  const int64_t low = std::max<int64_t>(1024, (params.focal_x + 1) / 2);
  const int64_t high = std::min<int64_t>(65535, 2 * int64_t(params.focal_x));
  const int focal_kind = random_() % 8;
  params.focal_y = uint16_t(focal_kind == 0 ? low : focal_kind == 1 ? high : uniform(low, high));
  if (random_() % 2)
    std::swap(params.focal_x, params.focal_y);
  if (random_() % 8 == 0) {
    params.focal_x = 1024;
    params.focal_y = uint16_t(random_() % 2 ? 1024 : 2048);
  }
  params.centre_x = uint16_t(random_() % 16384);
  params.centre_y = uint16_t(random_() % 16384);
  if (out_of_range) {
    switch (random_() % 3) {
      case 0: params.focal_x = uint16_t(uniform(0, 1023)); break;
      case 1: params.focal_x = uint16_t(std::min<int64_t>(65535, 2 * int64_t(params.focal_y) + uniform(1, 50)));
              if (params.focal_x <= 2 * params.focal_y) params.focal_y = uint16_t(params.focal_x / 2 - 1);
              break;
      default: params.focal_y = uint16_t(uniform(0, 1023)); break;
    }
  }
  return params;
}

// A ring of samples and an interval [from, to], by case kind
std::vector<vio::ImuSample> Bench::random_samples(int kind, uint32_t &from, uint32_t &to, int count) {
  std::vector<vio::ImuSample> samples;
  const bool wrap = random_() % 4 == 0;
  uint32_t stamp = wrap ? uint32_t(-int64_t(uniform(0, 8000000))) : uint32_t(random_());
  int period = int(uniform(45000, 55000));
  if (count == 0)
    count = int(uniform(1, 256));
  if (kind == 1) {            // every entry of a full ring inside the interval
    period = int(uniform(20000, 24900));
    count = 256;
  }
  const int rate_range = random_() % 3 == 0 ? 32767 : int(uniform(10, 3000));
  int gap_at = -1;
  int gap = 0;
  if (kind == 2) {            // one gap at or just beyond the span limit
    gap_at = int(uniform(1, std::max(2, count - 1)));
    gap = random_() % 2 ? 131072 : 131073;
  }
  const uint32_t first = stamp;
  for (int index = 0; index < count; ++index) {
    vio::ImuSample sample;
    sample.timestamp = stamp;
    for (int axis = 0; axis < 3; ++axis)
      sample.rate[axis] = int16_t(uniform(-rate_range - (rate_range == 32767), rate_range));
    samples.push_back(sample);
    int step = period + int(uniform(-2000, 2000));
    if (index + 1 == gap_at)
      step = gap;
    stamp += uint32_t(step);
  }
  const uint32_t last = samples.back().timestamp;
  const uint32_t span = last - first;

  // interval
  auto inside = [&](uint32_t offset) { return uint32_t(first + offset); };
  switch (kind) {
    case 1:
      from = inside(uint32_t(uniform(0, period / 2)));
      to = samples.back().timestamp + uint32_t(uniform(1, 20000));
      if (uint32_t(to - from) > vio::imu_interval_limit)
        to = from + vio::imu_interval_limit;
      break;
    case 2: {
      const uint32_t gap_stamp = samples[size_t(std::max(0, gap_at - 1))].timestamp;
      from = gap_stamp - uint32_t(uniform(0, 100000));
      to = gap_stamp + uint32_t(uniform(140000, 900000));
      break;
    }
    case 3:                   // T0 before the oldest sample
      from = first - uint32_t(uniform(1, 200000));
      to = from + uint32_t(uniform(0, 900000));
      break;
    case 4:                   // interval at and beyond its limit
      from = inside(uint32_t(uniform(0, std::max<uint32_t>(1, span / 4))));
      to = from + vio::imu_interval_limit + uint32_t(random_() % 2);
      break;
    case 5: {                 // T0 and T1 on sample stamps
      const int a = int(uniform(0, count - 1));
      const int b = int(uniform(a, count - 1));
      from = samples[size_t(a)].timestamp;
      to = samples[size_t(b)].timestamp;
      break;
    }
    default:
      from = inside(uint32_t(uniform(0, span)));
      to = from + uint32_t(random_() % 4 == 0 ? uniform(0, 6500000) : uniform(700000, 1800000));
      break;
  }
  return samples;
}

void Bench::expect(int camera, const vio::GyroParams &params, uint32_t from, uint32_t to, bool has_origin) {
  Expected &expected = expected_[camera];
  expected.params = params;
  expected.from = from;
  expected.to = to;
  expected.has_origin = has_origin;
  expected.integration = vio::GyroIntegration{};
  if (has_origin && vio::gyro_params_in_range(params))
    expected.integration = vio::integrate_samples(model_ring_, from, to, params);
  expected.frame = vio::gyro_frame(expected.integration, params);
  expected.valid = expected.integration.valid;
}

// positions over the whole range, near the centre, and aimed at chosen Z
std::vector<std::array<int64_t, 2>> Bench::positions(int camera) {
  std::vector<std::array<int64_t, 2>> out;
  const Expected &expected = expected_[camera];
  const int64_t cx = 16 * int64_t(expected.params.centre_x);
  const int64_t cy = 16 * int64_t(expected.params.centre_y);
  const int64_t low = -(1 << 19), high = (1 << 19) - 1;
  out.push_back({low, low});
  out.push_back({high, high});
  out.push_back({low, high});
  out.push_back({cx, cy});
  for (int index = 0; index < 8; ++index)
    out.push_back({uniform(low, high), uniform(low, high)});
  for (int index = 0; index < 4; ++index)
    out.push_back({std::clamp<int64_t>(cx + uniform(-60000, 60000), low, high),
                   std::clamp<int64_t>(cy + uniform(-60000, 60000), low, high)});

  // u for a target Z at a random v
  const auto &h = expected.frame.homography;
  auto aim = [&](int64_t target) {
    if (h[2][0] == 0)
      return;
    const int64_t y = uniform(low, high);
    const int64_t v = y - cy;
    const int64_t rest = target - h[2][1] * v - (h[2][2] << 24);
    const int64_t u = rest / h[2][0];
    const int64_t x = u + cx;
    if (x >= low && x <= high)
      out.push_back({x, y});
  };
  if (expected.valid) {
    for (int index = 0; index < 4; ++index)
      aim((int64_t(1) << 38) + uniform(-(int64_t(1) << 31), int64_t(1) << 31));
    for (int index = 0; index < 8; ++index) {
      const int interval = int(random_() % 64);
      const int length = int(uniform(39, 46));
      const int64_t mantissa = (int64_t(1) << 17) + (int64_t(interval) << 11) + uniform(0, 2047);
      aim((mantissa << (length - 18)) + uniform(0, (int64_t(1) << (length - 18)) - 1));
    }
  }
  for (auto &position : out)
    std::swap(position[0], position[random_() % 8 == 0 ? 1 : 0]);
  return out;
}

// Both cameras' lists through the request ports, one request outstanding per camera
void Bench::project(const std::vector<std::array<int64_t, 2>> (&lists)[2], int cameras) {
  size_t next[2] = {0, 0};
  bool waiting[2] = {false, false};
  int idle = 0;
  dut_->request_valid = 0;
  while (true) {
    bool busy = false;
    for (int camera = 0; camera < 2; ++camera) {
      if (!((cameras >> camera) & 1))
        continue;
      if (!waiting[camera] && next[camera] < lists[camera].size() &&
          !((dut_->request_valid >> camera) & 1)) {
        dut_->request_valid |= 1 << camera;
        dut_->request_x[camera] = uint32_t(lists[camera][next[camera]][0]) & 0xfffff;
        dut_->request_y[camera] = uint32_t(lists[camera][next[camera]][1]) & 0xfffff;
      }
      busy = busy || waiting[camera] || next[camera] < lists[camera].size();
    }
    if (!busy)
      break;
    dut_->clock = 0;
    dut_->eval();
    const int ready = dut_->request_ready;
    const int valid = dut_->request_valid;
    for (int camera = 0; camera < 2; ++camera)
      if ((valid >> camera) & 1 && (ready >> camera) & 1) {
        Pending feature;
        feature.camera = camera;
        feature.x = lists[camera][next[camera]][0];
        feature.y = lists[camera][next[camera]][1];
        feature.accept_edge = edges_ + 1;
        feature.model = vio::project(expected_[camera].frame, expected_[camera].params, feature.x, feature.y);
        in_flight_.push_back(feature);
        ++next[camera];
        waiting[camera] = true;
      }
    tick();
    for (int camera = 0; camera < 2; ++camera)
      if ((valid >> camera) & 1 && (ready >> camera) & 1)
        dut_->request_valid &= ~(1 << camera);

    // responses
    const int responses = dut_->response_valid;
    for (int camera = 0; camera < 2; ++camera) {
      if (!((responses >> camera) & 1))
        continue;
      auto found = std::find_if(in_flight_.begin(), in_flight_.end(),
                                [&](const Pending &feature) { return feature.camera == camera; });
      if (found == in_flight_.end()) {
        mismatch("response without request", camera, 1, 0);
        continue;
      }
      const Pending feature = *found;
      in_flight_.erase(found);
      waiting[camera] = false;
      ++responses_;
      if (reset_after_ >= 0 && reset_after_-- == 0) {
        dut_->request_valid = 0;
        reset_midway(cameras);
        return;
      }
      const int latency = int(edges_ - feature.accept_edge) + 1;
      latency_min_ = std::min(latency_min_, latency);
      latency_max_ = std::max(latency_max_, latency);
      const bool missing = !expected_[camera].valid || !feature.model.valid;
      compare("missing", camera, dut_->response_missing, missing);
      if (!missing && dut_->response_missing == 0) {
        compare("x", camera, sign_extend(dut_->response_x, 20), feature.model.x);
        compare("y", camera, sign_extend(dut_->response_y, 20), feature.model.y);
      }
      if (expected_[camera].valid) {
        const int64_t z = feature.model.denominator;
        if (!feature.model.valid)
          ++coverage_.z_small;
        if (z >= (int64_t(1) << 38) - (int64_t(1) << 32) && z < (int64_t(1) << 38))
          ++coverage_.z_near_below;
        if (z >= (int64_t(1) << 38) && z < (int64_t(1) << 38) + (int64_t(1) << 32))
          ++coverage_.z_near_above;
        if (feature.model.valid) {
          ++coverage_.seed_interval[size_t((feature.model.mantissa >> 11) & 63)];
          ++coverage_.length[size_t(feature.model.length - 39)];
          if (feature.model.x == -(1 << 19) || feature.model.x == (1 << 19) - 1)
            ++coverage_.clamped_output;
        }
      }
    }
    if (++idle > 200000) {
      mismatch("no response", 0, 0, 1);
      break;
    }
  }
  if (!in_flight_.empty())
    mismatch("responses missing", 0, int(in_flight_.size()), 0);
  in_flight_.clear();
}

void Bench::run_case(int number, int write_offset, bool full) {
  case_number_ = number;
  const int kind = write_offset >= 0 ? 0 : int(random_() % 8);
  uint32_t from = 0, to = 0;
  std::vector<vio::ImuSample> samples;
  if (kind == 6) {
    samples.clear();
    from = uint32_t(random_());
    to = from + 800000;
  } else {
    const int count = write_offset < 0 ? 0 : full ? 256 : int(uniform(2, 255));
    samples = random_samples(kind == 7 ? 0 : kind, from, to, count);
  }
  set_ring(samples);

  // A write in the job's start cycle counts for the job, a later one does not. On a full ring
  // that write replaces the oldest entry.
  write_offset_ = write_offset;
  write_full_ = full;
  write_done_ = false;
  job_seen_ = false;
  if (write_offset >= 0) {
    write_sample_.timestamp = samples.back().timestamp + uint32_t(uniform(45000, 55000));
    for (int axis = 0; axis < 3; ++axis)
      write_sample_.rate[axis] = int16_t(uniform(-3000, 3000));
    if (write_offset == 0) {
      model_ring_.push_back(write_sample_);
      if (model_ring_.size() > 256)
        model_ring_.pop_front();
    }
  }

  // one or both cameras, each with its own settings and interval
  const int cameras = write_offset >= 0 ? 1 : random_() % 3 == 0 ? 3 : 1 << (random_() % 2);
  const int stagger = cameras == 3 ? int(random_() % 3 == 0 ? 0 : uniform(1, 40)) : 0;
  std::array<uint32_t, 2> origin{from, from}, target{to, to};
  std::array<bool, 2> has_origin{true, true};
  std::array<vio::GyroParams, 2> params;
  for (int camera = 0; camera < 2; ++camera) {
    if (!((cameras >> camera) & 1))
      continue;
    params[size_t(camera)] = random_params(write_offset < 0 && random_() % 16 == 0);
    has_origin[size_t(camera)] = write_offset >= 0 || random_() % 16 != 0;
    if (camera == 1 && cameras == 3 && random_() % 2)
      origin[1] = from - uint32_t(uniform(0, 900000));
    set_params(camera, params[size_t(camera)], origin[size_t(camera)], target[size_t(camera)],
               has_origin[size_t(camera)]);
    expect(camera, params[size_t(camera)], origin[size_t(camera)], target[size_t(camera)],
           has_origin[size_t(camera)]);

    // coverage by case
    const Expected &expected = expected_[size_t(camera)];
    const uint32_t interval = to - origin[size_t(camera)];
    if (!has_origin[size_t(camera)]) ++coverage_.no_origin;
    else if (!vio::gyro_params_in_range(params[size_t(camera)])) ++coverage_.out_of_range;
    else if (interval > vio::imu_interval_limit) ++coverage_.interval_limit;
    else if (kind == 6) ++coverage_.empty_ring;
    else if (kind == 3 && !expected.valid) ++coverage_.missing_start;
    else if (kind == 2 && !expected.valid) ++coverage_.span_fail;
    if (expected.valid && write_offset >= 0)
      ++coverage_.ring_write[full ? 1 : 0][size_t(write_offset)];
    if (expected.valid) {
      ++coverage_.valid_frames;
      if (interval == vio::imu_interval_limit) ++coverage_.interval_at_limit;
      if (kind == 2 && samples.size() > 1) ++coverage_.span_at_limit;
      if (expected.integration.first >= 0 && expected.integration.last - expected.integration.first == 255)
        ++coverage_.full_ring;
      if (uint32_t(to) < uint32_t(origin[size_t(camera)]) ||
          (!samples.empty() && samples.back().timestamp < samples.front().timestamp))
        ++coverage_.wrapped;
    }
  }
  if (cameras == 3)
    ++coverage_.both_cameras;

  // publishes
  reset_after_ = write_offset < 0 && random_() % 24 == 0 ? int(uniform(0, 30)) : -1;
  const bool reset_in_job = write_offset < 0 && reset_after_ < 0 && random_() % 24 == 0;
  terms_seen_ = {false, false};
  std::array<uint64_t, 2> started{0, 0}, ready{0, 0};
  for (int cycle = 0; cycle <= stagger; ++cycle) {
    int start = 0;
    if (cycle == 0)
      start |= cameras & 1 ? 1 : 2;
    if (cycle == stagger && cameras == 3)
      start |= 2;
    dut_->frame_start = uint8_t(start);
    for (int camera = 0; camera < 2; ++camera)
      if ((start >> camera) & 1)
        started[size_t(camera)] = edges_;
    tick();
    dut_->frame_start = 0;
    for (int camera = 0; camera < 2; ++camera)
      if ((start >> camera) & 1 && (dut_->frame_ready >> camera) & 1)
        mismatch("frame_ready during the job", camera, 1, 0);
  }
  // a second publish of a camera during its own job, with new settings
  bool restarted = false;
  if (write_offset < 0 && cameras != 3 && random_() % 10 == 0) {
    restarted = true;
    const int camera = cameras == 1 ? 0 : 1;
    for (int cycle = int(uniform(0, 200)); cycle > 0; --cycle)
      tick();
    params[size_t(camera)] = random_params(false);
    set_params(camera, params[size_t(camera)], origin[size_t(camera)], target[size_t(camera)], true);
    expect(camera, params[size_t(camera)], origin[size_t(camera)], target[size_t(camera)], true);
    dut_->frame_start = uint8_t(1 << camera);
    started[size_t(camera)] = edges_;
    terms_seen_[size_t(camera)] = false;
    tick();
    dut_->frame_start = 0;
    ++coverage_.restarted;
  }
  if (reset_in_job) {
    for (int cycle = int(uniform(0, 300)); cycle > 0; --cycle)
      tick();
    reset_midway(cameras);
    return;
  }
  for (int cycle = 0; cycle < 4000; ++cycle) {
    for (int camera = 0; camera < 2; ++camera)
      if ((cameras >> camera) & 1 && !ready[size_t(camera)] && (dut_->frame_ready >> camera) & 1)
        ready[size_t(camera)] = edges_;
    if ((!(cameras & 1) || ready[0]) && (!(cameras & 2) || ready[1]))
      break;
    tick();
  }
  for (int camera = 0; camera < 2; ++camera) {
    if (!((cameras >> camera) & 1))
      continue;
    if (!ready[size_t(camera)] || !terms_seen_[size_t(camera)]) {
      mismatch("frame_ready", camera, 0, 1);
      return;
    }
    if (write_offset >= 0 && !write_done_)
      mismatch("ring write during the job", camera, 0, 1);
    const uint64_t cycles = ready[size_t(camera)] - started[size_t(camera)];
    const bool second = cameras == 3 && camera == 1;
    if (expected_[size_t(camera)].valid && !restarted) {
      if (second)
        worst_terms_second_ = std::max(worst_terms_second_, cycles);
      else
        worst_terms_alone_ = std::max(worst_terms_alone_, cycles);
    }
  }

  std::vector<std::array<int64_t, 2>> lists[2];
  for (int camera = 0; camera < 2; ++camera)
    if ((cameras >> camera) & 1)
      lists[camera] = positions(camera);
  project(lists, cameras);
  if (stale_reads_) {
    mismatch("read outside the ring's valid entries", 0, stale_reads_, 0);
    stale_reads_ = 0;
  }
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  int frames = 200;
  for (int index = 1; index < argc; ++index) {
    if (!std::strcmp(argv[index], "--seed") && index + 1 < argc)
      seed = uint32_t(std::atoi(argv[++index]));
    else if (!std::strcmp(argv[index], "--frames") && index + 1 < argc)
      frames = std::atoi(argv[++index]);
  }

  Bench bench(seed);
  for (int number = 0; number < frames; ++number)
    bench.run_case(number);

  // a sample written in the job's start cycle and in each of the three cycles after it, on a
  // partly filled ring and on a full one
  int number = frames;
  for (int repeat = 0; repeat < 6; ++repeat)
    for (int full = 0; full < 2; ++full)
      for (int offset = 0; offset < 4; ++offset)
        bench.run_case(number++, offset, full != 0);

  const Coverage &coverage = bench.coverage();
  int unseen_intervals = 0;
  for (int count : coverage.seed_interval)
    unseen_intervals += count == 0;
  int unseen_lengths = 0;
  for (int count : coverage.length)
    unseen_lengths += count == 0;
  std::printf("frames %d: %d valid, no T0 %d, beyond the interval limit %d (at the limit %d), "
              "missing start %d, gap beyond the span limit %d (gap case valid %d), intrinsics out of "
              "range %d, empty ring %d, wrapped %d, full ring summed %d, both cameras %d\n",
              frames, coverage.valid_frames, coverage.no_origin, coverage.interval_limit,
              coverage.interval_at_limit, coverage.missing_start, coverage.span_fail,
              coverage.span_at_limit, coverage.out_of_range, coverage.empty_ring, coverage.wrapped,
              coverage.full_ring, coverage.both_cameras);
  std::printf("second publish during the camera's own job %d, resets in the middle %d\n",
              coverage.restarted, coverage.resets);
  std::printf("valid frames with a ring write in the start cycle and 1, 2, 3 cycles after it: partly filled ring "
              "%d %d %d %d, full ring %d %d %d %d\n",
              coverage.ring_write[0][0], coverage.ring_write[0][1], coverage.ring_write[0][2],
              coverage.ring_write[0][3], coverage.ring_write[1][0], coverage.ring_write[1][1],
              coverage.ring_write[1][2], coverage.ring_write[1][3]);
  std::printf("theta axes clamped %d, free %d; responses %d, Z below 2^38 %d, within 2^32 below %d "
              "and above %d, clamped outputs %d, seed intervals unseen %d, lengths unseen %d\n",
              coverage.theta_clamped, coverage.theta_free, bench.responses(), coverage.z_small,
              coverage.z_near_below, coverage.z_near_above, coverage.clamped_output, unseen_intervals,
              unseen_lengths);
  std::printf("terms ready after %llu cycles for one camera, %llu for the second of two; "
              "response %d to %d cycles after the request\n",
              (unsigned long long)bench.worst_terms_alone(), (unsigned long long)bench.worst_terms_second(),
              bench.latency_min(), bench.latency_max());

  int failures = bench.failures();
  auto need = [&](bool condition, const char *what) {
    if (!condition) {
      std::printf("coverage hole: %s\n", what);
      ++failures;
    }
  };
  need(coverage.valid_frames > 0 && coverage.no_origin > 0 && coverage.interval_limit > 0 &&
           coverage.missing_start > 0 && coverage.span_fail > 0 && coverage.span_at_limit > 0 &&
           coverage.out_of_range > 0 && coverage.empty_ring > 0 && coverage.wrapped > 0 &&
           coverage.full_ring > 0 && coverage.both_cameras > 0 && coverage.restarted > 0 &&
           coverage.resets > 0,
       "frame cases");
  need(coverage.theta_clamped > 0 && coverage.theta_free > 0, "theta");
  bool every_write = true;
  for (const auto &fill : coverage.ring_write)
    for (int count : fill)
      every_write = every_write && count > 0;
  need(every_write, "valid frame for every ring write cycle on both rings");
  need(coverage.z_small > 0 && coverage.z_near_below > 0 && coverage.z_near_above > 0, "Z near 2^38");
  need(unseen_intervals == 0 && unseen_lengths == 0, "seed intervals and lengths");
  need(bench.latency_min() == response_cycles && bench.latency_max() == response_cycles, "response latency");

  std::printf("%s\n", failures ? "FAIL" : "PASS");
  return failures ? 1 : 0;
}
