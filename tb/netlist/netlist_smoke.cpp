// Pin-level smoke test of the synthesized vio_top netlist
#include <algorithm>
#include <array>
#include <cstdarg>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <utility>
#include <vector>

#include "Vvio_top.h"
#include "Vvio_top___024root.h"
#include "devices.hpp"
#include "ft232h_model.hpp"
#include "host_packets.hpp"
#include "sdram_model.h"
#include "verilated.h"
#include "vio/chip.hpp"
#include "vio/image.hpp"
#include "vio/trace.hpp"

// The PLL cell keeps its flattened instance name \pll.pll in the netlist
#define PLL_NET(name) top->rootp->vio_top__DOT__pll__02epll__DOT__##name

#ifndef VIO_SLOTS
#define VIO_SLOTS 104
#endif

namespace {

constexpr double kReferenceHz = 25e6;
constexpr double kUsbHz = 60e6;
constexpr double kPixelHz = 27e6;
constexpr double kCorePeriodPs = 20000;
constexpr double kLockPs = 2e6;
constexpr double kReleasePs = 5e6;

constexpr int kSlots = VIO_SLOTS;
constexpr int kWidth = 128;
constexpr int kHeight = 128;
constexpr uint64_t kImuSeed = 12345;

enum class Plant { none, lost_byte, imu_miso, trace_readout };

struct Clock {
  double half_ps = 0;
  double next_ps = 0;
  bool level = false;
  bool running = false;
  uint64_t rises = 0;
};

struct ImuRecord {
  host::Record record;
  double arrival_us = 0;
};

vio::Record model_record(const host::Record &record) {
  vio::Record out;
  for (int index = 0; index < 8; index++)
    out.low |= uint64_t(record.bytes[index]) << (8 * index);
  out.high = record.bytes[8];
  return out;
}

class Bench {
public:
  explicit Bench(Plant plant)
      : sensor{SensorModel(0, kWidth, kHeight), SensorModel(1, kWidth, kHeight)}, imu(kImuSeed),
        plant_(plant) {
    top.reset(new Vvio_top(context.get()));

    // pins at power-up, I2C and IMU lines idle
    top->reset_button_n = 0;
    top->usb_receive_full_n = 1;
    top->usb_transmit_empty_n = 1;
    top->camera0_serial_clock = 1;
    top->camera0_serial_data = 1;
    top->camera1_serial_clock = 1;
    top->camera1_serial_data = 1;
    top->imu_interrupt = 0;
    top->imu_serial_in = 0;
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
  SensorModel sensor[2];
  ImuModel imu;
  std::vector<std::string> failures;
  std::vector<std::string> passes;

  // records by kind, as the host sorts them
  std::vector<host::Record> stream[2];
  std::vector<ImuRecord> imu_records;
  // core cycle of every EXPOSURE rise, counted as the IMU model counts its interrupts
  std::vector<uint64_t> exposure_rises;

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

  // Register reads, sent back to back and answered by one record of type 6 per word in order
  bool read_blocks(const std::vector<std::pair<uint16_t, unsigned>> &blocks, std::vector<uint32_t> &values) {
    size_t first = answers_.size();
    size_t count = 0;

    // Planted fault: the FT232H loses the first byte of the first answer
    if (plant_ == Plant::lost_byte && !planted_) {
      bridge.config.lose_taken_bytes = 1;
      planted_ = true;
    }
    for (const auto &block : blocks) {
      send(host::read_packet(block.first, block.second));
      count += block.second;
    }
    if (!run_until([&] { return answers_.size() >= first + count; }, 200 + 2.0 * double(count))) {
      fail(format("read of %zu words at 0x%04x answered by %zu records", count, blocks.front().first,
                  answers_.size() - first));
      return false;
    }
    values.clear();
    size_t index = first;
    for (const auto &block : blocks)
      for (unsigned word = 0; word < block.second; word++, index++) {
        const host::Record &record = answers_[index];
        uint32_t expected_address = uint32_t(block.first + word) & 0xffff;
        if (record.field(19, 4) != expected_address) {
          fail("read of 0x" + hex(expected_address) + " answered by record " + record.hex());
          return false;
        }
        values.push_back(uint32_t(record.field(51, 20)));
      }
    return true;
  }

  bool read(uint16_t address, unsigned count, std::vector<uint32_t> &values) {
    return read_blocks({{address, count}}, values);
  }

  bool read_one(uint16_t address, uint32_t &value) {
    std::vector<uint32_t> values;
    if (!read(address, 1, values))
      return false;
    value = values[0];
    return true;
  }

  bool expect(uint16_t address, const std::vector<uint32_t> &expected, const std::string &what) {
    std::vector<uint32_t> values;
    if (!read(address, unsigned(expected.size()), values))
      return false;
    for (size_t index = 0; index < expected.size(); index++)
      if (values[index] != expected[index]) {
        fail(what + format(": 0x%04x reads 0x%08x, expected 0x%08x", unsigned(address + index),
                           values[index], expected[index]));
        return false;
      }
    passes.push_back(what);
    return true;
  }

  void check_devices() {
    for (const std::string &error : sdram.errors())
      fail("SDRAM model: " + error);
    for (const std::string &error : imu.errors)
      fail(error);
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
    if (stray_records_)
      fail(format("%zu records of an unknown type or camera", stray_records_));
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
    if (std::fabs(core_.half_ps - kCorePeriodPs / 2) > 1 || std::fabs(sdram_.half_ps - 5000) > 1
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
    bool pixel_rise[2] = {rises[5], rises[6]};

    // pins the devices sample at this edge
    if (sdram_rise)
      sdram_before_edge();
    if (usb_rise)
      usb_before_edge();
    bool exposure[2] = {bool(top->camera0_exposure), bool(top->camera1_exposure)};
    bool reset_bar[2] = {bool(top->camera0_reset_bar), bool(top->camera1_reset_bar)};
    bool standby[2] = {bool(top->camera0_standby), bool(top->camera1_standby)};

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
    for (int camera = 0; camera < 2; camera++)
      if (pixel_rise[camera])
        pixel_after_edge(camera, exposure[camera], reset_bar[camera], standby[camera]);
    if (rises[1])
      core_after_edge();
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
      for (const host::Record &record : decoded)
        sort_record(record);
      records_discarded_ += discarded;
      stream_.erase(stream_.begin(), stream_.end() - long(leftover));
    }
  }

  void sort_record(const host::Record &record) {
    switch (record.type()) {
    case host::RECORD_READ:
      answers_.push_back(record);
      break;
    case host::RECORD_IMU:
      imu_records.push_back({record, now_us()});
      break;
    case host::RECORD_HEADER:
    case host::RECORD_FEATURE:
    case host::RECORD_DROPPED:
    case host::RECORD_BUILD:
      stream[record.field(3, 3)].push_back(record);
      break;
    default:
      stray_records_++;
    }
  }

  // The sensor sees EXPOSURE, RESET_BAR and STANDBY as they were before its edge, and its
  // outputs change after the edge.
  void pixel_after_edge(int camera, bool exposure, bool reset_bar, bool standby) {
    SensorModel &model = sensor[camera];
    model.rising_edge(exposure, reset_bar, standby);
    if (camera) {
      top->camera1_frame_valid = model.frame_valid();
      top->camera1_line_valid = model.line_valid();
      top->camera1_data = model.data();
    } else {
      top->camera0_frame_valid = model.frame_valid();
      top->camera0_line_valid = model.line_valid();
      top->camera0_data = model.data();
    }
  }

  void core_after_edge() {
    drive_serial_lines();

    // both EXPOSURE pins rise in one core cycle
    bool exposure[2] = {bool(top->camera0_exposure), bool(top->camera1_exposure)};
    if (exposure[0] != exposure[1] && !exposure_skew_seen_) {
      exposure_skew_seen_ = true;
      fail("EXPOSURE pins differ at a core edge");
    }
    if (exposure[0] && !exposure_before_)
      exposure_rises.push_back(core_cycles());
    exposure_before_ = exposure[0];

    imu.core_edge(now_ps_, kCorePeriodPs, core_cycles() + 1, top->imu_serial_clock, top->imu_serial_out,
                  top->imu_chip_select_n);
    top->imu_interrupt = imu.interrupt();

    // Planted fault: MISO inverted between the part and the pin
    top->imu_serial_in = imu.serial_in() ^ (plant_ == Plant::imu_miso);
  }

  // Board pull-ups on both I2C lines, no slave
  void drive_serial_lines() {
    top->camera0_serial_clock = !(top->camera0_serial_clock__en && !top->camera0_serial_clock__out);
    top->camera0_serial_data = !(top->camera0_serial_data__en && !top->camera0_serial_data__out);
    top->camera1_serial_clock = !(top->camera1_serial_clock__en && !top->camera1_serial_clock__out);
    top->camera1_serial_data = !(top->camera1_serial_data__en && !top->camera1_serial_data__out);
  }

  Plant plant_ = Plant::none;
  bool planted_ = false;

  double now_ps_ = 0;
  double step_ps_ = 0;
  int vco_per_reference_ = 1;
  bool locked_ = false;
  bool released_ = false;
  Clock reference_, core_, sdram_, shift_, usb_, pixel_[2];

  uint64_t sdram_edges_ = 0;
  std::mt19937 random_{7};

  bool exposure_before_ = false;
  bool exposure_skew_seen_ = false;

  Ft232hPins pins_before_;
  bool transmit_high_before_[2] = {false, false};
  std::vector<uint8_t> stream_;
  std::vector<host::Record> answers_;
  size_t records_discarded_ = 0;
  size_t stray_records_ = 0;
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

// Register addresses
constexpr uint16_t kWidthRegister = 0x0002;
constexpr uint16_t kCameraEnable = 0x0004;
constexpr uint16_t kFramePeriod = 0x0005;
constexpr uint16_t kExposureLength = 0x0006;
constexpr uint16_t kTrigger = 0x0007;
constexpr uint16_t kCommit = 0x000b;
constexpr uint16_t kErrorFlags = 0x000d;
constexpr uint16_t kBuildSlot = 0x4000;
constexpr uint16_t kBuildStatus = 0x4005;
constexpr uint16_t kImuStatus = 0x8000;
constexpr uint16_t kImuControl = 0x8001;
constexpr uint16_t kImuSamples = 0x8006;
constexpr uint16_t kImuTable = 0x8010;
constexpr uint16_t kTraceControl = 0x9000;
constexpr uint16_t kTraceStatus = 0x9001;
constexpr uint16_t kTraceTriggerEnable = 0x9002;
constexpr uint16_t kTraceWriteIndex = 0x9008;
constexpr uint16_t kTraceEntryCount = 0x900a;
constexpr uint16_t kTraceReadIndex = 0x9010;
constexpr uint16_t kTraceData0 = 0x9011;

uint16_t capture_table(int camera) { return uint16_t(0x1400 + 0x1000 * camera); }
uint16_t tracking(int camera, uint16_t offset) { return uint16_t(0x5000 + 0x1000 * camera + offset); }

// Tracking thresholds of the CI scene
vio::TrackParams track_params() {
  vio::TrackParams params;
  params.prediction_mode = vio::PredictionMode::hold;
  params.conv_threshold = 8;
  params.resid_threshold = 40000;
  params.diverge_limit = 0;
  params.builder.det_log2 = 20;
  params.builder.eigenvalue = 600;
  return params;
}

// 10-bit frames of the model's test texture, the second one moved by a sub-pixel shift
vio::Image16 sensor_image(double shift_x, double shift_y) {
  vio::Image8 texture = vio::textured(kWidth, kHeight, shift_x, shift_y);
  vio::Image16 image(kWidth, kHeight);
  for (int y = 0; y < kHeight; y++)
    for (int x = 0; x < kWidth; x++)
      image.at(x, y) = uint16_t(texture.at(x, y) * 4 + (x + 3 * y) % 4);
  return image;
}

int fpn_offset(int camera, int column) { return (column * 37 + 11 * camera) % 41 - 20; }

// Features: two slots on each engine of both cameras, level-0 positions in 1/256 pixel
struct Feature {
  int camera;
  int slot;                 // camera-wide
  int64_t x;
  int64_t y;
};

std::vector<Feature> features() {
  const int positions[4][2] = {{42, 42}, {85, 42}, {42, 85}, {85, 85}};
  std::vector<Feature> out;
  for (int camera = 0; camera < 2; camera++)
    for (int index = 0; index < 4; index++)
      out.push_back({camera, (index % 2) * kSlots + index / 2, positions[index][0] * 256 + 37 * camera,
                     positions[index][1] * 256 + 11 * index});
  return out;
}

std::string describe_entry(const vio::TraceEntry &entry) {
  vio::TraceFields fields = vio::unpack_trace_entry(entry);
  return Bench::format("kind %d engine %d slot %d level %d iteration %d info %d x %u y %u residual %u",
                       int(fields.kind), fields.engine, fields.slot, fields.level, fields.iteration,
                       fields.info, fields.x, fields.y, fields.residual);
}

class Smoke {
public:
  Smoke(Bench &bench, Plant plant) : bench_(bench), plant_(plant), chip_(kWidth, kHeight, kSlots) {
    chip_.set_tracing(true);
  }

  void power_up();
  void registers();
  void trace_reset_values();
  void imu_configuration();
  void cameras();
  void builds();
  void arm_trace();
  void imu_disabled();
  void tracked_frame();
  void trace_readout();
  void imu_samples();
  void finish();

private:
  bool frame(uint32_t number, uint32_t expected_count);
  size_t expected_trace_entries() const;

  Bench &bench_;
  Plant plant_;
  vio::Chip chip_;
  vio::Image16 images_[2] = {sensor_image(0, 0), sensor_image(1.3, -0.7)};
  std::vector<Feature> built_;
  size_t stream_checked_[2] = {0, 0};
  std::map<std::pair<int, int>, std::vector<vio::TraceEntry>> model_trace_;
  int64_t timebase_offset_ = 0;       // bench core cycle less the chip's timebase
  bool timebase_known_ = false;
  size_t enabled_from_ = 0;           // first IMU interrupt with sampling enabled
};

void Smoke::power_up() {
  bench_.run_for_us(10);
  bench_.send({0x00});

  // The controller waits 100 us after configuration, so the store status is polled
  uint32_t status = 0;
  bool ready = false;
  while (!ready && bench_.now_us() < 200) {
    bench_.run_for_us(5);
    if (!bench_.read_one(0x3000, status))
      break;
    ready = ((status >> 24) & 1) != 0;
  }
  if (!ready)
    bench_.fail(Bench::format("store status 0x%08x, SDRAM controller not ready", status));
  else
    bench_.passes.push_back(Bench::format("SDRAM controller ready for use by %.1f us", bench_.now_us()));
}

void Smoke::registers() {
  bench_.expect(0x0000, {0x5356494f, 0x00010000}, "IDENTITY and VERSION");

  bench_.write(kWidthRegister, {288, 320});
  bench_.write(kExposureLength, {0x1234});
  bench_.expect(kWidthRegister, {288, 320}, "WIDTH and HEIGHT written and read back");
  bench_.expect(kExposureLength, {0x1234}, "EXPOSURE_LENGTH written and read back");

  // Column offset tables in block RAM, one packet of several words each way
  bench_.write(0x1400, {5, 0x7fd, 0x3ff, 0x400});
  bench_.write(0x27fc, {0x001, 0x555, 0x2aa, 0x7ff});
  bench_.expect(0x1400, {offset_word(5), offset_word(-3), offset_word(1023), offset_word(-1024)},
                "camera 0 offset table written and read back");
  bench_.expect(0x27fc, {offset_word(1), offset_word(-683), offset_word(682), offset_word(-1)},
                "camera 1 offset table written and read back");

  // Timebase counts core cycles
  uint32_t first = 0, second = 0;
  if (bench_.read_one(0x000a, first)) {
    uint64_t first_cycle = bench_.core_cycles();
    bench_.run_for_us(20);
    if (bench_.read_one(0x000a, second)) {
      uint64_t elapsed = bench_.core_cycles() - first_cycle;
      if (second <= first || second - first > elapsed + 200 || second - first + 200 < elapsed)
        bench_.fail(Bench::format("TIMEBASE went from %u to %u over %llu core cycles", first, second,
                                  (unsigned long long)elapsed));
      else
        bench_.passes.push_back(Bench::format("TIMEBASE advanced by %u over %llu core cycles",
                                              second - first, (unsigned long long)elapsed));
    }
  }

  bench_.expect(kErrorFlags, {0}, "ERROR_FLAGS clear");
}

// Every trace register reads zero after reset, and the trigger registers keep their fields
void Smoke::trace_reset_values() {
  bench_.expect(kTraceControl, std::vector<uint32_t>(14, 0), "trace registers 0x000 to 0x00D zero after reset");
  bench_.expect(kTraceReadIndex, {0}, "trace READ_INDEX zero after reset");
  bench_.write(kTraceTriggerEnable, {0xffffffff, 0xffffffff, 0xffffffff, 0xffffffff, 0xffffffff, 0xffffffff});
  bench_.expect(kTraceTriggerEnable, {0x10f, 0x37f, 0x7, 0xf, 0xf, 0xfff},
                "trace trigger registers and PRE_DEPTH keep their fields");
  bench_.write(kTraceTriggerEnable, std::vector<uint32_t>(6, 0));
}

// The front end writes its seven default table entries after reset, and the host then clears
// ENABLE so that the first interrupt is counted without a sample
void Smoke::imu_configuration() {
  uint32_t status = 0;
  double deadline = bench_.now_us() + 300;
  while (bench_.now_us() < deadline && bench_.read_one(kImuStatus, status) && (status & 3) != 3)
    bench_.run_for_us(10);
  if ((status & 3) != 3)
    bench_.fail(Bench::format("IMU STATUS 0x%08x, not configured by %.1f us", status, bench_.now_us()));
  else
    bench_.passes.push_back(Bench::format("IMU front end configured by %.1f us", bench_.now_us()));
  if (!bench_.imu.configured())
    for (const std::string &error : bench_.imu.setup_errors())
      bench_.fail("IMU part: " + error);

  bench_.expect(kImuControl, {1, 7, 0x43, 13, 3}, "IMU CONTROL, CONFIG_COUNT, BURST_ADDRESS and half-periods at reset");
  bench_.expect(kImuTable, {0x016b, 0x106a, 0x0019, 0x011a, 0x181b, 0x0037, 0x0138, 0},
                "IMU configuration table at reset");
  bench_.write(kImuControl, {0});

  // samples the part loads at its data-ready events, one each
  for (int index = 0; index < 16; index++)
    bench_.imu.samples.push_back({int16_t(0x1234 + 0x0111 * index), int16_t(-0x2345 - 0x0101 * index),
                                  int16_t(0x7abc - 0x1357 * index)});
}

// Geometry, column offsets and tracking settings, mirrored in the model, then frame 0
void Smoke::cameras() {
  bench_.write(kWidthRegister, {kWidth, kHeight});
  for (int camera = 0; camera < 2; camera++) {
    std::vector<uint32_t> words;
    for (int column = 0; column < kWidth; column++) {
      chip_.write_fpn(camera, column, fpn_offset(camera, column));
      words.push_back(uint32_t(fpn_offset(camera, column)) & 0x7ff);
    }
    bench_.write(capture_table(camera), words);

    vio::TrackParams params = track_params();
    chip_.stage_params(camera, params);
    bench_.write(tracking(camera, 0x001), {uint32_t(params.prediction_mode), params.conv_threshold,
                                           params.resid_threshold, params.diverge_limit,
                                           uint32_t(params.builder.det_log2), uint32_t(params.builder.eigenvalue)});
  }
  chip_.commit();
  bench_.write(kCommit, {1});

  std::vector<uint32_t> words;
  if (bench_.read(capture_table(1), 4, words))
    for (int column = 0; column < 4; column++)
      if (words[size_t(column)] != offset_word(fpn_offset(1, column)))
        bench_.fail(Bench::format("camera 1 offset %d reads 0x%08x", column, words[size_t(column)]));

  // Frames are triggered by the host alone
  bench_.write(kFramePeriod, {0});
  bench_.write(kExposureLength, {500});
  bench_.write(kCameraEnable, {3});
  for (SensorModel &sensor : bench_.sensor)
    sensor.image_source = [this](int, uint32_t trigger) -> const vio::Image16 * {
      return trigger < 2 ? &images_[trigger] : nullptr;
    };
  bench_.write(kTrigger, {1});
  if (frame(0, 0))
    bench_.passes.push_back("frame 0 of both cameras captured and published, headers equal to the model");
}

// Header and feature records of one frame of both cameras against the model
bool Smoke::frame(uint32_t number, uint32_t expected_count) {
  size_t wanted[2] = {stream_checked_[0] + 1 + expected_count, stream_checked_[1] + 1 + expected_count};
  bool arrived = bench_.run_until(
      [&] { return bench_.stream[0].size() >= wanted[0] && bench_.stream[1].size() >= wanted[1]; }, 3000);
  if (!arrived) {
    bench_.fail(Bench::format("frame %u: camera 0 sent %zu and camera 1 %zu of %u records", number,
                              bench_.stream[0].size() - stream_checked_[0],
                              bench_.stream[1].size() - stream_checked_[1], 1 + expected_count));
    return false;
  }

  bool equal = true;
  for (int camera = 0; camera < 2; camera++) {
    const host::Record &header = bench_.stream[camera][stream_checked_[camera]];
    if (header.type() != host::RECORD_HEADER) {
      bench_.fail(Bench::format("camera %d frame %u: record %s where the header was due", camera, number,
                                header.hex().c_str()));
      return false;
    }

    // The trigger stamp maps the chip's timebase onto the bench's core cycles
    uint32_t timestamp = uint32_t(header.field(59, 28));
    if (number < bench_.exposure_rises.size()) {
      int64_t offset = int64_t(bench_.exposure_rises[number]) - int64_t(timestamp);
      if (!timebase_known_) {
        timebase_offset_ = offset;
        timebase_known_ = true;
      } else if (offset != timebase_offset_) {
        bench_.fail(Bench::format("camera %d frame %u trigger stamp %u is %lld cycles off its EXPOSURE rise", camera,
                                  number, timestamp, (long long)(offset - timebase_offset_)));
        equal = false;
      }
    } else {
      bench_.fail(Bench::format("frame %u header without an EXPOSURE rise", number));
      equal = false;
    }

    vio::FrameInput input;
    input.raw = &images_[number];
    input.number = number;
    input.timestamp = timestamp;
    vio::FrameOutput output = chip_.process_frame(camera, input);
    for (size_t index = 0; index < output.records.size(); index++) {
      const host::Record &record = bench_.stream[camera][stream_checked_[camera] + index];
      if (model_record(record) != output.records[index]) {
        bench_.fail(Bench::format("camera %d frame %u record %zu: netlist %s, model %s", camera, number, index,
                                  model_record(record).hex().c_str(), output.records[index].hex().c_str()));
        equal = false;
      }
    }
    for (const vio::FeatureOutput &feature : output.features) {
      int engine = 2 * camera + feature.slot / kSlots;
      int slot = feature.slot % kSlots;
      std::vector<vio::TraceEntry> entries = vio::trace_entries(engine, slot, feature.trace);
      std::vector<vio::TraceEntry> &kept = model_trace_[{engine, slot}];
      kept.insert(kept.end(), entries.begin(), entries.end());
    }
    stream_checked_[camera] += output.records.size();
  }
  return equal;
}

// Templates on frame 0, one GO per camera at a time, each reply equal to the model's
void Smoke::builds() {
  size_t replies_before[2] = {bench_.stream[0].size(), bench_.stream[1].size()};
  std::vector<Feature> requested = features();
  size_t issued[2] = {0, 0};
  for (const Feature &feature : requested) {
    uint32_t status = 0;
    bool free = bench_.run_until(
        [&] { return bench_.read_one(kBuildStatus, status) && !((status >> (2 + feature.camera)) & 1); }, 500);
    if (!free) {
      bench_.fail(Bench::format("BUILD_STATUS 0x%x, camera %d command still pending", status, feature.camera));
      return;
    }
    bench_.write(kBuildSlot, {uint32_t(feature.slot), uint32_t(feature.x) & 0xfffff, uint32_t(feature.y) & 0xfffff, 0,
                              uint32_t(feature.camera)});
    issued[feature.camera]++;
  }
  if (!bench_.run_until(
          [&] {
            return bench_.stream[0].size() >= replies_before[0] + issued[0]
                   && bench_.stream[1].size() >= replies_before[1] + issued[1];
          },
          500)) {
    bench_.fail(Bench::format("build replies: camera 0 %zu of %zu, camera 1 %zu of %zu",
                              bench_.stream[0].size() - replies_before[0], issued[0],
                              bench_.stream[1].size() - replies_before[1], issued[1]));
    return;
  }

  size_t next[2] = {replies_before[0], replies_before[1]};
  int ok = 0;
  for (const Feature &feature : requested) {
    vio::BuildCommand command;
    command.camera = feature.camera;
    command.slot = feature.slot;
    command.x0 = feature.x;
    command.y0 = feature.y;
    command.frame = 0;
    vio::BuildOutput expected = chip_.build(command);
    const host::Record &reply = bench_.stream[feature.camera][next[feature.camera]++];
    if (model_record(reply) != expected.record)
      bench_.fail(Bench::format("camera %d build slot %d: netlist %s, model %s", feature.camera, feature.slot,
                                model_record(reply).hex().c_str(), expected.record.hex().c_str()));
    else if (expected.status == vio::BuildStatus::ok) {
      built_.push_back(feature);
      ok++;
    }
  }
  stream_checked_[0] = next[0];
  stream_checked_[1] = next[1];
  if (ok != int(requested.size()))
    bench_.fail(Bench::format("%d of %zu builds equal to the model and ok", ok, requested.size()));
  else
    bench_.passes.push_back(Bench::format("%d template builds on frame 0, replies equal to the model", ok));
  bench_.expect(kBuildStatus, {0}, "BUILD_STATUS idle with no refused GO");

  // the built slots are tracked from frame 1 on
  for (int camera = 0; camera < 2; camera++) {
    std::vector<uint32_t> valid(size_t((2 * kSlots + 31) / 32), 0);
    for (const Feature &feature : built_)
      if (feature.camera == camera) {
        chip_.stage_valid(camera, feature.slot, true);
        valid[size_t(feature.slot / 32)] |= 1u << (feature.slot % 32);
      }
    bench_.write(tracking(camera, 0x010), valid);
  }
  chip_.commit();
  bench_.write(kCommit, {1});
}

// ARM and FORCE in one write trigger at once, at entry 0, which comes with frame 1
void Smoke::arm_trace() {
  bench_.write(kTraceControl, {0x5});
  bench_.expect(kTraceStatus, {0x3, 0, 0, 0, 0, 0, 0, 0, 0, 0},
                "trace armed and triggered by ARM with FORCE, trigger at index 0, no entry before the pass");
}

// The first interrupt came with ENABLE clear, so it is counted and gets no sample
void Smoke::imu_disabled() {
  if (!bench_.run_until([&] { return !bench_.imu.interrupts.empty(); }, 2000)) {
    bench_.fail("the IMU part raised no interrupt");
    return;
  }
  bench_.run_for_us(30);
  enabled_from_ = bench_.imu.interrupts.size();
  std::vector<uint32_t> counts;
  if (bench_.read(kImuSamples, 2, counts)) {
    if (counts[0] != 0 || counts[1] != enabled_from_ || !bench_.imu_records.empty())
      bench_.fail(Bench::format("with ENABLE clear the IMU wrote %u samples and counted %u of %zu interrupts, "
                                "%zu records sent",
                                counts[0], counts[1], enabled_from_, bench_.imu_records.size()));
    else
      bench_.passes.push_back(Bench::format("%zu IMU interrupts counted with ENABLE clear, no sample", enabled_from_));
  }
  bench_.write(kImuControl, {1});
}

size_t Smoke::expected_trace_entries() const {
  size_t count = 0;
  for (const auto &slot : model_trace_)
    count += slot.second.size();
  return count;
}

// Frame 1 tracks every built slot from its template position
void Smoke::tracked_frame() {
  int per_camera[2] = {0, 0};
  for (const Feature &feature : built_)
    per_camera[feature.camera]++;
  if (per_camera[0] != per_camera[1]) {
    bench_.fail("cameras built different numbers of slots");
    return;
  }
  bench_.write(kTrigger, {1});
  if (frame(1, uint32_t(per_camera[0])))
    bench_.passes.push_back(Bench::format("frame 1 of both cameras, %d feature records equal to the model",
                                          2 * per_camera[0]));
}

// The ring holds every event of the pass in each slot's order, the trigger at its first entry
void Smoke::trace_readout() {
  size_t expected = expected_trace_entries();
  uint32_t count = 0;
  bench_.run_until([&] { return bench_.read_one(kTraceEntryCount, count) && count >= expected; }, 200);
  bench_.expect(kTraceStatus, {0x3}, "trace armed and triggered before STOP");
  bench_.write(kTraceControl, {0x2});

  // WRITE_INDEX, TRIGGER_INDEX, ENTRY_COUNT, PRE_COUNT, FIRST_INDEX, LOST
  std::vector<uint32_t> state;
  uint32_t status = 0;
  if (!bench_.read_one(kTraceStatus, status) || !bench_.read(kTraceWriteIndex, 6, state))
    return;
  uint32_t write_index = state[0], trigger_index = state[1], entry_count = state[2], pre_count = state[3],
           first_index = state[4], lost = state[5];
  std::string summary = Bench::format("STATUS 0x%x, WRITE_INDEX %u, TRIGGER_INDEX %u, ENTRY_COUNT %u, PRE_COUNT %u, "
                                      "FIRST_INDEX %u, LOST %u",
                                      status, write_index, trigger_index, entry_count, pre_count, first_index, lost);
  if (status != 0x2 || entry_count != expected || pre_count != 0 || lost != 0 || trigger_index != first_index
      || first_index != ((write_index - entry_count) & 0xfff)) {
    bench_.fail("trace after STOP: " + summary + Bench::format(", the model has %zu entries", expected));
    return;
  }
  bench_.passes.push_back("trace after STOP: " + summary);

  // Planted fault: the readout starts one entry late
  uint32_t start = (first_index + (plant_ == Plant::trace_readout ? 1 : 0)) & 0xfff;
  bench_.write(kTraceReadIndex, {start});
  std::vector<std::pair<uint16_t, unsigned>> blocks(entry_count, {kTraceData0, 3});
  std::vector<uint32_t> words;
  if (!bench_.read_blocks(blocks, words))
    return;

  std::map<std::pair<int, int>, std::vector<vio::TraceEntry>> captured;
  for (uint32_t index = 0; index < entry_count; index++) {
    vio::TraceEntry entry = vio::TraceEntry::from_words(&words[3 * index]);
    vio::TraceFields fields = vio::unpack_trace_entry(entry);
    captured[{fields.engine, fields.slot}].push_back(entry);
  }
  int slots_equal = 0;
  for (const auto &slot : captured) {
    auto model = model_trace_.find(slot.first);
    if (model == model_trace_.end()) {
      bench_.fail(Bench::format("trace entries of engine %d slot %d, which the pass did not track: %s",
                                slot.first.first, slot.first.second, describe_entry(slot.second.front()).c_str()));
      continue;
    }
    const std::vector<vio::TraceEntry> &want = model->second;
    size_t common = std::min(want.size(), slot.second.size());
    size_t index = 0;
    while (index < common && slot.second[index] == want[index])
      index++;
    if (index == common && want.size() == slot.second.size()) {
      slots_equal++;
      continue;
    }
    if (index < common)
      bench_.fail(Bench::format("trace engine %d slot %d entry %zu: netlist %s, model %s", slot.first.first,
                                slot.first.second, index, describe_entry(slot.second[index]).c_str(),
                                describe_entry(want[index]).c_str()));
    else
      bench_.fail(Bench::format("trace engine %d slot %d: %zu entries, the model has %zu", slot.first.first,
                                slot.first.second, slot.second.size(), want.size()));
  }
  if (slots_equal == int(model_trace_.size()))
    bench_.passes.push_back(Bench::format("trace: %u entries read through READ_INDEX and DATA0 to DATA2, "
                                          "%d engine slots equal to the model in order",
                                          entry_count, slots_equal));
  else
    bench_.fail(Bench::format("trace: %d of %zu engine slots equal to the model", slots_equal, model_trace_.size()));
}

// Three samples with ENABLE set, each with the values the part sent and a stamp within 20 us
// of its interrupt pin, 50,000 core cycles apart
void Smoke::imu_samples() {
  const size_t wanted = 3;
  if (!bench_.run_until([&] { return bench_.imu_records.size() >= wanted; }, 3500)) {
    bench_.fail(Bench::format("%zu IMU records of %zu", bench_.imu_records.size(), wanted));
    return;
  }
  const std::vector<ImuInterrupt> &interrupts = bench_.imu.interrupts;
  if (interrupts.size() < enabled_from_ + wanted) {
    bench_.fail(Bench::format("%zu IMU records from %zu interrupts", bench_.imu_records.size(),
                              interrupts.size() - enabled_from_));
    return;
  }

  bool good = true;
  int64_t latency_low = 1 << 30, latency_high = -(1 << 30);
  uint32_t previous_stamp = 0;
  for (size_t index = 0; index < wanted; index++) {
    const host::Record &record = bench_.imu_records[index].record;
    const ImuInterrupt &interrupt = interrupts[enabled_from_ + index];
    int16_t values[3] = {int16_t(record.field(39, 24)), int16_t(record.field(55, 40)), int16_t(record.field(71, 56))};
    if (record.field(3, 3) != 0 || values[0] != interrupt.rates[0] || values[1] != interrupt.rates[1]
        || values[2] != interrupt.rates[2]) {
      bench_.fail(Bench::format("IMU sample %zu: the part sent (%d, %d, %d), the record %s holds (%d, %d, %d)", index,
                                interrupt.rates[0], interrupt.rates[1], interrupt.rates[2], record.hex().c_str(),
                                values[0], values[1], values[2]));
      good = false;
    }

    // stamps are compared in their 20 bits, which span 21 ms
    uint32_t stamp = uint32_t(record.field(23, 4));
    int64_t latency = int64_t((uint64_t(stamp) + uint64_t(timebase_offset_) - interrupt.core_cycle) & 0xfffff);
    if (latency >= 0x80000)
      latency -= 0x100000;
    latency_low = std::min(latency_low, latency);
    latency_high = std::max(latency_high, latency);
    if (!timebase_known_ || latency < 0 || latency > 1000) {
      bench_.fail(Bench::format("IMU sample %zu stamped %lld core cycles after its interrupt", index, (long long)latency));
      good = false;
    }
    if (index > 0) {
      uint32_t step = (stamp - previous_stamp) & 0xfffff;
      if (step < 49900 || step > 50100) {
        bench_.fail(Bench::format("IMU sample %zu stamped %u core cycles after the one before", index, step));
        good = false;
      }
    }
    previous_stamp = stamp;
  }
  if (good)
    bench_.passes.push_back(Bench::format("%zu IMU records with the part's values, stamped %lld to %lld core cycles "
                                          "after the interrupt pin",
                                          wanted, (long long)latency_low, (long long)latency_high));

  // STATUS, CONTROL, the counters and the latest sample
  const ImuInterrupt &last = interrupts[enabled_from_ + wanted - 1];
  std::vector<uint32_t> words;
  if (!bench_.read(kImuStatus, 13, words))
    return;
  uint32_t expected_status = 0x3 | uint32_t(wanted) << 8 | uint32_t(wanted) << 16;
  bool counters = words[0] == expected_status && words[1] == 1 && words[6] == wanted
                  && words[7] == enabled_from_ + wanted && words[8] == 0 && words[9] == 0
                  && (words[10] & 0xfffff) == uint32_t(bench_.imu_records[wanted - 1].record.field(23, 4))
                  && words[11] == (uint32_t(uint16_t(last.rates[1])) << 16 | uint16_t(last.rates[0]))
                  && words[12] == uint16_t(last.rates[2]);
  std::string summary = Bench::format("STATUS 0x%x, SAMPLES %u, INTERRUPTS %u, OVERRUNS %u, RECORDS_SKIPPED %u, "
                                      "LATEST 0x%x 0x%08x 0x%04x",
                                      words[0], words[6], words[7], words[8], words[9], words[10], words[11], words[12]);
  if (counters)
    bench_.passes.push_back("IMU registers: " + summary);
  else
    bench_.fail("IMU registers: " + summary);

  size_t bursts = 0, writes = 0;
  for (const ImuTransfer &transfer : bench_.imu.transfers) {
    if (transfer.read && transfer.address == 0x43 && transfer.data.size() == 6)
      bursts++;
    else if (!transfer.read && transfer.data.size() == 1)
      writes++;
    else
      bench_.fail(Bench::format("IMU transfer %s of 0x%02x with %zu bytes", transfer.read ? "read" : "write",
                                transfer.address, transfer.data.size()));
  }
  if (writes != 7 || bursts != wanted)
    bench_.fail(Bench::format("IMU part saw %zu configuration writes and %zu bursts", writes, bursts));
}

void Smoke::finish() {
  bench_.expect(kErrorFlags, {0}, "ERROR_FLAGS clear at the end");
  for (int camera = 0; camera < 2; camera++)
    if (bench_.stream[camera].size() != stream_checked_[camera])
      bench_.fail(Bench::format("camera %d sent %zu records more than expected", camera,
                                bench_.stream[camera].size() - stream_checked_[camera]));
  bench_.check_devices();
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  const std::map<std::string, std::pair<Plant, const char *>> plants = {
      {"--plant-lost-byte", {Plant::lost_byte, " with a byte lost at the bridge"}},
      {"--plant-imu-miso", {Plant::imu_miso, " with IMU MISO inverted"}},
      {"--plant-trace-readout", {Plant::trace_readout, " with the trace read one entry late"}}};
  Plant plant = Plant::none;
  const char *label = "";
  if (argc > 1) {
    auto found = plants.find(argv[1]);
    if (found == plants.end()) {
      std::fprintf(stderr, "unknown option %s\n", argv[1]);
      return 2;
    }
    plant = found->second.first;
    label = found->second.second;
  }
  auto started = std::chrono::steady_clock::now();

  Bench bench(plant);
  Smoke smoke(bench, plant);
  smoke.power_up();
  smoke.registers();
  smoke.trace_reset_values();
  smoke.imu_configuration();
  smoke.cameras();
  smoke.builds();
  smoke.arm_trace();
  smoke.imu_disabled();
  smoke.tracked_frame();
  smoke.trace_readout();
  smoke.imu_samples();
  smoke.finish();

  const SdramModel::Counts &counts = bench.sdram.counts();
  if (counts.modes == 0 || counts.refreshes == 0)
    bench.fail(Bench::format("SDRAM saw %llu mode loads and %llu refreshes",
                             (unsigned long long)counts.modes, (unsigned long long)counts.refreshes));

  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  for (const std::string &line : bench.passes)
    std::printf("PASS %s\n", line.c_str());
  for (const std::string &line : bench.failures)
    std::printf("FAIL %s\n", line.c_str());
  std::printf("SDRAM commands: %llu mode loads, %llu refreshes, %llu precharges, %llu reads, %llu writes\n",
              (unsigned long long)counts.modes, (unsigned long long)counts.refreshes,
              (unsigned long long)counts.precharges, (unsigned long long)counts.reads,
              (unsigned long long)counts.writes);
  std::printf("%d slots per engine, %.1f us simulated, %llu core cycles in %.1f s (%.0f core cycles/s)\n", kSlots,
              bench.now_us(), (unsigned long long)bench.core_cycles(), wall,
              bench.core_cycles() / std::max(wall, 1e-3));
  bool passed = bench.failures.empty();
  std::printf("netlist smoke%s: %s\n", label, passed ? "passed" : "failed");
  std::fflush(stdout);
  return passed ? 0 : 1;
}
