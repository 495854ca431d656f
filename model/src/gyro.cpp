#include "vio/gyro.hpp"

#include <algorithm>

#include "vio/image.hpp"

namespace vio {

namespace {

int64_t round_shift(int64_t value, int shift) {
  return (value + (int64_t(1) << (shift - 1))) >> shift;
}

// exact floor(2^40 / divisor), one quotient bit per step
int64_t restoring_quotient(int64_t divisor) {
  uint64_t remainder = 0, quotient = 0;
  for (int bit = 40; bit >= 0; --bit) {
    remainder = (remainder << 1) | (bit == 40);
    quotient <<= 1;
    if (remainder >= uint64_t(divisor)) {
      remainder -= uint64_t(divisor);
      quotient |= 1;
    }
  }
  return int64_t(quotient);
}

}  // namespace

int64_t reciprocal_seed(int index) {
  const int64_t midpoint = (int64_t(1) << 17) + (int64_t(index) << 11) + (1 << 10);
  return ((int64_t(1) << 36) / midpoint + 1) >> 1;
}

int64_t newton_reciprocal(int64_t mantissa) {
  const int64_t seed = reciprocal_seed(int((mantissa >> 11) & 63));

  const int64_t error = ((int64_t(1) << 35) - mantissa * seed) >> 11;
  const int64_t square = (error * error) >> 24;
  return seed + ((seed * (error + square) + (1 << 23)) >> 24);
}

bool gyro_params_in_range(const GyroParams &params) {
  return params.focal_x >= 1024 && params.focal_y >= 1024 && params.focal_x <= 2 * params.focal_y &&
         params.focal_y <= 2 * params.focal_x;
}

GyroIntegration integrate_samples(const std::deque<ImuSample> &ring, uint32_t from, uint32_t to,
                                  const GyroParams &params) {
  GyroIntegration out;
  out.from = from;
  out.to = to;
  const int64_t interval = int64_t(uint32_t(to - from));
  if (interval > imu_interval_limit)
    return out;

  // stamps relative to the start
  const int count = int(ring.size());
  auto relative = [&](int index) { return int64_t(int32_t(ring[index].timestamp - from)); };

  for (int index = 0; index < count && relative(index) <= 0; ++index)
    out.first = index;
  if (out.first < 0)
    return out;

  for (int index = out.first; index < count && relative(index) <= interval; ++index) {
    const int64_t start = relative(index);
    const bool next = index + 1 < count && relative(index + 1) <= interval;
    const int64_t end = next ? relative(index + 1) : interval;
    if (end - start > imu_sample_span_limit || end < start)
      return out;

    const int64_t weight = end - std::max<int64_t>(start, 0);
    for (int axis = 0; axis < 3; ++axis)
      out.sum[axis] += weight * (int64_t(ring[index].rate[axis]) - params.bias[axis]);
    out.last = index;
  }
  out.valid = true;
  return out;
}

GyroFrame gyro_frame(const GyroIntegration &integration, const GyroParams &params) {
  GyroFrame out;
  out.integration = integration;

  // scale to radians, then into camera axes
  for (int axis = 0; axis < 3; ++axis)
    out.angle[axis] = round_shift(integration.sum[axis] * int64_t(params.scale), 31);
  for (int row = 0; row < 3; ++row) {
    int64_t sum = 0;
    for (int column = 0; column < 3; ++column)
      sum += int64_t(params.rotation[row][column]) * out.angle[column];
    out.theta[row] = std::clamp<int64_t>(round_shift(sum, 14), -(1 << 19), (1 << 19) - 1);
  }

  // second-order rotation, Q1.16
  const int64_t x = out.theta[0], y = out.theta[1], z = out.theta[2];
  auto half = [](int64_t a, int64_t b) { return round_shift(a * b, 25); };
  const int64_t tx = round_shift(x, 4), ty = round_shift(y, 4), tz = round_shift(z, 4);
  const int64_t one = 1 << 16;
  auto &r = out.rotation;
  r[0] = {one - half(y, y) - half(z, z), tz + half(x, y), -ty + half(x, z)};
  r[1] = {-tz + half(x, y), one - half(x, x) - half(z, z), tx + half(y, z)};
  r[2] = {ty + half(x, z), -tx + half(y, z), one - half(x, x) - half(y, y)};

  // inverse focal lengths and their ratios
  out.inverse_x = restoring_quotient(params.focal_x);
  out.inverse_y = restoring_quotient(params.focal_y);
  out.ratio_xy = round_shift(int64_t(params.focal_x) * out.inverse_y, 24);
  out.ratio_yx = round_shift(int64_t(params.focal_y) * out.inverse_x, 24);

  // centred homography
  auto &h = out.homography;
  h[0] = {r[0][0], round_shift(r[0][1] * out.ratio_xy, 16), r[0][2] * params.focal_x};
  h[1] = {round_shift(r[1][0] * out.ratio_yx, 16), r[1][1], r[1][2] * params.focal_y};
  h[2] = {round_shift(r[2][0] * out.inverse_x, 20), round_shift(r[2][1] * out.inverse_y, 20), r[2][2]};
  return out;
}

Projection project(const GyroFrame &frame, const GyroParams &params, int64_t x, int64_t y) {
  Projection out;
  const auto &h = frame.homography;
  out.u = x - 16 * int64_t(params.centre_x);
  out.v = y - 16 * int64_t(params.centre_y);

  out.numerator_x = h[0][0] * out.u + h[0][1] * out.v + (h[0][2] << 4);
  out.numerator_y = h[1][0] * out.u + h[1][1] * out.v + (h[1][2] << 4);
  out.denominator = h[2][0] * out.u + h[2][1] * out.v + (h[2][2] << 24);
  if (out.denominator < (int64_t(1) << 38))
    return out;

  // reciprocal of the normalized denominator
  out.length = bitlen(uint64_t(out.denominator));
  out.mantissa = out.denominator >> (out.length - 18);
  out.reciprocal = newton_reciprocal(out.mantissa);

  const int shift = out.length - 23;
  const int64_t rounded_x = round_shift(out.numerator_x, 16);
  const int64_t rounded_y = round_shift(out.numerator_y, 16);
  const int64_t offset_x = round_shift(rounded_x * out.reciprocal, shift);
  const int64_t offset_y = round_shift(rounded_y * out.reciprocal, shift);
  out.x = std::clamp<int64_t>(16 * int64_t(params.centre_x) + offset_x, -(1 << 19), (1 << 19) - 1);
  out.y = std::clamp<int64_t>(16 * int64_t(params.centre_y) + offset_y, -(1 << 19), (1 << 19) - 1);
  out.valid = true;
  return out;
}

}  // namespace vio
