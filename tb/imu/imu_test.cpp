// IMU front end testbench: the assumed MPU-6500-class part behind the top level's pin registers
#include "Vimu_front_end.h"
#include "Vimu_front_end___024root.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace {

int failures = 0;
std::string test_name;

void fail(const std::string &text) {
  if (failures < 40)
    std::printf("FAIL %s: %s\n", test_name.c_str(), text.c_str());
  ++failures;
}

void expect(bool condition, const std::string &text) {
  if (!condition)
    fail(text);
}

std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

// Core cycles of 20 ns
constexpr int cycles_per_us = 50;

// Assumed part figures, in core cycles (the part's SPI timing table at 1 MHz)
constexpr uint64_t slow_period = 50;      // 1 MHz for writes
constexpr uint64_t slow_phase = 20;       // tLOW, tHIGH 400 ns
constexpr uint64_t fast_period = 3;       // 20 MHz for sensor reads, 50 ns rounded up
constexpr uint64_t select_hold = 25;      // tHD.CS 500 ns
constexpr uint64_t output_valid = 5;      // tVD.SDO 100 ns

// Register offsets of window 0x8
constexpr int register_status = 0x000;
constexpr int register_control = 0x001;
constexpr int register_config_count = 0x002;
constexpr int register_burst_address = 0x003;
constexpr int register_config_half = 0x004;
constexpr int register_data_half = 0x005;
constexpr int register_samples = 0x006;
constexpr int register_interrupts = 0x007;
constexpr int register_overruns = 0x008;
constexpr int register_records_skipped = 0x009;
constexpr int register_latest_timestamp = 0x00A;
constexpr int register_latest_xy = 0x00B;
constexpr int register_latest_z = 0x00C;
constexpr int register_table = 0x010;

// Configuration the specification gives for the assumed part, in order
const std::vector<std::pair<uint8_t, uint8_t>> default_table = {
    {0x6B, 0x01}, {0x6A, 0x10}, {0x19, 0x00}, {0x1A, 0x01}, {0x1B, 0x18}, {0x37, 0x00}, {0x38, 0x01}};

// One transfer as the part saw it between CS# falling and rising
struct Transfer {
  uint64_t select = 0;
  uint64_t release = 0;
  int bits = 0;
  std::vector<uint8_t> received;    // whole bytes from MOSI
  std::vector<uint8_t> sent;        // whole bytes driven on MISO
  uint64_t min_period = UINT64_MAX; // between falling edges
  uint64_t min_low = UINT64_MAX;
  uint64_t min_high = UINT64_MAX;
  uint64_t setup = 0;               // CS# fall to the first SCLK fall
  uint64_t hold = 0;                // last SCLK rise to CS# rise
  bool read() const { return !received.empty() && (received[0] & 0x80); }
  uint8_t address() const { return received.empty() ? 0 : received[0] & 0x7F; }
};

// SPI slave in mode 3 with the register file of the part. It sees the pins after the top
// level's output registers, and its MISO reaches the unit through the input register.
class ImuPart {
 public:
  std::array<uint8_t, 128> registers{};
  std::vector<Transfer> transfers;
  std::vector<std::string> errors;
  std::mt19937 random{7};

  // New gyro data at a data-ready edge. The part does not change its output registers
  // inside a burst read, so the update waits for CS# to rise (assumed behaviour).
  void new_sample(std::array<int16_t, 3> rates) {
    pending_sample_ = rates;
    has_pending_ = true;
    if (!reading())
      apply_sample();
  }

  bool reading() const { return selected_ && current_.read(); }

  // pin levels after core edge `cycle`
  void pins(uint64_t cycle, bool sclk, bool mosi, bool select_n) {
    if (!select_n && last_select_n_) {
      if (!sclk)
        errors.push_back("CS# fell with SCLK low at cycle " + std::to_string(cycle));
      selected_ = true;
      current_ = Transfer{};
      current_.select = cycle;
      bit_ = 0;
      shift_in_ = 0;
      last_fall_ = last_rise_ = 0;
      drive_garbage(cycle);
    } else if (select_n && !last_select_n_) {
      if (!sclk)
        errors.push_back("CS# rose with SCLK low at cycle " + std::to_string(cycle));
      current_.release = cycle;
      current_.hold = last_rise_ ? cycle - last_rise_ : 0;
      finish();
      selected_ = false;
      drive_garbage(cycle);
    }

    if (selected_ && !select_n) {
      if (mosi != last_mosi_ && sclk && !last_sclk_)
        errors.push_back("MOSI changed with the rising SCLK edge at cycle " + std::to_string(cycle));
      if (!sclk && last_sclk_) {
        if (last_fall_)
          current_.min_period = std::min(current_.min_period, cycle - last_fall_);
        else
          current_.setup = cycle - current_.select;
        if (last_rise_)
          current_.min_high = std::min(current_.min_high, cycle - last_rise_);
        last_fall_ = cycle;
        shift_out(cycle);
      } else if (sclk && !last_sclk_) {
        if (last_fall_)
          current_.min_low = std::min(current_.min_low, cycle - last_fall_);
        last_rise_ = cycle;
        shift_in_ = uint8_t((shift_in_ << 1) | mosi);
        current_.bits++;
        if (++bit_ == 8) {
          bit_ = 0;
          current_.received.push_back(shift_in_);
          if (current_.received.size() == 1 && current_.read())
            read_pointer_ = current_.address();
        }
      }
    }
    last_sclk_ = sclk;
    last_mosi_ = mosi;
    last_select_n_ = select_n;
  }

  // MISO level presented for core edge `cycle`
  bool miso(uint64_t cycle) {
    if (cycle >= valid_from_)
      return miso_value_;
    if (cycle > hold_until_)
      return random() & 1;
    return miso_old_;
  }

 private:
  void drive_garbage(uint64_t cycle) {
    miso_old_ = random() & 1;
    hold_until_ = cycle;
    valid_from_ = UINT64_MAX;
  }

  // A falling edge shifts out the next bit, valid tVD later. The first byte is the command,
  // during which SDO carries nothing.
  void shift_out(uint64_t cycle) {
    miso_old_ = miso(cycle);
    hold_until_ = cycle;
    if (!current_.read() || current_.received.empty()) {
      valid_from_ = UINT64_MAX;
      return;
    }
    if (bit_ == 0) {
      out_byte_ = registers[read_pointer_ & 0x7F];
      read_pointer_++;
      current_.sent.push_back(out_byte_);
    }
    miso_value_ = (out_byte_ >> (7 - bit_)) & 1;
    valid_from_ = cycle + output_valid;
  }

  void finish() {
    if (!current_.read()) {
      for (size_t k = 1; k < current_.received.size(); k++)
        registers[(current_.address() + k - 1) & 0x7F] = current_.received[k];
    }
    // a byte shifted out but cut short by CS# does not count
    if (current_.sent.size() * 8 > size_t(std::max(0, current_.bits - 8)))
      current_.sent.pop_back();
    transfers.push_back(current_);
    if (has_pending_)
      apply_sample();
  }

  void apply_sample() {
    for (int axis = 0; axis < 3; axis++) {
      registers[0x43 + 2 * axis] = uint8_t(uint16_t(pending_sample_[axis]) >> 8);
      registers[0x44 + 2 * axis] = uint8_t(pending_sample_[axis]);
    }
    has_pending_ = false;
  }

  Transfer current_;
  bool selected_ = false;
  bool last_sclk_ = true;
  bool last_mosi_ = false;
  bool last_select_n_ = true;
  int bit_ = 0;
  uint8_t shift_in_ = 0;
  uint8_t out_byte_ = 0;
  uint8_t read_pointer_ = 0;
  uint64_t last_fall_ = 0;
  uint64_t last_rise_ = 0;
  bool miso_value_ = false;
  bool miso_old_ = false;
  uint64_t hold_until_ = 0;
  uint64_t valid_from_ = UINT64_MAX;
  std::array<int16_t, 3> pending_sample_{};
  bool has_pending_ = false;
};

struct Sample {
  uint32_t stamp = 0;
  std::array<int16_t, 3> rate{};
  bool operator==(const Sample &other) const { return stamp == other.stamp && rate == other.rate; }
};

std::string describe(const Sample &sample) {
  return "{stamp " + std::to_string(sample.stamp) + ", " + std::to_string(sample.rate[0]) + ", " +
         std::to_string(sample.rate[1]) + ", " + std::to_string(sample.rate[2]) + "}";
}

Sample from_words(const uint32_t *words) {
  Sample sample;
  sample.stamp = words[0];
  sample.rate[0] = int16_t(words[1] & 0xFFFF);
  sample.rate[1] = int16_t(words[1] >> 16);
  sample.rate[2] = int16_t(words[2] & 0xFFFF);
  return sample;
}

struct Access {
  uint32_t data = 0;
  bool error = false;
  uint64_t issued = 0;
  uint64_t answered = 0;
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    top_ = new Vimu_front_end;
    part.random.seed(seed * 3 + 1);
    top_->clock = 0;
    top_->reset_n = 1;
    top_->reset_request = 0;
    top_->bus_select = 0;
    top_->interrupt_pin = 0;
    top_->spi_data_in = 0;
    top_->imu_record_ready = 0;
    top_->ring_read_enable = 0;

    // Verilator applies an asynchronous reset only on its falling edge, so the flops run
    // from their random start until every reset synchronizer is high, and the reset then
    // falls. The part is connected once the pins hold their reset levels.
    run(8);
    top_->reset_n = 0;
    run(4);
    expect(pin_sclk_ && !pin_mosi_ && pin_select_n_, "SPI pins not idle in the core reset");
    attached_ = true;
    top_->reset_n = 1;
  }
  ~Bench() {
    top_->final();
    delete top_;
  }

  ImuPart part;
  std::vector<uint64_t> interrupt_cycles;  // first cycle with INT high, sampled at its end
  std::vector<uint64_t> edge_cycles;       // cycles in which the unit sees an INT rise
  std::vector<uint64_t> write_cycles;      // cycles in which a sample is written to the ring
  std::vector<Sample> records;
  uint64_t cycle = 0;

  // queue: takes a waiting record with this probability, 0 stalls
  double queue_take = 1.0;
  // interrupt pulse length, the part's 50 us unless a test needs them closer
  uint64_t pulse = 2500;

  // Checks made every cycle
  bool watch_reset = false;

  void schedule_interrupt(uint64_t at, std::array<int16_t, 3> rates) {
    pending_.push_back({at, rates, pulse});
    std::sort(pending_.begin(), pending_.end(), [](const auto &a, const auto &b) { return a.at < b.at; });
  }

  std::array<int16_t, 3> random_rates() {
    return {int16_t(random_()), int16_t(random_()), int16_t(random_())};
  }

  void request_reset(uint64_t length) { reset_left_ = length; }
  bool in_reset_request() const { return reset_left_ > 0; }

  bool spi_master_in_reset() const {
    return !top_->rootp->imu_front_end__DOT__spi_reset_n || !top_->rootp->imu_front_end__DOT__spi_alive;
  }

  void step() {
    // inputs of this cycle
    top_->timebase = uint32_t(cycle);
    if (!pending_.empty() && pending_.front().at == cycle) {
      interrupt_level_until_ = cycle + pending_.front().pulse;
      interrupt_cycles.push_back(cycle);
      part.new_sample(pending_.front().rates);
      pending_.pop_front();
    }
    top_->interrupt_pin = cycle < interrupt_level_until_;
    top_->spi_data_in = miso_register_;
    top_->reset_request = reset_left_ > 0;
    if (reset_left_ > 0)
      reset_left_--;
    top_->eval();

    bool taking = top_->imu_record_valid && queue_take > 0 &&
                  std::uniform_real_distribution<double>(0, 1)(random_) < queue_take;
    top_->imu_record_ready = taking;
    top_->eval();

    // every-cycle rules
    if (top_->reset_request || !top_->rootp->imu_front_end__DOT__unit_reset_n) {
      expect(top_->ring_count == 0, "ring_count " + std::to_string(top_->ring_count) + " during the reset");
      expect(top_->ring_write_index == 0, "ring_write_index nonzero during the reset");
      expect(!top_->imu_record_valid, "record offered during the reset");
    }
    if (top_->bus_ready && access_address_ != register_status && spi_master_in_reset())
      fail("access to " + hex(access_address_) + " answered while the SPI master is in reset");
    if (top_->ring_count > 256)
      fail("ring_count above 256");
    if (top_->rootp->imu_front_end__DOT__interrupt_rise)
      edge_cycles.push_back(cycle);
    if (top_->rootp->imu_front_end__DOT__sample_write)
      write_cycles.push_back(cycle);

    // values taken at the edge
    bool sclk = top_->spi_clock_pin, mosi = top_->spi_data_out, select_n = top_->spi_chip_select_n;
    bool miso_pin = part.miso(cycle);
    if (top_->imu_record_valid && top_->imu_record_ready)
      take_record();
    if (top_->bus_select && top_->bus_ready) {
      access_.data = top_->bus_read_data;
      access_.error = top_->bus_error;
      access_.answered = cycle;
      access_done_ = true;
    }
    bool reading = top_->ring_read_enable;

    top_->clock = 1;
    top_->eval();
    top_->clock = 0;
    top_->eval();
    cycle++;

    if (access_done_)
      top_->bus_select = 0;
    if (reading) {
      top_->ring_read_enable = 0;
      read_result_ = from_words(top_->ring_read_data.data());
    }
    miso_register_ = miso_pin;
    pin_sclk_ = sclk;
    pin_mosi_ = mosi;
    pin_select_n_ = select_n;
    if (attached_)
      part.pins(cycle, pin_sclk_, pin_mosi_, pin_select_n_);
  }

  void run(uint64_t count) {
    for (uint64_t k = 0; k < count; k++)
      step();
  }

  bool run_until(const std::function<bool()> &done, uint64_t limit) {
    for (uint64_t k = 0; k < limit; k++) {
      if (done())
        return true;
      step();
    }
    return done();
  }

  // Register access, issued in the current cycle
  void begin_access(int address, bool write, uint32_t data) {
    top_->bus_select = 1;
    top_->bus_write = write;
    top_->bus_address = address;
    top_->bus_write_data = data;
    access_address_ = address;
    access_done_ = false;
    access_ = Access{};
    access_.issued = cycle;
  }
  Access finish_access() {
    if (!run_until([&] { return access_done_; }, 1023))
      fail("access to " + hex(access_address_) + " not answered in 1,023 cycles");
    top_->bus_select = 0;
    return access_;
  }
  Access access(int address, bool write, uint32_t data) {
    begin_access(address, write, data);
    return finish_access();
  }
  uint32_t read(int address) {
    Access result = access(address, false, 0);
    expect(!result.error, "bus_error on a read of " + hex(address));
    return result.data;
  }
  void write(int address, uint32_t data) {
    Access result = access(address, true, data);
    expect(!result.error, "bus_error on a write of " + hex(address));
  }

  // Ring read port, one-cycle latency
  Sample ring_read(uint8_t address) {
    top_->ring_read_enable = 1;
    top_->ring_read_address = address;
    step();
    return read_result_;
  }
  Sample last_ring_data() const { return from_words(top_->ring_read_data.data()); }

  unsigned ring_count() const { return top_->ring_count; }
  unsigned ring_write_index() const { return top_->ring_write_index; }
  bool record_waiting() const { return top_->imu_record_valid; }
  bool pin_select_n() const { return pin_select_n_; }
  bool pin_sclk() const { return pin_sclk_; }

 private:
  void take_record() {
    const uint32_t *words = top_->imu_record.data();
    uint64_t low = words[0] | (uint64_t(words[1]) << 32);
    if ((low & 0xF) != 5)
      fail("record type bits 3:0 are " + hex(low & 0xF) + ", not 5");
    if (words[2] >> 8)
      fail("record bits above 71 set");
    Sample sample;
    sample.stamp = uint32_t((low >> 4) & 0xFFFFF);
    sample.rate[0] = int16_t((low >> 24) & 0xFFFF);
    sample.rate[1] = int16_t((low >> 40) & 0xFFFF);
    sample.rate[2] = int16_t(((low >> 56) & 0xFF) | ((words[2] & 0xFF) << 8));
    records.push_back(sample);
  }

  Vimu_front_end *top_;
  bool attached_ = false;
  std::mt19937 random_;
  struct Interrupt {
    uint64_t at;
    std::array<int16_t, 3> rates;
    uint64_t pulse;
  };
  std::deque<Interrupt> pending_;
  uint64_t interrupt_level_until_ = 0;
  uint64_t reset_left_ = 0;
  bool miso_register_ = false;
  bool pin_sclk_ = true;
  bool pin_mosi_ = false;
  bool pin_select_n_ = true;
  int access_address_ = -1;
  bool access_done_ = false;
  Access access_;
  Sample read_result_;
};

// Checks of the part's view

// Writes of the configuration table in order, at the 1 MHz limit
void check_configuration(const Bench &bench, size_t first, const std::vector<std::pair<uint8_t, uint8_t>> &table,
                         const std::string &what) {
  const auto &transfers = bench.part.transfers;
  if (transfers.size() < first + table.size()) {
    fail(what + ": " + std::to_string(transfers.size() - first) + " transfers, expected " +
         std::to_string(table.size()) + " configuration writes");
    return;
  }
  for (size_t k = 0; k < table.size(); k++) {
    const Transfer &transfer = transfers[first + k];
    std::string name = what + " write " + std::to_string(k);
    if (transfer.received.size() != 2 || transfer.bits != 16 || transfer.read()) {
      fail(name + " is not a two-byte write (" + std::to_string(transfer.bits) + " bits)");
      continue;
    }
    expect(transfer.received[0] == table[k].first && transfer.received[1] == table[k].second,
           name + " wrote " + hex(transfer.received[1]) + " to " + hex(transfer.received[0]) + ", expected " +
               hex(table[k].second) + " to " + hex(table[k].first));
    expect(transfer.min_period >= slow_period && transfer.min_low >= slow_phase && transfer.min_high >= slow_phase,
           name + " SCLK faster than 1 MHz (period " + std::to_string(transfer.min_period) + " cycles)");
    expect(transfer.setup >= 1 && transfer.hold >= select_hold, name + " CS# setup or hold too short");
  }
}

// Burst reads of the six gyro bytes at the 20 MHz limit
void check_burst(const Transfer &transfer, const std::string &name) {
  expect(transfer.read() && transfer.address() == 0x43 && transfer.bits == 56 && transfer.sent.size() == 6,
         name + " is not a 7-byte read from 0x43 (" + std::to_string(transfer.bits) + " bits, first byte " +
             (transfer.received.empty() ? std::string("none") : hex(transfer.received[0])) + ")");
  expect(transfer.min_period >= fast_period, name + " SCLK faster than 20 MHz (period " +
                                                 std::to_string(transfer.min_period) + " cycles)");
  expect(transfer.setup >= 1 && transfer.hold >= select_hold, name + " CS# setup or hold too short");
}

Sample sample_of(const Transfer &transfer) {
  Sample sample;
  for (int axis = 0; axis < 3 && transfer.sent.size() >= 6; axis++)
    sample.rate[axis] = int16_t((transfer.sent[2 * axis] << 8) | transfer.sent[2 * axis + 1]);
  return sample;
}

// The stamp must follow the interrupt edge by the specification's two cycles (three when the
// first synchronizer flop goes metastable), never by the length of a transfer.
void check_stamp(uint32_t stamp, uint64_t interrupt, const std::string &name) {
  int64_t latency = int64_t(stamp) - int64_t(uint32_t(interrupt));
  expect(latency >= 2 && latency <= 3, name + " stamp " + std::to_string(stamp) + " is " +
                                           std::to_string(latency) + " cycles after its interrupt edge at " +
                                           std::to_string(interrupt) + ", expected 2 to 3");
}

// Samples in the ring, oldest first
std::vector<Sample> ring_contents(Bench &bench) {
  std::vector<Sample> contents;
  unsigned count = bench.ring_count();
  unsigned index = bench.ring_write_index();
  for (unsigned k = 0; k < count; k++)
    contents.push_back(bench.ring_read(uint8_t(index - count + k)));
  return contents;
}

// Compares bursts since `first_burst` with the ring, the records and the LATEST registers.
// Each burst belongs to the interrupt given for it.
void check_samples(Bench &bench, const std::vector<const Transfer *> &bursts, const std::vector<uint64_t> &edges,
                   size_t first_record, const std::string &what) {
  std::vector<Sample> expected;
  for (size_t k = 0; k < bursts.size(); k++) {
    check_burst(*bursts[k], what + " burst " + std::to_string(k));
    Sample sample = sample_of(*bursts[k]);
    sample.stamp = uint32_t(edges[k] + 2);
    expected.push_back(sample);
  }

  std::vector<Sample> ring = ring_contents(bench);
  size_t kept = std::min<size_t>(expected.size(), 256);
  expect(ring.size() == kept, what + ": ring holds " + std::to_string(ring.size()) + " samples, expected " +
                                  std::to_string(kept));
  for (size_t k = 0; k < ring.size() && k < kept; k++) {
    const Sample &want = expected[expected.size() - kept + k];
    const Sample &got = ring[k];
    check_stamp(got.stamp, edges[expected.size() - kept + k], what + " ring entry " + std::to_string(k));
    expect(got.rate == want.rate, what + " ring entry " + std::to_string(k) + " " + describe(got) +
                                      ", the part sent " + describe(want));
    if (k > 0)
      expect(int32_t(got.stamp - ring[k - 1].stamp) > 0, what + " ring stamps do not increase");
  }

  for (size_t k = first_record; k < bench.records.size(); k++) {
    size_t index = k - first_record;
    if (index >= expected.size()) {
      fail(what + ": more records than samples");
      break;
    }
    const Sample &got = bench.records[k];
    Sample want = expected[index];
    want.stamp &= 0xFFFFF;
    expect(got.rate == want.rate && (got.stamp == want.stamp || got.stamp == ((want.stamp + 1) & 0xFFFFF)),
           what + " record " + std::to_string(index) + " " + describe(got) + ", expected " + describe(want));
  }

  if (!expected.empty()) {
    uint32_t stamp = bench.read(register_latest_timestamp);
    uint32_t xy = bench.read(register_latest_xy);
    uint32_t z = bench.read(register_latest_z);
    const Sample &last = expected.back();
    check_stamp(stamp, edges.back(), what + " LATEST_TIMESTAMP");
    expect(int16_t(xy & 0xFFFF) == last.rate[0] && int16_t(xy >> 16) == last.rate[1] &&
               int16_t(z & 0xFFFF) == last.rate[2] && (z >> 16) == 0,
           what + " LATEST registers differ from the last sample");
  }
}

std::vector<const Transfer *> bursts_from(const Bench &bench, size_t first) {
  std::vector<const Transfer *> bursts;
  for (size_t k = first; k < bench.part.transfers.size(); k++)
    if (bench.part.transfers[k].read())
      bursts.push_back(&bench.part.transfers[k]);
  return bursts;
}

bool wait_configured(Bench &bench, size_t writes) {
  return bench.run_until([&] { return bench.part.transfers.size() >= writes; }, 20000) &&
         bench.run_until([&] { return (bench.read(register_status) & 2) != 0; }, 2000);
}

void part_errors(const Bench &bench) {
  for (const std::string &error : bench.part.errors)
    fail("part: " + error);
}

// Tests

// Configuration after reset, then bursts at 1 kHz and faster, every sample checked
void test_configuration_and_bursts(uint32_t seed) {
  Bench bench(seed);
  if (!wait_configured(bench, default_table.size())) {
    fail("configuration did not finish");
    return;
  }
  check_configuration(bench, 0, default_table, "reset");
  expect(bench.part.registers[0x1B] == 0x18 && bench.part.registers[0x38] == 0x01,
         "part not set to +-2000 deg/s with the data-ready interrupt");

  std::vector<uint64_t> edges;
  uint64_t at = bench.cycle + 500;
  for (int k = 0; k < 40; k++) {
    bench.pulse = (k < 3) ? 2500 : 400;
    edges.push_back(at);
    bench.schedule_interrupt(at, bench.random_rates());
    at += (k < 3) ? 50000 : 1500 + (k * 37) % 400;
  }
  bench.run_until([&] { return bench.ring_count() == 1; }, 2000);
  uint64_t entry_delay = bench.cycle - edges[0];
  bench.run(at - bench.cycle + 2000);
  std::vector<const Transfer *> bursts = bursts_from(bench, default_table.size());
  expect(bursts.size() == edges.size(), "bursts " + std::to_string(bursts.size()) + " for " +
                                            std::to_string(edges.size()) + " interrupts");
  if (bursts.size() != edges.size())
    return;
  for (size_t k = 0; k < bursts.size(); k++)
    expect(bursts[k]->select > edges[k] && bursts[k]->select < edges[k] + 20,
           "burst " + std::to_string(k) + " did not start within 20 cycles of its interrupt");
  check_samples(bench, bursts, edges, 0, "bursts");
  expect(bench.records.size() == edges.size(), "records " + std::to_string(bench.records.size()));
  expect(bench.read(register_samples) == edges.size(), "SAMPLES");
  expect(bench.read(register_interrupts) == edges.size(), "INTERRUPTS");
  expect(bench.read(register_overruns) == 0, "OVERRUNS");
  uint64_t burst_length = bursts[0]->release - bursts[0]->select;
  std::printf("  burst %.2f us with CS# low, sample in the ring %.2f us after its interrupt edge, %zu samples\n",
              double(burst_length) / cycles_per_us, double(entry_delay) / cycles_per_us, bursts.size());
  part_errors(bench);
}

// More than 256 samples with a slow queue: the ring keeps the newest 256
void test_ring_wrap(uint32_t seed) {
  Bench bench(seed);
  bench.pulse = 400;
  if (!wait_configured(bench, default_table.size())) {
    fail("configuration did not finish");
    return;
  }
  bench.queue_take = 0.05;
  std::vector<uint64_t> edges;
  uint64_t at = bench.cycle + 300;
  for (int k = 0; k < 300; k++) {
    edges.push_back(at);
    bench.schedule_interrupt(at, bench.random_rates());
    at += 1000 + (k * 53) % 200;
  }
  uint64_t middle = edges[200] + 900;
  bench.run(middle - bench.cycle);
  unsigned count = bench.ring_count();
  Sample newest = bench.ring_read(uint8_t(bench.ring_write_index() - 1));
  check_stamp(newest.stamp, edges[count - 1], "newest entry during traffic");
  bench.run(at - bench.cycle + 2000);

  std::vector<const Transfer *> bursts = bursts_from(bench, default_table.size());
  expect(bursts.size() == edges.size(), "bursts " + std::to_string(bursts.size()));
  if (bursts.size() != edges.size())
    return;
  expect(bench.ring_count() == 256, "ring_count " + std::to_string(bench.ring_count()) + " after 300 samples");
  expect(bench.ring_write_index() == 300 % 256, "ring_write_index " + std::to_string(bench.ring_write_index()));
  uint32_t skipped = bench.read(register_records_skipped);
  expect(bench.records.size() + skipped == edges.size(), "records taken and skipped do not add up");
  expect(skipped == 0, "records skipped with a queue that takes one in 20 cycles");
  check_samples(bench, bursts, edges, 0, "wrap");
  part_errors(bench);
}

// An interrupt during a burst is an overrun and gets no sample. One during configuration is
// counted and ignored.
void test_overrun(uint32_t seed) {
  Bench bench(seed);
  bench.pulse = 200;
  bench.run_until([&] { return bench.part.transfers.size() >= 2; }, 20000);
  bench.schedule_interrupt(bench.cycle + 100, bench.random_rates());
  if (!wait_configured(bench, default_table.size())) {
    fail("configuration did not finish");
    return;
  }
  expect(bench.part.transfers.size() == default_table.size(), "a burst ran during configuration");

  std::vector<uint64_t> edges;
  uint64_t at = bench.cycle + 500;
  std::vector<uint64_t> overlapping;
  for (int k = 0; k < 6; k++) {
    edges.push_back(at);
    bench.schedule_interrupt(at, bench.random_rates());
    if (k % 2 == 0) {
      overlapping.push_back(at + 300);
      bench.schedule_interrupt(at + 300, bench.random_rates());
    }
    at += 2000;
  }
  bench.run(at - bench.cycle + 2000);
  std::vector<const Transfer *> bursts = bursts_from(bench, default_table.size());
  expect(bursts.size() == edges.size(), "bursts " + std::to_string(bursts.size()) + ", expected " +
                                            std::to_string(edges.size()));
  for (const Transfer *burst : bursts)
    for (uint64_t edge : overlapping)
      expect(burst->select < edge || burst->select > edge + 100,
             "a burst started for an interrupt that came during the previous burst");
  if (bursts.size() == edges.size())
    check_samples(bench, bursts, edges, 0, "overrun");
  expect(bench.read(register_overruns) == overlapping.size(),
         "OVERRUNS " + std::to_string(bench.read(register_overruns)));
  expect(bench.read(register_interrupts) == 1 + edges.size() + overlapping.size(), "INTERRUPTS");
  expect(bench.read(register_samples) == edges.size(), "SAMPLES");
  part_errors(bench);
}

// An edge seen in the cycle the pending sample is written is still an overrun, and one seen in
// the next cycle starts a burst. A first run finds the cycles of the edge and the write, and
// identical runs then place a second edge a cycle before, in and after that write.
void test_overrun_at_write(uint32_t seed) {
  uint64_t first_at = 0, edge_delay = 0, write_cycle = 0;
  {
    Bench bench(seed);
    bench.pulse = 400;
    if (!wait_configured(bench, default_table.size())) {
      fail("configuration did not finish");
      return;
    }
    first_at = bench.cycle + 300;
    bench.schedule_interrupt(first_at, {1, 2, 3});
    bench.run_until([&] { return !bench.write_cycles.empty(); }, 2000);
    if (bench.edge_cycles.size() != 1 || bench.write_cycles.size() != 1) {
      fail("no edge or no ring write for the first interrupt");
      return;
    }
    edge_delay = bench.edge_cycles[0] - first_at;
    write_cycle = bench.write_cycles[0];
  }

  for (int offset = -1; offset <= 1; offset++) {
    const std::string where = offset < 0    ? "the cycle before the write"
                              : offset == 0 ? "the write cycle"
                                            : "the cycle after the write";
    Bench bench(seed);
    bench.pulse = 400;
    if (!wait_configured(bench, default_table.size())) {
      fail("configuration did not finish");
      return;
    }
    bench.schedule_interrupt(first_at, {1, 2, 3});
    const uint64_t second_at = write_cycle + uint64_t(int64_t(offset)) - edge_delay;
    bench.schedule_interrupt(second_at, {4, 5, 6});
    bench.run(second_at + 2000 - bench.cycle);
    if (bench.edge_cycles.size() != 2 || bench.write_cycles.empty() || bench.write_cycles[0] != write_cycle ||
        bench.edge_cycles[1] != uint64_t(int64_t(write_cycle) + offset)) {
      fail("second edge not seen in " + where);
      continue;
    }

    const bool overrun = offset <= 0;
    std::vector<const Transfer *> bursts = bursts_from(bench, default_table.size());
    std::vector<uint64_t> edges = {first_at};
    if (!overrun)
      edges.push_back(second_at);
    expect(bursts.size() == edges.size(), "edge in " + where + ": " + std::to_string(bursts.size()) +
                                              " bursts, expected " + std::to_string(edges.size()));
    expect(bench.read(register_overruns) == (overrun ? 1u : 0u),
           "edge in " + where + ": OVERRUNS " + std::to_string(bench.read(register_overruns)) + ", expected " +
               (overrun ? "1" : "0"));
    expect(bench.read(register_interrupts) == 2, "edge in " + where + ": INTERRUPTS");
    expect(bench.read(register_samples) == edges.size(), "edge in " + where + ": SAMPLES");
    if (bursts.size() == edges.size())
      check_samples(bench, bursts, edges, 0, "edge in " + where);
    part_errors(bench);
  }
}

// A stalled queue: the first record waits, later ones are skipped and counted
void test_record_stall(uint32_t seed) {
  Bench bench(seed);
  bench.pulse = 400;
  if (!wait_configured(bench, default_table.size())) {
    fail("configuration did not finish");
    return;
  }
  bench.queue_take = 0;
  std::vector<uint64_t> edges;
  uint64_t at = bench.cycle + 200;
  for (int k = 0; k < 6; k++) {
    edges.push_back(at);
    bench.schedule_interrupt(at, bench.random_rates());
    at += 1500;
  }
  bench.run(edges[3] + 1400 - bench.cycle);
  expect(bench.record_waiting(), "no record waiting with the queue stalled");
  expect((bench.read(register_status) & 0x10) != 0, "STATUS bit 4 clear with a record waiting");
  bench.queue_take = 1.0;
  bench.run(at - bench.cycle + 2000);
  expect(bench.read(register_records_skipped) == 3, "RECORDS_SKIPPED " +
                                                         std::to_string(bench.read(register_records_skipped)));
  std::vector<const Transfer *> bursts = bursts_from(bench, default_table.size());
  if (bursts.size() != edges.size() || bench.records.size() != 3) {
    fail("bursts " + std::to_string(bursts.size()) + ", records " + std::to_string(bench.records.size()));
    return;
  }
  // the waiting record is the oldest, then the two that came after the stall
  std::vector<size_t> sent = {0, 4, 5};
  for (size_t k = 0; k < sent.size(); k++) {
    Sample want = sample_of(*bursts[sent[k]]);
    expect(bench.records[k].rate == want.rate &&
               bench.records[k].stamp == ((edges[sent[k]] + 2) & 0xFFFFF),
           "record " + std::to_string(k) + " is not sample " + std::to_string(sent[k]));
  }
  part_errors(bench);
}

// Registers, table changes with RERUN, clamps, ENABLE and unknown offsets
void test_registers(uint32_t seed) {
  Bench bench(seed);
  bench.pulse = 400;
  expect(bench.read(register_config_count) == 7, "CONFIG_COUNT reset value");
  expect(bench.read(register_burst_address) == 0x43, "BURST_ADDRESS reset value");
  expect(bench.read(register_config_half) == 13, "CONFIG_HALF_PERIOD reset value");
  expect(bench.read(register_data_half) == 3, "DATA_HALF_PERIOD reset value");
  expect((bench.read(register_control) & 1) == 1, "ENABLE reset value");
  for (size_t k = 0; k < 16; k++) {
    uint32_t entry = bench.read(register_table + int(k));
    uint32_t want = k < default_table.size() ? (default_table[k].second << 8) | default_table[k].first : 0;
    expect(entry == want, "table entry " + std::to_string(k) + " reads " + hex(entry) + ", expected " + hex(want));
  }
  for (int address : {0x00D, 0x00E, 0x00F, 0x020, 0x100, 0xFFF}) {
    expect(bench.access(address, false, 0).error, "no bus_error on a read of " + hex(address));
    expect(bench.access(address, true, 1).error, "no bus_error on a write of " + hex(address));
  }
  bench.write(register_samples, 55);
  expect(bench.read(register_samples) == 0, "a write changed SAMPLES");
  if (!wait_configured(bench, default_table.size())) {
    fail("configuration did not finish");
    return;
  }

  // clamps
  bench.write(register_config_count, 40);
  expect(bench.read(register_config_count) == 16, "CONFIG_COUNT not clamped to 16");
  bench.write(register_config_half, 1);
  expect(bench.read(register_config_half) == 13, "CONFIG_HALF_PERIOD not raised to 13");
  bench.write(register_data_half, 1);
  expect(bench.read(register_data_half) == 2, "DATA_HALF_PERIOD not raised to 2");
  bench.write(register_data_half, 0x1FF);
  expect(bench.read(register_data_half) == 255, "DATA_HALF_PERIOD not clamped to 255");

  // a new table of three entries, run at a slower SCLK
  std::vector<std::pair<uint8_t, uint8_t>> table = {{0x6B, 0x01}, {0x1C, 0x08}, {0x38, 0x01}};
  for (size_t k = 0; k < table.size(); k++)
    bench.write(register_table + int(k), 0xFFFF0000u | (table[k].second << 8) | 0x80 | table[k].first);
  expect(bench.read(register_table + 1) == 0x081C, "table entry keeps bits beyond its fields");
  bench.write(register_config_count, 3);
  bench.write(register_config_half, 20);
  bench.write(register_data_half, 2);
  size_t first = bench.part.transfers.size();
  bench.write(register_control, 3);
  expect((bench.read(register_control) & 2) != 0 || bench.part.transfers.size() > first,
         "CONTROL bit 1 clear right after RERUN");
  if (!wait_configured(bench, first + 3)) {
    fail("rerun did not finish");
    return;
  }
  check_configuration(bench, first, table, "rerun");
  expect(bench.part.transfers[first].min_period >= 2 * 20 * 2, "rerun not at CONFIG_HALF_PERIOD 20");

  // bursts at the fastest allowed SCLK, still read correctly
  std::vector<uint64_t> edges;
  uint64_t at = bench.cycle + 100;
  for (int k = 0; k < 5; k++) {
    edges.push_back(at);
    bench.schedule_interrupt(at, bench.random_rates());
    at += 1200;
  }
  bench.run(at - bench.cycle + 1500);
  std::vector<const Transfer *> bursts = bursts_from(bench, first + 3);
  expect(bursts.size() == edges.size(), "bursts at DATA_HALF_PERIOD 2");
  if (bursts.size() == edges.size()) {
    check_samples(bench, bursts, edges, 0, "fast");
    std::printf("  fastest SCLK %.2f MHz\n", 50.0 / double(bursts[0]->min_period));
  }

  // a different burst start address is taken at the next burst
  bench.write(register_burst_address, 0x3B);
  bench.schedule_interrupt(bench.cycle + 10, bench.random_rates());
  bench.run(1500);
  expect(!bench.part.transfers.empty() && bench.part.transfers.back().address() == 0x3B &&
             bench.part.transfers.back().read(),
         "burst not read from BURST_ADDRESS");
  bench.write(register_burst_address, 0x43);

  // sampling disabled: interrupts counted, no bursts
  bench.write(register_control, 0);
  size_t before = bench.part.transfers.size();
  uint32_t interrupts = bench.read(register_interrupts);
  for (int k = 0; k < 3; k++)
    bench.schedule_interrupt(bench.cycle + 10 + 1000 * k, bench.random_rates());
  bench.run(4000);
  expect(bench.part.transfers.size() == before, "a burst ran with ENABLE clear");
  expect(bench.read(register_interrupts) == interrupts + 3, "INTERRUPTS with ENABLE clear");
  bench.write(register_control, 1);
  bench.schedule_interrupt(bench.cycle + 10, bench.random_rates());
  bench.run(1500);
  expect(bench.part.transfers.size() == before + 1, "no burst after ENABLE was set again");
  part_errors(bench);
}

// The IMU reset alone, in a burst and in a configuration write, with an access and a ring read
// in the first cycle after it ends
void test_reset(uint32_t seed) {
  Bench bench(seed);
  bench.pulse = 400;
  if (!wait_configured(bench, default_table.size())) {
    fail("configuration did not finish");
    return;
  }

  // samples, the third record left waiting
  std::vector<uint64_t> edges;
  uint64_t at = bench.cycle + 100;
  for (int k = 0; k < 4; k++) {
    edges.push_back(at);
    bench.schedule_interrupt(at, bench.random_rates());
    at += 1500;
  }
  bench.run(edges[2] - bench.cycle - 10);
  bench.queue_take = 0;
  bench.run(edges[3] - bench.cycle - 10);
  expect(bench.record_waiting(), "no record waiting before the reset");

  // reset 20 bits into the fourth burst
  size_t transfers_before = bench.part.transfers.size();
  if (!bench.run_until([&] { return !bench.pin_select_n(); }, 200)) {
    fail("fourth burst did not start");
    return;
  }
  bench.run(20 * 2 * 3 * 2);
  Sample before_reset = bench.ring_read(0);
  expect(bench.ring_count() == 3, "three samples before the reset");
  bench.request_reset(64);
  bench.step();
  bench.run_until([&] { return bench.pin_select_n(); }, 3);
  expect(bench.pin_select_n() && bench.pin_sclk(), "CS# not raised with SCLK high within 3 cycles of the request");
  expect((bench.read(register_status) & 1) == 0, "STATUS shows the unit ready during its reset");

  // an interrupt during the reset is not counted
  bench.schedule_interrupt(bench.cycle + 5, bench.random_rates());
  bench.run_until([&] { return !bench.in_reset_request(); }, 100);
  expect(bench.part.transfers.size() == transfers_before + 1 && bench.part.transfers.back().read() &&
             bench.part.transfers.back().bits < 56,
         "the burst was not cut by the reset");

  // first cycle after the request: a ring read and a register access
  bench.queue_take = 1.0;
  uint64_t released = bench.cycle;
  Sample held = bench.last_ring_data();
  bench.begin_access(register_samples, false, 0);
  Sample read_after = bench.ring_read(0);
  expect(read_after == held, "a ring read was performed while the unit was in reset");
  expect(read_after == before_reset, "ring data changed during the reset");
  Access first = bench.finish_access();
  expect(first.data == 0 && !first.error, "SAMPLES after the reset reads " + std::to_string(first.data));
  std::printf("  access issued in the first cycle after the reset answered after %llu cycles\n",
              static_cast<unsigned long long>(first.answered - released));
  expect(first.answered - released <= 16, "access after the reset waited more than 16 cycles");
  expect(bench.ring_count() == 0 && bench.ring_write_index() == 0, "ring not emptied by the reset");
  expect(bench.records.size() == 2, "the waiting record was sent after the reset");

  // configuration again from entry 0, then sampling with the ring from index 0
  if (!wait_configured(bench, transfers_before + 1 + default_table.size())) {
    fail("configuration after the reset did not finish");
    return;
  }
  check_configuration(bench, transfers_before + 1, default_table, "after reset");
  expect(bench.read(register_interrupts) == 0, "an interrupt during the reset was counted");
  size_t records_before = bench.records.size();
  size_t first_burst = bench.part.transfers.size();
  std::vector<uint64_t> later;
  at = bench.cycle + 100;
  for (int k = 0; k < 3; k++) {
    later.push_back(at);
    bench.schedule_interrupt(at, bench.random_rates());
    at += 1500;
  }
  // the first new entry is readable in the cycle ring_count rises
  bench.run_until([&] { return bench.ring_count() == 1; }, 2000);
  Sample entry = bench.ring_read(0);
  check_stamp(entry.stamp, later[0], "first entry after the reset");
  bench.run(at - bench.cycle + 1500);
  check_samples(bench, bursts_from(bench, first_burst), later, records_before, "after reset");

  // reset in the third configuration write, with a changed table entry kept
  bench.write(register_table + 2, 0x0719);
  bench.write(register_control, 3);
  size_t rerun = bench.part.transfers.size();
  bench.run_until([&] { return bench.part.transfers.size() == rerun + 2 && !bench.pin_select_n(); }, 5000);
  bench.run(400);
  bench.request_reset(64);
  bench.run(70);
  auto table = default_table;
  table[2].second = 0x07;
  if (!wait_configured(bench, rerun + 3 + table.size())) {
    fail("configuration after the second reset did not finish");
    return;
  }
  expect(bench.part.transfers[rerun + 2].bits < 16, "the configuration write was not cut by the reset");
  check_configuration(bench, rerun + 3, table, "after reset in configuration");
  expect(bench.part.registers[0x19] == 0x07, "SMPLRT_DIV not written after the reset");
  part_errors(bench);
}

struct Test {
  const char *name;
  void (*run)(uint32_t);
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string cells = "asic";
  for (int k = 1; k + 1 < argc; k++)
    if (std::strcmp(argv[k], "--cells") == 0)
      cells = argv[k + 1];

  const Test tests[] = {
      {"configuration_and_bursts", test_configuration_and_bursts},
      {"ring_wrap", test_ring_wrap},
      {"overrun", test_overrun},
      {"overrun_at_write", test_overrun_at_write},
      {"record_stall", test_record_stall},
      {"registers", test_registers},
      {"reset", test_reset},
  };
  int passed = 0;
  for (const Test &test : tests) {
    test_name = test.name;
    int before = failures;
    test.run(11);
    bool ok = failures == before;
    passed += ok;
    std::printf("%s %s: %s\n", cells.c_str(), test.name, ok ? "passed" : "failed");
  }
  std::printf("imu %s: %d passed, %zu failed\n", cells.c_str(), passed, std::size(tests) - passed);
  return failures == 0 ? 0 : 1;
}
