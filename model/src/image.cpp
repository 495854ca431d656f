#include "vio/image.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace vio {

int bitlen(uint64_t value) {
  return value == 0 ? 0 : 64 - __builtin_clzll(value);
}

int64_t clamp(int64_t value, int64_t low, int64_t high) {
  return value < low ? low : (value > high ? high : value);
}

uint8_t correct_pixel(int raw, int offset) {
  int64_t corrected = clamp(int64_t(raw) - offset, 0, 1023);
  return uint8_t(std::min<int64_t>((corrected + 2) >> 2, 255));
}

Image8 correct_frame(const Image16 &raw, const std::vector<int> &offsets) {
  if (int(offsets.size()) < raw.width)
    throw std::invalid_argument("FPN table shorter than the frame width");
  Image8 out(raw.width, raw.height);
  for (int y = 0; y < raw.height; ++y)
    for (int x = 0; x < raw.width; ++x)
      out.at(x, y) = correct_pixel(raw.at(x, y) & 1023, offsets[x]);
  return out;
}

std::vector<uint32_t> flat_field_sums(const Image16 &raw, int rows_log2) {
  int rows = 1 << rows_log2;
  if (rows_log2 < 0 || rows_log2 > 8 || rows > raw.height)
    throw std::invalid_argument("flat-field row count outside the frame");
  std::vector<uint32_t> sums(raw.width, 0);
  for (int y = 0; y < rows; ++y)
    for (int x = 0; x < raw.width; ++x)
      sums[x] = (sums[x] + (raw.at(x, y) & 1023)) & 0x3ffff;
  return sums;
}

Image8 reduce_level(const Image8 &finer) {
  static const int weight[5] = {1, 4, 6, 4, 1};
  Image8 coarser(finer.width / 2, finer.height / 2);

  // horizontal pass on every finer row, exact
  std::vector<int> horizontal(size_t(coarser.width) * finer.height);
  for (int y = 0; y < finer.height; ++y)
    for (int i = 0; i < coarser.width; ++i) {
      int sum = 0;
      for (int n = -2; n <= 2; ++n)
        sum += weight[n + 2] * finer.clamped(2 * i + n, y);
      horizontal[size_t(y) * coarser.width + i] = sum;
    }

  // vertical pass and rounding
  for (int j = 0; j < coarser.height; ++j)
    for (int i = 0; i < coarser.width; ++i) {
      int sum = 0;
      for (int m = -2; m <= 2; ++m) {
        int row = int(clamp(2 * j + m, 0, finer.height - 1));
        sum += weight[m + 2] * horizontal[size_t(row) * coarser.width + i];
      }
      coarser.at(i, j) = uint8_t((sum + 128) >> 8);
    }
  return coarser;
}

Pyramid build_pyramid(const Image8 &level0) {
  Pyramid pyramid;
  pyramid[0] = level0;
  for (int level = 1; level < levels; ++level)
    pyramid[level] = reduce_level(pyramid[level - 1]);
  return pyramid;
}

int64_t level_coordinate(int64_t position0, int level) {
  if (level == 0)
    return position0;
  return (position0 + (int64_t(1) << (level - 1))) >> level;
}

std::vector<uint8_t> fetch_window(const Image8 &level, int left, int top, int size) {
  std::vector<uint8_t> window(size_t(size) * size);
  for (int b = 0; b < size; ++b)
    for (int a = 0; a < size; ++a)
      window[size_t(b) * size + a] = level.clamped(left + a, top + b);
  return window;
}

double texture_value(double x, double y) {
  return 128 + 45 * std::sin(0.31 * x + 1.0) * std::cos(0.23 * y) + 35 * std::sin(0.17 * x + 0.29 * y) +
         25 * std::cos(0.41 * x - 0.13 * y + 2) + 20 * std::sin(0.05 * x + 0.07 * y);
}

Image8 textured(int width, int height, double shift_x, double shift_y) {
  Image8 image(width, height);
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x)
      image.at(x, y) = uint8_t(std::lround(texture_value(x - shift_x, y - shift_y)));
  return image;
}

}  // namespace vio
