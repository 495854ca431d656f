// Template builder testbench against the bit-exact model
#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vbuilder_harness.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#include "vio/image.hpp"
#include "vio/record.hpp"
#include "vio/template.hpp"

namespace {

constexpr int cameras = 2;
constexpr int camera_slots = 208;      // two engines of 104 slots, the larger budget

// Bus offsets in window 0x4
constexpr int address_slot = 0x000;
constexpr int address_x = 0x001;
constexpr int address_y = 0x002;
constexpr int address_frame = 0x003;
constexpr int address_go = 0x004;
constexpr int address_status = 0x005;

// Planted faults, each of which must make the run fail
enum class Plant { none, wrong_buffer, pixel, live_answer, reference_k0 };

uint64_t take(uint64_t value, int lsb, int width) {
  uint64_t mask = width >= 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
  return (value >> lsb) & mask;
}

template <std::size_t words>
uint64_t take(const VlWide<words> &value, int lsb, int width) {
  uint64_t out = 0;
  for (int bit = 0; bit < width; ++bit) {
    int index = lsb + bit;
    out |= uint64_t((value[index / 32] >> (index % 32)) & 1) << bit;
  }
  return out;
}

template <std::size_t words>
void put(VlWide<words> &value, int lsb, int width, uint64_t field) {
  for (int bit = 0; bit < width; ++bit) {
    int index = lsb + bit;
    uint32_t one = uint32_t(field >> bit) & 1;
    value[index / 32] = (value[index / 32] & ~(1u << (index % 32))) | (one << (index % 32));
  }
}

template <typename T>
void put(T &value, int lsb, int width, uint64_t field) {
  uint64_t mask = ((uint64_t(1) << width) - 1) << lsb;
  value = T((uint64_t(value) & ~mask) | ((field << lsb) & mask));
}

int64_t sign_extend(uint64_t value, int width) {
  uint64_t sign = uint64_t(1) << (width - 1);
  return int64_t((value ^ sign) - sign);
}

// Textured test scene with flat and striped regions
vio::Image8 make_scene(int width, int height, std::mt19937 &random) {
  vio::Image8 image(width, height);
  int cell = 6 + int(random() % 10);
  int grid_width = width / cell + 2;
  int grid_height = height / cell + 2;
  std::vector<int> grid(size_t(grid_width) * grid_height);
  for (int &value : grid)
    value = int(random() % 256);
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x) {
      int gx = x / cell, gy = y / cell;
      int fx = x % cell, fy = y % cell;
      int top = grid[gy * grid_width + gx] * (cell - fx) + grid[gy * grid_width + gx + 1] * fx;
      int bottom = grid[(gy + 1) * grid_width + gx] * (cell - fx) +
                   grid[(gy + 1) * grid_width + gx + 1] * fx;
      int value = (top * (cell - fy) + bottom * fy) / (cell * cell);
      value += int(random() % 9) - 4;
      image.at(x, y) = uint8_t(vio::clamp(value, 0, 255));
    }

  // flat square, vertical stripes and a faint patch, each 112 pixels wide
  int size = 112;
  int flat_x = int(random() % (width - size)), flat_y = int(random() % (height - size));
  int stripe_x = int(random() % (width - size)), stripe_y = int(random() % (height - size));
  int faint_x = int(random() % (width - size)), faint_y = int(random() % (height - size));
  uint8_t flat = uint8_t(random() % 256);
  for (int y = 0; y < size; ++y)
    for (int x = 0; x < size; ++x) {
      image.at(flat_x + x, flat_y + y) = flat;
      image.at(stripe_x + x, stripe_y + y) = uint8_t(((stripe_x + x) / 3) % 2 ? 200 : 40);
      image.at(faint_x + x, faint_y + y) = uint8_t(120 + (random() % 3));
    }
  return image;
}

// Level-0 window whose only gradients are (-254, -255) and (253, 254). Their cross product is
// -1, so d = 1 with Hyy just below 2^17, which drives k0 below zero before the clamp.
void paint_degenerate(vio::Image8 &image, int centre_x, int centre_y) {
  for (int j = 0; j < 10; ++j)
    for (int i = 0; i < 10; ++i)
      image.at(centre_x - 5 + i, centre_y - 5 + j) = 255;
  image.at(centre_x - 5 + 9, centre_y - 5 + 8) = 1;
  image.at(centre_x - 5 + 8, centre_y - 5 + 9) = 0;
  image.at(centre_x - 5 + 0, centre_y - 5 + 1) = 2;
  image.at(centre_x - 5 + 1, centre_y - 5 + 0) = 1;
}

struct Command {
  int slot = 0;
  int64_t x = 0;
  int64_t y = 0;
  uint32_t frame = 0;
};

struct LevelCapture {
  bool rows_seen[10] = {};
  uint8_t rows[10][10] = {};
  bool inverse_seen = false;
  vio::Inverse inverse;
};

struct Build {
  Command command;
  bool reserved = false;
  uint64_t reserve_cycle = 0;    // the queue's grant
  bool decided = false;
  bool granted = false;
  bool live = false;             // slot live at the grant, so the build waits for its record
  uint64_t wait_cycles = 0;      // grant to the record leaving
  bool store_error = false;
  int buffer = 0;
  vio::BuilderThresholds thresholds;
  LevelCapture level[4];
  int ready_set = 0;
  int ready_clear = 0;
  bool replied = false;
  int next_level = 3;
  uint64_t grant_cycle = 0;
  uint64_t store_cycles = 0;     // request raised to last row
  bool reading = false;
};

struct Row {
  int delay = 0;
  int row = 0;
  bool error = false;
  uint8_t pixels[10] = {};
};

struct Camera {
  // store
  vio::Pyramid pyramid[2];
  uint32_t latest_frame = 0;
  int latest_buffer = 0;
  bool held = false;
  int hold_delay = -1;
  bool hold_answer_grant = false;
  bool hold_answer_deny = false;
  int request_ready = 0;
  std::deque<Row> rows;
  bool error_pending = false;

  // tracking control and queue
  bool live[camera_slots] = {};
  uint64_t leave_cycle = 0;      // the held slot's record leaves its engine
  int query_slot = -1;
  bool reserve_registered = false;  // the queue's copy of the request
  bool reply_outstanding = false;
  int det_threshold = 0;
  int eig_threshold = 0;

  // builds in flight, oldest first
  std::deque<Build> builds;
  int outstanding = 0;
};

struct Statistics {
  int builds = 0;
  int timed = 0;
  uint64_t own_cycles_min = ~uint64_t(0);
  uint64_t own_cycles_max = 0;
  uint64_t own_cycles_sum = 0;
  int status[6] = {};
  int waited = 0;
  uint64_t longest_wait = 0;
  int failing_level[4] = {};
  int near_side[4] = {};       // computed builds within 64 pixels of left, right, top, bottom
  int near_corner[4] = {};     // top left, top right, bottom left, bottom right
  int errors = 0;
};

class Bench {
 public:
  Bench(int width, int height, uint32_t seed, Plant plant)
      : width_(width), height_(height), random_(seed), plant_(plant), top_(new Vbuilder_harness) {
    for (int camera = 0; camera < cameras; ++camera) {
      for (int buffer = 0; buffer < 2; ++buffer) {
        camera_[camera].pyramid[buffer] = vio::build_pyramid(make_scene(width, height, random_));
        paint_degenerate(camera_[camera].pyramid[buffer][0], width / 2, height / 2);
      }
      camera_[camera].latest_frame = 100 + camera * 1000;
      camera_[camera].latest_buffer = 0;
    }
  }

  void fail(const char *format, ...) __attribute__((format(printf, 2, 3))) {
    if (stats_.errors < 20) {
      va_list arguments;
      va_start(arguments, format);
      std::printf("cycle %llu: ", (unsigned long long)cycle_);
      std::vprintf(format, arguments);
      std::printf("\n");
      va_end(arguments);
    }
    ++stats_.errors;
  }

  // A GO offered during reset must not complete
  void reset(int cycles) {
    top_->reset_n = 0;
    for (int index = 0; index < cycles; ++index) {
      idle_inputs();
      top_->bus_select = 1;
      top_->bus_write = 1;
      top_->bus_address = address_go;
      top_->bus_write_data = index & 1;
      top_->clock = 0;
      top_->eval();
      if (top_->bus_ready)
        fail("register access completed during reset");
      tick_raw();
    }
    top_->reset_n = 1;
    for (Camera &camera : camera_) {
      camera.held = false;
      camera.hold_delay = -1;
      camera.hold_answer_grant = camera.hold_answer_deny = false;
      camera.rows.clear();
      camera.query_slot = -1;
      camera.reserve_registered = false;
      camera.reply_outstanding = false;
      camera.builds.clear();
      camera.outstanding = 0;
    }
    bus_.clear();
  }

  // Host: stage a command and issue it
  void issue(int camera_index, const Command &command) {
    bus_.push_back({true, address_slot, uint32_t(command.slot)});
    bus_.push_back({true, address_x, uint32_t(command.x) & 0xfffff});
    bus_.push_back({true, address_y, uint32_t(command.y) & 0xfffff});
    bus_.push_back({true, address_frame, command.frame & 0xffff});
    bus_.push_back({true, address_go, uint32_t(camera_index), camera_index, command});
  }

  Command random_command(int camera_index) {
    Camera &camera = camera_[camera_index];
    Command command;
    command.slot = int(random_() % camera_slots);
    int64_t right = 256 * int64_t(width_ - 1);
    int64_t bottom = 256 * int64_t(height_ - 1);
    int choice = int(random_() % 100);
    auto uniform = [&](int64_t low, int64_t high) {
      return low + int64_t(random_() % uint64_t(high - low + 1));
    };
    if (choice < 3) {
      command.x = 256 * int64_t(width_ / 2);
      command.y = 256 * int64_t(height_ / 2);
    } else if (choice < 40) {
      // within 64 pixels of a border or corner
      int64_t band = 64 * 256;
      command.x = uniform(0, right);
      command.y = uniform(0, bottom);
      int horizontal = int(random_() % 3);
      int vertical = int(random_() % 3);
      if (horizontal == 2 && vertical == 2)
        vertical = int(random_() % 2);
      if (horizontal == 0) command.x = uniform(0, band);
      if (horizontal == 1) command.x = uniform(right - band, right);
      if (vertical == 0) command.y = uniform(0, band);
      if (vertical == 1) command.y = uniform(bottom - band, bottom);
    } else if (choice < 75) {
      command.x = uniform(0, right);
      command.y = uniform(0, bottom);
    } else if (choice < 92) {
      // outside the image
      command.x = uniform(-40 * 256, right + 40 * 256);
      command.y = uniform(-40 * 256, bottom + 40 * 256);
    } else {
      // saturating window origins, often at the ends of the 20-bit range
      int64_t low = -(int64_t(1) << 19), high = (int64_t(1) << 19) - 1;
      const int64_t ends[3] = {low, high, uniform(low, high)};
      command.x = ends[random_() % 3];
      command.y = ends[random_() % 3];
    }
    command.frame = random_() % 100 < 85 ? camera.latest_frame : camera.latest_frame - 1;
    return command;
  }

  void run(int builds_per_camera) {
    reset(5);
    int issued[cameras] = {};
    uint64_t limit = uint64_t(builds_per_camera) * 6000 + 200000;
    bool reset_done = false;
    bool refuse_done = false;
    while (cycle_ < limit) {
      // Three back-to-back GO writes while camera 1 is idle: two are taken, the third refused
      if (!refuse_done && issued[1] >= builds_per_camera / 2 && camera_[1].outstanding == 0 &&
          camera_[1].builds.empty() && bus_.empty() && !(top_->clock_request & 2)) {
        refuse_done = true;
        Command command = random_command(1);
        issue(1, command);
        bus_.push_back({true, address_go, 1u, 1, command});
        bus_.push_back({true, address_go, 1u, 1, command, true});
        bus_.push_back({false, address_status, 0, -1, {}, false, 0x28, 0x28});
        bus_.push_back({true, address_status, 0x20, -1});
        bus_.push_back({false, address_status, 0, -1, {}, false, 0x20, 0x00});
        camera_[1].outstanding = 2;
        issued[1] += 2;
      }

      // Core reset in the middle of a build, then a command in the first cycle after it
      if (!reset_done && issued[0] >= builds_per_camera / 3 && !camera_[0].builds.empty() &&
          camera_[0].builds.front().granted && bus_.empty()) {
        reset_done = true;
        reset(3);
        check_idle_after_reset();
        issue(0, random_command(0));
        camera_[0].outstanding = 1;
      }

      bool finished = true;
      for (int camera = 0; camera < cameras; ++camera) {
        if (issued[camera] < builds_per_camera || camera_[camera].outstanding > 0)
          finished = false;
        if (issued[camera] < builds_per_camera && camera_[camera].outstanding == 0 &&
            bus_.empty()) {
          issue(camera, random_command(camera));
          camera_[camera].outstanding = 1;
          ++issued[camera];
        }
      }
      if (finished)
        break;

      step();
    }
    for (int camera = 0; camera < cameras; ++camera)
      if (camera_[camera].outstanding != 0 || !camera_[camera].builds.empty())
        fail("camera %d: %d builds never finished", camera, camera_[camera].outstanding);
    if (!reset_done)
      fail("reset case did not run");
    if (!refuse_done)
      fail("refused command case did not run");
  }

  const Statistics &statistics() const { return stats_; }
  uint64_t cycles() const { return cycle_; }
  uint64_t build_cycles() const { return build_cycles_; }

 private:
  struct BusOperation {
    bool write = false;
    int address = 0;
    uint32_t data = 0;
    int camera = -1;           // GO: camera whose command this is
    Command command;
    bool refused = false;      // GO expected to be refused
    uint32_t mask = 0;         // read: bits compared
    uint32_t expected = 0;
  };

  void idle_inputs() {
    top_->bus_select = 0;
    top_->bus_write = 0;
    top_->test_enable = 0;
    top_->hold_grant = 0;
    top_->hold_deny = 0;
    top_->reply_reserve_ready = 0;
    top_->tile_request_ready = 0;
    top_->tile_row_valid = 0;
    top_->slot_live = 0;
  }

  void tick_raw() {
    top_->clock = 0;
    top_->eval();
    top_->clock = 1;
    top_->eval();
    ++cycle_;
  }

  void check_idle_after_reset() {
    top_->clock = 0;
    top_->eval();
    if (top_->clock_request || top_->hold_request || top_->reply_reserve_valid ||
        top_->tile_request_valid || top_->template_write_valid || top_->inverse_write_valid ||
        top_->slot_ready_set || top_->slot_ready_clear || top_->reply_valid || top_->hold_release)
      fail("builder not idle after reset");
  }

  // One core cycle: drive inputs, settle, observe the edge, clock
  void step() {
    idle_inputs();
    drive_inputs();
    top_->clock = 0;
    top_->eval();
    observe();
    top_->clock = 1;
    top_->eval();
    ++cycle_;
    for (int camera = 0; camera < cameras; ++camera)
      if (!camera_[camera].builds.empty())
        ++build_cycles_;
  }

  void drive_inputs() {
    // bus
    if (!bus_.empty()) {
      const BusOperation &operation = bus_.front();
      top_->bus_select = 1;
      top_->bus_write = operation.write;
      top_->bus_address = operation.address;
      top_->bus_write_data = operation.data;
    }

    for (int index = 0; index < cameras; ++index) {
      Camera &camera = camera_[index];

      // thresholds change at random, the builder latches them at the grant
      if (random_() % 64 == 0) {
        camera.det_threshold = random_() % 3 == 0 ? 0 : int(16 + random_() % 28);
        camera.eig_threshold = random_() % 3 == 0 ? 0 : int(random_() % 6000);
      }
      put(top_->det_log2_threshold, 6 * index, 6, camera.det_threshold);
      put(top_->eig_threshold, 16 * index, 16, camera.eig_threshold);

      // queue reservation, granted from the queue's registered copy of the request and never
      // again while the reply is outstanding
      put(top_->reply_reserve_ready, index, 1,
          camera.reserve_registered && !camera.reply_outstanding && random_() % 4 == 0);

      // hold answer
      put(top_->hold_grant, index, 1, camera.hold_answer_grant);
      put(top_->hold_deny, index, 1, camera.hold_answer_deny);
      put(top_->hold_buffer, index, 1,
          camera.hold_answer_grant ? camera.latest_buffer ^ (plant_ == Plant::wrong_buffer)
                                   : random_() & 1);

      // slot_live answers for the slot presented in the cycle before, as tracking control does
      bool live = camera.query_slot >= 0 && camera.query_slot < camera_slots &&
                  camera.live[camera.query_slot];
      if (plant_ == Plant::live_answer && camera.query_slot % 7 == 0)
        live = !live;
      put(top_->slot_live, index, 1, live);

      // tile port
      put(top_->tile_request_ready, index, 1, random_() % 3 == 0);
      if (!camera.rows.empty() && camera.rows.front().delay == 0) {
        const Row &row = camera.rows.front();
        put(top_->tile_row_valid, index, 1, 1);
        put(top_->tile_row_tag, 4 * index, 4, 0);
        put(top_->tile_row_row, 4 * index, 4, row.row);
        put(top_->tile_row_last, index, 1, row.row == 9);
        put(top_->tile_row_error, index, 1, row.error);
        for (int pixel = 0; pixel < 16; ++pixel)
          put(top_->tile_row_pixels, 128 * index + 8 * pixel, 8,
              pixel < 10 ? row.pixels[pixel] : random_() & 255);
      }
    }

    // Gate held open in test mode at random
    top_->test_enable = random_() % 50 == 0;
  }

  void observe() {
    // bus
    if (!bus_.empty() && top_->bus_ready) {
      BusOperation operation = bus_.front();
      bus_.pop_front();
      if (!operation.write && ((top_->bus_read_data ^ operation.expected) & operation.mask))
        fail("status read 0x%x, expected 0x%x under mask 0x%x", top_->bus_read_data,
             operation.expected, operation.mask);
      if (operation.write && operation.address == address_go && !operation.refused) {
        Build build;
        build.command = operation.command;
        camera_[operation.camera].builds.push_back(build);
      }
    }

    for (int index = 0; index < cameras; ++index)
      observe_camera(index);
  }

  void observe_camera(int index) {
    Camera &camera = camera_[index];
    Build *build = camera.builds.empty() ? nullptr : &camera.builds.front();
    bool clock_request = take(top_->clock_request, index, 1);

    bool reserve_valid = take(top_->reply_reserve_valid, index, 1);
    bool reserve_ready = take(top_->reply_reserve_ready, index, 1);
    bool hold_request = take(top_->hold_request, index, 1);
    bool hold_release = take(top_->hold_release, index, 1);
    bool request_valid = take(top_->tile_request_valid, index, 1);
    bool request_ready = take(top_->tile_request_ready, index, 1);
    bool template_valid = take(top_->template_write_valid, index, 1);
    bool inverse_valid = take(top_->inverse_write_valid, index, 1);
    bool ready_set = take(top_->slot_ready_set, index, 1);
    bool ready_clear = take(top_->slot_ready_clear, index, 1);
    bool reply_valid = take(top_->reply_valid, index, 1);

    // a gated builder drives nothing
    if (!clock_request && (reserve_valid || hold_request || hold_release ||
                           request_valid || template_valid || inverse_valid || ready_set ||
                           ready_clear || reply_valid))
      fail("camera %d: output active while the clock is gated", index);

    bool active = reserve_valid || hold_request || hold_release || request_valid ||
                  template_valid || inverse_valid || ready_set || ready_clear || reply_valid;
    if (active && !build) {
      fail("camera %d: activity without a command", index);
      return;
    }

    // advance the store's and queue's own state
    for (Row &row : camera.rows)
      if (row.delay > 0) {
        --row.delay;
        break;
      }
    if (!camera.rows.empty() && take(top_->tile_row_valid, index, 1))
      camera.rows.pop_front();
    camera.query_slot = int(take(top_->slot_live_query, 8 * index, 8));
    bool granted_now = camera.hold_answer_grant && hold_request;
    bool denied_now = camera.hold_answer_deny && hold_request;
    camera.hold_answer_grant = camera.hold_answer_deny = false;

    // reservation, registered at both ends
    camera.reserve_registered = reserve_valid;
    if (reserve_ready) {
      if (!reserve_valid)
        fail("camera %d: reservation request withdrawn before its grant", index);
      if (build->reserved)
        fail("camera %d: second reservation", index);
      build->reserved = true;
      build->reserve_cycle = cycle_;
      camera.reply_outstanding = true;
    } else if (reserve_valid && build->reserved && cycle_ > build->reserve_cycle + 1) {
      fail("camera %d: reservation still requested %llu cycles after its grant", index,
           (unsigned long long)(cycle_ - build->reserve_cycle));
    }

    // hold
    if (hold_request) {
      if (!build->reserved)
        fail("camera %d: hold requested before the reply was reserved", index);
      if (cycle_ < build->reserve_cycle + 2)
        fail("camera %d: hold requested %llu cycle after the grant, before a registered grant",
             index, (unsigned long long)(cycle_ - build->reserve_cycle));
      if (take(top_->hold_frame, 16 * index, 16) != (build->command.frame & 0xffff))
        fail("camera %d: hold names the wrong frame", index);
    }
    if (build && (request_valid || build->reading))
      ++build->store_cycles;
    if (build && build->reading && take(top_->tile_row_valid, index, 1) &&
        take(top_->tile_row_last, index, 1))
      build->reading = false;
    if (granted_now) {
      build->decided = build->granted = true;
      build->grant_cycle = cycle_;
      build->live = camera.live[build->command.slot];
      camera.leave_cycle = cycle_ + (random_() % 4 == 0 ? 0 : random_() % 1500);
      build->buffer = camera.latest_buffer;
      build->thresholds.det_log2 = camera.det_threshold;
      build->thresholds.eigenvalue = camera.eig_threshold;
      camera.held = true;
      if (random_() % 10 == 0)
        camera.error_pending = true;
    } else if (denied_now) {
      build->decided = true;
    } else if (hold_request && camera.hold_delay < 0) {
      camera.hold_delay = int(random_() % 5);
    }
    if (camera.hold_delay >= 0 && !granted_now && !denied_now) {
      if (camera.hold_delay == 0) {
        bool latest = (build->command.frame & 0xffff) == (camera.latest_frame & 0xffff);
        camera.hold_answer_grant = latest;
        camera.hold_answer_deny = !latest;
        camera.hold_delay = -1;
      } else {
        --camera.hold_delay;
      }
    }

    // store publishes a new frame now and then while nothing is held
    if (!camera.held && !hold_request && random_() % 1500 == 0) {
      ++camera.latest_frame;
      camera.latest_buffer ^= 1;
      if (random_() % 2)
        std::swap(camera.pyramid[0], camera.pyramid[1]);
    }

    // Live bits rise only at a pass start, between holds. While a frame is held, the held
    // slot's record leaves its engine at a random time and ends its live bit.
    if (!camera.held && random_() % 300 == 0)
      for (bool &live : camera.live)
        live = random_() % 6 == 0;
    bool held_live = camera.held && build && camera.live[build->command.slot];
    if (held_live && (request_valid || template_valid || inverse_valid || ready_set || ready_clear))
      fail("camera %d: slot %d read or written while its record of the pass is still in the engine",
           index, build->command.slot);
    if (held_live && cycle_ >= camera.leave_cycle) {
      camera.live[build->command.slot] = false;
      build->wait_cycles = cycle_ - build->grant_cycle;
    }

    // the slot presented to tracking control while the frame is held
    if (camera.held && camera.query_slot != build->command.slot)
      fail("camera %d: slot_live_query shows slot %d, command slot %d", index,
           camera.query_slot, build->command.slot);

    // tile requests
    if (request_valid && request_ready) {
      if (!camera.held)
        fail("camera %d: window read without a hold", index);
      int level = int(take(top_->tile_request_level, 2 * index, 2));
      int left = int(sign_extend(take(top_->tile_request_x, 12 * index, 12), 12));
      int top = int(sign_extend(take(top_->tile_request_y, 11 * index, 11), 11));
      build->reading = true;
      check_request(index, *build, level, left, top);
      queue_rows(camera, *build, level, left, top);
    }

    // engine writes
    if (template_valid) {
      int slot = int(take(top_->template_write_slot, 8 * index, 8));
      int level = int(take(top_->template_write_level, 2 * index, 2));
      int row = int(take(top_->template_write_row, 4 * index, 4));
      if (!camera.held || slot != build->command.slot || row > 9)
        fail("camera %d: stray template write slot %d row %d", index, slot, row);
      else {
        LevelCapture &capture = build->level[level];
        capture.rows_seen[row] = true;
        for (int pixel = 0; pixel < 10; ++pixel)
          capture.rows[row][pixel] =
              uint8_t(take(top_->template_write_pixels, 80 * index + 8 * pixel, 8));
      }
    }
    if (inverse_valid) {
      int slot = int(take(top_->inverse_write_slot, 8 * index, 8));
      int level = int(take(top_->inverse_write_level, 2 * index, 2));
      if (!camera.held || slot != build->command.slot)
        fail("camera %d: stray inverse write", index);
      else {
        LevelCapture &capture = build->level[level];
        if (capture.inverse_seen)
          fail("camera %d: second inverse write for level %d", index, level);
        capture.inverse_seen = true;
        capture.inverse.m_xx = int32_t(sign_extend(take(top_->inverse_m_xx, 18 * index, 18), 18));
        capture.inverse.m_xy = int32_t(sign_extend(take(top_->inverse_m_xy, 18 * index, 18), 18));
        capture.inverse.m_yy = int32_t(sign_extend(take(top_->inverse_m_yy, 18 * index, 18), 18));
        capture.inverse.k0 = int(take(top_->inverse_k0, 6 * index, 6));
        capture.inverse.r_x = int(sign_extend(take(top_->inverse_r_x, 9 * index, 9), 9));
        capture.inverse.r_y = int(sign_extend(take(top_->inverse_r_y, 9 * index, 9), 9));
      }
    }
    if (ready_set || ready_clear) {
      int slot = int(take(top_->slot_ready_slot, 8 * index, 8));
      int64_t x = sign_extend(take(top_->slot_ready_x, 20 * index, 20), 20);
      int64_t y = sign_extend(take(top_->slot_ready_y, 20 * index, 20), 20);
      if (!camera.held || slot != build->command.slot)
        fail("camera %d: stray slot_ready", index);
      if (ready_set && (x != build->command.x || y != build->command.y))
        fail("camera %d: slot_ready position differs", index);
      build->ready_set += ready_set;
      build->ready_clear += ready_clear;
    }

    if (reply_valid) {
      if (!build->reserved || build->replied || !camera.reply_outstanding)
        fail("camera %d: reply without its reservation", index);
      build->replied = true;
      camera.reply_outstanding = false;
      vio::Record record;
      for (int word = 0; word < 3; ++word)
        record.set(std::min(71, 32 * word + 31), 32 * word,
                   take(top_->reply, 72 * index + 32 * word, std::min(32, 72 - 32 * word)));
      check_build(index, *build, record);
      if (!build->granted)
        finish(index);
    }

    if (hold_release) {
      if (!camera.held || !build->replied)
        fail("camera %d: release before the reply", index);
      if (build->granted && build->live) {
        ++stats_.waited;
        stats_.longest_wait = std::max(stats_.longest_wait, build->wait_cycles);
      }
      if (build->granted && !build->store_error) {
        uint64_t own = cycle_ - build->grant_cycle - build->wait_cycles - build->store_cycles;
        stats_.own_cycles_min = std::min(stats_.own_cycles_min, own);
        stats_.own_cycles_max = std::max(stats_.own_cycles_max, own);
        stats_.own_cycles_sum += own;
        ++stats_.timed;
      }
      camera.held = false;
      camera.error_pending = false;
      finish(index);
    }
  }

  void finish(int index) {
    Camera &camera = camera_[index];
    camera.builds.pop_front();
    --camera.outstanding;
    ++stats_.builds;
  }

  void check_request(int index, Build &build, int level, int left, int top) {
    Camera &camera = camera_[index];
    if (level != build.next_level)
      fail("camera %d: level %d read, expected %d", index, level, build.next_level);
    build.next_level = level - 1;
    int64_t x = vio::level_coordinate(build.command.x, level);
    int64_t y = vio::level_coordinate(build.command.y, level);
    int64_t expected_left = vio::clamp(((x + 128) >> 8) - 5, -2048, 2047);
    int64_t expected_top = vio::clamp(((y + 128) >> 8) - 5, -1024, 1023);
    if (left != expected_left || top != expected_top)
      fail("camera %d: window origin (%d, %d), expected (%lld, %lld)", index, left, top,
           (long long)expected_left, (long long)expected_top);
    if (take(top_->tile_request_camera, index, 1) != unsigned(index) ||
        !take(top_->tile_request_window, index, 1))
      fail("camera %d: request camera or window field wrong", index);
    int buffer = int(take(top_->tile_request_buffer, index, 1));
    if (buffer != build.buffer)
      fail("camera %d: read of buffer %d while buffer %d is held", index, buffer, build.buffer);
    (void)camera;
  }

  void queue_rows(Camera &camera, Build &build, int level, int left, int top) {
    int buffer = int(take(top_->tile_request_buffer, &camera - camera_, 1));
    std::vector<uint8_t> window = vio::fetch_window(camera.pyramid[buffer][level], left, top, 10);
    bool error = camera.error_pending && random_() % 3 == 0;
    int error_row = int(random_() % 10);
    if (error)
      build.store_error = true;
    int latency = 2 + int(random_() % 20);
    for (int row = 0; row < 10; ++row) {
      Row entry;
      entry.delay = row == 0 ? latency : int(random_() % 3);
      entry.row = row;
      entry.error = error && row >= error_row;
      for (int pixel = 0; pixel < 10; ++pixel)
        entry.pixels[pixel] = window[size_t(row) * 10 + pixel];
      if (plant_ == Plant::pixel && level == 1 && row == 4)
        entry.pixels[7] ^= 0x10;
      camera.rows.push_back(entry);
    }
  }

  void check_build(int index, Build &build, const vio::Record &record) {
    Camera &camera = camera_[index];
    const Command &command = build.command;
    vio::BuildStatus status;
    vio::Template expected;
    bool computed = false;
    if (!build.granted) {
      status = vio::BuildStatus::frame_stale;
    } else if (build.store_error) {
      status = vio::BuildStatus::store_error;
    } else {
      expected = vio::build_template(camera.pyramid[build.buffer], command.x, command.y,
                                     build.thresholds);
      if (plant_ == Plant::reference_k0 && !planted_) {
        expected.level[2].inverse.k0 ^= 1;
        planted_ = true;
      }
      status = expected.status;
      computed = true;
    }

    // reply record as the model's chip forms it
    const vio::LevelTemplate &finest = expected.level[0];
    bool positive = computed && finest.d > 0;
    vio::Record reference =
        vio::build_record(index, command.slot, command.frame & 0xffff, int(status),
                          computed ? expected.failing_level : 0, positive ? finest.m_d : 0,
                          positive ? finest.n + 2 * finest.s : 0);
    if (record != reference)
      fail("camera %d slot %d: reply %s, expected %s", index, command.slot, record.hex().c_str(),
           reference.hex().c_str());

    ++stats_.status[int(status)];
    if (computed) {
      int64_t band = 64 * 256;
      bool left = command.x <= band, right = command.x >= 256 * int64_t(width_ - 65);
      bool top = command.y <= band, bottom = command.y >= 256 * int64_t(height_ - 65);
      stats_.near_side[0] += left;
      stats_.near_side[1] += right;
      stats_.near_side[2] += top;
      stats_.near_side[3] += bottom;
      stats_.near_corner[0] += top && left;
      stats_.near_corner[1] += top && right;
      stats_.near_corner[2] += bottom && left;
      stats_.near_corner[3] += bottom && right;
    }
    if (computed && status != vio::BuildStatus::ok)
      ++stats_.failing_level[expected.failing_level];

    // engine writes
    if (computed) {
      for (int level = 0; level < 4; ++level) {
        const vio::LevelTemplate &reference_level = expected.level[level];
        const LevelCapture &capture = build.level[level];
        for (int row = 0; row < 10; ++row) {
          if (!capture.rows_seen[row]) {
            fail("camera %d: level %d row %d never written", index, level, row);
            continue;
          }
          if (std::memcmp(capture.rows[row], reference_level.window[row].data(), 10) != 0)
            fail("camera %d slot %d: level %d template row %d differs", index, command.slot,
                 level, row);
        }
        const vio::Inverse &want = reference_level.inverse;
        const vio::Inverse &got = capture.inverse;
        if (!capture.inverse_seen)
          fail("camera %d: level %d inverse never written", index, level);
        else if (got.m_xx != want.m_xx || got.m_xy != want.m_xy || got.m_yy != want.m_yy ||
                 got.k0 != want.k0 || got.r_x != want.r_x || got.r_y != want.r_y)
          fail("camera %d slot %d level %d: inverse (%d %d %d k0 %d r %d %d), expected "
               "(%d %d %d k0 %d r %d %d)",
               index, command.slot, level, got.m_xx, got.m_xy, got.m_yy, got.k0, got.r_x,
               got.r_y, want.m_xx, want.m_xy, want.m_yy, want.k0, want.r_x, want.r_y);
      }
    } else if (status != vio::BuildStatus::store_error) {
      for (const LevelCapture &capture : build.level)
        for (bool seen : capture.rows_seen)
          if (seen || capture.inverse_seen)
            fail("camera %d: engine written on a refused build", index);
    }

    // slot state
    bool ok = status == vio::BuildStatus::ok;
    bool touches = computed || status == vio::BuildStatus::store_error;
    if (build.ready_set != (touches && ok ? 1 : 0) || build.ready_clear != (touches && !ok ? 1 : 0))
      fail("camera %d: slot_ready set %d clear %d for status %d", index, build.ready_set,
           build.ready_clear, int(status));
  }

  int width_;
  int height_;
  std::mt19937 random_;
  Plant plant_;
  std::unique_ptr<Vbuilder_harness> top_;
  Camera camera_[cameras];
  std::deque<BusOperation> bus_;
  Statistics stats_;
  uint64_t cycle_ = 0;
  uint64_t build_cycles_ = 0;
  bool planted_ = false;
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  int builds = 300;
  uint32_t seed = 1;
  Plant plant = Plant::none;
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument == "--builds" && index + 1 < argc)
      builds = std::atoi(argv[++index]);
    else if (argument == "--seed" && index + 1 < argc)
      seed = uint32_t(std::strtoul(argv[++index], nullptr, 0));
    else if (argument == "--plant" && index + 1 < argc) {
      std::string name = argv[++index];
      if (name == "wrong_buffer") plant = Plant::wrong_buffer;
      else if (name == "pixel") plant = Plant::pixel;
      else if (name == "live_answer") plant = Plant::live_answer;
      else if (name == "reference_k0") plant = Plant::reference_k0;
      else {
        std::fprintf(stderr, "unknown plant %s\n", name.c_str());
        return 2;
      }
    } else if (argument[0] != '+') {
      std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
      return 2;
    }
  }

  static const int geometry[2][2] = {{752, 480}, {288, 320}};
  int errors = 0;

  // Models stay alive until coverage is written, since it points into them
  std::vector<std::unique_ptr<Bench>> benches;
  for (const auto &size : geometry) {
    benches.emplace_back(new Bench(size[0], size[1], seed, plant));
    Bench &bench = *benches.back();
    bench.run(builds);
    const Statistics &stats = bench.statistics();
    std::printf("%dx%d: %d builds in %llu cycles, ok %d, low_texture %d, low_eigenvalue %d, "
                "frame_stale %d, store_error %d, rejected at level 3/2/1/0: "
                "%d/%d/%d/%d, mean %llu cycles per build, %d errors\n"
                "  %d builds waited for their slot's record, longest %llu cycles\n"
                "  grant to release without store time and wait: %llu to %llu cycles, mean %llu\n",
                size[0], size[1], stats.builds, (unsigned long long)bench.cycles(),
                stats.status[0], stats.status[1], stats.status[2], stats.status[3],
                stats.status[5], stats.failing_level[3],
                stats.failing_level[2], stats.failing_level[1], stats.failing_level[0],
                (unsigned long long)(bench.build_cycles() / std::max(1, stats.builds)),
                stats.errors, stats.waited, (unsigned long long)stats.longest_wait,
                (unsigned long long)stats.own_cycles_min,
                (unsigned long long)stats.own_cycles_max,
                (unsigned long long)(stats.own_cycles_sum / std::max(1, stats.timed)));
    std::printf("  computed near left/right/top/bottom: %d/%d/%d/%d, near corners: %d/%d/%d/%d\n",
                stats.near_side[0], stats.near_side[1], stats.near_side[2], stats.near_side[3],
                stats.near_corner[0], stats.near_corner[1], stats.near_corner[2],
                stats.near_corner[3]);
    errors += stats.errors;
  }
#if VM_COVERAGE
  Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
  std::printf("%s\n", errors == 0 ? "PASS" : "FAIL");
  return errors == 0 ? 0 : 1;
}
