// Images, column FPN correction and the four-level pyramid
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace vio {

constexpr int levels = 4;
constexpr int max_iterations = 10;

template <typename Pixel>
struct Image {
  int width = 0;
  int height = 0;
  std::vector<Pixel> pixels;

  Image() = default;
  Image(int image_width, int image_height, Pixel fill = 0)
      : width(image_width), height(image_height), pixels(std::size_t(image_width) * image_height, fill) {}

  Pixel &at(int x, int y) { return pixels[std::size_t(y) * width + x]; }
  Pixel at(int x, int y) const { return pixels[std::size_t(y) * width + x]; }

  // nearest edge pixel outside the image
  Pixel clamped(int x, int y) const {
    x = x < 0 ? 0 : (x >= width ? width - 1 : x);
    y = y < 0 ? 0 : (y >= height ? height - 1 : y);
    return at(x, y);
  }

  bool operator==(const Image &other) const {
    return width == other.width && height == other.height && pixels == other.pixels;
  }
};

using Image8 = Image<uint8_t>;
using Image16 = Image<uint16_t>;
using Pyramid = std::array<Image8, levels>;

// fixed-point helpers
int bitlen(uint64_t value);
int64_t clamp(int64_t value, int64_t low, int64_t high);

// FPN correction
uint8_t correct_pixel(int raw, int offset);
Image8 correct_frame(const Image16 &raw, const std::vector<int> &offsets);
std::vector<uint32_t> flat_field_sums(const Image16 &raw, int rows_log2);

// pyramid
Image8 reduce_level(const Image8 &finer);
Pyramid build_pyramid(const Image8 &level0);
int64_t level_coordinate(int64_t position0, int level);

// 16x16 tile or 10x10 window with edge replication
std::vector<uint8_t> fetch_window(const Image8 &level, int left, int top, int size);

// smooth test texture with structure at every pyramid level, and an image of it moved by a shift
double texture_value(double x, double y);
Image8 textured(int width, int height, double shift_x, double shift_y);

}  // namespace vio
