// Record link testbench: an engine's record buffer, its beats and the receiver beside the queue,
// driven at the specification's record bound with the queue's worst waits
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vrecord_link.h"
#include "verilated.h"

namespace {

constexpr int engine = 3;
constexpr int slots = 96;

void set_field(uint32_t *words, int lsb, int bits, uint64_t value) {
  for (int i = 0; i < bits; ++i) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      words[bit / 32] |= mask;
    else
      words[bit / 32] &= ~mask;
  }
}

uint64_t get_field(const uint32_t *words, int lsb, int bits) {
  uint64_t value = 0;
  for (int i = 0; i < bits; ++i)
    value |= uint64_t((words[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) << i;
  return value;
}

// The earliest finish times the bound allows: no window of W cycles holds more than
// min(ceil(W/4), (W + 24)/9) records.
std::vector<uint64_t> bound_times(uint64_t span) {
  std::vector<uint64_t> times;
  for (uint64_t cycle = 0; cycle < span; ++cycle) {
    bool allowed = true;
    for (size_t first = 0; first <= times.size() && allowed; ++first) {
      uint64_t window = cycle - (first < times.size() ? times[first] : cycle) + 1;
      uint64_t records = times.size() - first + 1;
      allowed = 4 * records <= window + 3 && 9 * records <= window + 24;
    }
    if (allowed)
      times.push_back(cycle);
  }
  return times;
}

struct Payload {
  uint32_t words[3] = {0, 0, 0};
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {}

  // One run: records pushed at the bound's times, each taken by the queue `wait` cycles after it
  // reaches the holding register, and record `late` after `late_wait` cycles.
  void run(const std::vector<uint64_t> &times, int wait, int late, int late_wait);
  int failures() const { return failures_; }
  uint64_t blocked() const { return blocked_; }
  uint64_t records() const { return records_; }

 private:
  std::mt19937 random_;
  int failures_ = 0;
  uint64_t blocked_ = 0;
  uint64_t records_ = 0;

  void fail(const std::string &text) {
    if (failures_ < 10)
      std::printf("FAIL %s\n", text.c_str());
    ++failures_;
  }
};

void Bench::run(const std::vector<uint64_t> &times, int wait, int late, int late_wait) {
  auto top = std::make_unique<Vrecord_link>();
  top->clock = 0;
  top->reset_n = 0;
  top->push = 0;
  top->record_ready = 0;
  for (int i = 0; i < 3; ++i) {
    top->clock = 0;
    top->eval();
    top->clock = 1;
    top->eval();
  }
  top->reset_n = 1;

  std::deque<Payload> sent;
  size_t next = 0;
  int waiting = 0;
  int taken = 0;
  uint64_t holding_since = 0;
  bool holding = false;
  uint64_t cycle = 0;
  const uint64_t limit = times.back() + 400;
  for (; cycle < limit && (next < times.size() || waiting || !sent.empty()); ++cycle) {
    // the manager offers a record at each finish and keeps offering it while the buffer is full
    if (next < times.size() && times[next] == cycle) {
      ++waiting;
      ++next;
    }
    Payload payload;
    if (waiting) {
      for (uint32_t &word : payload.words)
        word = random_();
      payload.words[2] &= 0x1ff;
      set_field(payload.words, 0, 7, random_() % slots);
    }
    top->push = waiting != 0;
    for (int i = 0; i < 3; ++i)
      top->push_data[i] = payload.words[i];

    top->clock = 0;
    top->record_ready = 0;
    top->eval();
    if (top->record_valid && !holding) {
      holding = true;
      holding_since = cycle;
    }
    int due = taken == late ? late_wait : wait;
    if (holding && cycle >= holding_since + uint64_t(due)) {
      top->record_ready = 1;
      top->eval();
      if (sent.empty()) {
        fail("a record arrived that was never sent");
      } else {
        const Payload &expected = sent.front();
        uint32_t words[3] = {top->record[0], top->record[1], top->record[2]};
        bool same = get_field(words, 0, 3) == 2 && get_field(words, 3, 1) == engine / 2 &&
                    get_field(words, 4, 8) == (engine % 2) * slots + get_field(expected.words, 0, 7) &&
                    get_field(words, 12, 58) == get_field(expected.words, 7, 58) &&
                    get_field(words, 70, 2) == 0 && top->record_camera == engine / 2 &&
                    top->record_rank == get_field(expected.words, 65, 8);
        if (!same)
          fail("record " + std::to_string(taken) + " differs from the one sent");
        sent.pop_front();
      }
      ++taken;
      ++records_;
      holding = false;
    }
    if (waiting) {
      if (top->full) {
        ++blocked_;
        fail("the manager waits for room in the record buffer (cycle " + std::to_string(cycle) + ", late record " +
             std::to_string(late) + ")");
      } else {
        sent.push_back(payload);
        --waiting;
      }
    }
    top->clock = 1;
    top->eval();
    // a record still valid after the take is the next one
    if (!top->record_valid)
      holding = false;
  }
  if (next < times.size() || waiting || !sent.empty())
    fail("records left in the link after " + std::to_string(cycle) + " cycles");
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  const std::vector<uint64_t> times = bound_times(400);
  Bench bench(1);
  // the queue's usual wait behind the three other engines, every record late, and one record
  // late at each place in the opening burst
  bench.run(times, 3, -1, 0);
  bench.run(times, 8, -1, 0);
  for (int late = 0; late < 12; ++late)
    bench.run(times, 3, late, 17);
  std::printf("%zu records a run at the bound, %llu records taken in 14 runs, manager waited %llu cycles\n",
              times.size(), (unsigned long long)bench.records(), (unsigned long long)bench.blocked());
  std::printf("%s record link at the record bound\n", bench.failures() ? "FAIL" : "PASS");
  std::printf("%s\n", bench.failures() ? "TEST FAILED" : "TEST PASSED");
  return bench.failures() ? 1 : 0;
}
