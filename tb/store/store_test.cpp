// Pyramid store testbench on the behavioural pyramid macro
#include "Vstore_harness.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace {

// Field access on Verilator's packed ports

template <typename T>
void put(T& target, int offset, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    T bit = T(1) << (offset + i);
    target = ((value >> i) & 1) ? (target | bit) : (target & ~bit);
  }
}

template <std::size_t N>
void put(VlWide<N>& target, int offset, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int position = offset + i;
    uint32_t bit = 1u << (position % 32);
    if ((value >> i) & 1)
      target[position / 32] |= bit;
    else
      target[position / 32] &= ~bit;
  }
}

template <typename T>
uint64_t get(const T& source, int offset, int width) {
  return (uint64_t(source) >> offset) & ((width == 64) ? ~0ull : ((1ull << width) - 1));
}

template <std::size_t N>
uint64_t get(const VlWide<N>& source, int offset, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int position = offset + i;
    value |= uint64_t((source[position / 32] >> (position % 32)) & 1) << i;
  }
  return value;
}

// Synthetic pyramid, a hash of camera, frame, level and position
uint8_t pixel_value(int camera, int frame, int level, int x, int y) {
  uint32_t h = uint32_t(camera) * 0x9E3779B1u ^ uint32_t(frame) * 0x85EBCA77u ^
               uint32_t(level) * 0xC2B2AE3Du ^ uint32_t(x) * 0x27D4EB2Fu ^ uint32_t(y) * 0x165667B1u;
  h ^= h >> 15;
  h *= 0x2C1B3C6Du;
  h ^= h >> 12;
  h *= 0x297A2D39u;
  h ^= h >> 15;
  return uint8_t(h);
}

int clamp(int value, int low, int high) { return value < low ? low : (value > high ? high : value); }

enum class Action { Start, Segment, End, Abort, Wait };

struct WriterStep {
  Action action;
  int frame;
  int level = 0;
  int block_x = 0;
  int row = 0;
};

struct TileRequest {
  int camera;
  int buffer;
  int level;
  int x;
  int y;
  int window;
  int tag;
  int frame;          // frame whose pixels the buffer must hold
  bool errors_allowed;
  std::function<void(bool)> done;   // argument: ended with an error
  int next_row = 0;
  bool failed = false;
};

struct Publish {
  int number;
  int buffer;
  bool dropped;
  bool overrun;
};

std::string plant;

}  // namespace

class Bench {
 public:
  Bench(int width, int height, uint32_t seed)
      : width_(width), height_(height), random_(seed) {
    top_ = new Vstore_harness;
    top_->width = width;
    top_->height = height;
    top_->memory_reset_n = 1;
    core_reset_left_ = 4;
    for (int i = 0; i < 4; i++) tick();
    run_until([&] { return top_->macro_ready_for_use; }, 2000, "controller initialization");
  }

  ~Bench() {
    top_->final();
    delete top_;
  }

  int failures() const { return failures_; }
  uint64_t cycle() const { return cycle_; }

  int level_width(int level) const { return width_ >> level; }
  int level_height(int level) const { return height_ >> level; }

  void fail(const char* format, const std::string& detail) {
    if (failures_ < 20) std::printf("cycle %llu: %s %s\n", (unsigned long long)cycle_, format, detail.c_str());
    failures_++;
  }

  // Writer

  void queue_frame(int camera, int frame, int abort_after = -1, int gap = 0) {
    auto& steps = writer_[camera];
    steps.push_back({Action::Start, frame});
    int count = 0;
    auto segment_row = [&](int level, int row) {
      int blocks = (level_width(level) + 31) / 32;
      for (int block = 0; block < blocks; block++) {
        if (abort_after >= 0 && count == abort_after) return false;
        steps.push_back({Action::Segment, frame, level, block, row});
        if (gap) steps.push_back({Action::Wait, gap});
        count++;
      }
      return true;
    };
    bool complete = true;
    for (int row = 0; row < level_height(0) && complete; row++) {
      complete = segment_row(0, row);
      for (int level = 1; level < 4 && complete; level++) {
        int step = 1 << level;
        if (row % step == step - 1) complete = segment_row(level, row >> level);
      }
    }
    steps.push_back({complete ? Action::End : Action::Abort, frame});
  }

  void queue_wait(int camera, int cycles) { writer_[camera].push_back({Action::Wait, cycles}); }

  bool writer_idle(int camera) const { return writer_[camera].empty(); }

  int frame_segments() const {
    int count = 0;
    for (int level = 0; level < 4; level++) count += level_height(level) * ((level_width(level) + 31) / 32);
    return count;
  }

  int segments_left(int camera) const {
    int count = 0;
    for (auto& step : writer_[camera]) count += step.action == Action::Segment;
    return count;
  }

  // Tile ports

  void queue_tile(int port, TileRequest request) { ports_[port].push_back(request); }

  bool ports_idle() const {
    for (int port = 0; port < 6; port++)
      if (!ports_[port].empty() || !flight_[port].empty()) return false;
    return true;
  }

  TileRequest random_tile(int camera, int buffer, int frame, int window) {
    TileRequest request{};
    request.camera = camera;
    request.buffer = buffer;
    request.frame = frame;
    request.window = window;
    request.level = int(random_() % 4);
    int w = level_width(request.level);
    int h = level_height(request.level);
    int span = window ? 10 : 16;
    auto coordinate = [&](int extent) {
      switch (random_() % 6) {
        case 0: return -span - int(random_() % 24);          // wholly outside
        case 1: return -int(random_() % span);                // across the low edge
        case 2: return extent - span + int(random_() % span); // across the high edge
        case 3: return extent + int(random_() % 24);          // wholly outside
        default: return int(random_() % extent) - span / 2;
      }
    };
    request.x = coordinate(w);
    request.y = coordinate(h);
    request.tag = int(random_() % 16);
    return request;
  }

  // Tracking pass of each camera

  std::vector<Publish> publishes[2];
  int pass_tiles = 24;
  bool manual_release[2] = {false, false};
  bool pass_open[2] = {false, false};
  int pass_pending[2] = {0, 0};
  bool pass_errors_allowed = false;
  int release_request[2] = {0, 0};
  int held_frame[2] = {-1, -1};
  int buffer_frame[2][2] = {{-1, -1}, {-1, -1}};
  int published_buffer[2] = {-1, -1};
  int error_tiles = 0;
  int clean_tiles = 0;

  void release_pass(int camera) { release_request[camera] = 1; }

  // Template builder hold

  enum class HoldState { Idle, Requesting, Reading, Held, Releasing };
  HoldState hold_state[2] = {HoldState::Idle, HoldState::Idle};
  int hold_result[2] = {0, 0};   // 1 granted, -1 denied
  int hold_frame_number[2] = {0, 0};
  int hold_buffer_index[2] = {0, 0};
  bool hold_manual_release[2] = {false, false};

  void request_hold(int camera, int frame) {
    hold_state[camera] = HoldState::Requesting;
    hold_frame_number[camera] = frame;
    hold_result[camera] = 0;
  }

  void release_hold(int camera) {
    if (hold_state[camera] == HoldState::Held) hold_state[camera] = HoldState::Releasing;
  }

  // Controller reset and macro stalls

  uint64_t memory_reset_from = ~0ull;
  uint64_t memory_reset_until = 0;
  int stall_percent = 10;
  uint64_t reset_fall_cycle = 0;
  uint64_t reset_fall_count = 0;
  uint64_t port_accept_cycle[6] = {0, 0, 0, 0, 0, 0};

  // Core reset of the store and the macro. Everything in flight is forgotten, as the other core
  // units are reset too.
  void core_reset(int cycles) {
    core_reset_left_ = cycles;
    for (int camera = 0; camera < 2; camera++) {
      writer_[camera].clear();
      pass_open[camera] = false;
      pass_pending[camera] = 0;
      release_request[camera] = 0;
      hold_state[camera] = HoldState::Idle;
      held_frame[camera] = -1;
      published_buffer[camera] = -1;
      buffer_frame[camera][0] = buffer_frame[camera][1] = -1;
    }
    for (int port = 0; port < 6; port++) {
      ports_[port].clear();
      flight_[port].clear();
    }
  }

  bool in_core_reset() const { return core_reset_left_ > 0; }

  void pulse_memory_reset(uint64_t from, int length) {
    memory_reset_from = from;
    memory_reset_until = from + length;
  }

  // Register bus

  uint32_t bus(bool write, int address, uint32_t data = 0) {
    bus_select_ = true;
    bus_write_ = write;
    bus_address_ = address;
    bus_data_ = data;
    bus_done_ = false;
    bus_met_ = false;
    run_until([&] { return bus_done_; }, 100, "bus access");
    return bus_result_;
  }

  // Whether the last access was pending at an edge that wrote the host row it names
  bool last_access_met() const { return bus_met_; }
  int host_row_meetings = 0;

  // One core cycle

  void tick() {
    drive();
    top_->clock = 0;
    top_->eval();
    handshake();
    top_->clock = 1;
    top_->eval();
    observe();
    cycle_++;
  }

  bool run_until(const std::function<bool()>& done, uint64_t limit, const char* what) {
    for (uint64_t i = 0; i < limit; i++) {
      if (done()) return true;
      tick();
    }
    fail("time-out waiting for", what);
    report_stalls();
    return false;
  }

  // Names every request and hold that has not completed, and the store stage its next row is in
  void report_stalls() {
    for (int port = 0; port < 6; port++) {
      if (!flight_[port].empty()) {
        const TileRequest& request = flight_[port].front();
        fail("tile request stalled", describe_request(port, request) + ": " + row_stage(port, request));
      } else if (!ports_[port].empty()) {
        fail("tile request stalled",
             describe_request(port, ports_[port].front()) + ": not accepted, " + sequencer_state());
      }
    }
    for (int camera = 0; camera < 2; camera++) {
      std::string hold = "camera " + std::to_string(camera) + " frame " + std::to_string(hold_frame_number[camera]);
      if (hold_state[camera] == HoldState::Requesting)
        fail("hold stalled", hold + ": neither granted nor denied");
      else if (hold_state[camera] == HoldState::Reading)
        fail("hold stalled",
             hold + ": granted, its corner tiles on port " + std::to_string(4 + camera) + " not all read");
    }
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; i++) tick();
  }

 private:
  // Row slots as the store fills them, from its allocation and formatter signals
  struct SlotRecord {
    int port = -1;
    int tag = 0;
    int row = 0;
    uint64_t allocated = 0;
    uint64_t fetched = 0;
    uint64_t formatted = 0;
    int reads = 0;
  };

  void track_slots() {
    int allocated = top_->probe_allocate ? int(top_->probe_allocate_slot) : -1;
    for (int slot = 0; slot < 16; slot++) {
      SlotRecord& record = slots_[slot];
      if (slot != allocated && record.fetched == 0 && ((top_->probe_slot_fetched >> slot) & 1))
        record.fetched = cycle_;
    }
    if (allocated >= 0) {
      SlotRecord& record = slots_[allocated];
      record = SlotRecord();
      record.port = int(top_->probe_sequence_port);
      record.tag = int(top_->probe_sequence_tag);
      record.row = int(top_->probe_sequence_row);
      record.allocated = cycle_;
    }
    if (top_->probe_format_start) {
      SlotRecord& record = slots_[top_->probe_format_slot];
      if (record.reads++ == 0) record.formatted = cycle_;
    }
  }

  static std::string describe_request(int port, const TileRequest& request) {
    return "port " + std::to_string(port) + " tag " + std::to_string(request.tag) + " camera " +
           std::to_string(request.camera) + " level " + std::to_string(request.level) + " x " +
           std::to_string(request.x) + " y " + std::to_string(request.y) + (request.window ? " window" : "");
  }

  int slots_in_use() const {
    int count = 0;
    for (int slot = 0; slot < 16; slot++) count += (top_->probe_slot_used >> slot) & 1;
    return count;
  }

  std::string sequencer_state() const {
    char text[160];
    if (!top_->macro_ready_for_use)
      std::snprintf(text, sizeof text, "the controller is not ready");
    else if (top_->probe_sequence_busy)
      std::snprintf(text, sizeof text, "the sequencer is on port %d tag %d row %d with %d of 16 row slots in use",
                    int(top_->probe_sequence_port), int(top_->probe_sequence_tag), int(top_->probe_sequence_row),
                    slots_in_use());
    else
      std::snprintf(text, sizeof text, "the sequencer is idle with %d of 16 row slots in use", slots_in_use());
    return text;
  }

  // The stage of the request's next row: the oldest row slot holding it, else the sequencer
  std::string row_stage(int port, const TileRequest& request) const {
    char text[240];
    int rows = request.window ? 10 : 16;
    int found = -1;
    for (int slot = 0; slot < 16; slot++) {
      const SlotRecord& record = slots_[slot];
      if (((top_->probe_slot_used >> slot) & 1) && record.port == port && record.tag == request.tag &&
          record.row == request.next_row && (found < 0 || record.allocated < slots_[found].allocated))
        found = slot;
    }
    if (found >= 0) {
      const SlotRecord& record = slots_[found];
      if (record.reads > 0)
        std::snprintf(text, sizeof text,
                      "row %d of %d fetched into row slot %d at cycle %llu and read %d times by the row formatter "
                      "since cycle %llu, never delivered",
                      request.next_row, rows, found, (unsigned long long)record.fetched, record.reads,
                      (unsigned long long)record.formatted);
      else if (record.fetched)
        std::snprintf(text, sizeof text,
                      "row %d of %d fetched into row slot %d at cycle %llu, waiting for the row formatter",
                      request.next_row, rows, found, (unsigned long long)record.fetched);
      else
        std::snprintf(text, sizeof text, "row %d of %d in row slot %d since cycle %llu, waiting for macro read data",
                      request.next_row, rows, found, (unsigned long long)record.allocated);
      return text;
    }
    std::snprintf(text, sizeof text, "row %d of %d not fetched, ", request.next_row, rows);
    return text + sequencer_state();
  }

  void drive() {
    top_->reset_n = core_reset_left_ == 0;
    top_->memory_reset_n = !(cycle_ >= memory_reset_from && cycle_ < memory_reset_until);
    top_->macro_stall = int(random_() % 100) < stall_percent;

    // writer marks and segments
    top_->segment_valid = 0;
    top_->frame_start = 0;
    top_->frame_end = 0;
    top_->frame_abort = 0;
    for (int camera = 0; camera < 2; camera++) {
      auto& steps = writer_[camera];
      while (!steps.empty() && steps.front().action == Action::Wait && steps.front().frame <= 0)
        steps.pop_front();
      if (steps.empty()) continue;
      WriterStep& step = steps.front();
      switch (step.action) {
        case Action::Start:
          put(top_->frame_start, camera, 1, 1);
          put(top_->frame_number, 16 * camera, 16, step.frame);
          put(top_->frame_timestamp, 32 * camera, 32, 1000u * step.frame + camera);
          break;
        case Action::End: put(top_->frame_end, camera, 1, 1); break;
        case Action::Abort: put(top_->frame_abort, camera, 1, 1); break;
        case Action::Wait: break;
        case Action::Segment: {
          put(top_->segment_valid, camera, 1, 1);
          put(top_->segment_level, 2 * camera, 2, step.level);
          put(top_->segment_block_x, 5 * camera, 5, step.block_x);
          put(top_->segment_row, 9 * camera, 9, step.row);
          int w = level_width(step.level);
          for (int k = 0; k < 32; k++) {
            int x = std::min(step.block_x * 32 + k, w - 1);
            put(top_->segment_pixels, 256 * camera + 8 * k, 8,
                pixel_value(camera, step.frame, step.level, x, step.row));
          }
          break;
        }
      }
    }

    // tile requests
    top_->tile_request_valid = 0;
    for (int port = 0; port < 6; port++) {
      if (ports_[port].empty()) continue;
      TileRequest& request = ports_[port].front();
      put(top_->tile_request_valid, port, 1, 1);
      put(top_->tile_request_camera, port, 1, request.camera);
      put(top_->tile_request_buffer, port, 1, request.buffer);
      put(top_->tile_request_level, 2 * port, 2, request.level);
      put(top_->tile_request_x, 12 * port, 12, uint64_t(request.x) & 0xFFF);
      put(top_->tile_request_y, 11 * port, 11, uint64_t(request.y) & 0x7FF);
      put(top_->tile_request_window, port, 1, request.window);
      put(top_->tile_request_tag, 4 * port, 4, request.tag);
    }

    // pass release and hold
    top_->pass_release = 0;
    top_->hold_request = 0;
    top_->hold_release = 0;
    for (int camera = 0; camera < 2; camera++) {
      if (release_request[camera] == 1) {
        put(top_->pass_release, camera, 1, 1);
        release_request[camera] = 0;
        pass_open[camera] = false;
      }
      if (hold_state[camera] == HoldState::Requesting) {
        put(top_->hold_request, camera, 1, 1);
        put(top_->hold_frame, 16 * camera, 16, hold_frame_number[camera]);
      }
      if (hold_state[camera] == HoldState::Releasing) {
        put(top_->hold_release, camera, 1, 1);
        hold_state[camera] = HoldState::Idle;
        held_frame[camera] = -1;
      }
    }

    top_->bus_select = bus_select_;
    top_->bus_write = bus_write_;
    top_->bus_address = bus_address_;
    top_->bus_write_data = bus_data_;

    // pixel read pending at the write of its row
    if (bus_select_ && !top_->bus_ready && (bus_address_ & 0xFC0) == 0x100 && top_->probe_host_row_write &&
        int(top_->probe_host_row) == ((bus_address_ >> 2) & 15)) {
      host_row_meetings++;
      bus_met_ = true;
    }
  }

  void handshake() {
    if (core_reset_left_ > 0) {
      // the first cycle still shows the random start values
      if (cycle_ > 0 && (top_->segment_ready || top_->tile_request_ready))
        fail("transfer taken in core reset", "");
      core_reset_left_--;
      return;
    }
    for (int camera = 0; camera < 2; camera++) {
      auto& steps = writer_[camera];
      if (steps.empty()) continue;
      WriterStep& step = steps.front();
      if (step.action == Action::Segment) {
        if (get(top_->segment_ready, camera, 1)) steps.pop_front();
      } else if (step.action == Action::Wait) {
        if (--step.frame <= 0) steps.pop_front();
      } else {
        steps.pop_front();
      }
    }

    for (int port = 0; port < 6; port++) {
      if (ports_[port].empty() || !get(top_->tile_request_ready, port, 1)) continue;
      flight_[port].push_back(ports_[port].front());
      ports_[port].pop_front();
      port_accept_cycle[port] = cycle_;
    }
  }

  void observe() {
    if (bus_select_ && top_->bus_ready) {
      bus_result_ = top_->bus_read_data;
      bus_done_ = true;
      bus_select_ = false;
    }

    if (macro_reset_seen_ && !top_->macro_reset_active) {
      reset_fall_cycle = cycle_ + 1;
      reset_fall_count++;
    }
    macro_reset_seen_ = top_->macro_reset_active;
    track_slots();

    for (int port = 0; port < 6; port++)
      if (get(top_->tile_row_valid, port, 1)) take_row(port);

    for (int camera = 0; camera < 2; camera++) {
      if (get(top_->publish_valid, camera, 1)) take_publish(camera);

      if (hold_state[camera] == HoldState::Requesting) {
        bool grant = get(top_->hold_grant, camera, 1);
        bool deny = get(top_->hold_deny, camera, 1);
        if (grant && deny) fail("hold granted and denied", "");
        if (grant) {
          hold_result[camera] = 1;
          hold_buffer_index[camera] = int(get(top_->hold_buffer, camera, 1));
          held_frame[camera] = hold_frame_number[camera];
          hold_state[camera] = HoldState::Reading;
          int buffer = hold_buffer_index[camera];
          if (buffer_frame[camera][buffer] != hold_frame_number[camera] || buffer != published_buffer[camera])
            fail("hold granted on a buffer not published with the frame",
                 std::to_string(hold_frame_number[camera]));
          for (int corner = 0; corner < 4; corner++) {
            TileRequest request = random_tile(camera, buffer, hold_frame_number[camera], 1);
            int w = level_width(request.level);
            int h = level_height(request.level);
            request.x = (corner & 1) ? w - 5 : -4;
            request.y = (corner & 2) ? h - 5 : -4;
            request.done = [this, camera, corner](bool) {
              if (corner == 3 && hold_state[camera] == HoldState::Reading)
                hold_state[camera] = hold_manual_release[camera] ? HoldState::Held : HoldState::Releasing;
            };
            queue_tile(4 + camera, request);
          }
        } else if (deny) {
          hold_result[camera] = -1;
          hold_state[camera] = HoldState::Idle;
        }
      }
    }
  }

  void take_publish(int camera) {
    Publish publish{int(get(top_->publish_number, 16 * camera, 16)),
                    int(get(top_->publish_buffer, camera, 1)),
                    bool(get(top_->publish_dropped, camera, 1)),
                    bool(get(top_->publish_overrun, camera, 1))};
    auto& list = publishes[camera];
    if (!list.empty() && publish.number <= list.back().number)
      fail("frames announced out of order", std::to_string(list.back().number) + " then " +
                                                std::to_string(publish.number));
    if (pass_open[camera]) fail("publish during a pass", std::to_string(publish.number));
    if (get(top_->publish_timestamp, 32 * camera, 32) != 1000u * publish.number + camera)
      fail("publish tag timestamp wrong", std::to_string(publish.number));
    list.push_back(publish);
    pass_open[camera] = true;

    if (publish.dropped || publish.overrun) {
      if (!manual_release[camera]) release_request[camera] = 1;
      return;
    }

    // the previously published buffer is free now, so a hold on it must have ended
    if (held_frame[camera] >= 0 && buffer_frame[camera][publish.buffer] == held_frame[camera])
      fail("published over a held buffer", std::to_string(publish.number));
    buffer_frame[camera][publish.buffer] = publish.number;
    published_buffer[camera] = publish.buffer;

    pass_pending[camera] = pass_tiles;
    if (pass_tiles == 0 && !manual_release[camera]) release_request[camera] = 1;
    for (int i = 0; i < pass_tiles; i++) {
      TileRequest request = random_tile(camera, publish.buffer, publish.number, i % 5 == 4);
      request.errors_allowed = pass_errors_allowed;
      request.done = [this, camera](bool) {
        if (--pass_pending[camera] == 0 && !manual_release[camera]) release_request[camera] = 1;
      };
      queue_tile(2 * camera + (i & 1), request);
    }
  }

  void take_row(int port) {
    if (flight_[port].empty()) {
      fail("tile row with no request", std::to_string(port));
      return;
    }
    TileRequest& request = flight_[port].front();
    int tag = int(get(top_->tile_row_tag, 4 * port, 4));
    int row = int(get(top_->tile_row_row, 4 * port, 4));
    bool last = get(top_->tile_row_last, port, 1);
    bool error = get(top_->tile_row_error, port, 1);
    int rows = request.window ? 10 : 16;
    std::string where = "port " + std::to_string(port) + " row " + std::to_string(row);

    if (tag != request.tag) fail("tile row tag wrong", where);
    if (row != request.next_row) fail("tile row out of order", where);
    if (last != (row == rows - 1)) fail("tile row last flag wrong", where);

    if (error) {
      request.failed = true;
      if (!request.errors_allowed || plant == "error") fail("tile row ended with an error", where);
    } else {
      int w = level_width(request.level);
      int h = level_height(request.level);
      int y = clamp(request.y + row, 0, h - 1);
      int shift = plant == "pixel" ? 1 : 0;
      for (int i = 0; i < 16; i++) {
        int got = int(get(top_->tile_row_pixels, 128 * port + 8 * i, 8));
        int expected = 0;
        if (i < (request.window ? 10 : 16))
          expected = pixel_value(request.camera, request.frame, request.level,
                                 clamp(request.x + i + shift, 0, w - 1), y);
        if (got != expected) {
          fail("tile pixel wrong", where + " pixel " + std::to_string(i) + " level " +
                                       std::to_string(request.level) + " x " + std::to_string(request.x) +
                                       " y " + std::to_string(request.y) + " got " + std::to_string(got) +
                                       " expected " + std::to_string(expected));
          break;
        }
      }
    }

    request.next_row = row + 1;
    if (last || row == rows - 1) {
      TileRequest finished = request;
      flight_[port].pop_front();
      (finished.failed ? error_tiles : clean_tiles)++;
      if (finished.done) finished.done(finished.failed);
    }
  }

  Vstore_harness* top_;
  int width_;
  int height_;
  std::mt19937 random_;
  uint64_t cycle_ = 0;
  int failures_ = 0;
  std::deque<WriterStep> writer_[2];
  std::deque<TileRequest> ports_[6];
  std::deque<TileRequest> flight_[6];
  bool bus_select_ = false;
  bool bus_write_ = false;
  int bus_address_ = 0;
  uint32_t bus_data_ = 0;
  bool bus_done_ = false;
  bool bus_met_ = false;
  uint32_t bus_result_ = 0;
  bool macro_reset_seen_ = false;
  int core_reset_left_ = 0;
  SlotRecord slots_[16];
};

// Tests

namespace {

int width = 752;
int height = 480;
uint32_t seed = 1;
const uint64_t FRAME_LIMIT = 2000000;

bool expect(Bench& bench, bool condition, const char* what) {
  if (!condition) bench.fail("expected", what);
  return condition;
}

std::string describe(const std::vector<Publish>& list) {
  std::string text;
  for (auto& publish : list)
    text += std::to_string(publish.number) + (publish.dropped ? "d" : "") + (publish.overrun ? "o" : "") + " ";
  return text;
}

bool sequence_is(Bench& bench, int camera, const std::vector<std::string>& expected) {
  std::vector<std::string> got;
  for (auto& publish : bench.publishes[camera])
    got.push_back(std::to_string(publish.number) + (publish.dropped ? "d" : "") + (publish.overrun ? "o" : ""));
  if (got != expected) {
    std::string wanted;
    for (auto& item : expected) wanted += item + " ";
    bench.fail("publish sequence", "got " + describe(bench.publishes[camera]) + "expected " + wanted);
    return false;
  }
  return true;
}

void wait_quiet(Bench& bench) {
  bench.run_until([&] {
    return bench.writer_idle(0) && bench.writer_idle(1) && bench.ports_idle() && !bench.pass_open[0] &&
           !bench.pass_open[1];
  }, FRAME_LIMIT, "frames and passes to finish");
  bench.run(200);
}

// Both cameras write three frames while passes and builders read tiles at the borders of every
// level, so reads meet the next frame's writes
int test_pyramid() {
  Bench bench(width, height, seed);
  for (int camera = 0; camera < 2; camera++) bench.queue_frame(camera, 1);
  for (int frame = 1; frame <= 3; frame++) {
    bench.run_until([&] { return bench.publishes[0].size() == size_t(frame) &&
                                 bench.publishes[1].size() == size_t(frame); }, FRAME_LIMIT, "publish");
    for (int camera = 0; camera < 2; camera++) {
      bench.request_hold(camera, frame);
      if (frame < 3) bench.queue_frame(camera, frame + 1);
    }
    bench.run_until([&] { return bench.hold_state[0] == Bench::HoldState::Idle &&
                                 bench.hold_state[1] == Bench::HoldState::Idle; }, 100000, "holds");
    for (int camera = 0; camera < 2; camera++)
      expect(bench, bench.hold_result[camera] == 1, "hold on the latest frame granted");
  }
  wait_quiet(bench);
  for (int camera = 0; camera < 2; camera++) sequence_is(bench, camera, {"1", "2", "3"});
  expect(bench, bench.clean_tiles == 3 * 2 * (24 + 4), "every tile read");
  std::printf("  pyramid: %d tiles, %llu cycles\n", bench.clean_tiles, (unsigned long long)bench.cycle());
  return bench.failures();
}

// A pixel clock stop drops the frame, announced with its flag, and the next frame is clean
int test_drop() {
  Bench bench(width, height, seed + 1);
  bench.queue_frame(0, 1);
  bench.queue_wait(0, 3000);
  bench.queue_frame(0, 2, std::min(200, bench.frame_segments() / 2));
  bench.queue_wait(0, 3000);
  bench.queue_frame(0, 3);
  bench.queue_frame(1, 1);
  bench.queue_wait(1, 3000);
  bench.queue_frame(1, 2);
  wait_quiet(bench);
  sequence_is(bench, 0, {"1", "2d", "3"});
  sequence_is(bench, 1, {"1", "2"});
  return bench.failures();
}

// No free buffer at frame start: the frame is an overrun, announced after the frame before it
int test_overrun() {
  Bench bench(width, height, seed + 2);
  bench.manual_release[0] = true;
  bench.queue_frame(0, 1);
  bench.queue_wait(0, 3000);
  bench.queue_frame(0, 2);
  bench.queue_wait(0, 3000);
  bench.queue_frame(0, 3);
  bench.run_until([&] { return bench.writer_idle(0); }, FRAME_LIMIT, "three frames");
  bench.run_until([&] { return bench.pass_pending[0] == 0; }, 100000, "pass of frame 1");
  bench.run(500);
  sequence_is(bench, 0, {"1"});
  bench.release_pass(0);
  bench.run_until([&] { return bench.publishes[0].size() == 2 && bench.pass_pending[0] == 0; }, 100000, "frame 2");
  bench.run(50);
  bench.release_pass(0);
  bench.run_until([&] { return bench.publishes[0].size() == 3; }, 1000, "overrun announcement");
  bench.run(10);
  bench.release_pass(0);
  bench.manual_release[0] = false;
  bench.queue_frame(0, 4);
  wait_quiet(bench);
  if (plant == "overrun")
    sequence_is(bench, 0, {"1", "2", "3", "4"});
  else
    sequence_is(bench, 0, {"1", "2", "3o", "4"});
  return bench.failures();
}

// A hold on the published frame postpones the next publish, and a stale frame is denied
int test_hold() {
  Bench bench(width, height, seed + 3);
  bench.hold_manual_release[1] = true;
  bench.queue_frame(1, 1);
  wait_quiet(bench);
  bench.request_hold(1, 7);
  bench.run(20);
  expect(bench, bench.hold_result[1] == -1, "hold on a frame never published denied");
  bench.request_hold(1, 1);
  bench.run_until([&] { return bench.hold_state[1] == Bench::HoldState::Held; }, 20000, "hold");
  bench.queue_frame(1, 2);
  bench.run_until([&] { return bench.writer_idle(1); }, FRAME_LIMIT, "frame 2");
  bench.run(3000);
  expect(bench, bench.publishes[1].size() == 1, "no publish while the builder holds");
  bench.release_hold(1);
  bench.run_until([&] { return bench.publishes[1].size() == 2; }, 100, "publish after release");
  wait_quiet(bench);
  bench.request_hold(1, 1);
  bench.run(20);
  expect(bench, bench.hold_result[1] == -1, "hold on a superseded frame denied");
  sequence_is(bench, 1, {"1", "2"});
  return bench.failures();
}

// Controller reset alone while a frame is written: early, with write beats pending, later in the
// frame, and just after its end while its last writes are outstanding
int test_reset_write() {
  int failures = 0;
  const int points[][2] = {{3, 0}, {150, 0}, {-1, 0}, {-1, 4}};
  for (auto& point : points) {
    Bench bench(width, height, seed + 4);
    int frame_segments = bench.frame_segments();
    bench.queue_frame(0, 1);
    bench.queue_wait(0, 3000);
    bench.queue_frame(0, 2);
    bench.queue_wait(0, 3000);
    bench.queue_frame(0, 3);
    int threshold = point[0] >= 0 ? 2 * frame_segments - std::min(point[0], frame_segments / 2) : frame_segments;
    bench.run_until([&] { return bench.segments_left(0) <= threshold; }, FRAME_LIMIT, "reset point");
    bench.pulse_memory_reset(bench.cycle() + 1 + point[1], 3);
    wait_quiet(bench);
    sequence_is(bench, 0, {"1", "2d", "3"});
    failures += bench.failures();
  }
  return failures;
}

// Controller reset alone in mid-read: every request is answered by all its rows, and a request in
// the first cycle after the reset ends is taken and read cleanly
int test_reset_read() {
  Bench bench(width, height, seed + 5);
  bench.pass_tiles = 60;
  bench.pass_errors_allowed = true;
  bench.manual_release[0] = true;
  bench.queue_frame(0, 1);
  bench.run_until([&] { return bench.publishes[0].size() == 1; }, FRAME_LIMIT, "frame 1");
  bench.run(400);
  bench.pulse_memory_reset(bench.cycle() + 1, 3);
  bench.run_until([&] { return bench.ports_idle(); }, 200000, "tiles after the reset");
  expect(bench, bench.error_tiles > 0, "tiles in flight ended with errors");
  expect(bench, bench.clean_tiles > 0, "tiles before the reset read cleanly");
  std::printf("  reset in mid-read: %d tiles clean, %d with errors\n", bench.clean_tiles, bench.error_tiles);

  // a request waits through a second reset and is taken in its first cycle
  TileRequest request = bench.random_tile(0, bench.publishes[0][0].buffer, 1, 0);
  int clean_before = bench.clean_tiles;
  uint64_t falls = bench.reset_fall_count;
  bench.pulse_memory_reset(bench.cycle() + 1, 3);
  bench.run(4);
  bench.queue_tile(0, request);
  bench.run_until([&] { return bench.reset_fall_count > falls && bench.ports_idle(); }, 10000, "request after reset");
  expect(bench, bench.port_accept_cycle[0] == bench.reset_fall_cycle, "request taken in the first cycle after reset");
  expect(bench, bench.clean_tiles == clean_before + 1, "clean read after reset");

  // and a frame starting in that first cycle is published normally
  bench.pass_errors_allowed = false;
  bench.release_pass(0);
  bench.manual_release[0] = false;
  bench.run(5);
  falls = bench.reset_fall_count;
  bench.pulse_memory_reset(bench.cycle() + 1, 3);
  bench.run_until([&] { return bench.reset_fall_count > falls; }, 10000, "reset end");
  bench.queue_frame(0, 2);
  wait_quiet(bench);
  sequence_is(bench, 0, {"1", "2"});
  return bench.failures();
}

// Store pipeline model counterexample: a reset between the two parts of a split row. The row
// must still be delivered once, in order, with the remaining rows of the tile.
int test_split_reset() {
  Bench bench(width, height, seed + 6);
  bench.pass_tiles = 0;
  bench.queue_frame(0, 1);
  bench.run_until([&] { return bench.publishes[0].size() == 1; }, FRAME_LIMIT, "frame 1");
  wait_quiet(bench);
  bench.stall_percent = 0;
  int buffer = bench.publishes[0][0].buffer;
  for (int offset = 0; offset < 48; offset++) {
    TileRequest request{};
    request.camera = 0;
    request.buffer = buffer;
    request.frame = 1;
    request.level = 0;
    request.x = 23;   // words 11 to 19 span two blocks
    request.y = 25;
    request.tag = offset & 15;
    request.errors_allowed = true;
    bench.queue_tile(0, request);
    bench.pulse_memory_reset(bench.cycle() + offset, 2);
    bench.run_until([&] { return bench.ports_idle() && bench.cycle() > bench.memory_reset_until; }, 10000, "split tile");
    bench.run_until([&] { return bench.reset_fall_cycle > bench.memory_reset_until; }, 10000, "reset end");
  }
  std::printf("  split rows: %d clean, %d with errors\n", bench.clean_tiles, bench.error_tiles);
  expect(bench, bench.error_tiles > 0, "some split tiles ended with errors");
  return bench.failures();
}

// Frame-buffer model counterexample: a frame starting while the previous one still flushes its
// writes may not take the other buffer, and its overrun is announced after the flushed frame
int test_flush_start() {
  Bench bench(width, height, seed + 7);
  bench.queue_frame(0, 1);
  bench.queue_frame(0, 2);
  bench.queue_frame(0, 3);
  wait_quiet(bench);
  sequence_is(bench, 0, {"1", "2o", "3"});
  return bench.failures();
}

// Frame-buffer model counterexample: a reset drops frame N in its flush while the flag of frame
// N+1 waits behind it. The older frame gives way, so the announcements stay in order.
int test_flush_reset() {
  Bench bench(width, height, seed + 11);
  bench.manual_release[0] = true;
  bench.pass_tiles = 2;
  int frame_segments = bench.frame_segments();
  bench.queue_frame(0, 1);
  bench.run_until([&] { return bench.publishes[0].size() == 1; }, FRAME_LIMIT, "frame 1");
  bench.queue_frame(0, 2);
  bench.queue_frame(0, 3);
  bench.run_until([&] { return bench.segments_left(0) <= frame_segments; }, FRAME_LIMIT, "end of frame 2");
  bench.pulse_memory_reset(bench.cycle() + 1, 3);
  bench.run_until([&] { return bench.writer_idle(0); }, FRAME_LIMIT, "frame 3");
  bench.run(500);
  bench.release_pass(0);
  bench.run_until([&] { return bench.publishes[0].size() == 2; }, 1000, "flagged announcement");
  bench.run(10);
  bench.release_pass(0);
  bench.manual_release[0] = false;
  bench.queue_frame(0, 4);
  wait_quiet(bench);
  sequence_is(bench, 0, {"1", "3o", "4"});
  uint32_t counts = bench.bus(false, 0x005);
  expect(bench, (counts >> 16) == 1, "one replaced announcement");
  uint32_t losses = bench.bus(false, 0x004);
  expect(bench, losses == 0x00010001, "one dropped and one overrun frame");
  return bench.failures();
}

// Core reset in mid-write and mid-read. A frame starting in the first cycle after it meets the
// controller's initialization and is dropped, and the next frame is published and read cleanly.
int test_core_reset() {
  Bench bench(width, height, seed + 12);
  bench.pass_tiles = 60;
  bench.queue_frame(0, 1);
  bench.queue_frame(1, 1);
  bench.run_until([&] { return bench.publishes[0].size() == 1; }, FRAME_LIMIT, "frame 1");
  bench.queue_frame(0, 2);
  bench.run(300);
  bench.core_reset(5);
  bench.run_until([&] { return !bench.in_core_reset(); }, 100, "core reset");
  bench.queue_frame(0, 3);
  bench.queue_wait(0, 3000);
  bench.queue_frame(0, 4);
  bench.queue_frame(1, 2);
  bench.queue_wait(1, 3000);
  bench.queue_frame(1, 3);
  wait_quiet(bench);
  sequence_is(bench, 0, {"1", "3d", "4"});
  sequence_is(bench, 1, {"1", "2d", "3"});
  return bench.failures();
}

// Store pipeline model counterexample: a frame start and a hold request in the cycle of a publish.
// The overrun must not wait behind the next frame, and the hold is answered after the publish.
int test_publish_collision() {
  Bench bench(width, height, seed + 9);
  bench.manual_release[0] = true;
  bench.pass_tiles = 4;
  bench.queue_frame(0, 1);
  bench.queue_wait(0, 3000);
  bench.queue_frame(0, 2);
  bench.run_until([&] { return bench.writer_idle(0) && bench.pass_pending[0] == 0; }, FRAME_LIMIT, "frames 1 and 2");
  bench.run(500);
  sequence_is(bench, 0, {"1"});

  // the release cycle, then frame 3 starts and the builder asks for frame 1 as frame 2 is published
  bench.release_pass(0);
  bench.tick();
  bench.queue_frame(0, 3);
  bench.request_hold(0, 1);
  bench.run_until([&] { return bench.publishes[0].size() == 2 && bench.pass_pending[0] == 0; }, 100000, "frame 2");
  expect(bench, bench.hold_result[0] == -1, "hold on the frame replaced in that cycle denied");

  bench.queue_wait(0, 100);
  bench.queue_frame(0, 4);
  bench.run_until([&] { return bench.writer_idle(0); }, FRAME_LIMIT, "frame 4");
  bench.run(500);
  for (int i = 0; i < 2; i++) {
    bench.release_pass(0);
    size_t count = bench.publishes[0].size();
    bench.run_until([&] { return bench.publishes[0].size() > count && bench.pass_pending[0] == 0; }, 100000, "publish");
  }
  bench.release_pass(0);
  bench.manual_release[0] = false;
  wait_quiet(bench);
  sequence_is(bench, 0, {"1", "2", "3o", "4"});
  return bench.failures();
}

// Back-to-back 16x16 tiles on the four engine ports, to measure the delivered tile rate
int test_tile_rate() {
  Bench bench(width, height, seed + 10);
  bench.pass_tiles = 0;
  bench.queue_frame(0, 1);
  wait_quiet(bench);
  bench.stall_percent = 0;
  int buffer = bench.publishes[0][0].buffer;
  const int tiles = 256;
  for (int i = 0; i < tiles; i++) {
    TileRequest request = bench.random_tile(0, buffer, 1, 0);
    request.level = 0;
    request.x = 1 + 2 * int(i % 300);   // odd alignment, nine words a row
    request.y = (37 * i) % std::max(1, bench.level_height(0) - 16);
    request.x %= std::max(1, bench.level_width(0) - 16);
    request.x |= 1;
    bench.queue_tile(i % 4, request);
  }
  uint64_t start = bench.cycle();
  bench.run_until([&] { return bench.ports_idle(); }, 1000000, "tiles");
  double cycles = double(bench.cycle() - start);
  std::printf("  tile rate: %d tiles in %.0f cycles, %.1f cycles a row, %.1f MB/s of pixels at 50 MHz\n",
              tiles, cycles, cycles / (16.0 * tiles), 256.0 * tiles / cycles * 50.0);
  expect(bench, bench.clean_tiles == tiles, "every tile read");
  return bench.failures();
}

// Host window read through the register bus
int test_host_read() {
  Bench bench(width, height, seed + 8);
  bench.pass_tiles = 0;
  bench.queue_frame(1, 5);
  wait_quiet(bench);
  int buffer = bench.publishes[1][0].buffer;
  const int windows[][3] = {{2, -3, 55}, {0, 740, 470}, {3, 90, -10}};
  for (auto& window : windows) {
    int level = window[0];
    int x = window[1];
    int y = window[2];
    uint32_t value = (uint32_t(x) & 0xFFF) | ((uint32_t(y) & 0x7FF) << 12) | (uint32_t(level) << 24) |
                     (uint32_t(buffer) << 26) | (1u << 27);
    bench.bus(true, 0x001, value);
    uint32_t status = 0;
    for (int poll = 0; poll < 200 && !(status & 2); poll++) status = bench.bus(false, 0x002);
    expect(bench, (status & 7) == 2, "host read done without error");
    int w = bench.level_width(level);
    int h = bench.level_height(level);
    for (int row = 0; row < 16; row++)
      for (int word = 0; word < 4; word++) {
        uint32_t got = bench.bus(false, 0x100 + 4 * row + word);
        for (int byte = 0; byte < 4; byte++) {
          int i = 4 * word + byte;
          int expected = pixel_value(1, 5, level, clamp(x + i, 0, w - 1), clamp(y + row, 0, h - 1));
          if (int((got >> (8 * byte)) & 0xFF) != expected) {
            bench.fail("host pixel wrong", std::to_string(row) + " " + std::to_string(i));
            row = 16;
            break;
          }
        }
      }
  }
  uint32_t status = bench.bus(false, 0x000);
  expect(bench, (status >> 24 & 3) == 1, "status shows the controller ready");
  uint32_t counts = bench.bus(false, 0x007);
  expect(bench, (counts & 0xFFFF) == 1, "camera 1 published count");
  return bench.failures();
}

// Pixel reads of the row that a window read is writing. Each row is read until it shows the new
// window, so some reads are pending at the write of their row. Such a read must wait for the write
// and return the new row, and every other read returns the old row or the new one.
int test_host_collision() {
  Bench bench(width, height, seed + 12);
  bench.pass_tiles = 0;
  bench.queue_frame(0, 3);
  wait_quiet(bench);
  int buffer = bench.publishes[0][0].buffer;
  const int windows[][3] = {{0, 21, 40}, {1, 70, 13}, {0, 150, 201}, {2, 9, 30}, {0, 301, 99}, {1, 5, 120}};
  std::vector<uint32_t> old_words;
  for (auto& window : windows) {
    int level = window[0];
    int x = window[1];
    int y = window[2];
    int w = bench.level_width(level);
    int h = bench.level_height(level);
    std::vector<uint32_t> words(64, 0);
    for (int row = 0; row < 16; row++)
      for (int i = 0; i < 16; i++)
        words[4 * row + i / 4] |= uint32_t(pixel_value(0, 3, level, clamp(x + i, 0, w - 1), clamp(y + row, 0, h - 1)))
                                  << (8 * (i % 4));

    uint32_t value = (uint32_t(x) & 0xFFF) | ((uint32_t(y) & 0x7FF) << 12) | (uint32_t(level) << 24) |
                     (uint32_t(buffer) << 26);
    bench.bus(true, 0x001, value);
    for (int row = 0; row < 16; row++) {
      int index = 4 * row + row % 4;
      std::string where = "row " + std::to_string(row) + " level " + std::to_string(level);
      bool written = false;
      for (int read = 0; read < 400 && !written; read++) {
        uint32_t got = bench.bus(false, 0x100 + index);
        written = got == words[index];
        if (!written && bench.last_access_met())
          bench.fail("pixel read that met its row's write returned the old row", where);
        else if (!written && !old_words.empty() && got != old_words[index])
          bench.fail("pixel read during a window read is neither the old row nor the new", where);
      }
      if (!written) bench.fail("host row never written", where);
    }

    uint32_t status = 0;
    for (int poll = 0; poll < 200 && !(status & 2); poll++) status = bench.bus(false, 0x002);
    expect(bench, (status & 7) == 2, "host read done without error");
    for (int index = 0; index < 64; index++)
      if (bench.bus(false, 0x100 + index) != words[index]) {
        bench.fail("host pixel wrong", "word " + std::to_string(index) + " level " + std::to_string(level));
        break;
      }
    old_words = words;
  }
  std::printf("  %d pixel reads met the write of their row\n", bench.host_row_meetings);
  expect(bench, bench.host_row_meetings > 0, "a pixel read meets the write of its row");
  return bench.failures();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::string> selected;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument == "--geometry" && i + 1 < argc) {
      std::sscanf(argv[++i], "%dx%d", &width, &height);
    } else if (argument == "--seed" && i + 1 < argc) {
      seed = uint32_t(std::strtoul(argv[++i], nullptr, 0));
    } else if (argument == "--plant" && i + 1 < argc) {
      plant = argv[++i];
    } else if (argument == "--test" && i + 1 < argc) {
      selected.push_back(argv[++i]);
    } else if (argument[0] != '+') {
      std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
      return 2;
    }
  }

  struct Test {
    const char* name;
    int (*run)();
  };
  const Test tests[] = {
      {"pyramid", test_pyramid},       {"drop", test_drop},
      {"overrun", test_overrun},       {"hold", test_hold},
      {"reset_write", test_reset_write}, {"reset_read", test_reset_read},
      {"split_reset", test_split_reset}, {"flush_start", test_flush_start},
      {"flush_reset", test_flush_reset}, {"core_reset", test_core_reset},
      {"publish_collision", test_publish_collision},
      {"tile_rate", test_tile_rate},
      {"host_read", test_host_read},
      {"host_collision", test_host_collision},
  };

  int passed = 0;
  int failed = 0;
  std::printf("geometry %dx%d, seed %u\n", width, height, seed);
  for (auto& test : tests) {
    if (!selected.empty() && std::find(selected.begin(), selected.end(), test.name) == selected.end()) continue;
    int failures = test.run();
    std::printf("%s: %s\n", test.name, failures ? "FAILED" : "passed");
    (failures ? failed : passed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
