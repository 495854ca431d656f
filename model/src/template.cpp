#include "vio/template.hpp"

#include <algorithm>
#include <cstdlib>

namespace vio {

void LevelTemplate::row_bytes(int row, uint8_t out[10]) const {
  for (int i = 0; i < 10; ++i)
    out[i] = window[row][i];
}

int64_t restoring_reciprocal(int64_t m_d) {
  const uint64_t dividend = (uint64_t(1) << 33) - 1;
  uint64_t remainder = 0;
  uint64_t quotient = 0;
  for (int bit = 33; bit >= 0; --bit) {
    remainder = (remainder << 1) | ((dividend >> bit) & 1);
    quotient <<= 1;
    if (remainder >= uint64_t(m_d)) {
      remainder -= uint64_t(m_d);
      quotient |= 1;
    }
  }
  return int64_t(quotient);
}

LevelTemplate build_level(const Image8 &image, int level, int64_t x0, int64_t y0,
                          const BuilderThresholds &thresholds) {
  LevelTemplate out;
  out.level = level;

  // rounded level position and offset
  out.position_x = level_coordinate(x0, level);
  out.position_y = level_coordinate(y0, level);
  out.pixel_x = int((out.position_x + 128) >> 8);
  out.pixel_y = int((out.position_y + 128) >> 8);
  out.inverse.r_x = int(out.position_x - 256 * int64_t(out.pixel_x));
  out.inverse.r_y = int(out.position_y - 256 * int64_t(out.pixel_y));

  // window and gradients
  for (int j = 0; j < 10; ++j)
    for (int i = 0; i < 10; ++i)
      out.window[j][i] = image.clamped(out.pixel_x - 5 + i, out.pixel_y - 5 + j);
  for (int v = 0; v < 8; ++v)
    for (int u = 0; u < 8; ++u) {
      int gx = int(out.window[v + 1][u + 2]) - int(out.window[v + 1][u]);
      int gy = int(out.window[v + 2][u + 1]) - int(out.window[v][u + 1]);
      out.gradient_x[v][u] = gx;
      out.gradient_y[v][u] = gy;
      out.h_xx += gx * gx;
      out.h_yy += gy * gy;
      out.h_xy += gx * gy;
    }
  invert_hessian(out, thresholds);
  return out;
}

void invert_hessian(LevelTemplate &out, const BuilderThresholds &thresholds) {
  out.status = BuildStatus::ok;
  out.n = out.e_d = out.t = 0;
  out.m_d = out.reciprocal = out.p_xx = out.p_yy = out.p_xy = 0;
  out.inverse.m_xx = out.inverse.m_xy = out.inverse.m_yy = out.inverse.k0 = 0;

  // 17-bit reduction and determinant
  out.s = std::max(0, bitlen(uint64_t(std::max(out.h_xx, out.h_yy))) - 17);
  out.a = out.h_xx >> out.s;
  out.c = out.h_yy >> out.s;
  out.b = out.h_xy >> out.s;
  out.d = out.a * out.c - out.b * out.b;
  if (out.d <= 0) {
    out.status = BuildStatus::low_texture;
    return;
  }

  // normalized reciprocal
  out.n = bitlen(uint64_t(out.d));
  out.e_d = out.n - 17;
  out.m_d = out.e_d >= 0 ? out.d >> out.e_d : out.d << -out.e_d;
  out.reciprocal = restoring_reciprocal(out.m_d);

  // block floating point inverse
  out.p_xx = out.c * out.reciprocal;
  out.p_yy = out.a * out.reciprocal;
  out.p_xy = -(out.b * out.reciprocal);
  int64_t largest = std::max<int64_t>({out.p_xx, out.p_yy, std::llabs(out.p_xy)});
  out.t = std::max(0, bitlen(uint64_t(largest)) - 17);
  out.inverse.m_xx = int32_t(out.p_xx >> out.t);
  out.inverse.m_yy = int32_t(out.p_yy >> out.t);
  out.inverse.m_xy = int32_t(out.p_xy >> out.t);
  out.inverse.k0 = int(clamp(28 + out.e_d + out.s - out.t, 0, 63));

  // rejection tests
  if (out.n + 2 * out.s < thresholds.det_log2)
    out.status = BuildStatus::low_texture;
  else if ((out.d << out.s) < int64_t(thresholds.eigenvalue) * (out.a + out.c))
    out.status = BuildStatus::low_eigenvalue;
}

Template build_template(const Pyramid &pyramid, int64_t x0, int64_t y0,
                        const BuilderThresholds &thresholds) {
  Template out;
  for (int level = 0; level < levels; ++level)
    out.level[level] = build_level(pyramid[level], level, x0, y0, thresholds);

  // coarsest failing level is reported
  for (int level = levels - 1; level >= 0; --level)
    if (out.level[level].status != BuildStatus::ok) {
      out.status = out.level[level].status;
      out.failing_level = level;
      break;
    }
  return out;
}

}  // namespace vio
