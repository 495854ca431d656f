// Template windows, gradients and the block-floating-point inverse Hessian
#pragma once

#include <array>
#include <cstdint>

#include "vio/image.hpp"

namespace vio {

enum class BuildStatus : uint8_t {
  ok = 0,
  low_texture = 1,
  low_eigenvalue = 2,
  frame_stale = 3,
  store_error = 5,
};

struct BuilderThresholds {
  int det_log2 = 0;      // 6 bits
  int eigenvalue = 0;    // 16 bits
};

// fields of inverse_t
struct Inverse {
  int32_t m_xx = 0;
  int32_t m_xy = 0;
  int32_t m_yy = 0;
  int k0 = 0;
  int r_x = 0;
  int r_y = 0;
};

struct LevelTemplate {
  int level = 0;
  int64_t position_x = 0;    // x_l, 8 fractional bits
  int64_t position_y = 0;
  int pixel_x = 0;           // X_l
  int pixel_y = 0;           // Y_l
  std::array<std::array<uint8_t, 10>, 10> window{};   // [row][column]
  std::array<std::array<int, 8>, 8> gradient_x{};     // [v][u]
  std::array<std::array<int, 8>, 8> gradient_y{};

  // Hessian and its reduction
  int64_t h_xx = 0;
  int64_t h_yy = 0;
  int64_t h_xy = 0;
  int s = 0;
  int64_t a = 0;
  int64_t b = 0;
  int64_t c = 0;
  int64_t d = 0;

  // reciprocal and inverse
  int n = 0;
  int e_d = 0;
  int64_t m_d = 0;
  int64_t reciprocal = 0;
  int64_t p_xx = 0;
  int64_t p_yy = 0;
  int64_t p_xy = 0;
  int t = 0;
  Inverse inverse;

  BuildStatus status = BuildStatus::ok;

  uint8_t templ(int u, int v) const { return window[v + 1][u + 1]; }
  // bits 8i+7:8i of template_write_pixels
  void row_bytes(int row, uint8_t out[10]) const;
};

struct Template {
  std::array<LevelTemplate, levels> level;
  BuildStatus status = BuildStatus::ok;
  int failing_level = 0;
};

// floor((2^33 - 1) / m_d) by restoring division, one quotient bit per step
int64_t restoring_reciprocal(int64_t m_d);

// reduction, determinant, reciprocal, inverse and rejection from h_xx, h_yy and h_xy
void invert_hessian(LevelTemplate &level, const BuilderThresholds &thresholds);

LevelTemplate build_level(const Image8 &image, int level, int64_t x0, int64_t y0,
                          const BuilderThresholds &thresholds);
Template build_template(const Pyramid &pyramid, int64_t x0, int64_t y0,
                        const BuilderThresholds &thresholds);

}  // namespace vio
