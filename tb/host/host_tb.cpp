// Host interface, global control and result queue testbench
#include "Vhost_tb_top.h"
#include "ft232h_model.hpp"
#include "host_packets.hpp"
#include "verilated.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

using host::Record;

namespace {

constexpr uint64_t CORE_HALF_PS = 10000;  // 50 MHz
constexpr uint64_t USB_HALF_PS = 8333;    // 60 MHz, before drift

// Control window registers
constexpr uint16_t REG_IDENTITY = 0x000;
constexpr uint16_t REG_WIDTH = 0x002;
constexpr uint16_t REG_HEIGHT = 0x003;
constexpr uint16_t REG_FRAME_PERIOD = 0x005;
constexpr uint16_t REG_EXPOSURE_LENGTH = 0x006;
constexpr uint16_t REG_TRIGGER = 0x007;
constexpr uint16_t REG_COMMIT = 0x00B;
constexpr uint16_t REG_RESET = 0x00C;
constexpr uint16_t REG_ERROR_FLAGS = 0x00D;
constexpr uint16_t REG_LED = 0x00E;
constexpr uint16_t QUEUE_FRAMES_DROPPED = 0x7002;
constexpr uint16_t QUEUE_MARKERS_LOST = 0x7003;
constexpr uint16_t QUEUE_IMU_DROPPED = 0x7004;

constexpr uint32_t ERROR_ACCESS = 1u << 0;
constexpr uint32_t ERROR_FRAMING = 1u << 1;
constexpr uint32_t ERROR_ORDER = 1u << 2;
constexpr uint32_t ERROR_USB_STOPPED = 1u << 3;
constexpr uint32_t ERROR_GEOMETRY = 1u << 4;
constexpr uint32_t ERROR_TRIGGER = 1u << 5;

template <size_t WORDS>
void set_record(VlWide<WORDS> &wide, int index, const Record &record) {
  for (int bit = 0; bit < 72; bit++) {
    int position = index * 72 + bit;
    uint32_t mask = 1u << (position % 32);
    if ((record.bytes[bit / 8] >> (bit % 8)) & 1u)
      wide[position / 32] |= mask;
    else
      wide[position / 32] &= ~mask;
  }
}

uint32_t default_word(uint16_t address) { return 0x9E3779B1u * (address + 1u); }

struct FrameJob {
  int camera = 0;
  unsigned number = 0;
  unsigned count = 0;
  bool reserved = false;
  bool dropped = false;
  std::vector<std::vector<unsigned>> ranks;  // per engine of the camera, in delivery order
};

struct ReplyJob {
  unsigned id = 0;
  bool reserved = false;
  uint64_t due = 0;
  uint64_t not_before = 0;
  bool sent = false;
};

class Bench {
  // The context must outlive the model, so it is declared first.
  std::unique_ptr<VerilatedContext> context_;

public:
  explicit Bench(uint32_t seed, double usb_drift_ppm = 0.0)
      : context_(std::make_unique<VerilatedContext>()), random_(seed), ftdi(seed * 7 + 1) {
    top = std::make_unique<Vhost_tb_top>(context_.get());
    usb_half_ps_ = static_cast<uint64_t>(USB_HALF_PS * (1.0 + usb_drift_ppm * 1e-6));
    top->button_n = 0;
    top->usb_rxf_n_pin = 1;
    top->usb_txe_n_pin = 0;
    top->eval();
    run_cycles(8);
    top->button_n = 1;
    run_cycles(8);
    ftdi.clear();
  }

  std::unique_ptr<Vhost_tb_top> top;
  std::mt19937 random_;
  Ft232hModel ftdi;

  // Remote slave behind windows other than 0x0 and 0x7
  std::map<uint16_t, uint32_t> remote_memory;
  std::vector<std::pair<uint16_t, uint32_t>> remote_writes;
  int remote_latency_max = 3;
  int silent_window = -1;        // a window whose unit never answers

  // Queue traffic
  std::vector<FrameJob> frames[2];
  size_t frame_next[2] = {0, 0};
  double record_chance = 0.5;
  std::vector<ReplyJob> replies[2];
  size_t reply_next[2] = {0, 0};
  std::vector<unsigned> imu_sent;
  unsigned imu_next = 0;
  unsigned imu_pending = 0;
  std::vector<uint8_t> monitor_bytes;

  // Control observations
  std::vector<uint64_t> trigger_cycles;
  std::vector<std::pair<unsigned, uint32_t>> trigger_tags;
  std::vector<uint32_t> trigger_timebase;
  uint64_t exposure_mismatch = 0;
  uint64_t exposure_rise_without_trigger = 0;
  std::vector<uint64_t> commit_cycles;
  uint64_t core_cycles = 0;
  uint64_t usb_cycles = 0;
  uint64_t space_errors = 0;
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
  }

  // Register read through a packet, waiting for its reply record
  bool read_register(uint16_t address, uint32_t &value, uint64_t limit = 200000) {
    size_t start = ftdi.received.size();
    send(host::read_packet(address, 1));
    bool found = run_until([&] {
      auto records = host::decode_records(tail(start));
      for (auto &record : records)
        if (record.type() == host::RECORD_READ && record.field(19, 4) == address) {
          value = static_cast<uint32_t>(record.field(51, 20));
          return true;
        }
      return false;
    }, limit);
    return found;
  }

  bool write_register(uint16_t address, uint32_t value) {
    send(host::write_packet(address, {value}));
    return run_until([&] { return ftdi.to_device.empty(); }, 100000) && (run_cycles(64), true);
  }

  std::vector<uint8_t> tail(size_t start) const {
    return std::vector<uint8_t>(ftdi.received.begin() + static_cast<long>(start), ftdi.received.end());
  }

  // Frame of n records for a camera, ranks spread over its two engines in random order
  void add_frame(int camera, unsigned number, unsigned count) {
    FrameJob job;
    job.camera = camera;
    job.number = number;
    job.count = count;
    unsigned split = count ? static_cast<unsigned>(random_() % (count + 1)) : 0;
    job.ranks.resize(2);
    for (unsigned rank = 0; rank < count; rank++) job.ranks[rank < split ? 0 : 1].push_back(rank);
    for (auto &list : job.ranks) std::shuffle(list.begin(), list.end(), random_);
    frames[camera].push_back(job);
  }

  void add_reply(int builder, unsigned id, uint64_t delay, uint64_t not_before = 0) {
    ReplyJob job;
    job.id = id;
    job.due = delay;
    job.not_before = not_before;
    replies[builder].push_back(job);
  }

  bool traffic_done() const {
    for (int c = 0; c < 2; c++) {
      if (frame_next[c] < frames[c].size()) return false;
      if (reply_next[c] < replies[c].size()) return false;
    }
    return imu_pending == 0;
  }

  static Record header(int camera, unsigned number, unsigned count) {
    Record record;
    record.set(2, 0, host::RECORD_HEADER);
    record.set(3, 3, static_cast<uint64_t>(camera));
    record.set(19, 4, number);
    record.set(59, 28, 0x1000u + number);
    record.set(69, 62, count);
    return record;
  }

  static Record feature(int camera, unsigned number, unsigned rank) {
    Record record;
    record.set(2, 0, host::RECORD_FEATURE);
    record.set(3, 3, static_cast<uint64_t>(camera));
    record.set(11, 4, rank);
    record.set(29, 12, number & 0x3FFFFu);
    record.set(46, 30, (number * 131u + rank * 7u) & 0x1FFFFu);
    return record;
  }

  static Record build_reply(int builder, unsigned id) {
    Record record;
    record.set(2, 0, host::RECORD_BUILD);
    record.set(3, 3, static_cast<uint64_t>(builder));
    record.set(27, 12, id);
    return record;
  }

  static Record imu(unsigned id) {
    Record record;
    record.set(2, 0, host::RECORD_IMU);
    record.set(23, 4, id);
    record.set(71, 56, id * 3u);
    return record;
  }

private:
  uint64_t now_ = 0;
  uint64_t next_core_ = CORE_HALF_PS;
  uint64_t next_usb_ = USB_HALF_PS / 2;
  uint64_t usb_half_ps_ = USB_HALF_PS;
  bool core_level_ = false;
  bool usb_level_ = false;

  // Remote slave state
  bool remote_busy_ = false;
  int remote_wait_ = 0;
  bool last_exposure_high_ = false;

  void step() {
    bool core_first = !usb_clock_running || next_core_ <= next_usb_;
    if (core_first) {
      now_ = next_core_;
      next_core_ += CORE_HALF_PS;
      core_level_ = !core_level_;
      if (core_level_)
        core_rising();
      else {
        top->clock = 0;
        top->eval();
      }
    } else {
      now_ = next_usb_;
      next_usb_ += usb_half_ps_;
      usb_level_ = !usb_level_;
      if (usb_level_)
        usb_rising();
      else {
        top->usb_clock = 0;
        top->eval();
      }
    }
  }

public:
  void stop_usb_clock() { usb_clock_running = false; }
  void start_usb_clock() {
    usb_clock_running = true;
    next_usb_ = now_ + usb_half_ps_;
  }

private:
  void usb_rising() {
    Ft232hPins pins;
    pins.data_out = top->usb_data_pin_out;
    pins.data_drive = top->usb_data_pin_drive;
    pins.rd_n = top->usb_rd_n_pin;
    pins.wr_n = top->usb_wr_n_pin;
    pins.oe_n = top->usb_oe_n_pin;
    pins.siwu_n = top->usb_siwu_n_pin;
    top->usb_clock = 1;
    top->eval();
    ftdi.edge(pins);
    Ft232hPins after;
    after.data_out = top->usb_data_pin_out;
    after.data_drive = top->usb_data_pin_drive;
    after.oe_n = top->usb_oe_n_pin;
    top->usb_txe_n_pin = ftdi.txe_n();
    top->usb_rxf_n_pin = ftdi.rxf_n();
    top->usb_data_pin_in = ftdi.data_in(after);
    top->eval();
    usb_cycles++;
  }

  void core_rising() {
    sample();
    top->clock = 1;
    top->eval();
    core_cycles++;
    drive();
    top->eval();
  }

  void sample() {
    if (top->monitor_byte_valid) monitor_bytes.push_back(top->monitor_byte);
    if (top->monitor_space_error) space_errors++;

    // Remote slave
    uint16_t remote_key = static_cast<uint16_t>((top->remote_window << 12) | top->remote_address);
    if (remote_busy_ && top->remote_ready && top->remote_select) {
      if (top->remote_write) {
        remote_memory[remote_key] = top->remote_write_data;
        remote_writes.emplace_back(remote_key, top->remote_write_data);
      }
      remote_busy_ = false;
    } else if (!remote_busy_ && top->remote_select && top->remote_window != silent_window) {
      remote_busy_ = true;
      remote_wait_ = remote_latency_max ? static_cast<int>(random_() % (remote_latency_max + 1)) : 0;
    }

    // Queue handshakes
    for (int c = 0; c < 2; c++) {
      if (frame_next[c] >= frames[c].size()) continue;
      FrameJob &job = frames[c][frame_next[c]];
      if (!job.reserved && ((top->reserve_valid >> c) & 1) && ((top->reserve_ready >> c) & 1)) {
        job.reserved = true;
        job.dropped = (top->reserve_dropped >> c) & 1;
      }
      for (int e = 0; e < 2; e++) {
        int engine = 2 * c + e;
        if (((top->record_valid >> engine) & 1) && ((top->record_ready >> engine) & 1))
          job.ranks[e].erase(job.ranks[e].begin());
      }
      if (job.reserved && job.ranks[0].empty() && job.ranks[1].empty()) frame_next[c]++;
    }
    for (int b = 0; b < 2; b++) {
      if (reply_next[b] >= replies[b].size()) continue;
      ReplyJob &job = replies[b][reply_next[b]];
      if (!job.reserved && ((top->reply_reserve_valid >> b) & 1) && ((top->reply_reserve_ready >> b) & 1)) {
        job.reserved = true;
        job.due += core_cycles;
      } else if (job.reserved && ((top->reply_valid >> b) & 1)) {
        job.sent = true;
        reply_next[b]++;
      }
    }
    if (top->imu_record_valid && top->imu_record_ready) {
      imu_sent.push_back(imu_next);
      imu_next++;
      imu_pending--;
    }

    // Control outputs
    bool exposure_high = (top->exposure & 1) != 0;
    if (((top->exposure >> 1) & 1) != (top->exposure & 1)) exposure_mismatch++;
    if (top->trigger) {
      trigger_cycles.push_back(core_cycles);
      trigger_tags.emplace_back(top->trigger_number, top->trigger_timestamp);
      trigger_timebase.push_back(top->timebase);
    }
    if (exposure_high && !last_exposure_high_ && !top->trigger) exposure_rise_without_trigger++;
    last_exposure_high_ = exposure_high;
    if (top->commit) commit_cycles.push_back(core_cycles);
  }

  void drive() {
    // Remote slave answer
    top->remote_ready = 0;
    if (remote_busy_) {
      if (remote_wait_ == 0) {
        uint16_t key = static_cast<uint16_t>((top->remote_window << 12) | top->remote_address);
        auto found = remote_memory.find(key);
        top->remote_ready = 1;
        top->remote_read_data = found != remote_memory.end() ? found->second : default_word(key);
      } else {
        remote_wait_--;
      }
    }

    // Reservations and engine records
    uint8_t reserve_valid = 0;
    uint8_t record_valid = 0;
    uint16_t reserve_count = 0;
    uint32_t record_rank = 0;
    uint8_t record_camera = 0;
    for (int c = 0; c < 2; c++) {
      if (frame_next[c] >= frames[c].size()) continue;
      FrameJob &job = frames[c][frame_next[c]];
      if (!job.reserved) {
        reserve_valid |= static_cast<uint8_t>(1u << c);
        reserve_count |= static_cast<uint16_t>(job.count << (8 * c));
        set_record(top->reserve_header, c, header(c, job.number, job.count));
        continue;
      }
      for (int e = 0; e < 2; e++) {
        int engine = 2 * c + e;
        if (job.ranks[e].empty()) continue;
        if (std::uniform_real_distribution<double>(0, 1)(random_) > record_chance) continue;
        unsigned rank = job.ranks[e].front();
        record_valid |= static_cast<uint8_t>(1u << engine);
        record_camera |= static_cast<uint8_t>(c << engine);
        record_rank |= rank << (8 * engine);
        set_record(top->record, engine, feature(c, job.number, rank));
      }
    }
    top->reserve_valid = reserve_valid;
    top->reserve_count = reserve_count;
    top->record_valid = record_valid;
    top->record_camera = record_camera;
    top->record_rank = record_rank;

    // Build replies
    uint8_t reply_reserve = 0;
    uint8_t reply_valid = 0;
    for (int b = 0; b < 2; b++) {
      if (reply_next[b] >= replies[b].size()) continue;
      ReplyJob &job = replies[b][reply_next[b]];
      if (!job.reserved && core_cycles >= job.not_before)
        reply_reserve |= static_cast<uint8_t>(1u << b);
      else if (core_cycles >= job.due) {
        reply_valid |= static_cast<uint8_t>(1u << b);
        set_record(top->reply, b, build_reply(b, job.id));
      }
    }
    top->reply_reserve_valid = reply_reserve;
    top->reply_valid = reply_valid;

    // IMU samples
    top->imu_record_valid = imu_pending > 0;
    if (imu_pending) set_record(top->imu_record, 0, imu(imu_next));
  }
};

// Stream checks

struct StreamCheck {
  std::vector<std::string> errors;
  std::vector<Record> reads;
  std::set<std::pair<int, unsigned>> headers;  // camera, frame
  std::set<std::pair<int, unsigned>> markers;
  std::set<std::pair<int, unsigned>> replies;
  std::vector<unsigned> imu;
  size_t features = 0;

  void error(const std::string &text) {
    if (errors.size() < 20) errors.push_back(text);
  }
};

// Every feature record follows the header of its frame, in rank order, and a header's count
// is met before the camera's next header or marker.
StreamCheck check_stream(const std::vector<Record> &records, bool expect_clean_start = true) {
  StreamCheck check;
  struct CameraState {
    bool open = false;
    unsigned frame = 0;
    unsigned count = 0;
    unsigned next = 0;
    bool any = false;
    unsigned last_frame = 0;
  } camera[2];
  for (const Record &record : records) {
    unsigned type = record.type();
    int c = static_cast<int>(record.field(3, 3));
    switch (type) {
    case host::RECORD_HEADER:
    case host::RECORD_DROPPED: {
      CameraState &state = camera[c];
      unsigned frame = static_cast<unsigned>(record.field(19, 4));
      if (state.open && state.next != state.count)
        check.error("camera " + std::to_string(c) + " frame " + std::to_string(state.frame) +
                    " ended after " + std::to_string(state.next) + " of " + std::to_string(state.count));
      if (state.any && frame <= state.last_frame)
        check.error("camera " + std::to_string(c) + " frame numbers out of order at " + std::to_string(frame));
      state.any = true;
      state.last_frame = frame;
      state.frame = frame;
      state.count = static_cast<unsigned>(record.field(69, 62));
      state.next = 0;
      state.open = (type == host::RECORD_HEADER);
      (type == host::RECORD_HEADER ? check.headers : check.markers).insert({c, frame});
      break;
    }
    case host::RECORD_FEATURE: {
      CameraState &state = camera[c];
      check.features++;
      unsigned rank = static_cast<unsigned>(record.field(11, 4));
      unsigned frame = static_cast<unsigned>(record.field(29, 12));
      if (!state.open) {
        if (expect_clean_start || state.any)
          check.error("feature without header, camera " + std::to_string(c) + " frame " + std::to_string(frame));
        else
          check.error("feature before any header after a reset, camera " + std::to_string(c));
        break;
      }
      if (frame != state.frame || rank != state.next)
        check.error("feature camera " + std::to_string(c) + " frame " + std::to_string(frame) + " rank " +
                    std::to_string(rank) + " expected frame " + std::to_string(state.frame) + " rank " +
                    std::to_string(state.next));
      if (state.next >= state.count) check.error("feature beyond the header count");
      state.next++;
      break;
    }
    case host::RECORD_BUILD:
      check.replies.insert({c, static_cast<unsigned>(record.field(27, 12))});
      break;
    case host::RECORD_IMU:
      check.imu.push_back(static_cast<unsigned>(record.field(23, 4)));
      break;
    case host::RECORD_READ:
      check.reads.push_back(record);
      break;
    default:
      check.error("record of type " + std::to_string(type) + ": " + record.hex());
    }
  }
  for (int c = 0; c < 2; c++)
    if (camera[c].open && camera[c].next != camera[c].count)
      check.error("camera " + std::to_string(c) + " last frame incomplete");
  for (size_t i = 1; i < check.imu.size(); i++)
    if (check.imu[i] <= check.imu[i - 1]) check.error("IMU samples out of order");
  return check;
}

bool compare_bytes(const std::vector<uint8_t> &expected, const std::vector<uint8_t> &actual, std::string &why) {
  size_t length = std::min(expected.size(), actual.size());
  for (size_t i = 0; i < length; i++)
    if (expected[i] != actual[i]) {
      char text[128];
      std::snprintf(text, sizeof text, "byte %zu differs: expected %02x got %02x", i, expected[i], actual[i]);
      why = text;
      return false;
    }
  if (expected.size() != actual.size()) {
    why = "lengths differ: expected " + std::to_string(expected.size()) + " got " + std::to_string(actual.size());
    return false;
  }
  return true;
}

bool protocol_clean(const Bench &bench, std::string &why) {
  if (bench.space_errors) {
    why = "queue space count disagrees with its pointers in " + std::to_string(bench.space_errors) + " cycles";
    return false;
  }
  if (bench.ftdi.contention || bench.ftdi.undriven_write || bench.ftdi.read_without_oe) {
    why = "bus faults: contention " + std::to_string(bench.ftdi.contention) + ", undriven writes " +
          std::to_string(bench.ftdi.undriven_write) + ", reads without OE# " +
          std::to_string(bench.ftdi.read_without_oe);
    return false;
  }
  return true;
}

// Tests

using Test = std::function<bool(std::string &)>;

bool test_packets(std::string &why) {
  Bench bench(11);
  bench.ftdi.config.drain_per_edge = 1.0;

  uint32_t identity = 0;
  if (!bench.read_register(REG_IDENTITY, identity) || identity != 0x5356494F) {
    why = "identity read failed";
    return false;
  }

  // Writes of every length class to the remote windows
  std::vector<std::pair<uint16_t, uint32_t>> expected;
  std::vector<uint16_t> windows = {1, 2, 3, 4, 5, 6, 8, 9};
  for (int packet = 0; packet < 40; packet++) {
    unsigned count = packet == 0 ? 256 : packet == 1 ? 1 : 1 + static_cast<unsigned>(bench.random_() % 40);
    uint16_t window = windows[bench.random_() % windows.size()];
    uint16_t address = static_cast<uint16_t>((window << 12) | (bench.random_() % 3000));
    std::vector<uint32_t> words;
    for (unsigned i = 0; i < count; i++) {
      words.push_back(static_cast<uint32_t>(bench.random_()));
      expected.emplace_back(static_cast<uint16_t>(address + i), words.back());
    }
    bench.send(host::write_packet(address, words));
  }
  if (!bench.run_until([&] { return bench.remote_writes.size() >= expected.size(); }, 2000000)) {
    why = "writes incomplete: " + std::to_string(bench.remote_writes.size()) + " of " + std::to_string(expected.size());
    return false;
  }
  if (bench.remote_writes != expected) {
    why = "remote writes differ from the packets";
    return false;
  }

  // Reads, in order, as type 6 records
  size_t start = bench.ftdi.received.size();
  std::vector<std::pair<uint16_t, uint32_t>> reads;
  for (int packet = 0; packet < 10; packet++) {
    auto pick = expected[bench.random_() % expected.size()];
    unsigned count = 1 + static_cast<unsigned>(bench.random_() % 20);
    bench.send(host::read_packet(pick.first, count));
    for (unsigned i = 0; i < count; i++) {
      uint16_t address = static_cast<uint16_t>(pick.first + i);
      auto found = bench.remote_memory.find(address);
      reads.emplace_back(address, found != bench.remote_memory.end() ? found->second : default_word(address));
    }
  }
  bench.run_until([&] { return host::decode_records(bench.tail(start)).size() >= reads.size(); }, 2000000);
  auto records = host::decode_records(bench.tail(start));
  if (records.size() != reads.size()) {
    why = "read replies: " + std::to_string(records.size()) + " of " + std::to_string(reads.size());
    return false;
  }
  for (size_t i = 0; i < reads.size(); i++)
    if (records[i].type() != host::RECORD_READ || records[i].field(19, 4) != reads[i].first ||
        records[i].field(51, 20) != reads[i].second || records[i].field(71, 52) != 0 || records[i].field(3, 3) != 0) {
      why = "read reply " + std::to_string(i) + " wrong: " + records[i].hex();
      return false;
    }

  // Unused window reads zero and sets the access flag
  uint32_t value = 1;
  if (!bench.read_register(0xA123, value) || value != 0) {
    why = "unused window did not read zero";
    return false;
  }
  uint32_t flags = 0;
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (!(flags & ERROR_ACCESS)) {
    why = "unused window did not set the access flag";
    return false;
  }
  // Unused register of window 0x0 does the same after a clear
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.read_register(0x0123, value);
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (value != 0 || !(flags & ERROR_ACCESS)) {
    why = "unused register of window 0x0 not flagged";
    return false;
  }

  // A unit that never answers times out with read data 0 and the access flag
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.silent_window = 9;
  value = 1;
  bool answered = bench.read_register(0x9ABC, value);
  bench.silent_window = -1;
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (!answered || value != 0 || !(flags & ERROR_ACCESS)) {
    why = "silent unit did not time out";
    return false;
  }
  uint32_t after = 0;
  bench.read_register(0x9ABD, after);
  if (after != default_word(0x9ABD)) {
    why = "window unusable after a time-out";
    return false;
  }

  // Short answers are pushed out with SIWU#
  if (bench.ftdi.send_immediate == 0) {
    why = "no SIWU# pulse after a quiet spell";
    return false;
  }

  // Garbage, a bad opcode and a truncated packet, then a good read
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.send({0x00, 0x13, 0xA5, 0x7E, 0x5A});
  bench.send(host::write_packet(0x5010, {0x01020304}));
  bench.run_cycles(2000);
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (!(flags & ERROR_FRAMING)) {
    why = "garbage bytes not flagged";
    return false;
  }
  if (bench.remote_memory[0x5010] != 0x01020304) {
    why = "packet after garbage lost";
    return false;
  }

  // A packet that stops half way is dropped after the time-out
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.send({0xA5, 0x01, 0x20, 0x50, 0x00, 0x11});
  bench.run_cycles(140000);
  bench.read_register(REG_ERROR_FLAGS, flags);
  bench.send(host::write_packet(0x5021, {0xCAFEF00D}));
  bench.run_cycles(3000);
  if (!(flags & ERROR_FRAMING) || bench.remote_memory[0x5021] != 0xCAFEF00D ||
      bench.remote_memory.count(0x5020)) {
    why = "stalled packet not dropped on time-out";
    return false;
  }
  return protocol_clean(bench, why);
}

// Result stream under random TXE# and RXF#, compared byte for byte
bool run_stream(uint32_t seed, Ft232hConfig config, bool expect_order_error, std::string &why) {
  Bench bench(seed, 150.0);
  bench.ftdi.config = config;
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  for (int frame = 0; frame < 12; frame++)
    for (int c = 0; c < 2; c++) bench.add_frame(c, static_cast<unsigned>(frame), 1 + bench.random_() % 192);
  for (int b = 0; b < 2; b++)
    for (unsigned id = 0; id < 6; id++) bench.add_reply(b, 100 * static_cast<unsigned>(b) + id, 50 + bench.random_() % 3000);
  bench.imu_pending = 40;

  // Register traffic alongside
  size_t writes_sent = 0;
  for (int packet = 0; packet < 20; packet++) {
    std::vector<uint32_t> words;
    for (int i = 0; i < 8; i++) words.push_back(static_cast<uint32_t>(bench.random_()));
    bench.send(host::write_packet(static_cast<uint16_t>(0x5000 + 8 * packet), words));
    bench.send(host::read_packet(static_cast<uint16_t>(0x5000 + 8 * packet), 8));
    writes_sent += 8;
  }

  bool finished = bench.run_until([&] { return bench.traffic_done() && bench.ftdi.to_device.empty(); }, 4000000);
  bench.run_cycles(20000);
  if (!finished) {
    why = "traffic did not finish";
    return false;
  }
  bench.run_until([&] { return bench.ftdi.taken.size() >= bench.monitor_bytes.size(); }, 200000);

  std::string difference;
  bool same = compare_bytes(bench.monitor_bytes, bench.ftdi.taken, difference);
  uint32_t flags = 0;
  bench.ftdi.config.txe_rise_chance = 0.0;
  bench.ftdi.config.txe_min_high = 2;
  bench.read_register(REG_ERROR_FLAGS, flags);
  bool order_flag = (flags & ERROR_ORDER) != 0;

  if (expect_order_error) {
    if (same || !order_flag) {
      why = std::string("single-edge TXE# pulses not detected") + (same ? " (bytes identical)" : "") +
            (order_flag ? "" : " (no order flag)");
      return false;
    }
    return true;
  }
  if (!same) {
    why = difference;
    return false;
  }
  if (order_flag) {
    why = "order flag set with legal TXE# pulses";
    return false;
  }

  auto records = host::decode_records(std::vector<uint8_t>(bench.ftdi.taken.begin(), bench.ftdi.taken.end()));
  StreamCheck check = check_stream(records);
  if (!check.errors.empty()) {
    why = check.errors.front();
    return false;
  }
  size_t expected_features = 0;
  for (int c = 0; c < 2; c++)
    for (auto &job : bench.frames[c]) {
      if (job.dropped) continue;
      expected_features += job.count;
      if (!check.headers.count({c, job.number})) {
        why = "header missing";
        return false;
      }
    }
  size_t data_reads = 0;
  for (auto &record : check.reads) data_reads += record.field(19, 4) >= 0x5000;
  if (check.features != expected_features || check.replies.size() != 12 || check.imu.size() != 40 ||
      data_reads != writes_sent) {
    why = "record counts: features " + std::to_string(check.features) + "/" + std::to_string(expected_features) +
          " replies " + std::to_string(check.replies.size()) + " imu " + std::to_string(check.imu.size()) +
          " reads " + std::to_string(data_reads);
    return false;
  }
  for (auto &record : check.reads) {
    uint16_t address = static_cast<uint16_t>(record.field(19, 4));
    if (address >= 0x5000 && record.field(51, 20) != bench.remote_memory[address]) {
      why = "read data wrong at " + std::to_string(address);
      return false;
    }
  }
  return protocol_clean(bench, why);
}

bool test_txe_random(std::string &why) {
  Ft232hConfig config;
  config.txe_rise_chance = 0.03;
  config.txe_min_high = 2;
  config.txe_max_high = 9;
  config.rxf_gap_chance = 0.05;
  config.drain_per_edge = 0.8;
  for (uint32_t seed : {21u, 22u, 23u})
    if (!run_stream(seed, config, false, why)) {
      why = "seed " + std::to_string(seed) + ": " + why;
      return false;
    }
  return true;
}

bool test_txe_single_edge(std::string &why) {
  Ft232hConfig config;
  config.txe_rise_chance = 0.05;
  config.txe_min_high = 1;
  config.txe_max_high = 1;
  return run_stream(31, config, true, why);
}

// RXF# gaps and a slow register bus, so the receive side fills and RD# must stop in time
bool test_rxf_backpressure(std::string &why) {
  Bench bench(41);
  bench.ftdi.config.rxf_gap_chance = 0.2;
  bench.ftdi.config.rxf_gap_max = 20;
  bench.remote_latency_max = 40;
  std::vector<std::pair<uint16_t, uint32_t>> expected;
  for (int packet = 0; packet < 12; packet++) {
    std::vector<uint32_t> words;
    uint16_t address = static_cast<uint16_t>(0x3000 + 256 * packet);
    for (int i = 0; i < 256; i++) {
      words.push_back(static_cast<uint32_t>(bench.random_()));
      expected.emplace_back(static_cast<uint16_t>(address + i), words.back());
    }
    bench.send(host::write_packet(address, words));
  }
  if (!bench.run_until([&] { return bench.remote_writes.size() >= expected.size(); }, 6000000)) {
    why = "writes incomplete: " + std::to_string(bench.remote_writes.size());
    return false;
  }
  if (bench.remote_writes != expected) {
    why = "writes differ";
    return false;
  }
  return protocol_clean(bench, why);
}

// Host stall over several frames: frames are dropped with markers and every record keeps
// its header (DR-9), build replies are never dropped
bool test_queue_stall(std::string &why) {
  Bench bench(51);
  bench.record_chance = 0.9;
  bench.ftdi.config.drain_per_edge = 0.0;
  bench.ftdi.config.transmit_capacity = 1024;
  for (int frame = 0; frame < 14; frame++)
    for (int c = 0; c < 2; c++) bench.add_frame(c, static_cast<unsigned>(frame), 192);
  for (int b = 0; b < 2; b++)
    for (unsigned id = 0; id < 8; id++)
      bench.add_reply(b, 100 * static_cast<unsigned>(b) + id, 200, bench.core_cycles + 700 * id + 300 * b);
  bench.imu_pending = 60;

  bool finished = bench.run_until([&] { return bench.traffic_done(); }, 3000000);
  if (!finished) {
    why = "tracking was blocked by the queue";
    return false;
  }
  size_t dropped = 0;
  for (int c = 0; c < 2; c++)
    for (auto &job : bench.frames[c]) dropped += job.dropped;

  bench.ftdi.config.drain_per_edge = 1.0;
  uint32_t frames_dropped = 0;
  uint32_t markers_lost = 0;
  uint32_t imu_dropped = 0;
  bench.run_cycles(200000);
  bench.read_register(QUEUE_FRAMES_DROPPED, frames_dropped);
  bench.read_register(QUEUE_MARKERS_LOST, markers_lost);
  bench.read_register(QUEUE_IMU_DROPPED, imu_dropped);
  bench.run_cycles(20000);

  auto records = host::decode_records(bench.ftdi.received);
  StreamCheck check = check_stream(records);
  if (!check.errors.empty()) {
    why = check.errors.front();
    return false;
  }
  if (dropped == 0 || frames_dropped != dropped) {
    why = "dropped frames " + std::to_string(dropped) + ", counter " + std::to_string(frames_dropped);
    return false;
  }
  if (check.markers.size() + markers_lost != dropped) {
    why = "markers " + std::to_string(check.markers.size()) + " + lost " + std::to_string(markers_lost) +
          " != dropped " + std::to_string(dropped);
    return false;
  }
  if (check.replies.size() != 16) {
    why = "build replies lost: " + std::to_string(check.replies.size());
    return false;
  }
  if (check.imu.size() + imu_dropped != 60) {
    why = "IMU samples unaccounted";
    return false;
  }
  std::printf("    %zu of 28 frames dropped, %zu markers, %u markers lost, %u IMU samples dropped\n", dropped,
              check.markers.size(), markers_lost, imu_dropped);
  return protocol_clean(bench, why);
}

// Kept entries stay kept: with the general space used up, a build reply written and read
// back must not let a frame reservation or an IMU record take the space it leaves
bool test_queue_keepout(std::string &why) {
  Bench bench(53);
  bench.ftdi.config.drain_per_edge = 0.0;
  bench.ftdi.config.transmit_capacity = 64;
  bench.imu_pending = 700;
  bench.run_until([&] { return bench.imu_pending == 0; }, 200000);
  bench.add_reply(0, 7, 20);
  bench.add_reply(1, 8, 20);
  bench.run_until([&] { return bench.traffic_done(); }, 20000);
  bench.run_cycles(100);
  for (unsigned frame = 0; frame < 3; frame++) bench.add_frame(0, frame, 0);
  bench.run_until([&] { return bench.traffic_done(); }, 20000);
  bench.imu_pending = 5;
  bench.run_until([&] { return bench.traffic_done(); }, 20000);
  for (auto &job : bench.frames[0])
    if (!job.dropped) {
      why = "frame reserved in kept space";
      return false;
    }

  bench.ftdi.config.drain_per_edge = 1.0;
  bench.run_cycles(100000);
  auto records = host::decode_records(bench.ftdi.received);
  StreamCheck check = check_stream(records);
  if (!check.errors.empty()) {
    why = check.errors.front();
    return false;
  }
  uint32_t markers_lost = 0;
  uint32_t imu_dropped = 0;
  bench.read_register(QUEUE_MARKERS_LOST, markers_lost);
  bench.read_register(QUEUE_IMU_DROPPED, imu_dropped);
  if (check.replies.size() != 2 || check.markers.size() != 1 || markers_lost != 2 ||
      check.imu.size() + imu_dropped != bench.imu_sent.size()) {
    why = "replies " + std::to_string(check.replies.size()) + ", markers " + std::to_string(check.markers.size()) +
          ", markers lost " + std::to_string(markers_lost) + ", IMU " + std::to_string(check.imu.size()) + " + " +
          std::to_string(imu_dropped) + " of " + std::to_string(bench.imu_sent.size());
    return false;
  }
  return protocol_clean(bench, why);
}

// Bridge reset alone in mid-traffic, by a stopped usb clock and by the reset register, each
// followed by a read in the first usb cycle after the reset ends
bool test_usb_reset(std::string &why) {
  Bench bench(61);
  bench.ftdi.config.drain_per_edge = 1.0;
  bench.ftdi.config.txe_rise_chance = 0.01;
  bench.write_register(0x5100, 0x11111111);
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  for (int frame = 0; frame < 8; frame++)
    for (int c = 0; c < 2; c++) bench.add_frame(c, static_cast<unsigned>(frame), 150);

  for (int round = 0; round < 2; round++) {
    // Mid-traffic: bytes flowing both ways
    std::vector<uint32_t> words(200, 0x5A5A0000u + static_cast<uint32_t>(round));
    bench.send(host::write_packet(0x5200, words));
    bench.run_until([&] { return bench.ftdi.taken.size() > 3000u * static_cast<unsigned>(round + 1); }, 1000000);

    size_t before_bytes = bench.ftdi.received.size();
    if (round == 0) {
      bench.stop_usb_clock();
      bench.run_cycles(300);
      if (bench.top->usb_reset_n) {
        why = "stopped usb clock did not reset the bridge";
        return false;
      }
      bench.ftdi.to_device.clear();
      bench.ftdi.host_purge();
      bench.send(host::read_packet(0x5100, 1));
      bench.start_usb_clock();
    } else {
      bench.send(host::write_packet(REG_RESET, {0x8}));
      if (!bench.run_until([&] { return !bench.top->usb_reset_n; }, 100000)) {
        why = "reset register did not reset the bridge";
        return false;
      }
      bench.ftdi.to_device.clear();
      bench.ftdi.host_purge();
      bench.send(host::read_packet(0x5100, 1));
    }
    (void)before_bytes;

    // The read is waiting with RXF# low when the reset ends
    uint64_t release = 0;
    bench.run_until([&] { return bench.top->usb_reset_n != 0; }, 100000);
    release = bench.usb_cycles;
    bool served = bench.run_until([&] { return bench.ftdi.to_device.empty(); }, 20000);
    if (!served) {
      why = "read after reset not taken";
      return false;
    }
    if (bench.usb_cycles - release > 8) {
      why = "first read after reset took " + std::to_string(bench.usb_cycles - release) + " usb cycles";
      return false;
    }
    bench.run_until([&] { return bench.traffic_done(); }, 3000000);
    bench.run_cycles(60000);

    auto records = host::decode_records(bench.ftdi.received);
    StreamCheck check = check_stream(records, false);
    if (!check.errors.empty()) {
      why = "round " + std::to_string(round) + ": " + check.errors.front();
      return false;
    }
    bool found = false;
    for (auto &record : check.reads)
      if (record.field(19, 4) == 0x5100 && record.field(51, 20) == 0x11111111) found = true;
    if (!found) {
      why = "round " + std::to_string(round) + ": register read after the reset missing or wrong";
      return false;
    }
    bench.add_frame(0, 100 + static_cast<unsigned>(round), 50);
    bench.add_frame(1, 100 + static_cast<unsigned>(round), 50);
  }

  uint32_t flags = 0;
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (!(flags & ERROR_USB_STOPPED)) {
    why = "usb stop not flagged";
    return false;
  }
  if (bench.remote_memory[0x5100] != 0x11111111) {
    why = "core state lost in a bridge reset";
    return false;
  }
  return protocol_clean(bench, why);
}

bool test_global_control(std::string &why) {
  Bench bench(71);
  if (bench.top->width != 752 || bench.top->height != 480) {
    why = "geometry reset values";
    return false;
  }

  // Periodic triggers
  bench.write_register(REG_EXPOSURE_LENGTH, 100);
  bench.write_register(REG_FRAME_PERIOD, 1000);
  bench.trigger_cycles.clear();
  bench.trigger_tags.clear();
  bench.trigger_timebase.clear();
  bench.run_cycles(10500);
  if (bench.trigger_cycles.size() < 10) {
    why = "periodic triggers: " + std::to_string(bench.trigger_cycles.size());
    return false;
  }
  for (size_t i = 1; i < bench.trigger_cycles.size(); i++) {
    if (bench.trigger_cycles[i] - bench.trigger_cycles[i - 1] != 1000) {
      why = "trigger period";
      return false;
    }
    if (bench.trigger_tags[i].first != bench.trigger_tags[i - 1].first + 1) {
      why = "trigger number";
      return false;
    }
  }
  for (size_t i = 0; i < bench.trigger_tags.size(); i++)
    if (bench.trigger_tags[i].second != bench.trigger_timebase[i]) {
      why = "trigger timestamp is not the timebase of the trigger cycle";
      return false;
    }
  if (bench.exposure_mismatch || bench.exposure_rise_without_trigger) {
    why = "EXPOSURE outputs differ or rise without a trigger";
    return false;
  }

  // Manual trigger with the period off, and the first trigger after reset numbered 0
  Bench fresh(72);
  fresh.write_register(REG_FRAME_PERIOD, 0);
  fresh.trigger_cycles.clear();
  fresh.trigger_tags.clear();
  fresh.run_cycles(2000);
  fresh.write_register(REG_TRIGGER, 1);
  if (fresh.trigger_cycles.size() != 1 || fresh.trigger_tags.front().first != 0) {
    why = "manual trigger, or the first trigger not numbered 0";
    return false;
  }

  // A trigger inside the exposure pulse is refused and flagged
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.write_register(REG_EXPOSURE_LENGTH, 3000);
  bench.run_cycles(5000);
  uint32_t flags = 0;
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (!(flags & ERROR_TRIGGER) || bench.exposure_mismatch || bench.exposure_rise_without_trigger) {
    why = "overlapping trigger";
    return false;
  }

  // Commit
  unsigned generation = bench.top->generation;
  bench.commit_cycles.clear();
  bench.write_register(REG_COMMIT, 1);
  bench.write_register(REG_COMMIT, 1);
  if (bench.commit_cycles.size() != 2 || bench.top->generation != ((generation + 2) & 0xFF)) {
    why = "commit";
    return false;
  }

  // Geometry
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.write_register(REG_WIDTH, 288);
  bench.write_register(REG_HEIGHT, 320);
  if (bench.top->width != 288 || bench.top->height != 320) {
    why = "geometry write";
    return false;
  }
  bench.write_register(REG_WIDTH, 1024);
  bench.write_register(REG_HEIGHT, 100);
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (bench.top->width != 288 || bench.top->height != 320 || !(flags & ERROR_GEOMETRY)) {
    why = "illegal geometry accepted";
    return false;
  }

  // Reset pulses of the other domains
  bench.send(host::write_packet(REG_RESET, {0x7}));
  if (!bench.run_until([&] { return bench.top->camera_reset_request == 3 && bench.top->sdram_reset_request; }, 20000)) {
    why = "reset pulses";
    return false;
  }
  uint64_t start = bench.core_cycles;
  bench.run_until([&] { return !bench.top->sdram_reset_request; }, 1000);
  if (bench.core_cycles - start < 60 || bench.top->camera_reset_request) {
    why = "reset pulse length";
    return false;
  }

  // External error events and the LED register
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.top->error_events = 0x20;
  bench.run_cycles(4);
  bench.top->error_events = 0;
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (flags != (0x20u << 8)) {
    why = "error events";
    return false;
  }
  bench.write_register(REG_LED, 0x5);
  if (bench.top->led != 0x5) {
    why = "LED register";
    return false;
  }
  return protocol_clean(bench, why);
}

// The checks themselves must catch a bad input
bool test_checker_self(std::string &why) {
  std::vector<uint8_t> good = {1, 2, 3, 4};
  std::vector<uint8_t> bad = {1, 2, 7, 4};
  std::string text;
  if (compare_bytes(good, bad, text) || compare_bytes(good, {1, 2, 3}, text)) {
    why = "byte comparison missed a difference";
    return false;
  }
  std::vector<Record> stream = {Bench::header(0, 5, 2), Bench::feature(0, 5, 0), Bench::feature(0, 5, 1)};
  if (!check_stream(stream).errors.empty()) {
    why = "clean stream rejected";
    return false;
  }
  std::vector<Record> orphan = {Bench::feature(1, 5, 0)};
  std::vector<Record> skipped = {Bench::header(0, 5, 2), Bench::feature(0, 5, 1)};
  std::vector<Record> short_frame = {Bench::header(0, 5, 2), Bench::feature(0, 5, 0), Bench::header(0, 6, 0)};
  if (check_stream(orphan).errors.empty() || check_stream(skipped).errors.empty() ||
      check_stream(short_frame).errors.empty()) {
    why = "stream check missed a fault";
    return false;
  }
  return true;
}

} // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::pair<std::string, Test>> tests = {
      {"checker_self", test_checker_self},
      {"packets", test_packets},
      {"global_control", test_global_control},
      {"txe_random", test_txe_random},
      {"txe_single_edge", test_txe_single_edge},
      {"rxf_backpressure", test_rxf_backpressure},
      {"queue_stall", test_queue_stall},
      {"queue_keepout", test_queue_keepout},
      {"usb_reset", test_usb_reset},
  };
  std::string only = argc > 1 && argv[1][0] != '+' ? argv[1] : "";
  int passed = 0;
  int failed = 0;
  for (auto &[name, test] : tests) {
    if (!only.empty() && name != only) continue;
    std::string why;
    bool ok = test(why);
    std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), ok ? "" : ": ", ok ? "" : why.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
