// Capture channel testbench: two sensors on drifting pixel clocks, host bus, I2C slave
#include "Vcapture_pair.h"
#include "Vcapture_pair___024root.h"
#include "Vcapture_pair_sensor_capture.h"
#include "verilated.h"

#include "vio/image.hpp"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

int failures = 0;
bool plant = false;

void fail(const std::string &text) {
  if (failures < 30)
    std::printf("FAIL %s\n", text.c_str());
  ++failures;
}

void expect(bool condition, const std::string &text) {
  if (!condition)
    fail(text);
}

constexpr uint64_t core_period = 20000;  // ps
// CI window first, then the full sensor
int width = 288;
int height = 320;

// Register offsets
constexpr int register_status = 0x000;
constexpr int register_timeout = 0x001;
constexpr int register_frames = 0x002;
constexpr int register_flat = 0x003;
constexpr int register_i2c = 0x004;
constexpr int register_i2c_status = 0x005;
constexpr int table_base = 0x400;
constexpr int sums_base = 0x800;

// A frame as the sensor sends it
struct SensorFrame {
  vio::Image16 raw;
  int columns = width;        // active pixels per line
  int lines = height;         // lines per frame
  long stop_at = -1;          // pixel clocks into the frame
  uint64_t stop_time = 0;     // ps
  long reset_at = -1;         // pixel clocks into the frame, channel reset
  long pixel_reset_at = -1;   // pixel clocks into the frame, pixel-domain reset at its input
  long pixel_request_at = -1; // pixel clocks into the frame, RESET bit 5 request of 64 cycles
  long disable_at = -1;       // pixel clocks into the frame, camera disabled
  int lead = 6;               // pixel clocks of FRAME_VALID before the first LINE_VALID
};

// Sensor timing: FRAME_VALID leads the first line and trails the last one
class Sensor {
 public:
  Sensor(double period, double drift) : period_(period), drift_(drift) {}

  void queue(const SensorFrame &frame) { frames_.push_back(frame); }
  bool idle() const { return frames_.empty() && !active_; }

  // outputs for the next pixel clock
  void step() {
    if (!active_) {
      frame_valid = line_valid = 0;
      if (hold) {
        blank_ = 0;
        return;
      }
      if (blank_ > 0) {
        --blank_;
        return;
      }
      if (frames_.empty())
        return;
      current_ = frames_.front();
      frames_.pop_front();
      active_ = true;
      position_ = 0;
      frame_clock_ = 0;
    }
    ++frame_clock_;
    const int front = current_.lead, back = 4, line_blank = 94;
    long line_length = current_.columns + line_blank;
    long total = front + current_.lines * line_length + back;
    long t = position_++;
    frame_valid = 1;
    line_valid = 0;
    if (t >= front && t < total - back) {
      long in_frame = t - front;
      long line = in_frame / line_length;
      long column = in_frame % line_length;
      if (column < current_.columns) {
        line_valid = 1;
        int x = int(column), y = int(line);
        data = (x < current_.raw.width && y < current_.raw.height) ? current_.raw.at(x, y) : 0x155;
      }
    }
    if (t >= total) {
      frame_valid = 0;
      active_ = false;
      blank_ = vertical_blank;
      frame_ended = true;
    }
  }

  // drifting period: a slow sine on top of the nominal rate
  uint64_t half_period(uint64_t now) const {
    double p = period_ * (1.0 + drift_ * std::sin(double(now) * 1e-9));
    return uint64_t(p / 2);
  }

  const SensorFrame &current() const { return current_; }
  long frame_clock() const { return frame_clock_; }
  bool active() const { return active_; }

  int frame_valid = 0, line_valid = 0, data = 0;
  bool frame_ended = false;
  bool hold = false;          // the next frame waits
  long vertical_blank = 3000;

 private:
  double period_, drift_;
  std::deque<SensorFrame> frames_;
  SensorFrame current_;
  bool active_ = false;
  long position_ = 0, frame_clock_ = 0, blank_ = 200;
};

// I2C register slave with 16-bit registers and clock stretching. Like a sensor on the board it
// has no reset of its own, so a reset of the master leaves it where the bus left it.
class I2cSlave {
 public:
  explicit I2cSlave(int address) : address_(address) {}

  void update(bool scl, bool sda, bool master_sda_low, long cycle) {
    scl_low = stretch_until_ > cycle;
    check_master(scl, sda, master_sda_low, cycle);
    if (scl_last_ && scl && sda_last_ && !sda)
      start();
    else if (scl_last_ && scl && !sda_last_ && sda)
      stop();
    else if (!scl_last_ && scl)
      rising(sda);
    else if (scl_last_ && !scl)
      falling(cycle);
    if (scl_last_ && !scl)
      ++scl_falls;
    scl_last_ = scl;
    sda_last_ = sda;
    master_sda_last_ = master_sda_low;
  }

  bool sda_low() const { return sda_out_ || stuck_low; }
  bool acknowledging() const { return state_ != State::send && sda_out_; }
  bool sending_zero() const { return state_ == State::send && sda_out_; }

  std::map<int, int> registers;
  bool scl_low = false;
  bool stuck_low = false;  // SDA held low for good
  int stretches = 0;
  int starts = 0;
  int master_sda_pulls = 0;
  int scl_falls = 0;

 private:
  enum class State { idle, address, pointer, data_high, data_low, send, ignore };

  // A master may pull SDA low while SCL is high only for a START, with both lines high
  // before. A data or acknowledge bit is set while SCL is low and held across its high phase.
  void check_master(bool scl, bool sda, bool master_sda_low, long cycle) {
    if (!master_sda_low || master_sda_last_)
      return;
    ++master_sda_pulls;
    if (scl && !(scl_last_ && sda_last_ && !sda))
      fail("I2C master pulled SDA low with SCL high outside a START, SDA " +
           std::string(sda_last_ ? "high" : "already low") + " (cycle " + std::to_string(cycle) + ")");
  }

  void start() {
    ++starts;
    state_ = State::address;
    bits_ = 0;
    shift_ = 0;
    sda_out_ = false;
  }

  void stop() {
    state_ = State::idle;
    sda_out_ = false;
  }

  // SCL rising: a data bit, or the acknowledge slot after it
  void rising(bool sda) {
    if (state_ == State::idle || state_ == State::ignore)
      return;
    if (bits_ < 8) {
      shift_ = shift_ << 1 | (sda ? 1 : 0);
      ++bits_;
    } else if (bits_ == 8) {
      if (state_ == State::send)
        master_nack_ = sda;
      bits_ = 9;
    }
  }

  // SCL falling: the slave changes SDA only here
  void falling(long cycle) {
    if (state_ == State::idle || state_ == State::ignore)
      return;

    // next bit of a byte sent
    if (bits_ < 8) {
      if (state_ == State::send)
        sda_out_ = !(send_byte_ >> (7 - bits_) & 1);
      return;
    }

    // acknowledge slot
    if (bits_ == 8) {
      if (state_ == State::send)
        sda_out_ = false;
      else
        sda_out_ = receive(shift_ & 0xff, cycle);
      return;
    }

    // end of the acknowledge slot
    bits_ = 0;
    shift_ = 0;
    sda_out_ = false;
    if (state_ != State::send)
      return;
    if (address_acknowledged_) {
      address_acknowledged_ = false;
    } else if (master_nack_) {
      state_ = State::ignore;
      return;
    } else if (send_high_) {
      send_byte_ = registers[pointer_] & 0xff;
      send_high_ = false;
    } else {
      pointer_ = (pointer_ + 1) & 0xff;
      send_byte_ = registers[pointer_] >> 8;
      send_high_ = true;
    }
    sda_out_ = !(send_byte_ >> 7 & 1);
  }

  // A byte received, true to acknowledge it
  bool receive(int byte, long cycle) {
    switch (state_) {
      case State::address:
        if ((byte >> 1) != address_) {
          state_ = State::ignore;
          return false;
        }
        if (byte & 1) {
          state_ = State::send;
          send_byte_ = registers[pointer_] >> 8;
          send_high_ = true;
          address_acknowledged_ = true;
        } else {
          state_ = State::pointer;
        }
        return true;
      case State::pointer:
        pointer_ = byte;
        state_ = State::data_high;
        stretch_until_ = cycle + 3000;
        ++stretches;
        return true;
      case State::data_high:
        high_ = byte;
        state_ = State::data_low;
        return true;
      case State::data_low:
        registers[pointer_] = high_ << 8 | byte;
        pointer_ = (pointer_ + 1) & 0xff;
        state_ = State::data_high;
        return true;
      default:
        return false;
    }
  }

  int address_;
  State state_ = State::idle;
  int bits_ = 0, shift_ = 0, pointer_ = 0, high_ = 0, send_byte_ = 0;
  bool sda_out_ = false;
  bool send_high_ = true, address_acknowledged_ = false, master_nack_ = false;
  bool scl_last_ = true, sda_last_ = true, master_sda_last_ = false;
  long stretch_until_ = 0;
};

// What a channel delivered for one frame
struct Delivered {
  uint64_t tag = 0;
  std::vector<uint8_t> pixels;
  std::vector<int> line_ends;
  bool ended = false;
  bool aborted = false;
  bool start_flag_ok = true;
};

class Bench {
 public:
  Bench()
      : sensors_{Sensor(37037.0, 0.01), Sensor(36500.0, 0.015)}, slave_(0x5c) {
    top_.reset_n = 0;
    top_.pixel_reset_n = 0;
    top_.pixel_reset_request = 0;
    top_.width = width;
    top_.height = height;
    top_.i2c_scl_in = 3;
    top_.i2c_sda_in = 3;
    top_.eval();
    next_pixel_edge_[0] = 7000;
    next_pixel_edge_[1] = 13000;
    run(10);
    top_.reset_n = 1;
    top_.pixel_reset_n = 3;
    run(10);
  }

  // Simulation kernel
  void advance() {
    uint64_t next = next_core_edge_;
    for (int c = 0; c < 2; ++c)
      if (!stopped_[c] && next_pixel_edge_[c] < next)
        next = next_pixel_edge_[c];
    for (int c = 0; c < 2; ++c)
      if (stopped_[c] && stop_until_[c] <= next) {
        stopped_[c] = false;
        next_pixel_edge_[c] = stop_until_[c];
        if (next_pixel_edge_[c] < next)
          next = next_pixel_edge_[c];
      }
    now_ = next;
    for (int c = 0; c < 2; ++c)
      if (!stopped_[c] && next_pixel_edge_[c] == now_)
        pixel_edge(c);
    if (next_core_edge_ == now_)
      core_edge();
  }

  void pixel_edge(int c) {
    uint8_t mask = uint8_t(1u << c);
    bool rising = !(top_.pixel_clock & mask);
    top_.pixel_clock = rising ? (top_.pixel_clock | mask) : (top_.pixel_clock & ~mask);
    top_.eval();
    if (!rising) {
      Sensor &sensor = sensors_[c];
      // a held frame starts right after the edge that releases the channel's pixel side
      if (sensor.hold) {
        auto &root = *top_.rootp;
        auto *capture = c ? root.__PVT__capture_pair__DOT__channel__BRA__1__KET____DOT__capture
                          : root.__PVT__capture_pair__DOT__channel__BRA__0__KET____DOT__capture;
        if (!capture->pixel_channel_reset_n)
          hold_reset_seen_[c] = true;
        else if (hold_reset_seen_[c] && ++hold_edges_[c] == 2)
          sensor.hold = hold_reset_seen_[c] = false;
      }
      sensor.step();
      set_bit(top_.sensor_frame_valid, c, sensor.frame_valid);
      set_bit(top_.sensor_line_valid, c, sensor.line_valid);
      top_.sensor_data = (top_.sensor_data & ~(uint32_t(0x3ff) << (10 * c))) |
                         (uint32_t(sensor.data & 0x3ff) << (10 * c));
      top_.eval();
      if (sensor.active()) {
        const SensorFrame &frame = sensor.current();
        if (frame.stop_at >= 0 && sensor.frame_clock() == frame.stop_at) {
          stopped_[c] = true;
          stop_until_[c] = now_ + frame.stop_time;
          stop_events_++;
        }
        if (frame.reset_at >= 0 && sensor.frame_clock() == frame.reset_at)
          reset_pending_[c] = true;
        if (frame.disable_at >= 0 && sensor.frame_clock() == frame.disable_at) {
          set_bit(top_.camera_enable, c, 0);
          top_.eval();
        }
        if (frame.pixel_request_at >= 0 && sensor.frame_clock() == frame.pixel_request_at)
          pixel_request_cycles_[c] = 64;
        if (frame.pixel_reset_at >= 0 && sensor.frame_clock() == frame.pixel_reset_at) {
          set_bit(top_.pixel_reset_n, c, 0);
          top_.eval();
          pixel_reset_release_[c] = 4;
        }
      }
      if (pixel_reset_release_[c] > 0 && --pixel_reset_release_[c] == 0) {
        set_bit(top_.pixel_reset_n, c, 1);
        top_.eval();
      }
    }
    next_pixel_edge_[c] = now_ + sensors_[c].half_period(now_);
  }

  static void set_bit(uint8_t &value, int bit, int on) {
    value = on ? uint8_t(value | (1u << bit)) : uint8_t(value & ~(1u << bit));
  }

  void core_edge() {
    bool rising = !top_.clock;
    top_.clock = rising;
    top_.eval();
    next_core_edge_ = now_ + core_period / 2;
    if (!rising)
      return;
    ++cycle_;
    observe();
    drive();
    top_.eval();
  }

  // outputs of the cycle that has just begun
  void observe() {
    for (int c = 0; c < 2; ++c) {
      Delivered *frame = delivered_[c].empty() ? nullptr : &delivered_[c].back();
      if (top_.frame_start >> c & 1) {
        delivered_[c].push_back({});
        frame = &delivered_[c].back();
        frame->tag = c ? top_.frame_tag_1 : top_.frame_tag_0;
      }
      if (top_.pixel_valid >> c & 1) {
        uint32_t beat = c ? top_.pixel_1 : top_.pixel_0;
        if (!frame || frame->ended || frame->aborted) {
          fail("channel " + std::to_string(c) + ": pixel outside a frame");
        } else {
          bool start = beat >> 10 & 1;
          if (start != frame->pixels.empty())
            frame->start_flag_ok = false;
          frame->pixels.push_back(uint8_t(beat & 0xff));
          if (beat >> 9 & 1)
            frame->line_ends.push_back(int(frame->pixels.size()));
          if (beat >> 8 & 1)
            frame->ended = true;
        }
      }
      if (top_.frame_abort >> c & 1) {
        if (frame && !frame->ended && !frame->aborted)
          frame->aborted = true;
        else
          aborts_outside_[c]++;
      }
    }

    // I2C lines as seen by both ends
    slave_.update(scl_line(), sda_line(), top_.i2c_sda_drive_low & 1, cycle_);
    top_.i2c_scl_in = uint8_t(2 | (scl_line() ? 1 : 0));
    top_.i2c_sda_in = uint8_t(2 | (sda_line() ? 1 : 0));

    // bus
    if (bus_busy_ && (top_.bus_ready >> bus_channel_ & 1)) {
      bus_busy_ = false;
      bus_result_ = uint32_t(top_.bus_read_data >> (32 * bus_channel_));
      top_.bus_select = 0;
    }
  }

  void drive() {
    top_.channel_reset_request = 0;
    for (int c = 0; c < 2; ++c) {
      if (reset_pending_[c]) {
        reset_pending_[c] = false;
        set_bit(top_.channel_reset_request, c, 1);
        reset_seen_[c] = true;
      }
      set_bit(top_.pixel_reset_request, c, pixel_request_cycles_[c] > 0);
      if (pixel_request_cycles_[c] > 0)
        --pixel_request_cycles_[c];
    }
    if (first_cycle_hook_)
      first_cycle_hook_();
  }

  void run(long cycles) {
    long end = cycle_ + cycles;
    while (cycle_ < end)
      advance();
  }

  void run_until(const std::function<bool()> &done, long limit, const std::string &what) {
    long end = cycle_ + limit;
    while (!done()) {
      if (cycle_ >= end) {
        fail("timed out waiting for " + what);
        return;
      }
      advance();
    }
  }

  // Host bus
  void start_access(int channel, bool write, int address, uint32_t data) {
    bus_channel_ = channel;
    top_.bus_select = uint8_t(1u << channel);
    top_.bus_write = write;
    top_.bus_address = address;
    top_.bus_write_data = data;
    bus_busy_ = true;
  }

  uint32_t access(int channel, bool write, int address, uint32_t data = 0) {
    // begin right after a core edge so the strobe is seen at the next one
    run_until([&] { return !bus_busy_; }, 100000, "bus idle");
    start_access(channel, write, address, data);
    top_.eval();
    run_until([&] { return !bus_busy_; }, 100000, "bus access");
    return bus_result_;
  }

  uint32_t read(int channel, int address) { return access(channel, false, address); }
  void write(int channel, int address, uint32_t data) { access(channel, true, address, data); }

  bool scl_line() const { return !((top_.i2c_scl_drive_low & 1) || slave_.scl_low); }
  bool sda_line() const { return !((top_.i2c_sda_drive_low & 1) || slave_.sda_low()); }

  // I2C command, waits for the master to finish
  uint32_t i2c(int data, bool start, bool stop, bool read_byte, bool nack) {
    uint32_t command = uint32_t(data) | (start ? 1u << 8 : 0) | (stop ? 1u << 9 : 0) |
                       (read_byte ? 1u << 10 : 0) | (nack ? 1u << 11 : 0);
    write(0, register_i2c, command);
    uint32_t status;
    long polls = 0;
    do {
      run(100);
      status = read(0, register_i2c_status);
    } while ((status >> 8 & 1) && ++polls < 2000);
    expect(polls < 2000, "I2C command did not finish");
    return status;
  }

  Vcapture_pair top_;
  Sensor sensors_[2];
  I2cSlave slave_;
  std::vector<Delivered> delivered_[2];
  int aborts_outside_[2] = {0, 0};
  std::function<void()> first_cycle_hook_;
  bool bus_busy_ = false;
  uint32_t bus_result_ = 0;
  bool reset_pending_[2] = {false, false};
  bool reset_seen_[2] = {false, false};
  int pixel_reset_release_[2] = {0, 0};
  bool hold_reset_seen_[2] = {false, false};
  int hold_edges_[2] = {0, 0};
  int pixel_request_cycles_[2] = {0, 0};
  int stop_events_ = 0;
  long cycle_ = 0;

 private:
  uint64_t now_ = 0;
  uint64_t next_core_edge_ = 10000;
  uint64_t next_pixel_edge_[2] = {0, 0};
  bool stopped_[2] = {false, false};
  uint64_t stop_until_[2] = {0, 0};
  int bus_channel_ = 0;
};

vio::Image16 random_raw(std::mt19937 &random, int low, int high) {
  vio::Image16 image(width, height);
  std::uniform_int_distribution<int> value(low, high);
  for (auto &p : image.pixels)
    p = uint16_t(value(random));
  return image;
}

bool compare_frame(const Delivered &got, const vio::Image16 &raw, const std::vector<int> &offsets,
                   uint64_t tag, const std::string &name) {
  bool ok = true;
  if (!got.ended || got.aborted) {
    fail(name + ": frame not delivered whole");
    return false;
  }
  if (got.tag != tag) {
    char text[120];
    std::snprintf(text, sizeof text, "%s: tag %llx, want %llx", name.c_str(),
                  (unsigned long long)got.tag, (unsigned long long)tag);
    fail(text);
    ok = false;
  }
  if (!got.start_flag_ok) {
    fail(name + ": start-of-frame flag misplaced");
    ok = false;
  }
  if (got.pixels.size() != size_t(width) * height) {
    fail(name + ": " + std::to_string(got.pixels.size()) + " pixels");
    return false;
  }
  vio::Image8 want = vio::correct_frame(raw, offsets);
  if (plant)
    want.at(17, 33) ^= 4;
  for (int y = 0; y < height && ok; ++y)
    for (int x = 0; x < width; ++x)
      if (got.pixels[size_t(y) * width + x] != want.at(x, y)) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: pixel (%d, %d) raw %d offset %d got %d want %d",
                      name.c_str(), x, y, raw.at(x, y), offsets[x],
                      got.pixels[size_t(y) * width + x], want.at(x, y));
        fail(text);
        ok = false;
        break;
      }
  for (int y = 0; y < height && ok; ++y)
    if (got.line_ends.size() != size_t(height) || got.line_ends[y] != (y + 1) * width) {
      fail(name + ": end-of-line flags misplaced");
      ok = false;
    }
  return ok;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  plant = argc > 1 && std::strcmp(argv[1], "--plant") == 0;
  std::mt19937 random(2024);
  Bench bench;

  // Offset tables, including both ends of the 11-bit range
  std::vector<int> offsets[2];
  for (int c = 0; c < 2; ++c) {
    offsets[c].resize(1024);
    std::uniform_int_distribution<int> offset(-60, 60);
    for (int x = 0; x < 1024; ++x)
      offsets[c][x] = offset(random);
    offsets[c][3] = -1024;
    offsets[c][4] = 1023;
    offsets[c][5] = 700;
    offsets[c][6] = -700;
    for (int x = 0; x < width; ++x)
      bench.write(c, table_base + x, uint32_t(offsets[c][x]) & 0x7ff);
  }
  for (int x : {0, 3, 4, 5, 6, 100, 287})
    for (int c = 0; c < 2; ++c) {
      int32_t got = int32_t(bench.read(c, table_base + x));
      expect(got == offsets[c][x], "offset table read back at column " + std::to_string(x));
    }
  expect(bench.read(0, register_timeout) == 4096, "timeout register default");

  bench.top_.camera_enable = 3;

  // A refused table write while the channel is enabled
  bench.write(0, table_base + 10, 0x123);
  expect(int32_t(bench.read(0, table_base + 10)) == offsets[0][10], "table changed while enabled");
  expect(bench.read(0, register_status) >> 3 & 1, "refused table write not flagged");

  // Channel 1 streams ordinary frames all along
  std::vector<vio::Image16> raw1;
  std::vector<uint64_t> tags1;
  uint64_t tag_count = 0;
  auto next_tag = [&](int c) {
    ++tag_count;
    uint64_t tag = (tag_count << 32) | (0x1000u * (c + 1) + tag_count);
    if (c)
      bench.top_.trigger_tag_1 = tag;
    else
      bench.top_.trigger_tag_0 = tag;
    return tag;
  };

  // Channel 0 scenario: what each frame should give
  struct Step {
    std::string name;
    SensorFrame frame;
    bool complete;
    int cause;           // abort cause, 0 for none or reset
    int flat_log2 = -1;  // arm the flat field before the frame
    bool cut = false;    // cut before its first pixel, announced as an empty aborted frame
  };
  std::vector<Step> steps;
  auto plain = [&](int low = 0, int high = 1023) {
    SensorFrame frame;
    frame.raw = random_raw(random, low, high);
    return frame;
  };
  steps.push_back({"normal", plain(), true, 0});
  {
    SensorFrame frame = plain();
    frame.stop_at = 40000;
    frame.stop_time = 200000000;  // 200 us, beyond the 82 us timeout
    steps.push_back({"pixel clock stopped", frame, false, 1});
  }
  steps.push_back({"after clock stop", plain(), true, 0, 4});
  {
    SensorFrame frame = plain();
    frame.columns = width + 16;
    steps.push_back({"line too long", frame, false, 3});
  }
  {
    SensorFrame frame = plain();
    frame.columns = width - 16;
    steps.push_back({"line too short", frame, false, 3});
  }
  {
    SensorFrame frame = plain();
    frame.lines = height - 8;
    steps.push_back({"too few lines", frame, false, 4});
  }
  {
    SensorFrame frame = plain();
    frame.lines = height + 8;
    steps.push_back({"too many lines", frame, false, 4});
  }
  steps.push_back({"flat field, 256 rows", plain(900, 1023), true, 0, 8});
  {
    SensorFrame frame = plain();
    frame.reset_at = 60000;
    steps.push_back({"channel reset", frame, false, 0});
  }
  steps.push_back({"after channel reset", plain(), true, 0});
  {
    SensorFrame frame = plain();
    frame.pixel_reset_at = 30000;
    steps.push_back({"pixel-domain reset", frame, false, 1});
  }
  steps.push_back({"after pixel-domain reset", plain(), true, 0});
  {
    SensorFrame frame = plain();
    frame.pixel_request_at = 30000;
    steps.push_back({"pixel reset request", frame, false, 7});
  }
  steps.push_back({"after pixel reset request", plain(), true, 0});
  {
    SensorFrame frame = plain();
    frame.disable_at = 50000;
    steps.push_back({"camera disabled", frame, false, 6});
  }
  steps.push_back({"after camera disabled", plain(), true, 0});
  {
    SensorFrame frame = plain();
    frame.reset_at = 2;
    steps.push_back({"channel reset in the lead", frame, false, 0, -1, true});
  }
  steps.push_back({"after lead channel reset", plain(), true, 0});
  {
    SensorFrame frame = plain();
    frame.pixel_request_at = 2;
    steps.push_back({"pixel reset in the lead", frame, false, 0, -1, true});
  }
  steps.push_back({"after lead pixel reset", plain(), true, 0});
  {
    // FRAME_VALID and LINE_VALID rise together in the first pixel clock after a channel
    // reset, before the FIFO is ready, so the first pixel is lost
    SensorFrame frame = plain();
    frame.lead = 0;
    steps.push_back({"no lead after a channel reset", frame, false, 0, -1, true});
  }
  steps.push_back({"after the short lead", plain(), true, 0});

  // Channel 1 frames are queued one at a time so its tags change in its blanking
  auto feed_channel1 = [&]() {
    Sensor &sensor = bench.sensors_[1];
    if (sensor.frame_ended || raw1.empty()) {
      sensor.frame_ended = false;
      SensorFrame frame = plain();
      raw1.push_back(frame.raw);
      tags1.push_back(next_tag(1));
      sensor.queue(frame);
    }
  };

  // Accesses around a channel reset: one issued while the reset is held must wait
  // and complete in the first cycles after it, and a table read follows at once.
  int reset_access = -1;
  long release_cycle = -1, wait_done_cycle = -1;
  int32_t first_value = 0;
  auto &root = *bench.top_.rootp;
  bench.first_cycle_hook_ = [&]() {
    if (!bench.reset_seen_[0])
      return;
    bool reset_n = root.__PVT__capture_pair__DOT__channel__BRA__0__KET____DOT__capture->channel_reset_n;
    if (reset_n && release_cycle < 0 && reset_access >= 0)
      release_cycle = bench.cycle_;
    if (reset_access < 0 && !reset_n && !bench.bus_busy_) {
      reset_access = 0;
      bench.start_access(0, false, register_flat, 0);
    } else if (reset_access == 0 && !bench.bus_busy_) {
      wait_done_cycle = bench.cycle_;
      reset_access = 1;
      bench.start_access(0, false, table_base + 5, 0);
    } else if (reset_access == 1 && !bench.bus_busy_) {
      reset_access = 2;
      first_value = int32_t(bench.bus_result_);
    }
  };

  int flat_checked = 0;
  for (size_t s = 0; s < steps.size(); ++s) {
    Step &step = steps[s];
    if (step.flat_log2 >= 0)
      bench.write(0, register_flat, uint32_t(step.flat_log2) | 1u << 8);
    uint64_t tag = next_tag(0);
    size_t before = bench.delivered_[0].size();
    bench.sensors_[0].frame_ended = false;
    if (step.frame.lead == 0) {
      bench.sensors_[0].hold = true;
      bench.reset_pending_[0] = true;
    }
    bench.sensors_[0].queue(step.frame);
    bench.run_until(
        [&] {
          feed_channel1();
          return bench.sensors_[0].frame_ended;
        },
        4000000, step.name + " frame");
    bench.run(1000);
    feed_channel1();
    bench.top_.camera_enable |= 1;

    const std::vector<Delivered> &got = bench.delivered_[0];
    if (step.cut) {
      if (got.size() != before + 1 || !got.back().aborted || !got.back().pixels.empty())
        fail(step.name + ": frame not announced as an empty aborted frame");
      else if (got.back().tag != tag)
        fail(step.name + ": announced with another trigger's tag");
    } else if (step.complete) {
      if (got.size() != before + 1)
        fail(step.name + ": " + std::to_string(got.size() - before) + " frames delivered, want 1");
      else
        compare_frame(got.back(), step.frame.raw, offsets[0], tag, "channel 0 " + step.name);
    } else if (step.cause == 0 && step.frame.reset_at < 0) {
      expect(got.size() == before, step.name + ": frame delivered");
    } else {
      if (got.size() != before + 1 || !got.back().aborted)
        fail(step.name + ": frame not aborted");
      if (step.cause) {
        uint32_t status = bench.read(0, register_status);
        int cause = int(status >> 4 & 7);
        expect(cause == step.cause, step.name + ": abort cause " + std::to_string(cause) +
                                        ", want " + std::to_string(step.cause));
      }
    }

    // flat-field sums of the frame just captured
    if (step.flat_log2 >= 0) {
      uint32_t flat = bench.read(0, register_flat);
      expect((flat >> 8 & 3) == 3 && !(flat >> 10 & 1), step.name + ": flat field not done");
      std::vector<uint32_t> want = vio::flat_field_sums(step.frame.raw, step.flat_log2);
      for (int x = 0; x < width; ++x) {
        uint32_t sum = bench.read(0, sums_base + x);
        if (sum != want[x]) {
          fail(step.name + ": column " + std::to_string(x) + " sum " + std::to_string(sum) +
               ", want " + std::to_string(want[x]));
          break;
        }
      }
      ++flat_checked;
    }

    if (step.frame.reset_at >= 0 && reset_access != 3) {
      expect(reset_access == 2 && first_value == offsets[0][5],
             "table read right after the channel reset");
      expect(release_cycle > 0 && wait_done_cycle > release_cycle &&
                 wait_done_cycle <= release_cycle + 2,
             "access held during the channel reset not answered in the first cycle after it "
             "(released " + std::to_string(release_cycle) + ", answered " +
                 std::to_string(wait_done_cycle) + ")");
      bench.run(10);
      int32_t value = int32_t(bench.read(0, table_base + 5));
      expect(value == offsets[0][5], "offset table after the channel reset");
      std::printf("channel reset released in cycle %ld, held access answered in cycle %ld\n",
                  release_cycle, wait_done_cycle);
      reset_access = 3;
    }
    std::printf("channel 0 %-26s %s\n", step.name.c_str(),
                bench.delivered_[0].size() > before
                    ? (bench.delivered_[0].back().aborted ? "aborted" : "complete")
                    : "nothing");
  }

  // I2C: write a register, read it back, and an unanswered address
  uint32_t status = bench.i2c(0x5c << 1, true, false, false, false);
  expect(!(status >> 9 & 1), "I2C address not acknowledged");
  bench.i2c(0x0d, false, false, false, false);
  bench.i2c(0x03, false, false, false, false);
  bench.i2c(0x30, false, true, false, false);
  expect(bench.slave_.registers[0x0d] == 0x0330, "I2C register write");
  bench.slave_.registers[0x31] = 0xbeef;
  bench.i2c(0x5c << 1, true, false, false, false);
  bench.i2c(0x31, false, false, false, false);
  bench.i2c((0x5c << 1) | 1, true, false, false, false);
  uint32_t high = bench.i2c(0, false, false, true, false) & 0xff;
  uint32_t low = bench.i2c(0, false, true, true, true) & 0xff;
  expect(((high << 8) | low) == 0xbeef, "I2C register read");
  status = bench.i2c(0x22 << 1, true, true, false, false);
  expect(status >> 9 & 1, "missing acknowledge not reported");
  expect(bench.slave_.stretches > 0, "slave never stretched the clock");

  // a channel reset after an odd number of commands must not repeat the last one
  bench.i2c(0x5c << 1, true, true, false, false);
  int starts = bench.slave_.starts;
  bench.reset_pending_[0] = true;
  bench.run(30000);
  expect(bench.slave_.starts == starts, "I2C command repeated after the channel reset");
  status = bench.i2c(0x5c << 1, true, true, false, false);
  expect(bench.slave_.starts == starts + 1 && !(status >> 9 & 1),
         "I2C command after the channel reset");
  expect(!(bench.top_.i2c_scl_drive_low & 1) && !(bench.top_.i2c_sda_drive_low & 1),
         "I2C bus not released after STOP");

  // I2C commands at the end of a channel reset. The master's reset is released on its divided
  // clock, up to 250 core cycles after the channel's, and a command written before that must
  // wait. One write is issued while the channel reset is held, the other in the first cycle
  // after the channel's own two-cycle window has closed.
  auto &capture0 = *root.__PVT__capture_pair__DOT__channel__BRA__0__KET____DOT__capture;
  for (int early = 0; early < 2; ++early) {
    const char *when = early ? "after the channel's window" : "during the channel reset";
    long issued = -1, master_release = -1, gate_open = -1, answered = -1;
    bool resetting_last = false;
    int starts_before = bench.slave_.starts;
    uint32_t command = (0x5cu << 1) | 1u << 8 | 1u << 9;
    bench.first_cycle_hook_ = [&]() {
      bool resetting = capture0.channel_resetting;
      if (issued >= 0 && answered < 0 && !bench.bus_busy_)
        answered = bench.cycle_;
      if (issued >= 0 && master_release < 0 && capture0.i2c_reset_n)
        master_release = bench.cycle_;
      if (issued >= 0 && gate_open < 0 && !capture0.i2c_resetting)
        gate_open = bench.cycle_;
      bool issue_now = early ? (resetting_last && !resetting) : resetting;
      if (issued < 0 && issue_now && !bench.bus_busy_) {
        bench.start_access(0, true, register_i2c, command);
        issued = bench.cycle_;
      }
      resetting_last = resetting;
    };
    bench.reset_pending_[0] = true;
    bench.run_until([&] { return answered >= 0 && master_release >= 0; }, 2000,
                    std::string("I2C write ") + when);
    bench.first_cycle_hook_ = nullptr;
    uint32_t i2c_status;
    long polls = 0;
    do {
      bench.run(100);
      i2c_status = bench.read(0, register_i2c_status);
    } while ((i2c_status >> 8 & 1) && ++polls < 2000);
    std::printf("I2C write %s: issued in cycle %ld, master out of reset in %ld, window open in %ld, "
                "answered in %ld\n",
                when, issued, master_release, gate_open, answered);
    expect(issued >= 0 && master_release > issued,
           std::string("I2C write ") + when + " not issued while the master was in reset");
    expect(master_release >= 0 && answered > master_release,
           std::string("I2C command taken while its master is in reset, ") + when);
    expect(answered == gate_open + 1,
           std::string("I2C write ") + when + " not answered in the first cycle the window opens");
    expect(bench.slave_.starts == starts_before + 1 && !(i2c_status >> 9 & 1) && !(i2c_status >> 10 & 1),
           std::string("I2C command written ") + when + " not executed once");
  }

  // I2C transfers cut by a channel reset. The sensor keeps its place in the old transfer and may
  // still hold SDA low, so the master must free the bus before its START or report that it could
  // not. Every command is waited for by polling I2C_STATUS, as a host does.
  auto &slave = bench.slave_;
  const int address_byte = 0x5c << 1;
  const uint32_t reported_bits = 1u << 9 | 1u << 11;
  bench.top_.camera_enable |= 1;

  auto cut_by_reset = [&](const std::string &name, const std::function<bool()> &sensor_drives,
                          bool scl_high) {
    bench.run_until([&] { return sensor_drives() && bench.scl_line() == scl_high; }, 20000,
                    name + " cut point");
    bench.reset_pending_[0] = true;
    bench.run_until([&] { return !capture0.i2c_reset_n; }, 100, name + " master reset");
    expect(sensor_drives(), name + ": the reset missed the sensor's SDA drive");
    uint32_t i2c_status;
    long polls = 0;
    do {
      bench.run(100);
      i2c_status = bench.read(0, register_i2c_status);
    } while ((i2c_status >> 8 & 1) && ++polls < 100);
    expect(!(i2c_status >> 8 & 1), name + ": master busy after the reset");
  };

  for (bool scl_high : {false, true}) {
    std::string name = std::string("I2C write cut in its acknowledge, SCL ") + (scl_high ? "high" : "low");
    slave.registers[0x0d] = 0x0330;
    slave.registers[0x0e] = 0x5a5a;
    bench.i2c(address_byte, true, false, false, false);
    bench.i2c(0x0d, false, false, false, false);
    bench.write(0, register_i2c, 0x012);
    cut_by_reset(name, [&] { return slave.acknowledging(); }, scl_high);

    uint32_t reported = bench.i2c(address_byte, true, false, false, false);
    reported |= bench.i2c(0x0d, false, false, false, false);
    reported |= bench.i2c(0xa1, false, false, false, false);
    reported |= bench.i2c(0x8e, false, true, false, false);
    reported &= reported_bits;
    int written = slave.registers[0x0d], next = slave.registers[0x0e];
    std::printf("%s: register 0x0d 0x%04x, 0x0e 0x%04x, I2C_STATUS error bits 0x%03x\n", name.c_str(),
                written, next, reported);
    if ((written != 0xa18e || next != 0x5a5a) && !reported) {
      char text[160];
      std::snprintf(text, sizeof text,
                    "%s: register 0x0d 0x%04x and 0x0e 0x%04x after writing 0xa18e, and I2C_STATUS "
                    "reports no error",
                    name.c_str(), written, next);
      fail(text);
    }
  }

  for (bool scl_high : {false, true}) {
    std::string name = std::string("I2C read cut at a zero bit, SCL ") + (scl_high ? "high" : "low");
    slave.registers[0x31] = 0xbeef;
    bench.i2c(address_byte, true, false, false, false);
    bench.i2c(0x31, false, false, false, false);
    bench.i2c(address_byte | 1, true, false, false, false);
    bench.write(0, register_i2c, 1u << 10);
    cut_by_reset(name, [&] { return slave.sending_zero(); }, scl_high);

    uint32_t status = bench.i2c(address_byte, true, false, false, false);
    status |= bench.i2c(0x31, false, false, false, false);
    status |= bench.i2c(address_byte | 1, true, false, false, false);
    uint32_t high = bench.i2c(0, false, false, true, false);
    uint32_t low = bench.i2c(0, false, true, true, true);
    uint32_t value = (high & 0xff) << 8 | (low & 0xff);
    uint32_t errors = (status | high | low) & reported_bits;
    std::printf("%s: next read 0x%04x, I2C_STATUS error bits 0x%03x\n", name.c_str(), value, errors);
    if (errors || value != 0xbeef) {
      char text[160];
      std::snprintf(text, sizeof text, "%s: next read returned 0x%04x with I2C_STATUS error bits 0x%03x",
                    name.c_str(), value, errors);
      fail(text);
    }
  }

  {
    const std::string name = "I2C START on a bus held low";
    bench.run(1000);
    slave.stuck_low = true;

    // SDA falling on an idle bus is a START to the sensor itself
    bench.run(10);
    int falls = slave.master_sda_pulls, pulses = slave.scl_falls, starts_before = slave.starts;
    uint32_t held = bench.i2c(address_byte, true, false, false, false);
    pulses = slave.scl_falls - pulses;
    std::printf("%s: I2C_STATUS 0x%03x after %d SCL pulses\n", name.c_str(), held, pulses);
    expect(!(held >> 8 & 1), name + ": command never ended");
    expect(held >> 11 & 1, name + ": not reported in I2C_STATUS bit 11");
    expect(!(bench.top_.i2c_scl_drive_low & 1) && !(bench.top_.i2c_sda_drive_low & 1),
           name + ": lines not released");
    expect(slave.master_sda_pulls == falls, name + ": master drove SDA, so a START was sent");
    expect(pulses <= 9, name + ": " + std::to_string(pulses) + " SCL pulses, more than nine");

    slave.stuck_low = false;
    bench.run(1000);
    uint32_t freed = bench.i2c(address_byte, true, true, false, false);
    if ((freed & reported_bits) || slave.starts != starts_before + 1) {
      char text[160];
      std::snprintf(text, sizeof text, "%s: command after the bus was freed gave I2C_STATUS 0x%03x and %d STARTs",
                    name.c_str(), freed, slave.starts - starts_before);
      fail(text);
    }
  }

  // channel 1 must be untouched by everything on channel 0
  bench.run_until([&] { return bench.sensors_[1].frame_ended; }, 4000000, "channel 1 frame");
  bench.run(1000);
  size_t complete1 = 0;
  for (size_t f = 0; f < bench.delivered_[1].size() && f < raw1.size(); ++f) {
    const Delivered &got = bench.delivered_[1][f];
    if (!got.ended)
      continue;
    if (compare_frame(got, raw1[f], offsets[1], tags1[f], "channel 1 frame " + std::to_string(f)))
      ++complete1;
  }
  for (const Delivered &got : bench.delivered_[1])
    expect(!got.aborted, "channel 1 frame aborted");
  expect(complete1 + 1 >= raw1.size() && complete1 >= 8, "channel 1 lost frames: " +
                                                             std::to_string(complete1) + " of " +
                                                             std::to_string(raw1.size()));
  expect(bench.aborts_outside_[0] == 0 && bench.aborts_outside_[1] == 0, "abort outside a frame");
  expect(bench.stop_events_ == 1, "pixel clock never stopped");

  // Full sensor size from the same registers
  bench.run_until([&] { return bench.sensors_[0].idle() && bench.sensors_[1].idle(); }, 4000000,
                  "idle sensors");
  bench.run(2000);
  bench.top_.camera_enable = 0;
  width = 752;
  height = 480;
  bench.top_.width = width;
  bench.top_.height = height;
  for (int c = 0; c < 2; ++c)
    for (int x = 288; x < width; ++x)
      bench.write(c, table_base + x, uint32_t(offsets[c][x]) & 0x7ff);
  bench.top_.camera_enable = 3;
  size_t full_before[2] = {bench.delivered_[0].size(), bench.delivered_[1].size()};
  std::vector<vio::Image16> full_raw;
  uint64_t full_tag[2];
  for (int c = 0; c < 2; ++c) {
    SensorFrame frame = plain();
    full_raw.push_back(frame.raw);
    full_tag[c] = next_tag(c);
    bench.sensors_[c].frame_ended = false;
    bench.sensors_[c].queue(frame);
  }
  bench.run_until([&] { return bench.sensors_[0].frame_ended && bench.sensors_[1].frame_ended; },
                  4000000, "752x480 frames");
  bench.run(1000);
  for (int c = 0; c < 2; ++c) {
    if (bench.delivered_[c].size() != full_before[c] + 1)
      fail("752x480 frame missing on channel " + std::to_string(c));
    else
      compare_frame(bench.delivered_[c].back(), full_raw[c], offsets[c], full_tag[c],
                    "752x480 channel " + std::to_string(c));
  }

  uint32_t frames = bench.read(0, register_frames);
  std::printf("channel 0: %u complete, %u aborted; channel 1: %zu complete at 288x320; "
              "flat checks %d; 752x480 on both; %ld core cycles\n",
              frames & 0xffff, frames >> 16, complete1, flat_checked, bench.cycle_);
  std::printf("capture: %s (%d failures)\n", failures ? "FAILED" : "passed", failures);
  return failures ? 1 : 0;
}
