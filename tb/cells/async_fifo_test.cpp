// Asynchronous FIFO testbench with independent drifting clocks and per-side resets
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vvio_async_fifo.h"
#include "verilated.h"

namespace {

constexpr int depth_log2 = 4;

struct Clock {
  double period_ns;
  double drift;        // relative amplitude of the slow period wander
  double drift_rate;   // wander cycles per microsecond
  double next_edge;
  bool level = false;
  uint64_t rising_edges = 0;

  double half_period(double now) const {
    return 0.5 * period_ns * (1.0 + drift * std::sin(2.0 * M_PI * drift_rate * now * 1e-3));
  }
};

struct Config {
  const char *name;
  double write_period;
  double read_period;
  double drift;
  uint32_t seed;
};

class Bench {
 public:
  explicit Bench(const Config &config)
      : config_(config), random_(config.seed), fifo_(new Vvio_async_fifo) {
    write_clock_ = {config.write_period, config.drift, 0.7, 0.0};
    read_clock_ = {config.read_period, config.drift, 1.3, 0.37 * config.read_period};
  }

  ~Bench() { fifo_->final(); }

  int run(int reset_events) {
    fifo_->write_clock = 0;
    fifo_->read_clock = 0;
    fifo_->write_reset_n = 0;
    fifo_->read_reset_n = 0;
    fifo_->write_valid = 0;
    fifo_->read_ready = 0;
    fifo_->write_data = 0;
    fifo_->eval();
    check_reset_outputs();

    // power-up reset of both sides, released on their own edges
    advance_edges(write_clock_, 3);
    release_at_next_edge(true);
    advance_edges(read_clock_, 3);
    release_at_next_edge(false);

    for (int event = 0; event < reset_events && errors_ == 0; ++event) {
      traffic_mode_ = static_cast<int>(random_() % 4);
      run_for(uniform(200.0, 1500.0) * config_.write_period);

      int side = static_cast<int>(random_() % 4);
      bool first_cycle = (random_() % 2) == 0;
      reset_pulse(side, first_cycle);
    }

    // drain with a willing consumer and check nothing accepted was lost
    traffic_mode_ = 4;
    run_for(200.0 * (config_.write_period + config_.read_period));
    if (read_index_ != expected_.size())
      fail("epoch %u lost %zu of %zu words", epoch_, expected_.size() - read_index_,
           expected_.size());

    std::printf("%-22s writes %7llu reads %7llu resets %3d first-cycle %3d "
                "release-to-write %llu..%llu write edges%s\n",
                config_.name, static_cast<unsigned long long>(writes_),
                static_cast<unsigned long long>(reads_), resets_, first_cycle_checks_,
                static_cast<unsigned long long>(min_release_latency_),
                static_cast<unsigned long long>(max_release_latency_),
                errors_ ? "  FAILED" : "");
    if (writes_ < 1000 || reads_ < 1000 || first_cycle_checks_ == 0)
      fail("too little traffic to judge");
    return errors_;
  }

 private:
  template <typename... Args>
  void fail(const char *format, Args... args) {
    if (errors_ < 10) {
      std::printf("%s at %.3f ns: ", config_.name, now_);
      std::printf(format, args...);
      std::printf("\n");
    }
    ++errors_;
  }

  double uniform(double low, double high) {
    return std::uniform_real_distribution<double>(low, high)(random_);
  }

  bool chance(double probability) { return uniform(0.0, 1.0) < probability; }

  bool in_reset() const { return !fifo_->write_reset_n || !fifo_->read_reset_n; }

  void check_reset_outputs() {
    if (in_reset() && fifo_->write_ready) fail("write_ready high during a reset");
    if (in_reset() && fifo_->read_valid) fail("read_valid high during a reset");
  }

  // Producer and consumer decisions after each edge
  bool want_write() {
    if (hold_write_) return true;
    switch (traffic_mode_) {
      case 0: return chance(0.9);
      case 1: return chance(0.3);
      case 2: return true;
      case 4: return false;  // drain
      default: return chance(0.6);
    }
  }

  bool want_read() {
    if (hold_read_) return true;
    switch (traffic_mode_) {
      case 0: return chance(0.3);
      case 1: return chance(0.9);
      case 2: return chance(0.05);  // fill the FIFO before the reset hits
      case 4: return true;
      default: return chance(0.6);
    }
  }

  uint32_t current_word() const { return (epoch_ << 24) | (sequence_ & 0xffffff); }

  void write_edge() {
    bool fire = fifo_->write_valid && fifo_->write_ready;
    if (fire) {
      if (in_reset()) fail("write accepted during a reset");
      if (read_edges_since_release_ < 3)
        fail("write accepted %llu read edges after release, read side still in reset",
             static_cast<unsigned long long>(read_edges_since_release_));
      if (waiting_first_write_) {
        uint64_t latency = write_clock_.rising_edges - release_write_edge_;
        min_release_latency_ = std::min(min_release_latency_, latency);
        max_release_latency_ = std::max(max_release_latency_, latency);
        waiting_first_write_ = false;
        hold_write_ = false;
        ++first_cycle_checks_;
      }
      expected_.push_back(current_word());
      ++sequence_;
      ++writes_;
    }
    fifo_->write_clock = 1;
    fifo_->eval();
    ++write_clock_.rising_edges;
    if (fifo_->write_reset_n && fifo_->read_reset_n)
      ++write_edges_since_release_;
    if (!in_reset() && !fifo_->write_valid) fifo_->write_valid = want_write();
    else if (fire) fifo_->write_valid = want_write();
    fifo_->write_data = current_word();
    fifo_->eval();
    check_reset_outputs();
  }

  void read_edge() {
    bool fire = fifo_->read_valid && fifo_->read_ready;
    if (fire) {
      uint32_t word = fifo_->read_data;
      if (in_reset()) fail("read transfer during a reset");
      if (read_index_ >= expected_.size()) {
        fail("read %08x with nothing written in epoch %u", word, epoch_);
      } else if (word != expected_[read_index_]) {
        fail("read %08x, expected %08x", word, expected_[read_index_]);
      }
      ++read_index_;
      ++reads_;
      if (waiting_first_read_) {
        waiting_first_read_ = false;
        hold_read_ = false;
      }
    }
    fifo_->read_clock = 1;
    fifo_->eval();
    ++read_clock_.rising_edges;
    if (fifo_->write_reset_n && fifo_->read_reset_n)
      ++read_edges_since_release_;
    fifo_->read_ready = want_read();
    fifo_->eval();
    check_reset_outputs();
  }

  // Advance to the next clock edge of either domain
  void step() {
    Clock &clock = (write_clock_.next_edge <= read_clock_.next_edge) ? write_clock_ : read_clock_;
    bool is_write = (&clock == &write_clock_);
    now_ = clock.next_edge;
    clock.next_edge = now_ + clock.half_period(now_);
    clock.level = !clock.level;
    if (clock.level) {
      if (is_write) write_edge(); else read_edge();
    } else {
      if (is_write) fifo_->write_clock = 0; else fifo_->read_clock = 0;
      fifo_->eval();
    }
  }

  void run_for(double duration) {
    double end = now_ + duration;
    while (now_ < end && errors_ == 0) step();
  }

  void advance_edges(Clock &clock, uint64_t edges) {
    uint64_t target = clock.rising_edges + edges;
    while (clock.rising_edges < target && errors_ == 0) step();
  }

  // Deassert a reset just after a rising edge of its own clock
  void release_at_next_edge(bool write_side) {
    Clock &clock = write_side ? write_clock_ : read_clock_;
    advance_edges(clock, 1);
    if (write_side) fifo_->write_reset_n = 1; else fifo_->read_reset_n = 1;
    fifo_->eval();
    if (fifo_->write_reset_n && fifo_->read_reset_n) {
      read_edges_since_release_ = 0;
      write_edges_since_release_ = 0;
      release_write_edge_ = write_clock_.rising_edges;
    }
  }

  void assert_reset(bool write_side) {
    if (write_side) fifo_->write_reset_n = 0; else fifo_->read_reset_n = 0;
    fifo_->eval();
    check_reset_outputs();
    // whatever was accepted before is flushed
    ++epoch_;
    expected_.clear();
    read_index_ = 0;
    sequence_ = 0;
    fifo_->write_data = current_word();
    fifo_->eval();
  }

  // One reset of the write side (0), the read side (1), both at once (2) or both
  // overlapping in either order (3), asserted between edges in mid-traffic and
  // released on each side's own clock
  void reset_pulse(int side, bool first_cycle) {
    ++resets_;
    now_ += uniform(0.05, 0.95) * std::min(write_clock_.period_ns, read_clock_.period_ns);
    if (now_ >= write_clock_.next_edge || now_ >= read_clock_.next_edge)
      now_ = std::min(write_clock_.next_edge, read_clock_.next_edge) - 0.01;

    if (side == 3) {
      bool write_first = chance(0.5);
      Clock &first_clock = write_first ? write_clock_ : read_clock_;
      Clock &second_clock = write_first ? read_clock_ : write_clock_;
      assert_reset(write_first);
      advance_edges(second_clock, 1 + random_() % 6);
      assert_reset(!write_first);
      advance_edges(first_clock, 1 + random_() % 6);
      release_at_next_edge(write_first);
      advance_edges(second_clock, random_() % 6);
      release_at_next_edge(!write_first);
    } else {
      bool write_side = side != 1;
      bool read_side = side != 0;
      if (write_side) assert_reset(true);
      if (read_side) assert_reset(false);

      int hold_edges = chance(0.3) ? 1 : 1 + static_cast<int>(random_() % 20);
      if (write_side) {
        advance_edges(write_clock_, hold_edges);
        release_at_next_edge(true);
      }
      if (read_side) {
        advance_edges(read_clock_, hold_edges);
        release_at_next_edge(false);
      }
    }

    // access in the first cycle after the reset ends
    if (first_cycle) {
      hold_write_ = true;
      hold_read_ = true;
      waiting_first_write_ = true;
      waiting_first_read_ = true;
      fifo_->write_valid = 1;
      fifo_->read_ready = 1;
      fifo_->eval();
      run_for(40.0 * (write_clock_.period_ns + read_clock_.period_ns));
      if (waiting_first_write_) fail("no write accepted after the reset ended");
      if (waiting_first_read_) fail("first word never delivered after the reset ended");
      hold_write_ = false;
      hold_read_ = false;
      waiting_first_write_ = false;
      waiting_first_read_ = false;
    }
  }

  Config config_;
  std::mt19937 random_;
  std::unique_ptr<Vvio_async_fifo> fifo_;
  Clock write_clock_{};
  Clock read_clock_{};
  double now_ = 0.0;

  int traffic_mode_ = 0;
  bool hold_write_ = false;
  bool hold_read_ = false;
  bool waiting_first_write_ = false;
  bool waiting_first_read_ = false;

  uint32_t epoch_ = 0;
  uint32_t sequence_ = 0;
  std::deque<uint32_t> expected_;
  size_t read_index_ = 0;

  uint64_t read_edges_since_release_ = 0;
  uint64_t write_edges_since_release_ = 0;
  uint64_t release_write_edge_ = 0;
  uint64_t min_release_latency_ = UINT64_MAX;
  uint64_t max_release_latency_ = 0;

  uint64_t writes_ = 0;
  uint64_t reads_ = 0;
  int resets_ = 0;
  int first_cycle_checks_ = 0;
  int errors_ = 0;
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);

  const std::vector<Config> configs = {
      {"core50-usb60", 20.0, 16.667, 0.02, 1},
      {"usb60-core50", 16.667, 20.0, 0.02, 2},
      {"pix27-core50", 37.037, 20.0, 0.03, 3},
      {"core50-sdram100", 20.0, 10.0, 0.01, 4},
      {"sdram100-core50", 10.0, 20.0, 0.01, 5},
      {"slow-write", 97.0, 10.0, 0.05, 6},
      {"slow-read", 10.0, 97.0, 0.05, 7},
  };

  int passed = 0;
  int failed = 0;
  for (const Config &config : configs) {
    Bench bench(config);
    if (bench.run(60) == 0) ++passed; else ++failed;
  }
  std::printf("async fifo: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
