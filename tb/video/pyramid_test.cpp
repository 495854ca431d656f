// Pyramid builder testbench against the bit-exact model
#include "Vpyramid_builder.h"
#include "verilated.h"

#include "vio/image.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <random>
#include <string>
#include <tuple>
#include <vector>

namespace {

struct Segment {
  int level;
  int block_x;
  int row;
  std::vector<uint8_t> pixels;
};

struct Event {
  enum Kind { start, segment, end, abort } kind;
  uint64_t tag;
  Segment data;
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    top_.reset_n = 0;
    top_.clock = 0;
    top_.eval();
    for (int i = 0; i < 4; ++i)
      tick();
    top_.reset_n = 1;
    tick();
  }

  // one core cycle, inputs already set, outputs recorded before the edge
  void tick() {
    top_.eval();
    if (top_.reset_n) {
      if (top_.frame_start)
        events_.push_back({Event::start, top_.frame_tag, {}});
      if (top_.segment_valid && top_.segment_ready)
        events_.push_back({Event::segment, 0, read_segment()});
      if (top_.frame_end)
        events_.push_back({Event::end, 0, {}});
      if (top_.frame_abort)
        events_.push_back({Event::abort, 0, {}});
      if (top_.overrun)
        ++overruns_;
    }
    top_.clock = 1;
    top_.eval();
    top_.clock = 0;
    top_.eval();
    ++cycle_;
    top_.pixel_frame_start = 0;
    top_.pixel_frame_abort = 0;
    top_.pixel_valid = 0;
    update_ready();
  }

  Segment read_segment() {
    // segment_t: level 271:270, block_x 269:265, row 264:256, pixels 255:0
    Segment s;
    const uint32_t *w = top_.segment.data();
    auto bit = [&](int i) { return (w[i / 32] >> (i % 32)) & 1u; };
    auto field = [&](int low, int bits) {
      int v = 0;
      for (int i = 0; i < bits; ++i)
        v |= int(bit(low + i)) << i;
      return v;
    };
    s.level = field(270, 2);
    s.block_x = field(265, 5);
    s.row = field(256, 9);
    s.pixels.resize(32);
    for (int k = 0; k < 32; ++k)
      s.pixels[k] = uint8_t(field(8 * k, 8));
    return s;
  }

  // store back-pressure: random ready with occasional stalls
  void update_ready() {
    if (stall_left_ > 0) {
      --stall_left_;
      top_.segment_ready = 0;
      return;
    }
    if (stall_chance_ > 0 && random_() % 10000 < unsigned(stall_chance_)) {
      stall_left_ = int(random_() % unsigned(stall_length_ + 1));
      top_.segment_ready = 0;
      return;
    }
    top_.segment_ready = (random_() % 100) < unsigned(ready_percent_);
  }

  // feed a frame's pixels, abort_after >= 0 cuts it after that many pixels
  void feed(const vio::Image8 &image, uint64_t tag, int gap_percent, int line_blank,
            long abort_after = -1, bool abort_pulse = true) {
    long count = 0;
    for (int y = 0; y < image.height; ++y) {
      for (int x = 0; x < image.width; ++x) {
        while (gap_percent && int(random_() % 100) < gap_percent)
          tick();
        if (count == abort_after) {
          if (abort_pulse) {
            top_.pixel_frame_abort = 1;
            tick();
          }
          return;
        }
        top_.pixel_valid = 1;
        top_.pixel = image.at(x, y) | (x == image.width - 1 ? 1u << 9 : 0u) |
                     (x == 0 && y == 0 ? 1u << 10 : 0u) |
                     (x == image.width - 1 && y == image.height - 1 ? 1u << 8 : 0u);
        if (x == 0 && y == 0) {
          top_.pixel_frame_start = 1;
          top_.pixel_frame_tag = tag;
        }
        tick();
        ++count;
      }
      for (int i = 0; i < line_blank; ++i)
        tick();
    }
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; ++i)
      tick();
  }

  Vpyramid_builder top_;
  std::mt19937 random_;
  std::vector<Event> events_;
  long cycle_ = 0;
  int ready_percent_ = 100;
  int stall_chance_ = 0;
  int stall_length_ = 0;
  int stall_left_ = 0;
  int overruns_ = 0;
};

int failures = 0;

// cycles from a frame's last pixel to the next frame start that keep both frames
constexpr int minimum_gap = 40;

void fail(const std::string &text) {
  if (failures < 20)
    std::printf("FAIL %s\n", text.c_str());
  ++failures;
}

vio::Image8 make_image(int width, int height, std::mt19937 &random) {
  vio::Image8 image(width, height);
  std::uniform_int_distribution<int> noise(-40, 40);
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x) {
      int v = ((x * 7 + y * 3) % 256 + (x / 16 + y / 16) % 2 * 90 + noise(random));
      if ((x / 40 + y / 40) % 5 == 0)
        v = (x + y) % 2 ? 255 : 0;
      image.at(x, y) = uint8_t(v < 0 ? 0 : (v > 255 ? 255 : v));
    }
  return image;
}

// check one frame's events: start with tag, every segment once and right, end
void check_frame(const std::vector<Event> &events, size_t &position, const vio::Pyramid &pyramid,
                 uint64_t tag, bool plant, const std::string &name) {
  if (position >= events.size() || events[position].kind != Event::start ||
      events[position].tag != tag) {
    fail(name + ": frame start with its tag missing");
    return;
  }
  ++position;

  std::map<std::tuple<int, int, int>, int> seen;
  int expected = 0;
  for (int level = 0; level < 4; ++level)
    expected += pyramid[level].height * ((pyramid[level].width + 31) / 32);

  int segments = 0;
  while (position < events.size() && events[position].kind == Event::segment) {
    const Segment &s = events[position].data;
    ++position;
    ++segments;
    const vio::Image8 &image = pyramid[s.level];
    if (s.row >= image.height || s.block_x * 32 >= image.width) {
      fail(name + ": segment outside the level");
      continue;
    }
    if (++seen[{s.level, s.row, s.block_x}] > 1)
      fail(name + ": segment sent twice");
    for (int k = 0; k < 32; ++k) {
      int x = std::min(s.block_x * 32 + k, image.width - 1);
      int want = image.at(x, s.row);
      if (plant && s.level == 2 && s.row == 5 && s.block_x == 0 && k == 3)
        want ^= 1;
      if (s.pixels[k] != want) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: level %d row %d x %d got %d want %d", name.c_str(),
                      s.level, s.row, s.block_x * 32 + k, s.pixels[k], want);
        fail(text);
        break;
      }
    }
  }
  if (segments != expected) {
    char text[120];
    std::snprintf(text, sizeof text, "%s: %d segments, want %d", name.c_str(), segments, expected);
    fail(text);
  }
  if (position >= events.size() || events[position].kind != Event::end)
    fail(name + ": frame end missing after the last segment");
  else
    ++position;
}

// an aborted frame: start, some segments, abort, never an end (a reset leaves no mark)
void check_aborted(const std::vector<Event> &events, size_t &position, uint64_t tag,
                   const std::string &name, bool abort_mark) {
  if (position >= events.size() || events[position].kind != Event::start ||
      events[position].tag != tag) {
    fail(name + ": aborted frame has no start");
    return;
  }
  ++position;
  while (position < events.size() && events[position].kind == Event::segment)
    ++position;
  if (!abort_mark)
    return;
  if (position >= events.size() || events[position].kind != Event::abort)
    fail(name + ": frame abort missing");
  else
    ++position;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  bool plant = argc > 1 && std::strcmp(argv[1], "--plant") == 0;
  std::mt19937 random(12345);

  struct Geometry {
    int width, height;
  };
  const Geometry geometries[] = {{288, 320}, {752, 480}, {16, 128}, {1008, 128}};

  for (const Geometry &geometry : geometries) {
    char label[40];
    std::snprintf(label, sizeof label, "%dx%d", geometry.width, geometry.height);
    std::string name(label);

    Bench bench(uint32_t(geometry.width));
    bench.top_.width = geometry.width;
    bench.top_.height = geometry.height;

    std::vector<vio::Pyramid> pyramids;
    std::vector<uint64_t> tags;
    std::vector<bool> aborted;
    size_t cut_by_reset = size_t(-1);

    // full rate with random ready
    auto add = [&](int gap, int blank, long abort_after) {
      vio::Image8 image = make_image(geometry.width, geometry.height, random);
      uint64_t tag = (uint64_t(tags.size() + 1) << 32) | (random() & 0xffffffffu);
      pyramids.push_back(vio::build_pyramid(image));
      tags.push_back(tag);
      aborted.push_back(abort_after >= 0);
      bench.feed(image, tag, gap, blank, abort_after);
      bench.run(200);
    };

    bench.ready_percent_ = 60;
    add(0, 0, -1);
    // sensor-like input with line blanking and stalls within the queue
    bench.ready_percent_ = 90;
    bench.stall_chance_ = 20;
    bench.stall_length_ = 150;
    add(40, 90, -1);
    // capture aborts in mid-frame, then a clean frame
    add(0, 10, long(geometry.width) * 100 + 17);
    add(0, 10, -1);
    // store stalls beyond the queue: the frame is overrun
    bench.stall_chance_ = 0;
    bench.ready_percent_ = 100;
    {
      vio::Image8 image = make_image(geometry.width, geometry.height, random);
      uint64_t tag = (uint64_t(tags.size() + 1) << 32) | 0x5a5a;
      pyramids.push_back(vio::build_pyramid(image));
      tags.push_back(tag);
      aborted.push_back(true);
      long stall_at = long(geometry.width) * 40;
      long count = 0;
      for (int y = 0; y < geometry.height; ++y)
        for (int x = 0; x < geometry.width; ++x) {
          bench.top_.pixel_valid = 1;
          bench.top_.pixel = image.at(x, y);
          if (x == 0 && y == 0) {
            bench.top_.pixel_frame_start = 1;
            bench.top_.pixel_frame_tag = tag;
          }
          if (count == stall_at)
            bench.stall_left_ = 4000;
          bench.tick();
          ++count;
        }
      bench.run(5000);
    }
    int overruns = bench.overruns_;
    add(0, 0, -1);

    // a frame start in mid-frame drops the old frame, the new one is whole
    {
      vio::Image8 image = make_image(geometry.width, geometry.height, random);
      uint64_t tag = (uint64_t(tags.size() + 1) << 32) | 0x77;
      pyramids.push_back(vio::build_pyramid(image));
      tags.push_back(tag);
      aborted.push_back(true);
      bench.feed(image, tag, 0, 0, long(geometry.width) * 50, false);
    }

    // reset in mid-frame, then a frame starting in the first cycle after it
    {
      vio::Image8 image = make_image(geometry.width, geometry.height, random);
      uint64_t tag = (uint64_t(tags.size() + 1) << 32) | 0x88;
      pyramids.push_back(vio::build_pyramid(image));
      tags.push_back(tag);
      aborted.push_back(true);
      cut_by_reset = tags.size() - 1;
      bench.ready_percent_ = 70;
      bench.feed(image, tag, 0, 0, long(geometry.width) * 70, false);
      bench.top_.reset_n = 0;
      bench.tick();
      bench.tick();
      bench.top_.reset_n = 1;
      bench.ready_percent_ = 100;
    }

    // the shortest frame gap, right after the last pixel's pipeline flush
    for (int frame = 0; frame < 2; ++frame) {
      vio::Image8 image = make_image(geometry.width, geometry.height, random);
      uint64_t tag = (uint64_t(tags.size() + 1) << 32) | 0x99;
      pyramids.push_back(vio::build_pyramid(image));
      tags.push_back(tag);
      aborted.push_back(false);
      bench.feed(image, tag, 0, 0);
      bench.run(minimum_gap);
    }
    bench.run(1000);

    size_t position = 0;
    for (size_t frame = 0; frame < pyramids.size(); ++frame) {
      std::string frame_name = name + " frame " + std::to_string(frame);
      if (frame == cut_by_reset)
        check_aborted(bench.events_, position, tags[frame], frame_name, false);
      else if (aborted[frame])
        check_aborted(bench.events_, position, tags[frame], frame_name, true);
      else
        check_frame(bench.events_, position, pyramids[frame], tags[frame], plant, frame_name);
    }
    if (position != bench.events_.size())
      fail(name + ": events after the last frame");
    if (overruns == 0)
      fail(name + ": the long stall did not overrun");
    std::printf("%s: %zu frames, %zu events, %d overrun pulses, %ld cycles\n", label,
                pyramids.size(), bench.events_.size(), overruns, bench.cycle_);
  }

  // Frame starts around the cycle in which the previous frame finishes: the
  // earlier frame may be lost to a gap shorter than the flush, the later one never
  {
    const int sweep_width = 64, sweep_height = 48;
    Bench bench(7);
    bench.top_.width = sweep_width;
    bench.top_.height = sweep_height;
    std::vector<vio::Pyramid> pyramids;
    std::vector<uint64_t> tags;
    for (int gap = 0; gap <= minimum_gap; ++gap)
      for (int pair = 0; pair < 2; ++pair) {
        vio::Image8 image = make_image(sweep_width, sweep_height, random);
        uint64_t tag = (uint64_t(tags.size() + 1) << 32) | uint64_t(gap);
        pyramids.push_back(vio::build_pyramid(image));
        tags.push_back(tag);
        bench.feed(image, tag, 0, 0);
        bench.run(pair ? minimum_gap : gap);
      }
    bench.run(1000);

    size_t position = 0;
    int lost = 0;
    for (size_t frame = 0; frame < pyramids.size(); ++frame) {
      std::string name = "gap sweep frame " + std::to_string(frame);
      size_t end = position + 1;
      while (end < bench.events_.size() && bench.events_[end].kind == Event::segment)
        ++end;
      bool ended = end < bench.events_.size() && bench.events_[end].kind == Event::end;
      if (frame % 2 == 0 && !ended) {
        check_aborted(bench.events_, position, tags[frame], name, true);
        ++lost;
      } else {
        check_frame(bench.events_, position, pyramids[frame], tags[frame], false, name);
      }
    }
    if (position != bench.events_.size())
      fail("gap sweep: events after the last frame");
    std::printf("gap sweep 64x48: %zu frames, %d lost to gaps below the flush time\n",
                pyramids.size(), lost);
  }

  std::printf("pyramid builder: %s (%d failures)\n", failures ? "FAILED" : "passed", failures);
  return failures ? 1 : 0;
}
