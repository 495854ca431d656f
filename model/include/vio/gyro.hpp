// Gyro integration and feature projection in fixed point
#pragma once

#include <array>
#include <cstdint>
#include <deque>

namespace vio {

constexpr int imu_ring_samples = 256;
constexpr uint32_t imu_interval_limit = 6400000;     // 128 ms of core cycles
constexpr int64_t imu_sample_span_limit = 1 << 17;   // core cycles
constexpr int reciprocal_seed_entries = 64;

struct ImuSample {
  uint32_t timestamp = 0;              // core cycles at the data-ready edge
  std::array<int16_t, 3> rate{};       // raw gyro, IMU axes
};

// host-written, one set per camera in the committed set
struct GyroParams {
  std::array<int16_t, 3> bias{};                        // raw gyro units
  std::array<std::array<int16_t, 3>, 3> rotation{};     // camera from IMU, Q1.14
  uint16_t scale = 0;                                   // 2^-51 rad per raw unit and cycle
  uint16_t focal_x = 1024;                              // 1/16 pixel, 1024 .. 65535
  uint16_t focal_y = 1024;
  uint16_t centre_x = 0;                                // 1/16 pixel, 14 bits
  uint16_t centre_y = 0;
};

// sums over the samples that cover one camera's interval
struct GyroIntegration {
  bool valid = false;
  uint32_t from = 0;
  uint32_t to = 0;
  int first = -1;                      // ring index of the sample covering the start
  int last = -1;                       // ring index of the sample covering the end
  std::array<int64_t, 3> sum{};        // 40 bits signed, raw units times cycles
};

// per-frame terms of one camera
struct GyroFrame {
  GyroIntegration integration;
  std::array<int64_t, 3> angle{};      // IMU axes, 2^-20 rad, 25 bits
  std::array<int64_t, 3> theta{};      // camera axes, 2^-20 rad, 20 bits
  std::array<std::array<int64_t, 3>, 3> rotation{};   // Q1.16, 18 bits
  int64_t inverse_x = 0;               // floor(2^40 / focal_x)
  int64_t inverse_y = 0;
  int64_t ratio_xy = 0;                // focal_x / focal_y, Q.16
  int64_t ratio_yx = 0;
  std::array<std::array<int64_t, 3>, 3> homography{};
};

struct Projection {
  bool valid = false;
  int64_t u = 0;                       // centred input, 1/256 pixel
  int64_t v = 0;
  int64_t numerator_x = 0;             // 2^-24 pixel
  int64_t numerator_y = 0;
  int64_t denominator = 0;             // 2^-40
  int length = 0;                      // bitlen(denominator)
  int64_t mantissa = 0;                // 18 bits, [2^17, 2^18)
  int64_t reciprocal = 0;              // about 2^35 / mantissa
  int64_t x = 0;                       // level 0, 1/256 pixel, 20 bits signed
  int64_t y = 0;
};

// seed table entry and the one-step third-order reciprocal of an 18-bit mantissa
int64_t reciprocal_seed(int index);
int64_t newton_reciprocal(int64_t mantissa);

// focal lengths of at least 1024 whose ratio lies within 1/2 .. 2
bool gyro_params_in_range(const GyroParams &params);

GyroIntegration integrate_samples(const std::deque<ImuSample> &ring, uint32_t from, uint32_t to,
                                  const GyroParams &params);
GyroFrame gyro_frame(const GyroIntegration &integration, const GyroParams &params);
Projection project(const GyroFrame &frame, const GyroParams &params, int64_t x, int64_t y);

}  // namespace vio
