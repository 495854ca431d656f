// Host side of a bench on the core clock and the FT232H's usb clock, and the test runner
#pragma once

#include "ft232h_model.hpp"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <string>
#include <utility>
#include <vector>

constexpr uint64_t CORE_HALF_PS = 10000;  // 50 MHz
constexpr uint64_t USB_HALF_PS = 8333;    // 60 MHz, before drift

// Control window registers
constexpr uint16_t REG_IDENTITY = 0x000;
constexpr uint16_t REG_VERSION = 0x001;
constexpr uint16_t REG_WIDTH = 0x002;
constexpr uint16_t REG_HEIGHT = 0x003;
constexpr uint16_t REG_CAMERA_ENABLE = 0x004;
constexpr uint16_t REG_FRAME_PERIOD = 0x005;
constexpr uint16_t REG_EXPOSURE_LENGTH = 0x006;
constexpr uint16_t REG_TRIGGER = 0x007;
constexpr uint16_t REG_COMMIT = 0x00B;
constexpr uint16_t REG_RESET = 0x00C;
constexpr uint16_t REG_ERROR_FLAGS = 0x00D;
constexpr uint16_t REG_LED = 0x00E;

// Result queue counters
constexpr uint16_t QUEUE_FRAMES_DROPPED = 0x7002;
constexpr uint16_t QUEUE_MARKERS = 0x7003;
constexpr uint16_t QUEUE_IMU_DROPPED = 0x7004;

// Trace trigger registers
constexpr uint16_t REG_TRACE_TRIGGER_SLOT = 0x9003;
constexpr uint16_t REG_TRACE_TRIGGER_STATUS = 0x9004;
constexpr uint16_t REG_TRACE_TRIGGER_ITERATION = 0x9005;
constexpr uint16_t REG_TRACE_TRIGGER_GROWTH = 0x9006;
constexpr uint16_t REG_TRACE_PRE_DEPTH = 0x9007;

constexpr uint32_t IDENTITY = 0x5356494F;

// ERROR_FLAGS bits
constexpr uint32_t ERROR_ACCESS = 1u << 0;
constexpr uint32_t ERROR_FRAMING = 1u << 1;
constexpr uint32_t ERROR_RESERVED = 1u << 2;
constexpr uint32_t ERROR_USB_STOPPED = 1u << 3;
constexpr uint32_t ERROR_GEOMETRY = 1u << 4;
constexpr uint32_t ERROR_TRIGGER = 1u << 5;

template <class Top>
class HostBench {
  // The context must outlive the model, so it is declared first.
  std::unique_ptr<VerilatedContext> context_;

public:
  virtual ~HostBench() = default;

  std::unique_ptr<Top> top;
  Ft232hModel ftdi;
  uint64_t core_cycles = 0;
  bool usb_clock_running = true;

  void run_cycles(uint64_t count) {
    uint64_t end = core_cycles + count;
    while (core_cycles < end) step();
  }

  bool run_until(const std::function<bool()> &done, uint64_t limit) {
    uint64_t end = core_cycles + limit;
    while (core_cycles < end) {
      if (done()) return true;
      step();
    }
    return done();
  }

  void send(const std::vector<uint8_t> &bytes) {
    ftdi.to_device.insert(ftdi.to_device.end(), bytes.begin(), bytes.end());
    bytes_sent_ += bytes.size();
  }

  size_t bytes_read() const { return bytes_sent_ - ftdi.to_device.size(); }

  // The host opens its session with a zero byte, which the decoder discards after a reset
  bool open_session(uint64_t limit = 20000, uint64_t settle = 200) {
    send({0x00});
    bool read = run_until([&] { return ftdi.to_device.empty(); }, limit);
    run_cycles(settle);
    return read;
  }

  void stop_usb_clock() { usb_clock_running = false; }
  void start_usb_clock() {
    usb_clock_running = true;
    next_usb_ = now_ + usb_half_ps_;
  }

protected:
  // With random_initial, every initial value is drawn from the seed
  HostBench(uint32_t seed, bool random_initial) : context_(std::make_unique<VerilatedContext>()), ftdi(seed * 7 + 1) {
    if (random_initial) {
      context_->randReset(2);
      context_->randSeed(static_cast<int>(seed));
    }
    top = std::make_unique<Top>(context_.get());
  }

  uint64_t usb_half_ps_ = USB_HALF_PS;

  // Sets the core clock port and evaluates
  virtual void set_core_clock(bool level) = 0;

  // Bench models on each side of a rising core edge
  virtual void sample() {}
  virtual void drive() {}

  virtual void usb_rising() = 0;

private:
  uint64_t now_ = 0;
  uint64_t next_core_ = CORE_HALF_PS;
  uint64_t next_usb_ = USB_HALF_PS / 2;
  bool core_level_ = false;
  bool usb_level_ = false;
  size_t bytes_sent_ = 0;

  void step() {
    if (!usb_clock_running || next_core_ <= next_usb_) {
      now_ = next_core_;
      next_core_ += CORE_HALF_PS;
      core_level_ = !core_level_;
      if (core_level_) {
        sample();
        set_core_clock(true);
        core_cycles++;
        drive();
      } else {
        set_core_clock(false);
      }
    } else {
      now_ = next_usb_;
      next_usb_ += usb_half_ps_;
      usb_level_ = !usb_level_;
      if (usb_level_) {
        usb_rising();
      } else {
        top->usb_clock = 0;
        top->eval();
      }
    }
  }
};

// Test runner
using Test = std::function<bool(std::string &)>;

// A fault planted in the bench, which the named check must catch
struct Planted {
  std::string name;
  std::string caught_by;  // part of the failure text
  Test test;
};

struct TestCounts {
  int passed = 0;
  int failed = 0;
};

// A test that passes may leave a note in its text, which is printed after its name
inline TestCounts run_tests(int argc, char **argv, const std::vector<std::pair<std::string, Test>> &tests,
                            const std::vector<Planted> &planted) {
  std::string only = argc > 1 && argv[1][0] != '+' ? argv[1] : "";
  TestCounts counts;
  for (auto &[name, test] : tests) {
    if (!only.empty() && name != only) continue;
    std::string why;
    bool ok = test(why);
    std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), why.empty() ? "" : ": ", why.c_str());
    std::fflush(stdout);
    (ok ? counts.passed : counts.failed)++;
  }
  for (auto &item : planted) {
    if (!only.empty() && item.name != only) continue;
    std::string why;
    bool caught = !item.test(why) && why.find(item.caught_by) != std::string::npos;
    std::printf("%s %s: %s\n", caught ? "PASS" : "FAIL", item.name.c_str(),
                caught ? ("caught, " + why).c_str() : why.empty() ? "not caught" : ("other failure, " + why).c_str());
    std::fflush(stdout);
    (caught ? counts.passed : counts.failed)++;
  }
  return counts;
}
