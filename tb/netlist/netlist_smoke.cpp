// Pin-level smoke test of the synthesized vio_top netlist
#include <algorithm>
#include <cstdarg>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vvio_top.h"
#include "Vvio_top___024root.h"
#include "ft232h_model.hpp"
#include "host_packets.hpp"
#include "sdram_model.h"
#include "verilated.h"

// The PLL cell keeps its flattened instance name \pll.pll in the netlist
#define PLL_NET(name) top->rootp->vio_top__DOT__pll__02epll__DOT__##name

namespace {

constexpr double kReferenceHz = 25e6;
constexpr double kUsbHz = 60e6;
constexpr double kPixelHz = 27e6;
constexpr double kLockPs = 2e6;
constexpr double kReleasePs = 5e6;

struct Clock {
  double half_ps = 0;
  double next_ps = 0;
  bool level = false;
  bool running = false;
  uint64_t rises = 0;
};

class Bench {
public:
  explicit Bench(bool plant_lost_byte) : plant_lost_byte_(plant_lost_byte) {
    top.reset(new Vvio_top(context.get()));

    // pins at power-up, I2C and IMU lines idle
    top->reset_button_n = 0;
    top->usb_receive_full_n = 1;
    top->usb_transmit_empty_n = 1;
    top->camera0_serial_clock = 1;
    top->camera0_serial_data = 1;
    top->camera1_serial_clock = 1;
    top->camera1_serial_data = 1;
    PLL_NET(locked) = 0;
    top->eval();

    setup_clocks();
  }

  ~Bench() { top->final(); }

  // The context must outlive the model
  std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  std::unique_ptr<Vvio_top> top;
  Ft232hModel bridge;
  SdramModel sdram;
  std::vector<std::string> failures;
  std::vector<std::string> passes;

  double now_us() const { return now_ps_ * 1e-6; }
  uint64_t core_cycles() const { return core_.rises; }

  void fail(const std::string &message) {
    char stamp[32];
    std::snprintf(stamp, sizeof stamp, "%.3f us: ", now_us());
    if (failures.size() < 100)
      failures.push_back(stamp + message);
  }

  void run_for_us(double microseconds) {
    double end = now_ps_ + microseconds * 1e6;
    while (now_ps_ < end)
      step();
  }

  bool run_until(const std::function<bool()> &done, double timeout_us) {
    double end = now_ps_ + timeout_us * 1e6;
    while (!done()) {
      if (now_ps_ >= end)
        return false;
      step();
    }
    return true;
  }

  // Host side
  void send(const std::vector<uint8_t> &bytes) {
    bridge.to_device.insert(bridge.to_device.end(), bytes.begin(), bytes.end());
  }

  void write(uint16_t address, const std::vector<uint32_t> &words) {
    send(host::write_packet(address, words));
  }

  // Register read answers, one record of type 6 per word in address order
  bool read(uint16_t address, unsigned count, std::vector<uint32_t> &values) {
    size_t first = records_.size();

    // Planted fault: the FT232H loses the first byte of the first answer
    if (plant_lost_byte_ && !planted_) {
      bridge.config.lose_taken_bytes = 1;
      planted_ = true;
    }
    send(host::read_packet(address, count));
    if (!run_until([&] { return records_.size() >= first + count; }, 200)) {
      fail(format("read of %u words at 0x%04x answered by %zu records", count, address,
                  records_.size() - first));
      return false;
    }
    values.clear();
    for (unsigned index = 0; index < count; index++) {
      const host::Record &record = records_[first + index];
      uint32_t expected_address = uint32_t(address + index) & 0xffff;
      if (record.type() != host::RECORD_READ || record.field(19, 4) != expected_address) {
        fail("read of 0x" + hex(expected_address) + " answered by record " + record.hex());
        return false;
      }
      values.push_back(uint32_t(record.field(51, 20)));
    }
    return true;
  }

  bool read_one(uint16_t address, uint32_t &value) {
    std::vector<uint32_t> values;
    if (!read(address, 1, values))
      return false;
    value = values[0];
    return true;
  }

  void expect(uint16_t address, const std::vector<uint32_t> &expected, const std::string &what) {
    std::vector<uint32_t> values;
    if (!read(address, unsigned(expected.size()), values))
      return;
    for (size_t index = 0; index < expected.size(); index++)
      if (values[index] != expected[index]) {
        fail(what + format(": 0x%04x reads 0x%08x, expected 0x%08x", unsigned(address + index),
                           values[index], expected[index]));
        return;
      }
    passes.push_back(what);
  }

  void check_devices() {
    for (const std::string &error : sdram.errors())
      fail("SDRAM model: " + error);
    if (bridge.contention)
      fail(format("bridge D driven by the FPGA while OE# was low at %llu edges",
                  (unsigned long long)bridge.contention));
    if (bridge.undriven_write)
      fail("bridge WR# low with D not driven");
    if (bridge.read_without_oe)
      fail("bridge RD# low with OE# high");
    if (bridge.write_back_to_back)
      fail("bridge WR# low at two edges in a row");
    if (records_discarded_)
      fail(format("%zu device frames did not decode to a record", records_discarded_));
  }

  static std::string format(const char *pattern, ...) __attribute__((format(printf, 1, 2)));

  static std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "%04x", value);
    return text;
  }

private:
  void setup_clocks() {
    // VCO and output dividers as the netlist's PLL cell has them
    int multiplier = PLL_NET(vco_multiplier);
    int divider = PLL_NET(vco_divider);
    if (multiplier <= 0 || divider <= 0 || multiplier % divider != 0) {
      fail("PLL settings give no whole VCO multiple of the reference");
      multiplier = divider = 1;
    }
    vco_per_reference_ = multiplier / divider;
    step_ps_ = 1e12 / kReferenceHz / (8.0 * vco_per_reference_);
    core_.half_ps = step_ps_ * 4 * PLL_NET(divide_op);
    sdram_.half_ps = step_ps_ * 4 * PLL_NET(divide_os);
    shift_.half_ps = step_ps_ * 4 * PLL_NET(divide_os2);
    if (std::fabs(core_.half_ps - 10000) > 1 || std::fabs(sdram_.half_ps - 5000) > 1
        || shift_.half_ps != sdram_.half_ps)
      fail(format("PLL half periods %.1f, %.1f and %.1f ps", core_.half_ps, sdram_.half_ps,
                  shift_.half_ps));

    reference_.half_ps = 1e12 / kReferenceHz / 2;
    reference_.running = true;
    usb_.half_ps = 1e12 / kUsbHz / 2;
    usb_.next_ps = usb_.half_ps * 0.74;
    usb_.running = true;
    pixel_[0].half_ps = pixel_[1].half_ps = 1e12 / kPixelHz / 2;
    pixel_[0].next_ps = pixel_[0].half_ps * 0.42;
    pixel_[1].next_ps = pixel_[1].half_ps * 1.28;
    pixel_[0].running = pixel_[1].running = true;
  }

  // Phase in eighths of a VCO cycle, zero when the coarse phase equals the divider minus one
  double phase_ps(int16_t eighths, int divide) const {
    int period = 8 * divide;
    return double(((eighths % period) + period) % period) * step_ps_;
  }

  void start_pll() {
    // outputs start on the next reference rising edge
    double start = reference_.next_ps + (reference_.level ? reference_.half_ps : 0);
    core_.next_ps = start + phase_ps(int16_t(PLL_NET(phase_op)), PLL_NET(divide_op));
    sdram_.next_ps = start + phase_ps(int16_t(PLL_NET(phase_os)), PLL_NET(divide_os));
    shift_.next_ps = start + phase_ps(int16_t(PLL_NET(phase_os2)), PLL_NET(divide_os2));
    core_.running = sdram_.running = shift_.running = true;
    PLL_NET(locked) = 1;
  }

  void step() {
    Clock *clocks[] = {&reference_, &core_, &sdram_, &shift_, &usb_, &pixel_[0], &pixel_[1]};
    double next = 1e300;
    for (Clock *clock : clocks)
      if (clock->running)
        next = std::min(next, clock->next_ps);
    if (!locked_)
      next = std::min(next, kLockPs);
    if (!released_)
      next = std::min(next, kReleasePs);
    now_ps_ = next;

    // lock and button, between edges
    const double epsilon = 1e-3;
    if (!locked_ && now_ps_ >= kLockPs - epsilon) {
      locked_ = true;
      start_pll();
      top->eval();
      return;
    }
    if (!released_ && now_ps_ >= kReleasePs - epsilon) {
      released_ = true;
      top->reset_button_n = 1;
      top->eval();
      return;
    }

    bool toggles[7];
    bool rises[7];
    for (int index = 0; index < 7; index++) {
      Clock &clock = *clocks[index];
      toggles[index] = clock.running && std::fabs(clock.next_ps - now_ps_) < epsilon;
      rises[index] = toggles[index] && !clock.level;
    }
    bool sdram_rise = rises[2];
    bool usb_rise = rises[4];

    // pins the devices sample at this edge
    if (sdram_rise)
      sdram_before_edge();
    if (usb_rise)
      usb_before_edge();

    for (int index = 0; index < 7; index++) {
      if (!toggles[index])
        continue;
      Clock &clock = *clocks[index];
      clock.level = !clock.level;
      clock.next_ps += clock.half_ps;
      clock.rises += clock.level;
    }
    top->reference_clock = reference_.level;
    PLL_NET(output_op) = core_.level;
    PLL_NET(output_os) = sdram_.level;
    PLL_NET(output_os2) = shift_.level;
    top->usb_clock = usb_.level;
    top->camera0_pixel_clock = pixel_[0].level;
    top->camera1_pixel_clock = pixel_[1].level;
    top->eval();

    if (sdram_rise)
      sdram_after_edge();
    if (usb_rise)
      usb_after_edge();
    if (rises[1])
      drive_serial_lines();
  }

  // The SDRAM model sees the pins from the second edge on, because the first edge after lock
  // launches whatever the pin registers held at configuration.
  void sdram_before_edge() {
    uint16_t value;
    if (sdram_edges_ == 0 || !sdram.read_bus(sdram_edges_ - 1, value))
      value = uint16_t(random_());
    top->sdram_data = value;
  }

  void sdram_after_edge() {
    SdramPins pins;
    pins.cke = top->sdram_clock_enable;
    pins.cs_n = top->sdram_chip_select_n;
    pins.ras_n = top->sdram_row_strobe_n;
    pins.cas_n = top->sdram_column_strobe_n;
    pins.we_n = top->sdram_write_enable_n;
    pins.bank = top->sdram_bank;
    pins.address = top->sdram_address;
    pins.mask = top->sdram_mask;
    unsigned enable = top->sdram_data__en;
    if (enable != 0 && enable != 0xffff)
      fail("SDRAM DQ output enables differ between bits");
    pins.dq_driven = enable != 0;
    pins.dq = top->sdram_data__out;
    if (sdram_edges_ != 0)
      sdram.clock(pins);
    sdram_edges_++;
  }

  void usb_before_edge() {
    pins_before_.data_out = top->usb_data__out;
    pins_before_.data_drive = top->usb_data__en != 0;
    pins_before_.rd_n = top->usb_read_n;
    pins_before_.wr_n = top->usb_write_n;
    pins_before_.oe_n = top->usb_output_enable_n;
    pins_before_.siwu_n = top->usb_send_immediate_n;
    if (top->usb_data__en != 0 && top->usb_data__en != 0xff)
      fail("bridge D output enables differ between bits");
  }

  void usb_after_edge() {
    // A byte is driven only in a cycle that saw TXE# low, two edges before the FT232H samples it
    if (!pins_before_.wr_n && transmit_high_before_[1])
      fail("bridge WR# low at an edge two edges after TXE# was high");
    transmit_high_before_[1] = transmit_high_before_[0];
    transmit_high_before_[0] = bridge.txe_n();

    bridge.edge(pins_before_);

    Ft232hPins after;
    after.data_out = top->usb_data__out;
    after.data_drive = top->usb_data__en != 0;
    after.oe_n = top->usb_output_enable_n;
    top->usb_transmit_empty_n = bridge.txe_n();
    top->usb_receive_full_n = bridge.rxf_n();
    top->usb_data = bridge.data_in(after);

    // records from the bytes the host has drained
    if (!bridge.received.empty()) {
      stream_.insert(stream_.end(), bridge.received.begin(), bridge.received.end());
      bridge.received.clear();
      size_t leftover = 0, discarded = 0;
      std::vector<host::Record> decoded = host::decode_records(stream_, &leftover, &discarded);
      records_.insert(records_.end(), decoded.begin(), decoded.end());
      records_discarded_ += discarded;
      stream_.erase(stream_.begin(), stream_.end() - long(leftover));
    }
  }

  // Board pull-ups on both I2C lines, no slave
  void drive_serial_lines() {
    top->camera0_serial_clock = !(top->camera0_serial_clock__en && !top->camera0_serial_clock__out);
    top->camera0_serial_data = !(top->camera0_serial_data__en && !top->camera0_serial_data__out);
    top->camera1_serial_clock = !(top->camera1_serial_clock__en && !top->camera1_serial_clock__out);
    top->camera1_serial_data = !(top->camera1_serial_data__en && !top->camera1_serial_data__out);
  }

  bool plant_lost_byte_ = false;
  bool planted_ = false;

  double now_ps_ = 0;
  double step_ps_ = 0;
  int vco_per_reference_ = 1;
  bool locked_ = false;
  bool released_ = false;
  Clock reference_, core_, sdram_, shift_, usb_, pixel_[2];

  uint64_t sdram_edges_ = 0;
  std::mt19937 random_{7};

  Ft232hPins pins_before_;
  bool transmit_high_before_[2] = {false, false};
  std::vector<uint8_t> stream_;
  std::vector<host::Record> records_;
  size_t records_discarded_ = 0;
};

std::string Bench::format(const char *pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

// Sign extension of an 11-bit offset, as the table reads back
uint32_t offset_word(int value) { return uint32_t(int32_t(value)); }

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  bool plant = argc > 1 && std::strcmp(argv[1], "--plant-lost-byte") == 0;
  auto started = std::chrono::steady_clock::now();

  Bench bench(plant);

  // Power-up
  bench.run_for_us(10);
  bench.send({0x00});

  // The controller waits 100 us after configuration, so the store status is polled
  uint32_t status = 0;
  bool ready = false;
  while (!ready && bench.now_us() < 200) {
    bench.run_for_us(5);
    if (!bench.read_one(0x3000, status))
      break;
    ready = ((status >> 24) & 1) != 0;
  }
  if (!ready)
    bench.fail(Bench::format("store status 0x%08x, SDRAM controller not ready", status));
  else
    bench.passes.push_back(Bench::format("SDRAM controller ready for use by %.1f us", bench.now_us()));

  // Registers
  bench.expect(0x0000, {0x5356494f, 0x00010000}, "IDENTITY and VERSION");

  bench.write(0x0002, {288, 320});
  bench.write(0x0006, {0x1234});
  bench.expect(0x0002, {288, 320}, "WIDTH and HEIGHT written and read back");
  bench.expect(0x0006, {0x1234}, "EXPOSURE_LENGTH written and read back");

  // Column offset tables in block RAM, one packet of several words each way
  bench.write(0x1400, {5, 0x7fd, 0x3ff, 0x400});
  bench.write(0x27fc, {0x001, 0x555, 0x2aa, 0x7ff});
  bench.expect(0x1400, {offset_word(5), offset_word(-3), offset_word(1023), offset_word(-1024)},
               "camera 0 offset table written and read back");
  bench.expect(0x27fc, {offset_word(1), offset_word(-683), offset_word(682), offset_word(-1)},
               "camera 1 offset table written and read back");

  // Timebase counts core cycles
  uint32_t first = 0, second = 0;
  uint64_t first_cycle = 0;
  if (bench.read_one(0x000a, first)) {
    first_cycle = bench.core_cycles();
    bench.run_for_us(20);
    if (bench.read_one(0x000a, second)) {
      uint64_t elapsed = bench.core_cycles() - first_cycle;
      if (second <= first || second - first > elapsed + 200 || second - first + 200 < elapsed)
        bench.fail(Bench::format("TIMEBASE went from %u to %u over %llu core cycles", first, second,
                                 (unsigned long long)elapsed));
      else
        bench.passes.push_back(Bench::format("TIMEBASE advanced by %u over %llu core cycles",
                                             second - first, (unsigned long long)elapsed));
    }
  }

  bench.expect(0x000d, {0}, "ERROR_FLAGS clear");
  bench.check_devices();

  const SdramModel::Counts &counts = bench.sdram.counts();
  if (counts.modes == 0 || counts.refreshes == 0)
    bench.fail(Bench::format("SDRAM saw %llu mode loads and %llu refreshes",
                             (unsigned long long)counts.modes, (unsigned long long)counts.refreshes));

  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  for (const std::string &line : bench.passes)
    std::printf("PASS %s\n", line.c_str());
  for (const std::string &line : bench.failures)
    std::printf("FAIL %s\n", line.c_str());
  std::printf("SDRAM commands: %llu mode loads, %llu refreshes, %llu precharges\n",
              (unsigned long long)counts.modes, (unsigned long long)counts.refreshes,
              (unsigned long long)counts.precharges);
  std::printf("%.1f us simulated, %llu core cycles in %.1f s (%.0f core cycles/s)\n", bench.now_us(),
              (unsigned long long)bench.core_cycles(), wall, bench.core_cycles() / std::max(wall, 1e-3));
  bool passed = bench.failures.empty();
  std::printf("netlist smoke%s: %s\n", plant ? " with a byte lost at the bridge" : "",
              passed ? "passed" : "failed");
  std::fflush(stdout);
  return passed ? 0 : 1;
}
