// Host interface, global control and result queue testbench
#include "Vhost_tb_top.h"
#include "host_bench.hpp"
#include "host_packets.hpp"
#include "vio/record.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

using host::Record;

namespace {

// Header flags
constexpr unsigned FLAG_DROPPED = 1;
constexpr unsigned FLAG_OVERRUN = 2;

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

Record from_model(const vio::Record &record) {
  Record out;
  for (int i = 0; i < 9; i++) out.bytes[i] = static_cast<uint8_t>(record.get(8 * i + 7, 8 * i));
  return out;
}

uint32_t default_word(uint16_t address) { return 0x9E3779B1u * (address + 1u); }

std::string hex16(unsigned value) {
  char text[8];
  std::snprintf(text, sizeof text, "%04x", value & 0xFFFFu);
  return text;
}

// Bytes since the last zero, so the position inside the frame on the wire
size_t frame_position(const std::vector<uint8_t> &stream) {
  for (size_t i = stream.size(); i > 0; i--)
    if (stream[i - 1] == 0) return stream.size() - i;
  return stream.size();
}

// Content bytes a decoder holds after the first bytes of a COBS frame. The zero that closes a
// block is known only when the next code byte arrives, since the frame might end instead.
size_t decoded_length(const std::vector<uint8_t> &frame, size_t length) {
  size_t position = 0;
  size_t content = 0;
  bool zero_due = false;
  while (position < length) {
    uint8_t code = frame[position++];
    if (zero_due) content++;
    size_t block = std::min<size_t>(code - 1u, length - position);
    content += block;
    position += block;
    zero_due = code != 0xFF;
  }
  return content;
}

size_t find_bytes(const std::vector<uint8_t> &stream, const std::vector<uint8_t> &pattern) {
  auto found = std::search(stream.begin(), stream.end(), pattern.begin(), pattern.end());
  return found == stream.end() ? stream.size() : static_cast<size_t>(found - stream.begin());
}

struct FrameJob {
  int camera = 0;
  unsigned number = 0;
  unsigned count = 0;
  unsigned generation = 0;
  unsigned flags = 0;
  unsigned planted_flags = 0;   // sent in the header but not expected
  uint64_t not_before = 0;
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

class Bench : public HostBench<Vhost_tb_top> {
public:
  explicit Bench(uint32_t seed, double usb_drift_ppm = 0.0) : HostBench(seed, false), random_(seed) {
    usb_half_ps_ = static_cast<uint64_t>(USB_HALF_PS * (1.0 + usb_drift_ppm * 1e-6));
    top->button_n = 0;
    top->usb_reset_force = 0;
    top->geometry_busy = 0;
    top->usb_rxf_n_pin = 1;
    top->usb_txe_n_pin = 0;
    top->eval();
    run_cycles(8);
    top->button_n = 1;
    run_cycles(400);

    open_session(10000, 100);
    ftdi.clear();
    monitor_bytes.clear();
  }

  std::mt19937 random_;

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
  std::vector<size_t> reset_marks;   // bytes taken when each bench bridge reset began

  // Control observations
  std::vector<uint64_t> trigger_cycles;
  std::vector<std::pair<unsigned, uint32_t>> trigger_tags;
  std::vector<uint32_t> trigger_timebase;
  uint64_t exposure_mismatch = 0;
  uint64_t exposure_rise_without_trigger = 0;
  std::vector<uint64_t> commit_cycles;
  uint64_t usb_cycles = 0;
  uint64_t space_errors = 0;
  uint64_t early_reply_grants = 0;  // granted before the queue's request register saw the request

  // Read records of count words from address, looked for in what the host got after start
  bool await_reads(size_t start, uint16_t address, unsigned count, std::vector<uint32_t> &values,
                   uint64_t limit = 200000) {
    size_t seen = SIZE_MAX;
    return run_until([&] {
      if (ftdi.received.size() == seen) return false;
      seen = ftdi.received.size();
      values.assign(count, 0);
      std::vector<bool> found(count, false);
      for (auto &record : host::decode_records(tail(start))) {
        unsigned offset = static_cast<uint16_t>(record.field(19, 4) - address);
        if (record.type() == host::RECORD_READ && offset < count) {
          values[offset] = static_cast<uint32_t>(record.field(51, 20));
          found[offset] = true;
        }
      }
      return std::all_of(found.begin(), found.end(), [](bool value) { return value; });
    }, limit);
  }

  bool read_register(uint16_t address, uint32_t &value, uint64_t limit = 200000) {
    size_t start = ftdi.received.size();
    send(host::read_packet(address, 1));
    std::vector<uint32_t> values;
    bool found = await_reads(start, address, 1, values, limit);
    value = found ? values[0] : 0;
    return found;
  }

  bool write_register(uint16_t address, uint32_t value) {
    send(host::write_packet(address, {value}));
    return run_until([&] { return ftdi.to_device.empty(); }, 100000) && (run_cycles(64), true);
  }

  std::vector<uint8_t> tail(size_t start) const {
    return std::vector<uint8_t>(ftdi.received.begin() + static_cast<long>(start), ftdi.received.end());
  }

  // Bridge reset as a RESET write gives it, but asserted at once
  bool reset_bridge(uint64_t hold = 64) {
    top->usb_reset_force = 1;
    top->eval();
    reset_marks.push_back(ftdi.taken.size());
    run_cycles(hold);
    top->usb_reset_force = 0;
    top->eval();
    return run_until([&] { return top->usb_reset_n != 0; }, 1000);
  }

  // Frame of n records for a camera, ranks spread over its two engines in random order
  FrameJob &add_frame(int camera, unsigned number, unsigned count, unsigned generation = 0, unsigned flags = 0) {
    FrameJob job;
    job.camera = camera;
    job.number = number;
    job.count = count;
    job.generation = generation & 0xFFu;
    job.flags = flags;
    unsigned split = count ? static_cast<unsigned>(random_() % (count + 1)) : 0;
    job.ranks.resize(2);
    for (unsigned rank = 0; rank < count; rank++) job.ranks[rank < split ? 0 : 1].push_back(rank);
    for (auto &list : job.ranks) std::shuffle(list.begin(), list.end(), random_);
    frames[camera].push_back(job);
    return frames[camera].back();
  }

  void add_reply(int builder, unsigned id, uint64_t delay, uint64_t not_before = 0) {
    ReplyJob job;
    job.id = id;
    job.due = delay;
    job.not_before = not_before;
    replies[builder].push_back(job);
  }

  bool frames_done() const { return frame_next[0] == frames[0].size() && frame_next[1] == frames[1].size(); }

  bool traffic_done() const {
    for (int c = 0; c < 2; c++)
      if (reply_next[c] < replies[c].size()) return false;
    return frames_done() && imu_pending == 0;
  }

  static Record header(int camera, unsigned number, unsigned count, unsigned generation = 0, unsigned flags = 0) {
    Record record;
    record.set(2, 0, host::RECORD_HEADER);
    record.set(3, 3, static_cast<uint64_t>(camera));
    record.set(19, 4, number);
    record.set(27, 20, generation);
    record.set(59, 28, 0x1000u + number);
    record.set(60, 60, flags & FLAG_DROPPED ? 1 : 0);
    record.set(61, 61, flags & FLAG_OVERRUN ? 1 : 0);
    record.set(69, 62, count);
    return record;
  }

  static Record header(const FrameJob &job) {
    return header(job.camera, job.number, job.count, job.generation, job.flags);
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
  // Remote slave state
  bool remote_busy_ = false;
  int remote_wait_ = 0;
  bool last_exposure_high_ = false;
  bool reply_requested_[2] = {false, false};

  void set_core_clock(bool level) override {
    top->clock = level;
    top->eval();
  }

  void usb_rising() override {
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

  void sample() override {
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
      if (((top->reply_reserve_ready >> b) & 1) && !reply_requested_[b]) early_reply_grants++;
      reply_requested_[b] = (top->reply_reserve_valid >> b) & 1;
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

  void drive() override {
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
        if (core_cycles < job.not_before) continue;
        reserve_valid |= static_cast<uint8_t>(1u << c);
        reserve_count |= static_cast<uint16_t>(job.count << (8 * c));
        set_record(top->reserve_header, c,
                   header(job.camera, job.number, job.count, job.generation, job.flags | job.planted_flags));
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
      else if (job.reserved && core_cycles >= job.due) {
        reply_valid |= static_cast<uint8_t>(1u << b);
        set_record(top->reply, b, build_reply(b, job.id));
      }
    }
    top->reply_reserve_valid = reply_reserve;
    top->reply_valid = reply_valid;

    // IMU samples
    top->imu_record_valid = imu_pending > 0;
    if (imu_pending) set_record(top->imu_record, 0, imu(imu_next));
    top->eval();
  }
};

// Stream checks

// A header, or a results-dropped marker standing for frames first to last
struct FrameEvent {
  bool marker = false;
  unsigned first = 0;
  unsigned last = 0;
  Record record;
  size_t position = 0;
};

struct StreamCheck {
  std::vector<std::string> errors;
  std::vector<Record> reads;
  std::vector<FrameEvent> events[2];
  std::set<std::pair<int, unsigned>> replies;
  std::vector<std::pair<unsigned, size_t>> imu;  // sample, position in the stream
  size_t features = 0;

  void error(const std::string &text) {
    if (errors.size() < 20) errors.push_back(text);
  }

  size_t markers() const {
    size_t count = 0;
    for (auto &list : events)
      for (auto &event : list) count += event.marker;
    return count;
  }

  bool has_header(int camera, unsigned number) const {
    for (auto &event : events[camera])
      if (!event.marker && event.first == number) return true;
    return false;
  }
};

// Every feature record follows the header of its frame, in rank order, a header's count is
// met before the camera's next header or marker, and frame numbers only grow. A stream cut by
// a bridge reset may end inside a frame.
StreamCheck check_stream(const std::vector<Record> &records, bool complete_end = true) {
  StreamCheck check;
  struct CameraState {
    bool open = false;
    unsigned frame = 0;
    unsigned count = 0;
    unsigned next = 0;
    bool any = false;
    unsigned last_frame = 0;
  } camera[2];
  for (size_t index = 0; index < records.size(); index++) {
    const Record &record = records[index];
    unsigned type = record.type();
    int c = static_cast<int>(record.field(3, 3));
    std::string name = "camera " + std::to_string(c);
    switch (type) {
    case host::RECORD_HEADER:
    case host::RECORD_DROPPED: {
      CameraState &state = camera[c];
      FrameEvent event;
      event.marker = type == host::RECORD_DROPPED;
      event.first = static_cast<unsigned>(record.field(19, 4));
      event.last = event.marker ? static_cast<unsigned>(record.field(35, 20)) : event.first;
      event.record = record;
      event.position = index;
      if (state.open && state.next != state.count)
        check.error(name + " frame " + std::to_string(state.frame) + " ended after " + std::to_string(state.next) +
                    " of " + std::to_string(state.count));
      if (event.last < event.first)
        check.error(name + " marker ends at " + std::to_string(event.last) + " before its first frame");
      if (state.any && event.first <= state.last_frame)
        check.error(name + " frame numbers out of order at " + std::to_string(event.first));
      state.any = true;
      state.last_frame = event.last;
      state.frame = event.first;
      state.count = event.marker ? 0 : static_cast<unsigned>(record.field(69, 62));
      state.next = 0;
      state.open = !event.marker;
      check.events[c].push_back(event);
      break;
    }
    case host::RECORD_FEATURE: {
      CameraState &state = camera[c];
      check.features++;
      unsigned rank = static_cast<unsigned>(record.field(11, 4));
      unsigned frame = static_cast<unsigned>(record.field(29, 12));
      if (!state.open) {
        check.error("feature without header, " + name + " frame " + std::to_string(frame));
        break;
      }
      if (frame != state.frame || rank != state.next)
        check.error("feature " + name + " frame " + std::to_string(frame) + " rank " + std::to_string(rank) +
                    " expected frame " + std::to_string(state.frame) + " rank " + std::to_string(state.next));
      if (state.next >= state.count) check.error("feature beyond the header count");
      state.next++;
      break;
    }
    case host::RECORD_BUILD:
      check.replies.insert({c, static_cast<unsigned>(record.field(27, 12))});
      break;
    case host::RECORD_IMU:
      check.imu.emplace_back(static_cast<unsigned>(record.field(23, 4)), index);
      break;
    case host::RECORD_READ:
      check.reads.push_back(record);
      break;
    default:
      check.error("record of type " + std::to_string(type) + ": " + record.hex());
    }
  }
  for (int c = 0; c < 2; c++)
    if (complete_end && camera[c].open && camera[c].next != camera[c].count)
      check.error("camera " + std::to_string(c) + " last frame incomplete");
  for (size_t i = 1; i < check.imu.size(); i++)
    if (check.imu[i].first <= check.imu[i - 1].first) check.error("IMU samples out of order");
  return check;
}

// Every frame of a camera reaches the host exactly once, in order, either in its header or
// inside one results-dropped marker whose fields the model gives
bool check_frames(const Bench &bench, const StreamCheck &check, int camera, std::string &why) {
  const std::vector<FrameJob> &jobs = bench.frames[camera];
  std::string name = "camera " + std::to_string(camera) + ": ";
  size_t index = 0;
  for (const FrameEvent &event : check.events[camera]) {
    if (index >= jobs.size() || event.first != jobs[index].number) {
      why = name + (event.marker ? "marker from frame " : "header of frame ") + std::to_string(event.first) +
            (index < jobs.size() ? " where frame " + std::to_string(jobs[index].number) + " was due"
                                 : " beyond the frames published");
      return false;
    }
    if (!event.marker) {
      if (jobs[index].dropped) {
        why = name + "header of frame " + std::to_string(event.first) + ", whose reservation was dropped";
        return false;
      }
      if (!(event.record == Bench::header(jobs[index]))) {
        why = name + "header " + event.record.hex() + " differs from " + Bench::header(jobs[index]).hex();
        return false;
      }
      index++;
      continue;
    }

    vio::DroppedMarker marker;
    bool pending = false;
    for (;;) {
      if (index >= jobs.size()) {
        why = name + "marker to frame " + std::to_string(event.last) + " beyond the frames published";
        return false;
      }
      const FrameJob &job = jobs[index];
      if (!job.dropped) {
        why = name + "marker " + std::to_string(event.first) + " to " + std::to_string(event.last) +
              " covers frame " + std::to_string(job.number) + ", which was reserved";
        return false;
      }
      vio::FrameHeader header;
      header.camera = camera;
      header.number = job.number;
      header.generation = job.generation;
      header.timestamp = 0x1000u + job.number;
      header.dropped = (job.flags & FLAG_DROPPED) != 0;
      header.overrun = (job.flags & FLAG_OVERRUN) != 0;
      header.count = job.count;
      vio::add_to_marker(marker, pending, header);
      pending = true;
      index++;
      if (job.number == event.last) break;
    }
    Record expected = from_model(vio::marker_record(marker));
    if (!(expected == event.record)) {
      why = name + "marker " + event.record.hex() + " for frames " + std::to_string(event.first) + " to " +
            std::to_string(event.last) + ", the model gives " + expected.hex();
      return false;
    }
  }
  if (index != jobs.size()) {
    why = name + "frames from " + std::to_string(jobs[index].number) + " on never reached the host";
    return false;
  }
  return true;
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
  if (bench.early_reply_grants) {
    why = "reply reservation granted in the first cycle of its request (" +
          std::to_string(bench.early_reply_grants) + " grants)";
    return false;
  }
  if (bench.ftdi.contention || bench.ftdi.undriven_write || bench.ftdi.read_without_oe ||
      bench.ftdi.write_back_to_back) {
    why = "bus faults: contention " + std::to_string(bench.ftdi.contention) + ", undriven writes " +
          std::to_string(bench.ftdi.undriven_write) + ", reads without OE# " +
          std::to_string(bench.ftdi.read_without_oe) + ", WR# low at consecutive edges " +
          std::to_string(bench.ftdi.write_back_to_back);
    return false;
  }
  return true;
}

// Tests

bool test_packets(std::string &why) {
  Bench bench(11);
  bench.ftdi.config.drain_per_edge = 1.0;

  uint32_t identity = 0;
  if (!bench.read_register(REG_IDENTITY, identity) || identity != IDENTITY) {
    why = "identity read failed";
    return false;
  }

  // Writes of every length class to the remote windows
  std::vector<std::pair<uint16_t, uint32_t>> expected;
  std::vector<uint16_t> windows = {1, 2, 3, 4, 5, 6, 8, 9};
  for (int packet = 0; packet < 40; packet++) {
    unsigned count = packet == 0 ? 256 : packet == 1 ? 1 : 1 + static_cast<unsigned>(bench.random_() % 70);
    uint16_t window = windows[bench.random_() % windows.size()];
    uint16_t address = static_cast<uint16_t>((window << 12) | (bench.random_() % 3000));
    std::vector<uint32_t> words;
    for (unsigned i = 0; i < count; i++) {
      uint32_t word = static_cast<uint32_t>(bench.random_());
      if (bench.random_() % 4 == 0) word &= 0x00FF00FFu;
      words.push_back(word);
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

  // Garbage ended by a zero byte, then a good write
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  bench.send({0x13, 0xA5, 0x7E, 0x5A, 0x00});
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

  // A frame paused half way waits for the rest, since there is no time-out. Its complete
  // word is applied at once.
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  std::vector<uint8_t> paused = host::write_packet(0x5020, {0x11223344, 0x55667788});
  bench.send(std::vector<uint8_t>(paused.begin(), paused.begin() + 11));
  bench.run_cycles(140000);
  if (bench.remote_memory[0x5020] != 0x11223344 || bench.remote_memory.count(0x5021)) {
    why = "paused frame: first word not applied, or more than it";
    return false;
  }
  bench.send(std::vector<uint8_t>(paused.begin() + 11, paused.end()));
  bench.run_cycles(2000);
  bench.read_register(REG_ERROR_FLAGS, flags);
  if ((flags & ERROR_FRAMING) || bench.remote_memory[0x5021] != 0x55667788) {
    why = "paused frame dropped or flagged";
    return false;
  }
  return protocol_clean(bench, why);
}

// Malformed frames, each followed by a good write and read
bool test_framing(std::string &why, bool planted) {
  Bench bench(91);
  bench.ftdi.config.drain_per_edge = 1.0;

  struct Case {
    std::string name;
    std::vector<uint8_t> bytes;
    bool flagged;
    std::vector<std::pair<uint16_t, uint32_t>> required;  // writes that must happen
    std::vector<std::pair<uint16_t, uint32_t>> allowed;   // writes that may happen
  };
  std::vector<Case> cases;
  auto content = [](uint8_t opcode, uint16_t address, unsigned count, std::vector<uint32_t> words) {
    std::vector<uint8_t> bytes = host::write_content(address, words.empty() ? std::vector<uint32_t>{0} : words);
    bytes[0] = opcode;
    bytes[3] = static_cast<uint8_t>(count - 1);
    if (words.empty()) bytes.resize(4);
    return bytes;
  };

  cases.push_back({"opcode 0x03", host::cobs_encode(content(0x03, 0x5100, 1, {0x12345678})), true, {}, {}});
  cases.push_back({"opcode 0x00", host::cobs_encode(content(0x00, 0x5101, 1, {0x12345678})), true, {}, {}});
  cases.push_back({"opcode 0xFF", host::cobs_encode(content(0xFF, 0x5102, 1, {0x12345678})), true, {}, {}});

  // Ends early, inside the third of four words: the two complete words are applied
  {
    auto bytes = content(0x01, 0x5110, 4, {0xA1A2A3A4, 0x00B1B200, 0xC1C2C3C4});
    bytes.resize(bytes.size() - 2);
    cases.push_back({"write shorter than its count", host::cobs_encode(bytes), true,
                     {{0x5110, 0xA1A2A3A4}, {0x5111, 0x00B1B200}}, {}});
  }
  cases.push_back({"header cut short", host::cobs_encode({0x01, 0x20, 0x51}), true, {}, {}});
  cases.push_back({"read cut short", host::cobs_encode({0x02, 0x30}), true, {}, {}});

  // Goes on past its count: the first word is applied, the second never
  cases.push_back({"write longer than its count",
                   host::cobs_encode(content(0x01, 0x5140, 1, {0xD1D2D3D4, 0xE1E2E3E4})), true,
                   {{0x5140, 0xD1D2D3D4}}, {}});
  {
    auto bytes = host::read_content(0x5150, 1);
    bytes.push_back(0x55);
    cases.push_back({"read longer than its count", host::cobs_encode(bytes), true, {}, {}});
  }
  cases.push_back({"empty frames", {0x00, 0x00, 0x00}, false, {}, {}});

  // 256 words with runs of 254 non-zero bytes, so the frame holds 0xFF codes, and zeros right
  // after two of them
  {
    std::vector<uint32_t> words;
    for (int i = 0; i < 256; i++) words.push_back(0x01010101u | static_cast<uint32_t>(bench.random_()));
    std::vector<uint8_t> bytes = host::write_content(0x5201, words);
    bytes[254] = 0;
    bytes[509] = 0;
    std::vector<std::pair<uint16_t, uint32_t>> required;
    for (int i = 0; i < 256; i++) {
      uint32_t word = 0;
      for (int b = 0; b < 4; b++) word |= static_cast<uint32_t>(bytes[4 + 4 * i + b]) << (8 * b);
      required.emplace_back(static_cast<uint16_t>(0x5201 + i), word);
    }
    std::vector<uint8_t> frame = host::cobs_encode(bytes);
    if (frame[0] != 0xFF || frame[255] != 0x01 || frame[256] != 0xFF || frame[511] != 0x01) {
      why = "bench built no 0xFF codes";
      return false;
    }
    cases.push_back({"256 words with 0xFF codes", frame, false, required, {}});
  }

  // A code that runs past the delimiter, with the content short, then with the content complete
  cases.push_back({"code overrun, content short", {0x09, 0x01, 0x60, 0x51, 0x00}, true, {}, {}});
  {
    std::vector<uint8_t> frame = host::cobs_encode(content(0x01, 0x5170, 1, {0x44332211}));
    frame[4]++;
    cases.push_back({"code overrun, content complete", frame, true, {}, {{0x5170, 0x44332211}}});
  }

  // Planted: a valid write in place of the first malformed frame
  if (planted) cases[0].bytes = host::write_packet(0x5100, {0x12345678});

  for (size_t i = 0; i < cases.size(); i++) {
    const Case &item = cases[i];
    bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
    size_t writes_before = bench.remote_writes.size();

    uint16_t probe = static_cast<uint16_t>(0x5E00 + i);
    uint32_t probe_value = 0x7E000000u + static_cast<uint32_t>(i);
    size_t start = bench.ftdi.received.size();
    bench.send(item.bytes);
    bench.send(host::write_packet(probe, {probe_value}));
    bench.send(host::read_packet(probe, 1));
    std::vector<uint32_t> values;
    if (!bench.await_reads(start, probe, 1, values) || values[0] != probe_value) {
      why = item.name + ": the packets after it failed";
      return false;
    }
    bench.run_cycles(200);

    uint32_t flags = 0;
    bench.read_register(REG_ERROR_FLAGS, flags);
    if (((flags & ERROR_FRAMING) != 0) != item.flagged) {
      why = item.name + (item.flagged ? ": framing flag not set" : ": framing flag set");
      return false;
    }
    std::vector<std::pair<uint16_t, uint32_t>> writes(bench.remote_writes.begin() + static_cast<long>(writes_before),
                                                      bench.remote_writes.end());
    std::vector<std::pair<uint16_t, uint32_t>> expected = item.required;
    expected.emplace_back(probe, probe_value);
    auto allowed_write = [&](const std::pair<uint16_t, uint32_t> &write) {
      return std::find(item.allowed.begin(), item.allowed.end(), write) != item.allowed.end();
    };
    writes.erase(std::remove_if(writes.begin(), writes.end(), allowed_write), writes.end());
    if (writes != expected) {
      why = item.name + ": " + std::to_string(writes.size()) + " writes where " + std::to_string(expected.size()) +
            " were due";
      for (size_t w = 0; w < std::min(writes.size(), expected.size()); w++)
        if (writes[w] != expected[w]) {
          why += ", first difference at " + hex16(writes[w].first);
          break;
        }
      return false;
    }
  }
  return protocol_clean(bench, why);
}

// Result stream under random TXE# and RXF#, compared byte for byte
bool run_stream(uint32_t seed, Ft232hConfig config, std::string &why) {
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
  if (!compare_bytes(bench.monitor_bytes, bench.ftdi.taken, why)) return false;

  uint32_t flags = 0;
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (flags & ERROR_RESERVED) {
    why = "ERROR_FLAGS bit 2 reads one";
    return false;
  }

  size_t discarded = 0;
  auto records = host::decode_records(bench.ftdi.taken, nullptr, &discarded);
  if (discarded) {
    why = std::to_string(discarded) + " frames did not decode to a record";
    return false;
  }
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
      if (!check.has_header(c, job.number)) {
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
      why = "read data wrong at " + hex16(address);
      return false;
    }
  }
  return protocol_clean(bench, why);
}

// TXE# high for one edge and for longer runs
bool test_txe_random(std::string &why) {
  Ft232hConfig config;
  config.txe_rise_chance = 0.03;
  config.txe_min_high = 1;
  config.txe_max_high = 9;
  config.rxf_gap_chance = 0.05;
  config.drain_per_edge = 0.8;
  for (uint32_t seed : {21u, 22u, 23u})
    if (!run_stream(seed, config, why)) {
      why = "seed " + std::to_string(seed) + ": " + why;
      return false;
    }
  return true;
}

bool test_txe_single_edge(std::string &why, bool planted) {
  Ft232hConfig config;
  config.txe_rise_chance = 0.05;
  config.txe_min_high = 1;
  config.txe_max_high = 1;
  config.take_while_txe_high = planted;
  for (uint32_t seed : {31u, 32u, 33u})
    if (!run_stream(seed, config, why)) {
      why = "seed " + std::to_string(seed) + ": " + why;
      return false;
    }
  return true;
}

// Sustained write rate with TXE# low: a frame pair queued while TXE# is high, then released
bool test_write_rate(std::string &why) {
  Bench bench(35);
  bench.ftdi.config.transmit_capacity = 0;
  for (int c = 0; c < 2; c++) bench.add_frame(c, 0, 192);
  if (!bench.run_until([&] { return bench.traffic_done(); }, 100000)) {
    why = "frame pair not queued";
    return false;
  }
  bench.run_cycles(500);
  size_t start = bench.ftdi.taken.size();
  bench.ftdi.config.transmit_capacity = 1u << 20;
  const size_t burst = 386 * 11;
  if (!bench.run_until([&] { return bench.ftdi.taken.size() - start >= burst; }, 100000)) {
    why = "burst incomplete: " + std::to_string(bench.ftdi.taken.size() - start) + " bytes";
    return false;
  }
  bench.run_cycles(2000);

  const auto &edges = bench.ftdi.taken_edges;
  size_t last = start + burst - 1;
  uint64_t span = edges[last] - edges[start];
  uint64_t longest_gap = 0;
  for (size_t i = start + 1; i <= last; i++) longest_gap = std::max<uint64_t>(longest_gap, edges[i] - edges[i - 1]);
  double rate = static_cast<double>(burst - 1) / static_cast<double>(span);
  std::printf("    %zu bytes in %llu edges, %.4f bytes per edge (%.2f MB/s at 60 MHz), longest gap %llu edges\n",
              burst, static_cast<unsigned long long>(span), rate, rate * 60.0,
              static_cast<unsigned long long>(longest_gap));

  auto records = host::decode_records(std::vector<uint8_t>(bench.ftdi.taken.begin() + static_cast<long>(start),
                                                            bench.ftdi.taken.end()));
  StreamCheck check = check_stream(records);
  if (!check.errors.empty() || check.features != 384) {
    why = check.errors.empty() ? "features " + std::to_string(check.features) : check.errors.front();
    return false;
  }
  if (rate < 0.495) {
    why = "write rate " + std::to_string(rate) + " bytes per edge, one byte every two edges expected";
    return false;
  }
  return protocol_clean(bench, why);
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

// Bridge resets inside a 192-word write to a staging table. Each payload holds, where the
// reset falls, bytes that would make a valid write to window 0x6 for a decoder that took up the
// stream there instead of waiting for the next zero byte.
enum class BulkFault { none, resynchronize, lose_delimiter };

bool test_bulk_write_reset(std::string &why, BulkFault fault) {
  Bench bench(111);
  bench.ftdi.config.drain_per_edge = 1.0;

  struct Point {
    std::string name;
    std::vector<uint8_t> trap;  // content bytes placed at the reset
    std::vector<uint8_t> mark;  // what the trap looks like on the wire
    size_t trap_offset;         // content offset of the trap
    size_t position;            // wire offset of the reset when there is no trap
    bool in_flow;               // bytes still crossing at the reset
  };
  const uint8_t lookalike[] = {0x04, 0x01, 0xBC, 0x6A, 0x05, 0x11, 0x22, 0x33, 0x44};
  std::vector<Point> points = {
      {"COBS frame lookalike", {std::begin(lookalike), std::end(lookalike)},
       {std::begin(lookalike), std::end(lookalike)}, 4 + 4 * 20, 0, false},
      {"opcode and address", {0x01, 0xBE, 0x6A, 0x00, 0x55, 0x66, 0x77, 0x88}, {0x01, 0xBE, 0x6A}, 4 + 4 * 57, 0, false},
      {"old sync byte", {0xA5, 0x01, 0xBF, 0x6A, 0x00, 0x99, 0xAA, 0xBB, 0xCC}, {0xA5, 0x01, 0xBF, 0x6A}, 4 + 4 * 100 + 1,
       0, false},
      {"inside the header", {}, {}, 0, 2, false},
      {"at a 0xFF code", {}, {}, 0, 255, false},
      {"in flow, early", {0xA5, 0x01, 0xBC, 0x6A, 0x00, 0x12, 0x34, 0x56, 0x78}, {}, 4 + 4 * 45, 160, true},
      {"in flow, late", {}, {}, 0, 610, true},
      {"in flow, middle", {}, {}, 0, 377, true},
  };

  for (size_t p = 0; p < points.size(); p++) {
    const Point &point = points[p];
    std::string name = point.name + ": ";
    uint16_t base = static_cast<uint16_t>(0x5401 + 0x100 * p);

    // Payload with zeros and 0xA5 bytes scattered, the trap at its place, and a run of
    // non-zero bytes long enough for a 0xFF code where the point asks for one
    std::vector<uint8_t> content = host::write_content(base, std::vector<uint32_t>(192, 0));
    for (size_t i = 4; i < content.size(); i++) {
      unsigned pick = bench.random_() % 16;
      content[i] = pick == 0 ? 0x00 : pick == 1 ? 0xA5 : static_cast<uint8_t>(1 + bench.random_() % 255);
      if (point.position == 255 && i < 300) content[i] = static_cast<uint8_t>(1 + bench.random_() % 255);
    }
    std::copy(point.trap.begin(), point.trap.end(), content.begin() + static_cast<long>(point.trap_offset));
    std::vector<uint32_t> words(192);
    for (size_t i = 0; i < 192; i++)
      for (int b = 0; b < 4; b++) words[i] |= static_cast<uint32_t>(content[4 + 4 * i + b]) << (8 * b);
    std::vector<uint8_t> frame = host::cobs_encode(content);

    size_t position = point.position;
    if (!point.mark.empty()) {
      position = find_bytes(frame, point.mark);
      if (position == frame.size()) {
        why = name + "bench could not place the trap";
        return false;
      }
    }
    if (point.position == 255 && frame[0] != 0xFF) {
      why = name + "bench found no 0xFF code";
      return false;
    }

    // The next packet: a write and its read back
    uint16_t probe = static_cast<uint16_t>(0x5F00 + 8 * p);
    std::vector<uint32_t> probe_words = {0x600D0000u + static_cast<uint32_t>(p), 0x0BADF00Du, 0x00000000u, 0xFFFFFFFFu};
    std::vector<uint8_t> next = host::write_packet(probe, probe_words);
    std::vector<uint8_t> next_read = host::read_packet(probe, 4);

    bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
    size_t writes_before = bench.remote_writes.size();
    size_t start = bench.ftdi.received.size();
    std::vector<uint8_t> tail(frame.begin() + static_cast<long>(position), frame.end());
    if (fault == BulkFault::resynchronize) tail.insert(tail.begin(), 0x00);
    if (fault == BulkFault::lose_delimiter) tail.pop_back();

    size_t complete_words = 0;
    if (!point.in_flow) {
      // Every byte before the reset has been decoded when it comes
      bench.send(std::vector<uint8_t>(frame.begin(), frame.begin() + static_cast<long>(position)));
      bench.run_until([&] { return bench.ftdi.to_device.empty(); }, 100000);
      bench.run_cycles(600);
      size_t decoded = decoded_length(frame, position);
      complete_words = decoded >= 4 ? (decoded - 4) / 4 : 0;
      if (!bench.reset_bridge()) {
        why = name + "bridge stayed in reset";
        return false;
      }
      bench.run_cycles(100);
      bench.send(tail);
    } else {
      bench.send(frame);
      size_t remaining = frame.size() - position;
      bench.run_until([&] { return bench.ftdi.to_device.size() <= remaining; }, 100000);
      if (!bench.reset_bridge()) {
        why = name + "bridge stayed in reset";
        return false;
      }
      bench.run_cycles(100);
    }
    bench.send(next);
    bench.send(next_read);

    std::vector<uint32_t> values;
    bool answered = bench.await_reads(start, probe, 4, values, 100000);
    bench.run_cycles(300);

    // Writes: a prefix of the packet at its own addresses, then the next packet
    std::vector<std::pair<uint16_t, uint32_t>> writes(bench.remote_writes.begin() + static_cast<long>(writes_before),
                                                      bench.remote_writes.end());
    size_t index = 0;
    for (; index < writes.size() && index < 192; index++)
      if (writes[index].first != static_cast<uint16_t>(base + index)) break;
    for (size_t i = 0; i < index; i++)
      if (writes[i].second != words[i]) {
        why = name + "word " + std::to_string(i) + " written with the wrong value";
        return false;
      }
    size_t prefix = index;
    for (; index < writes.size(); index++) {
      size_t offset = static_cast<uint16_t>(writes[index].first - probe);
      if (offset >= 4 || writes[index].second != probe_words[offset]) {
        why = name + "write to " + hex16(writes[index].first) + " outside the packets";
        return false;
      }
    }
    if (!point.in_flow && prefix != complete_words) {
      why = name + std::to_string(prefix) + " words written before the reset, " + std::to_string(complete_words) +
            " were complete";
      return false;
    }
    if (!answered || values != probe_words || writes.size() - prefix != 4) {
      why = name + "the packet after the reset failed";
      return false;
    }

    uint32_t flags = 0;
    bench.read_register(REG_ERROR_FLAGS, flags);
    if (flags & ERROR_FRAMING) {
      why = name + "a frame abandoned by a bridge reset set the framing flag";
      return false;
    }
    std::printf("    %-22s reset at byte %4zu, %3zu words written\n", point.name.c_str(), position, prefix);
  }
  return protocol_clean(bench, why);
}

// Bridge resets in the middle of a record on its way to the host
bool test_transmit_reset(std::string &why, bool planted) {
  Bench bench(101);
  bench.ftdi.config.drain_per_edge = 1.0;
  bench.ftdi.config.txe_rise_chance = 0.02;
  bench.ftdi.config.txe_max_high = 6;
  bench.record_chance = 0.7;
  for (unsigned frame = 0; frame < 20; frame++)
    for (int c = 0; c < 2; c++)
      bench.add_frame(c, frame, 40 + static_cast<unsigned>(bench.random_() % 120)).not_before = 3000 * frame;
  for (int b = 0; b < 2; b++)
    for (unsigned id = 0; id < 4; id++)
      bench.add_reply(b, 100 * static_cast<unsigned>(b) + id, 200 + bench.random_() % 4000, 4000 * id);
  bench.imu_pending = 40;
  for (uint16_t i = 0; i < 16; i++) bench.remote_memory[static_cast<uint16_t>(0x5000 + i)] = 0xC0DE0000u + i;

  const int resets = 5;
  for (int round = 0; round < resets; round++) {
    bench.send(host::read_packet(static_cast<uint16_t>(0x5000 + round), 1));
    bench.run_cycles(1500 + bench.random_() % 2500);
    size_t position = 1 + 2 * static_cast<size_t>(round);
    if (!bench.run_until([&] { return frame_position(bench.ftdi.taken) == position; }, 200000)) {
      why = "round " + std::to_string(round) + ": no record on its way";
      return false;
    }
    if (planted && round == 0) bench.ftdi.config.lose_taken_bytes = 1;
    if (!bench.reset_bridge()) {
      why = "bridge stayed in reset";
      return false;
    }
    bench.run_cycles(100);
  }

  // Reads after the last reset, behind a zero byte that ends any frame the host left open
  bench.send({0x00});
  for (uint16_t i = 0; i < 4; i++) bench.send(host::read_packet(static_cast<uint16_t>(0x5008 + 2 * i), 2));
  if (!bench.run_until([&] { return bench.traffic_done() && bench.ftdi.to_device.empty(); }, 3000000)) {
    why = "traffic did not finish";
    return false;
  }
  bench.run_cycles(30000);

  const std::vector<uint8_t> &taken = bench.ftdi.taken;
  const std::vector<size_t> &marks = bench.reset_marks;
  if (bench.ftdi.received.size() != taken.size()) {
    why = "host did not drain the stream";
    return false;
  }
  for (size_t r = 0; r < marks.size(); r++)
    if (marks[r] >= taken.size() || taken[marks[r]] != 0) {
      char text[96];
      std::snprintf(text, sizeof text, "first byte after reset %zu is %02x, not zero", r,
                    marks[r] < taken.size() ? taken[marks[r]] : 0);
      why = text;
      return false;
    }

  size_t discarded = 0;
  host::decode_records(taken, nullptr, &discarded);
  if (discarded != static_cast<size_t>(resets)) {
    why = std::to_string(discarded) + " frames discarded by the host for " + std::to_string(resets) + " resets";
    return false;
  }

  // Each stretch between resets on its own
  std::vector<Record> last_records;
  for (size_t r = 0; r <= marks.size(); r++) {
    size_t from = r == 0 ? 0 : marks[r - 1];
    size_t to = r == marks.size() ? taken.size() : marks[r];
    size_t leftover = 0;
    auto records = host::decode_records(std::vector<uint8_t>(taken.begin() + static_cast<long>(from),
                                                             taken.begin() + static_cast<long>(to)),
                                        &leftover);
    StreamCheck check = check_stream(records, r == marks.size());
    if (!check.errors.empty()) {
      why = "after reset " + std::to_string(r) + ": " + check.errors.front();
      return false;
    }
    if (r < marks.size() && (leftover == 0 || leftover >= 10)) {
      why = "reset " + std::to_string(r) + " did not cut a record";
      return false;
    }
    if (r == marks.size()) last_records = records;
  }

  StreamCheck last = check_stream(last_records);
  for (uint16_t address = 0x5008; address < 0x5010; address++) {
    bool found = false;
    for (auto &record : last.reads)
      found |= record.field(19, 4) == address && record.field(51, 20) == 0xC0DE0000u + (address - 0x5000u);
    if (!found) {
      why = "read of " + hex16(address) + " after the last reset unanswered";
      return false;
    }
  }

  // After the last reset the pins carry exactly what the serializer handed over
  size_t after = taken.size() - marks.back();
  if (bench.monitor_bytes.size() < after ||
      !std::equal(taken.begin() + static_cast<long>(marks.back()), taken.end(),
                  bench.monitor_bytes.end() - static_cast<long>(after))) {
    why = "bytes after the last reset differ from those serialized";
    return false;
  }
  return protocol_clean(bench, why);
}

// Host stall over several frames: frames are dropped into markers, every frame number is
// reported once, no record arrives without its header, and build replies are never dropped
bool test_queue_stall(std::string &why) {
  Bench bench(51);
  bench.record_chance = 0.9;
  bench.ftdi.config.drain_per_edge = 0.0;
  bench.ftdi.config.transmit_capacity = 1024;
  for (unsigned frame = 0; frame < 14; frame++)
    for (int c = 0; c < 2; c++) bench.add_frame(c, frame, 192, frame * 3 + static_cast<unsigned>(c));
  for (int b = 0; b < 2; b++)
    for (unsigned id = 0; id < 8; id++)
      bench.add_reply(b, 100 * static_cast<unsigned>(b) + id, 200, bench.core_cycles + 700 * id + 300 * b);
  bench.imu_pending = 60;

  // A builder may wait for the host to read its previous reply, but tracking never waits
  if (!bench.run_until([&] { return bench.frames_done() && bench.imu_pending == 0; }, 3000000)) {
    why = "tracking was blocked by the queue";
    return false;
  }
  size_t dropped = 0;
  for (int c = 0; c < 2; c++)
    for (auto &job : bench.frames[c]) dropped += job.dropped;

  bench.ftdi.config.drain_per_edge = 1.0;
  uint32_t frames_dropped = 0;
  uint32_t markers = 0;
  uint32_t imu_dropped = 0;
  if (!bench.run_until([&] { return bench.traffic_done(); }, 200000)) {
    why = "build replies still waiting after the host resumed";
    return false;
  }
  bench.run_cycles(100000);
  bench.read_register(QUEUE_FRAMES_DROPPED, frames_dropped);
  bench.read_register(QUEUE_MARKERS, markers);
  bench.read_register(QUEUE_IMU_DROPPED, imu_dropped);
  bench.run_cycles(20000);

  auto records = host::decode_records(bench.ftdi.received);
  StreamCheck check = check_stream(records);
  if (!check.errors.empty()) {
    why = check.errors.front();
    return false;
  }
  for (int c = 0; c < 2; c++)
    if (!check_frames(bench, check, c, why)) return false;
  if (dropped == 0 || frames_dropped != dropped) {
    why = "dropped frames " + std::to_string(dropped) + ", counter " + std::to_string(frames_dropped);
    return false;
  }
  if (markers != check.markers()) {
    why = "MARKERS " + std::to_string(markers) + ", markers received " + std::to_string(check.markers());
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
  std::printf("    %zu of 28 frames dropped, %zu markers, %u IMU samples dropped\n", dropped, check.markers(),
              imu_dropped);
  return protocol_clean(bench, why);
}

// Both cameras' reservations fail for many frames while the queue is full. The markers come
// out when the host resumes, with no further frame published, ahead of newer IMU records.
bool test_queue_markers(std::string &why, bool planted) {
  Bench bench(81);
  unsigned next_number[2] = {10, 500};
  size_t dropped_total = 0;
  unsigned reply_id = 0;

  for (int round = 0; round < 2; round++) {
    std::string name = "round " + std::to_string(round) + ": ";

    // Host stalled and the queue full of IMU records
    bench.ftdi.config.drain_per_edge = 0.0;
    bench.ftdi.config.transmit_capacity = 64;
    bench.imu_pending = 700;
    if (!bench.run_until([&] { return bench.imu_pending == 0; }, 100000)) {
      why = name + "IMU records refused";
      return false;
    }
    bench.run_cycles(200);
    unsigned last_early_imu = bench.imu_next - 1;

    // Frames published while the host stalls, flagged ones among them in the second round
    size_t first_job[2] = {bench.frames[0].size(), bench.frames[1].size()};
    auto generation = [&](int camera) { return next_number[camera] * 5u + static_cast<unsigned>(camera); };
    if (round == 0) {
      for (int i = 0; i < 24; i++) {
        bench.add_frame(0, next_number[0], 192, generation(0));
        next_number[0]++;
        FrameJob &job = bench.add_frame(1, next_number[1], 100, generation(1));
        if (planted && i == 5) job.planted_flags = FLAG_OVERRUN;
        next_number[1]++;
      }
    } else {
      std::vector<std::pair<unsigned, unsigned>> plan[2];  // count, flags
      for (int i = 0; i < 3; i++) plan[0].push_back({40, 0});
      for (int i = 0; i < 258; i++) plan[0].push_back({0, i % 3 == 2 ? FLAG_OVERRUN : FLAG_DROPPED});
      for (int i = 0; i < 2; i++) plan[0].push_back({7, 0});
      plan[1] = {{0, FLAG_DROPPED}, {30, 0}, {0, FLAG_OVERRUN}, {0, FLAG_DROPPED}, {25, 0}, {0, FLAG_OVERRUN}};
      for (int c = 0; c < 2; c++)
        for (auto &[count, flags] : plan[c]) {
          bench.add_frame(c, next_number[c], count, generation(c), flags);
          next_number[c]++;
        }
    }
    for (int b = 0; b < 2; b++) bench.add_reply(b, reply_id++, 100);
    if (!bench.run_until([&] { return bench.traffic_done(); }, 1000000)) {
      why = name + "tracking was blocked by the queue";
      return false;
    }
    for (int c = 0; c < 2; c++)
      for (size_t j = first_job[c]; j < bench.frames[c].size(); j++)
        if (!bench.frames[c][j].dropped) {
          why = name + "frame " + std::to_string(bench.frames[c][j].number) + " reserved in a full queue";
          return false;
        }
    for (int c = 0; c < 2; c++) dropped_total += bench.frames[c].size() - first_job[c];

    // The host resumes while IMU records keep coming, and no frame is published
    bench.imu_pending = 100;
    bench.ftdi.config.drain_per_edge = 1.0;
    bench.ftdi.config.transmit_capacity = 1024;
    bench.run_until([&] { return bench.traffic_done(); }, 200000);
    bench.run_cycles(40000);

    auto records = host::decode_records(bench.ftdi.received);
    StreamCheck check = check_stream(records);
    if (!check.errors.empty()) {
      why = name + check.errors.front();
      return false;
    }
    size_t newer_imu = records.size();
    for (auto &[sample, position] : check.imu)
      if (sample > last_early_imu) {
        newer_imu = position;
        break;
      }
    for (int c = 0; c < 2; c++) {
      const auto &events = check.events[c];
      if (events.empty() || !events.back().marker || events.back().first != bench.frames[c][first_job[c]].number ||
          events.back().last != bench.frames[c].back().number) {
        why = name + "camera " + std::to_string(c) + " has no single marker for its stalled frames";
        return false;
      }
      if (events.back().position > newer_imu) {
        why = name + "camera " + std::to_string(c) + " marker came after IMU records written later";
        return false;
      }
    }

    // A frame after the resume, whose header follows the marker
    for (int c = 0; c < 2; c++) {
      bench.add_frame(c, next_number[c], 20, generation(c));
      next_number[c]++;
    }
    bench.add_reply(0, reply_id++, 100);
    bench.add_reply(1, reply_id++, 100);
    bench.run_until([&] { return bench.traffic_done(); }, 200000);
    bench.run_cycles(10000);
  }

  auto records = host::decode_records(bench.ftdi.received);
  StreamCheck check = check_stream(records);
  if (!check.errors.empty()) {
    why = check.errors.front();
    return false;
  }
  for (int c = 0; c < 2; c++)
    if (!check_frames(bench, check, c, why)) return false;

  uint32_t frames_dropped = 0;
  uint32_t markers = 0;
  uint32_t imu_dropped = 0;
  bench.read_register(QUEUE_FRAMES_DROPPED, frames_dropped);
  bench.read_register(QUEUE_MARKERS, markers);
  bench.read_register(QUEUE_IMU_DROPPED, imu_dropped);
  bench.run_cycles(5000);
  if (frames_dropped != dropped_total || markers != 4 || check.markers() != 4) {
    why = "FRAMES_DROPPED " + std::to_string(frames_dropped) + " for " + std::to_string(dropped_total) +
          ", MARKERS " + std::to_string(markers) + ", markers received " + std::to_string(check.markers());
    return false;
  }
  if (check.replies.size() != reply_id) {
    why = "build replies lost: " + std::to_string(check.replies.size()) + " of " + std::to_string(reply_id);
    return false;
  }
  if (check.imu.size() + imu_dropped != bench.imu_sent.size()) {
    why = "IMU samples unaccounted";
    return false;
  }
  return protocol_clean(bench, why);
}

// A reservation that arrives in the cycle a general entry frees must lose to the pending marker
// of its camera. The host drains slowly while empty frames are published on every cycle, by
// both cameras in turn, then by camera 0 alone and by camera 1 alone, so every freed entry meets
// a waiting reservation.
bool test_queue_marker_race(std::string &why) {
  Bench bench(83);
  bench.ftdi.config.drain_per_edge = 0.0;
  bench.ftdi.config.transmit_capacity = 64;
  bench.imu_pending = 700;
  if (!bench.run_until([&] { return bench.imu_pending == 0; }, 100000)) {
    why = "IMU records refused";
    return false;
  }
  bench.run_cycles(200);

  uint64_t start = bench.core_cycles + 10;
  for (unsigned frame = 0; frame < 3000; frame++)
    for (int c = 0; c < 2; c++)
      bench.add_frame(c, frame, 0, frame).not_before = start + 2 * frame + static_cast<unsigned>(c);
  for (unsigned frame = 3000; frame < 9000; frame++) {
    bench.add_frame(0, frame, 0, frame).not_before = start + 3000 + frame;
    bench.add_frame(1, frame, 0, frame).not_before = start + 9000 + frame;
  }
  bench.ftdi.config.drain_per_edge = 0.02;
  if (!bench.run_until([&] { return bench.frames_done(); }, 100000)) {
    why = "tracking was blocked by the queue";
    return false;
  }
  bench.ftdi.config.drain_per_edge = 1.0;
  bench.run_cycles(40000);

  auto records = host::decode_records(bench.ftdi.received);
  StreamCheck check = check_stream(records);
  if (!check.errors.empty()) {
    why = check.errors.front();
    return false;
  }
  for (int c = 0; c < 2; c++)
    if (!check_frames(bench, check, c, why)) return false;
  size_t dropped = 0;
  for (int c = 0; c < 2; c++)
    for (auto &job : bench.frames[c]) dropped += job.dropped;
  uint32_t frames_dropped = 0;
  uint32_t markers = 0;
  bench.read_register(QUEUE_FRAMES_DROPPED, frames_dropped);
  bench.read_register(QUEUE_MARKERS, markers);
  if (frames_dropped != dropped || markers != check.markers() || check.markers() < 10) {
    why = "FRAMES_DROPPED " + std::to_string(frames_dropped) + " for " + std::to_string(dropped) + ", MARKERS " +
          std::to_string(markers) + ", markers received " + std::to_string(check.markers());
    return false;
  }
  std::printf("    %zu frames dropped into %zu markers\n", dropped, check.markers());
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
  for (unsigned frame = 0; frame < 3; frame++) bench.add_frame(0, frame, 0, 40 + frame);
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
  if (!check_frames(bench, check, 0, why)) return false;
  uint32_t markers = 0;
  uint32_t imu_dropped = 0;
  bench.read_register(QUEUE_MARKERS, markers);
  bench.read_register(QUEUE_IMU_DROPPED, imu_dropped);
  if (check.replies.size() != 2 || check.markers() != 1 || markers != 1 ||
      check.imu.size() + imu_dropped != bench.imu_sent.size()) {
    why = "replies " + std::to_string(check.replies.size()) + ", markers " + std::to_string(check.markers()) +
          ", MARKERS " + std::to_string(markers) + ", IMU " + std::to_string(check.imu.size()) + " + " +
          std::to_string(imu_dropped) + " of " + std::to_string(bench.imu_sent.size());
    return false;
  }
  return protocol_clean(bench, why);
}

// Bridge reset alone in mid-traffic, by a stopped usb clock and by the reset register, each
// followed by a read waiting at the bridge when the reset ends
bool test_usb_reset(std::string &why) {
  Bench bench(61);
  bench.ftdi.config.drain_per_edge = 1.0;
  bench.ftdi.config.txe_rise_chance = 0.01;
  bench.write_register(0x5100, 0x11111111);
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  for (int frame = 0; frame < 8; frame++)
    for (int c = 0; c < 2; c++) bench.add_frame(c, static_cast<unsigned>(frame), 150);

  for (int round = 0; round < 2; round++) {
    std::string name = "round " + std::to_string(round) + ": ";

    // Mid-traffic: bytes flowing both ways
    std::vector<uint32_t> words(200, 0x5A5A0000u + static_cast<uint32_t>(round));
    bench.send(host::write_packet(0x5200, words));
    bench.run_until([&] { return bench.ftdi.taken.size() > 3000u * static_cast<unsigned>(round + 1); }, 1000000);

    // The host starts its session again with a zero byte, so the read that follows is decoded
    std::vector<uint8_t> session = {0x00};
    std::vector<uint8_t> read = host::read_packet(0x5100, 1);
    session.insert(session.end(), read.begin(), read.end());
    if (round == 0) {
      bench.stop_usb_clock();
      bench.run_cycles(300);
      if (bench.top->usb_reset_n) {
        why = "stopped usb clock did not reset the bridge";
        return false;
      }
      bench.ftdi.to_device.clear();
      bench.ftdi.host_purge();
      bench.send(session);
      bench.start_usb_clock();
    } else {
      bench.send(host::write_packet(REG_RESET, {0x8}));
      if (!bench.run_until([&] { return !bench.top->usb_reset_n; }, 100000)) {
        why = "reset register did not reset the bridge";
        return false;
      }
      bench.ftdi.to_device.clear();
      bench.ftdi.host_purge();
      bench.send(session);
    }

    // The first host byte is read within a few usb cycles of the reset's end
    bench.run_until([&] { return bench.top->usb_reset_n != 0; }, 100000);
    uint64_t release = bench.usb_cycles;
    size_t waiting = bench.ftdi.to_device.size();
    if (!bench.run_until([&] { return bench.ftdi.to_device.size() < waiting; }, 20000)) {
      why = name + "read after reset not taken";
      return false;
    }
    if (bench.usb_cycles - release > 8) {
      why = name + "first byte after reset read " + std::to_string(bench.usb_cycles - release) + " usb cycles later";
      return false;
    }
    std::printf("    %sfirst byte read %llu usb cycles after the reset\n", name.c_str(),
                static_cast<unsigned long long>(bench.usb_cycles - release));
    bench.run_until([&] { return bench.traffic_done(); }, 3000000);
    bench.run_cycles(60000);

    if (bench.ftdi.taken.empty() || bench.ftdi.taken.front() != 0) {
      why = name + "first byte after the reset is not zero";
      return false;
    }
    auto records = host::decode_records(bench.ftdi.received);
    StreamCheck check = check_stream(records);
    if (!check.errors.empty()) {
      why = name + check.errors.front();
      return false;
    }
    bool found = false;
    for (auto &record : check.reads)
      if (record.field(19, 4) == 0x5100 && record.field(51, 20) == 0x11111111) found = true;
    if (!found) {
      why = name + "register read after the reset missing or wrong";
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

// LED 3 through a 20 us stop of the usb clock, with the LED register at its reset value
bool test_usb_stop_led(std::string &why) {
  Bench bench(63);
  bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
  uint32_t led = 0;
  if (!bench.read_register(REG_LED, led) || led != 0x100) {
    why = "LED register reads " + std::to_string(led) + ", not its reset value 0x100";
    return false;
  }
  bench.run_cycles(200);
  if (!(bench.top->led >> 3 & 1)) {
    why = "LED 3 dark with the usb clock running";
    return false;
  }

  // Samples every 100 ns from 3 us to 20 us after the stop
  bench.stop_usb_clock();
  bench.run_cycles(150);
  int lit = 0;
  uint64_t first_lit = 0;
  for (int sample = 0; sample < 170; sample++) {
    if (bench.top->led >> 3 & 1) {
      if (!lit++) first_lit = 150 + 5 * static_cast<uint64_t>(sample);
    }
    bench.run_cycles(5);
  }
  if (lit) {
    why = "LED 3 lit in " + std::to_string(lit) + " of 170 samples while the usb clock was stopped, first at " +
          std::to_string(first_lit * 20) + " ns";
    return false;
  }
  if (bench.top->usb_reset_n) {
    why = "stopped usb clock did not reset the bridge";
    return false;
  }

  // The host starts its session again with a zero byte and a read
  bench.ftdi.to_device.clear();
  bench.ftdi.host_purge();
  std::vector<uint8_t> session = {0x00};
  std::vector<uint8_t> read = host::read_packet(REG_LED, 1);
  session.insert(session.end(), read.begin(), read.end());
  bench.send(session);
  bench.start_usb_clock();
  uint64_t restart = bench.core_cycles;

  // The bridge restart is watched at every clock edge, since it comes before LED 3 lights
  bool reset_high = false, read_taken = false;
  uint64_t release = 0, first_read = 0;
  size_t waiting = bench.ftdi.to_device.size();
  auto watch = [&] {
    if (bench.top->usb_reset_n && !reset_high) release = bench.usb_cycles;
    reset_high = bench.top->usb_reset_n;
    if (reset_high && !read_taken && bench.ftdi.to_device.size() < waiting) {
      read_taken = true;
      first_read = bench.usb_cycles;
    }
  };

  // The detector can fire once more within its 64 silent cycles of the clock's return, and that
  // bridge reset lasts 64 cycles. The first heartbeat edge after it and the synchronizers take
  // under 16 more.
  const uint64_t relight_bound = 64 + 64 + 16;
  if (!bench.run_until([&] { watch(); return bench.top->led >> 3 & 1; }, relight_bound)) {
    why = "LED 3 still dark " + std::to_string(relight_bound) + " core cycles after the usb clock returned";
    return false;
  }
  uint64_t relit = bench.core_cycles - restart;
  if (bench.run_until([&] { watch(); return !(bench.top->led >> 3 & 1); }, 4000)) {
    why = "LED 3 dark again " + std::to_string(bench.core_cycles - restart) +
          " core cycles after the usb clock returned";
    return false;
  }
  if (!read_taken) {
    why = "read after the restart not taken";
    return false;
  }
  if (first_read - release > 8) {
    why = "first byte after the restart read " + std::to_string(first_read - release) + " usb cycles later";
    return false;
  }
  std::vector<uint32_t> values;
  if (!bench.await_reads(0, REG_LED, 1, values) || values[0] != 0x100) {
    why = "register read after the restart missing or wrong";
    return false;
  }
  if (bench.ftdi.taken.empty() || bench.ftdi.taken.front() != 0) {
    why = "first byte after the restart is not zero";
    return false;
  }
  std::printf("    LED 3 dark in 170 of 170 samples, lit again %llu core cycles after the clock returned, "
              "first byte read %llu usb cycles after the bridge reset\n",
              static_cast<unsigned long long>(relit), static_cast<unsigned long long>(first_read - release));

  uint32_t flags = 0;
  bench.read_register(REG_ERROR_FLAGS, flags);
  if (!(flags & ERROR_USB_STOPPED)) {
    why = "usb stop not flagged";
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

  // Geometry writes while a camera is enabled or the core uses the geometry are refused
  struct Locked {
    const char *name;
    uint32_t enable;
    bool busy;
  };
  for (const Locked &locked : {Locked{"camera 0 enabled", 1, false}, Locked{"camera 1 enabled", 2, false},
                               Locked{"pass or build in progress", 0, true}}) {
    bench.write_register(REG_ERROR_FLAGS, 0xFFFF);
    bench.write_register(REG_CAMERA_ENABLE, locked.enable);
    bench.top->geometry_busy = locked.busy;
    bench.write_register(REG_WIDTH, 272);
    bench.write_register(REG_HEIGHT, 304);
    bench.top->geometry_busy = 0;
    bench.write_register(REG_CAMERA_ENABLE, 0);
    bench.read_register(REG_ERROR_FLAGS, flags);
    if (bench.top->width != 288 || bench.top->height != 320 || !(flags & ERROR_GEOMETRY)) {
      why = std::string("geometry written with ") + locked.name;
      return false;
    }
  }
  bench.write_register(REG_WIDTH, 272);
  if (bench.top->width != 272) {
    why = "geometry write refused with both cameras disabled and the core idle";
    return false;
  }
  bench.write_register(REG_WIDTH, 288);

  // Pixel-domain resets alone, and RESET bits without a domain ignored
  bench.send(host::write_packet(REG_RESET, {0xff00}));
  bench.run_cycles(200);
  uint32_t resets = 0;
  bench.read_register(REG_RESET, resets);
  if (resets != 0 || bench.top->pixel_reset_request || bench.top->camera_reset_request) {
    why = "a RESET bit without a domain requested a reset";
    return false;
  }
  bench.send(host::write_packet(REG_RESET, {0x60}));
  if (!bench.run_until([&] { return bench.top->pixel_reset_request == 3; }, 20000)) {
    why = "pixel reset pulses";
    return false;
  }
  uint64_t pixel_start = bench.core_cycles;
  if (bench.top->camera_reset_request || bench.top->sdram_reset_request) {
    why = "a pixel reset request started another domain's reset";
    return false;
  }
  bench.run_until([&] { return !bench.top->pixel_reset_request; }, 1000);
  if (bench.core_cycles - pixel_start < 60) {
    why = "pixel reset pulse length";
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

  // Trace capture alone, bit 7, a pulse as long as the others
  bench.send(host::write_packet(REG_RESET, {0x80}));
  if (!bench.run_until([&] { return bench.top->trace_reset_request; }, 20000) ||
      bench.top->camera_reset_request || bench.top->sdram_reset_request) {
    why = "trace reset pulse";
    return false;
  }
  start = bench.core_cycles;
  bench.run_until([&] { return !bench.top->trace_reset_request; }, 1000);
  if (bench.core_cycles - start < 60 || bench.top->trace_reset_request) {
    why = "trace reset pulse length";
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
  vio::DroppedMarker marker;
  vio::FrameHeader frame;
  frame.number = 6;
  vio::add_to_marker(marker, false, frame);
  frame.number = 7;
  vio::add_to_marker(marker, true, frame);
  Record dropped = from_model(vio::marker_record(marker));
  std::vector<Record> orphan = {Bench::feature(1, 5, 0)};
  std::vector<Record> skipped = {Bench::header(0, 5, 2), Bench::feature(0, 5, 1)};
  std::vector<Record> short_frame = {Bench::header(0, 5, 2), Bench::feature(0, 5, 0), Bench::header(0, 6, 0)};
  std::vector<Record> after_marker = {Bench::header(0, 5, 0), dropped, Bench::feature(0, 7, 0)};
  std::vector<Record> overlap = {dropped, Bench::header(0, 7, 0)};
  if (check_stream(orphan).errors.empty() || check_stream(skipped).errors.empty() ||
      check_stream(short_frame).errors.empty() || check_stream(after_marker).errors.empty() ||
      check_stream(overlap).errors.empty()) {
    why = "stream check missed a fault";
    return false;
  }
  if (!check_stream({Bench::header(0, 5, 0), dropped, Bench::header(0, 8, 0)}).errors.empty()) {
    why = "marker between headers rejected";
    return false;
  }
  std::vector<uint8_t> wire = host::cobs_encode({1, 2, 0, 3});
  if (decoded_length(wire, 3) != 2 || decoded_length(wire, 4) != 3 || decoded_length(wire, 5) != 4) {
    why = "partial frame length wrong";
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
      {"framing", [](std::string &why) { return test_framing(why, false); }},
      {"global_control", test_global_control},
      {"txe_random", test_txe_random},
      {"txe_single_edge", [](std::string &why) { return test_txe_single_edge(why, false); }},
      {"write_rate", test_write_rate},
      {"rxf_backpressure", test_rxf_backpressure},
      {"bulk_write_reset", [](std::string &why) { return test_bulk_write_reset(why, BulkFault::none); }},
      {"transmit_reset", [](std::string &why) { return test_transmit_reset(why, false); }},
      {"queue_stall", test_queue_stall},
      {"queue_markers", [](std::string &why) { return test_queue_markers(why, false); }},
      {"queue_marker_race", test_queue_marker_race},
      {"queue_keepout", test_queue_keepout},
      {"usb_reset", test_usb_reset},
      {"usb_stop_led", test_usb_stop_led},
  };

  // Planted faults in the bench
  std::vector<Planted> planted = {
      {"planted_txe_taken_while_high", "differs", [](std::string &why) { return test_txe_single_edge(why, true); }},
      {"planted_valid_frame_as_bad", "framing flag not set", [](std::string &why) { return test_framing(why, true); }},
      {"planted_resynchronize_on_payload", "write to 6abc outside the packets",
       [](std::string &why) { return test_bulk_write_reset(why, BulkFault::resynchronize); }},
      {"planted_lost_delimiter", "the packet after the reset failed",
       [](std::string &why) { return test_bulk_write_reset(why, BulkFault::lose_delimiter); }},
      {"planted_zero_lost_after_reset", "not zero", [](std::string &why) { return test_transmit_reset(why, true); }},
      {"planted_unexpected_flag", "the model gives", [](std::string &why) { return test_queue_markers(why, true); }},
  };

  TestCounts counts = run_tests(argc, argv, tests, planted);
  bool passed = counts.failed == 0 && counts.passed > 0;
  std::printf("host tests: %d passed, %d failed, %s\n", counts.passed, counts.failed, passed ? "PASS" : "FAIL");
  return passed ? 0 : 1;
}
