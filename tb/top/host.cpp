#include "host.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>

namespace {


struct Field {
  const char *name;
  int msb;
  int lsb;
};

const std::vector<Field> &fields_of(unsigned type) {
  static const std::vector<Field> header = {
      {"type", 2, 0},           {"camera", 3, 3},       {"frame", 19, 4},   {"generation", 27, 20},
      {"timestamp", 59, 28},    {"dropped", 60, 60},    {"overrun", 61, 61}, {"count", 69, 62},
      {"spare", 71, 70}};
  static const std::vector<Field> feature = {
      {"type", 2, 0},          {"camera", 3, 3},          {"slot", 11, 4},
      {"x", 29, 12},           {"y", 46, 30},             {"iterations0", 50, 47},
      {"iterations1", 54, 51}, {"iterations2", 58, 55},   {"iterations3", 62, 59},
      {"status", 65, 63},      {"tile_exit", 69, 66},     {"spare", 71, 70}};
  static const std::vector<Field> build = {
      {"type", 2, 0},    {"camera", 3, 3},          {"slot", 11, 4},   {"frame", 27, 12},
      {"status", 30, 28}, {"failing_level", 32, 31}, {"m_d", 50, 33},   {"n_plus_2s", 56, 51},
      {"spare", 71, 57}};
  static const std::vector<Field> other = {{"type", 2, 0}, {"body", 63, 3}, {"top", 71, 64}};
  switch (type) {
  case 1:
  case 3: return header;
  case 2: return feature;
  case 4: return build;
  default: return other;
  }
}

}  // namespace

std::string record_difference(const vio::Record &rtl, const vio::Record &model) {
  std::string text;
  unsigned type = unsigned(model.get(2, 0));
  for (const Field &field : fields_of(type)) {
    uint64_t a = rtl.get(field.msb, field.lsb);
    uint64_t b = model.get(field.msb, field.lsb);
    if (a == b)
      continue;
    char part[96];
    std::snprintf(part, sizeof part, "%s%s rtl %llu model %llu", text.empty() ? "" : ", ",
                  field.name, (unsigned long long)a, (unsigned long long)b);
    text += part;
  }
  return text;
}

std::vector<std::string> coverage_failures(int camera, const std::vector<ReceivedFrame> &frames,
                                           const std::vector<SensorFrame> &sent) {
  std::vector<std::string> failures;
  std::map<uint32_t, int> seen;
  bool have_last = false;
  uint32_t last = 0;
  for (const ReceivedFrame &frame : frames) {
    uint32_t span = (frame.last_number - frame.number) & 0xffff;
    if (have_last && ((frame.number - last - 1) & 0xffff) >= 0x7fff)
      failures.push_back(format("camera %d frame %u reaches the host after frame %u", camera, frame.number, last));
    if (span >= 0x8000) {
      failures.push_back(format("camera %d marker of frames %u to %u ends before it starts", camera,
                                frame.number, frame.last_number));
      continue;
    }
    for (uint32_t step = 0; step <= span; step++)
      seen[(frame.number + step) & 0xffff]++;
    last = frame.last_number;
    have_last = true;
  }
  for (const SensorFrame &frame : sent) {
    if (frame.first_pixel_edge == 0)
      continue;
    auto found = seen.find(frame.trigger & 0xffff);
    int count = found == seen.end() ? 0 : found->second;
    if (count != 1)
      failures.push_back(format("camera %d frame %u reaches the host %d times, in headers and markers", camera,
                                frame.trigger, count));
  }
  return failures;
}

Host::Host(Harness &bench, const vio::SceneConfig &scene_config, const HostSetup &host_setup)
    : harness(bench), setup(host_setup), scene(scene_config),
      chip(host_setup.width, host_setup.height, host_setup.slots_per_engine) {
  for (int camera = 0; camera < 2; camera++) {
    slot_state[camera].assign(2 * setup.slots_per_engine, SlotState::free);
    slot_position[camera].assign(2 * setup.slots_per_engine, {0, 0});
    slot_build[camera].assign(2 * setup.slots_per_engine, SlotBuild());
    harness.sensor[camera].image_source = [this](int which, uint32_t trigger) {
      return raw(which, trigger);
    };
  }

  // a session starts with a zero byte, which ends whatever an earlier one left
  harness.bridge.to_device.push_back(0);

  harness.on_usb_edge = [this] {
    // the last byte of every record frame at the pins
    std::vector<uint8_t> &taken = harness.bridge.taken;
    std::vector<uint8_t> content;
    for (uint8_t byte : taken) {
      pin_bytes_++;
      if (byte != 0) {
        pin_frame_.push_back(byte);
        continue;
      }
      if (host::cobs_decode(pin_frame_.data(), pin_frame_.size(), content) && content.size() == 9)
        record_pin_time_us.push_back(harness.now_us());
      pin_frame_.clear();
    }
    taken.clear();
    harness.bridge.taken_edges.clear();
    poll();
  };
  harness.on_usb_reset = [this] { bridge_reset(); };
}

void Host::fail(const std::string &message) {
  char text[64];
  std::snprintf(text, sizeof text, "%.3f us: ", harness.now_us());
  if (failures.size() < 200)
    failures.push_back(text + message);
}

// Bridge traffic

void Host::write(uint16_t address, const std::vector<uint32_t> &words) {
  if (address <= registers::camera_enable && address + words.size() > registers::camera_enable)
    enable_writes_.push_back({harness.now_us(), words[registers::camera_enable - address]});
  for (size_t index = 0; index < words.size(); index++)
    note_write(uint16_t(address + index), words[index]);
  for (size_t first = 0; first < words.size(); first += 256) {
    size_t count = std::min<size_t>(256, words.size() - first);
    std::vector<uint32_t> part(words.begin() + long(first), words.begin() + long(first + count));
    std::vector<uint8_t> bytes = host::write_packet(uint16_t(address + first), part);
    harness.bridge.to_device.insert(harness.bridge.to_device.end(), bytes.begin(), bytes.end());
  }
}

void Host::read(uint16_t address, std::function<void(uint32_t)> done) {
  std::vector<uint8_t> bytes = host::read_packet(address, 1);
  harness.bridge.to_device.insert(harness.bridge.to_device.end(), bytes.begin(), bytes.end());
  reads_.push_back({address, std::move(done), read_check(address)});
}

bool Host::read_now(uint16_t address, uint32_t &value, double timeout_us) {
  bool answered = false;
  read(address, [&](uint32_t data) {
    value = data;
    answered = true;
  });
  if (!harness.run_until([&] { return answered; }, timeout_us)) {
    char text[64];
    std::snprintf(text, sizeof text, "no answer to the read of 0x%04x", address);
    fail(text);
    return false;
  }
  return true;
}

bool Host::settle(double timeout_us) {
  bool done = harness.run_until([&] { return reads_.empty() && builds_waiting() == 0; }, timeout_us);
  if (!done)
    fail("host traffic did not settle: " + std::to_string(reads_.size()) + " reads and "
         + std::to_string(builds_waiting()) + " builds outstanding");
  return done;
}

void Host::set_stall(bool stalled) {
  if (stalled) {
    if (harness.bridge.config.drain_per_edge > 0)
      drain_rate_ = harness.bridge.config.drain_per_edge;
    harness.bridge.config.drain_per_edge = 0;
  } else {
    harness.bridge.config.drain_per_edge = drain_rate_;
  }
}

void Host::poll() {
  std::vector<uint8_t> &received = harness.bridge.received;
  for (uint8_t byte : received) {
    // the device stream from before a core reset ends at the next zero byte
    while (!device_marks_.empty() && device_marks_.front() <= received_bytes_) {
      device_marks_.pop_front();
      device_restart_pending_ = true;
    }
    // the first byte the FT232H took after a bridge reset
    if (!restart_marks_.empty() && restart_marks_.front() == received_bytes_) {
      while (!restart_marks_.empty() && restart_marks_.front() == received_bytes_)
        restart_marks_.pop_front();
      expect_zero_ = true;
    }
    received_bytes_++;
    if (expect_zero_) {
      expect_zero_ = false;
      if (byte != 0) {
        fail(format("the first byte after a bridge reset is 0x%02x, not a zero byte", byte));
        frames_discarded += !frame_bytes_.empty();
        frame_bytes_.assign(1, byte);
        restart_stream();
        continue;
      }
      end_frame(true);
      restart_stream();
      if (device_restart_pending_)
        restart_device();
      continue;
    }
    if (byte != 0) {
      frame_bytes_.push_back(byte);
      continue;
    }
    if (device_restart_pending_) {
      end_frame(true);
      restart_device();
      continue;
    }
    if (frame_bytes_.empty()) {
      empty_frames++;
      fail("empty frame in the device stream without a bridge reset");
      continue;
    }
    end_frame(false);
  }
  received.clear();
  issue_builds();
}

// A frame ended by a zero byte. The frame in progress at a bridge reset may be cut short,
// and one whose delimiter alone was missing is whole.
void Host::end_frame(bool at_reset) {
  std::vector<uint8_t> bytes;
  bytes.swap(frame_bytes_);
  if (bytes.empty()) {
    empty_frames++;
    return;
  }
  if (plant_byte_swap && !byte_swap_done && feature_records_ >= plant_swap_after)
    swap_planted_bytes(bytes);

  std::vector<uint8_t> content;
  bool decoded = host::cobs_decode(bytes.data(), bytes.size(), content);
  if (!decoded || content.size() != 9) {
    frames_discarded++;
    if (!at_reset)
      fail("device frame of " + std::to_string(bytes.size())
           + " bytes that is not a record, without a bridge reset before it");
    return;
  }
  std::vector<uint8_t> canonical = host::cobs_encode(content);
  canonical.pop_back();
  if (canonical != bytes)
    fail("device frame of " + std::to_string(bytes.size()) + " bytes is not the COBS encoding of its record");

  uint32_t words[3] = {0, 0, 0};
  for (int index = 0; index < 9; index++)
    words[index / 4] |= uint32_t(content[size_t(index)]) << (8 * (index % 4));
  take_record(vio::Record::from_words(words));
}

void Host::take_record(const vio::Record &arrived) {
  vio::Record record = arrived;
  for (const auto &planted : plant_dropped_headers)
    if (record.get(2, 0) == 1 && int(record.get(3, 3)) == planted.first && record.get(19, 4) == planted.second)
      record.set(60, 60, 1);
  records_received++;
  stream.push_back(record);
  unsigned type = unsigned(record.get(2, 0));

  if (type == 6) {
    uint16_t address = uint16_t(record.get(19, 4));
    uint32_t data = uint32_t(record.get(51, 20));
    if (plant_read_value) {
      plant_read_value = false;
      data ^= 1;
    }

    // Answers to reads sent before a bridge reset come in order. Those the serializer had
    // taken are lost, and those still waiting for the bus master are answered after the reset,
    // ahead of every read sent after it. A doubtful read of the same address as the next new
    // read counts as the new one.
    if (!doubtful_reads_.empty()) {
      auto found = std::find_if(doubtful_reads_.begin(), doubtful_reads_.end(),
                                [&](const Read &read) { return read.address == address; });
      bool ambiguous = !reads_.empty() && reads_.front().address == address && doubtful_until_record_;
      if (found != doubtful_reads_.end() && !ambiguous) {
        check_read(address, data, found->check);
        doubtful_reads_.erase(doubtful_reads_.begin(), found + 1);
        return;
      }
      doubtful_reads_.clear();
    }
    if (reads_.empty()) {
      fail("register read data without a read: " + record.hex());
      return;
    }
    Read front = std::move(reads_.front());
    reads_.pop_front();
    if (front.address != address) {
      char text[96];
      std::snprintf(text, sizeof text, "read of 0x%04x answered for 0x%04x", front.address, address);
      fail(text);
    }
    else
      check_read(address, data, front.check);
    if (front.done)
      front.done(data);
    return;
  }
  if (type == 5) {
    imu_records.push_back(record);
    imu_waiting_.push_back(record);
    if (timestamp_offset_known_)
      pair_imu_records();
    return;
  }
  if (type < 1 || type > 4) {
    fail("record of unknown type: " + record.hex());
    return;
  }

  int camera = int(record.get(3, 3));
  std::deque<Event> &events = events_[camera];
  auto open_frame = [&]() -> ReceivedFrame * {
    if (events.empty())
      return nullptr;
    ReceivedFrame &last = events.back().received;
    bool open = last.records.size() < last.count + 1 && !last.results_dropped && !last.header_lost;
    return open ? &last : nullptr;
  };

  if (type == 1 || type == 3) {
    if (type == 1 && plant_header_loss && record.get(69, 62) > 0 && ++planted_headers_ == 3)
      return;
    if (ReceivedFrame *open = open_frame()) {
      fail("camera " + std::to_string(camera) + " frame " + std::to_string(open->number) + " has "
           + std::to_string(open->records.size() - 1) + " of its " + std::to_string(open->count)
           + " records before the next header");
      open->count = uint32_t(open->records.size() - 1);
    }
    Event event;
    ReceivedFrame &frame = event.received;
    frame.camera = camera;
    frame.number = uint32_t(record.get(19, 4));
    frame.results_dropped = type == 3;
    if (frame.results_dropped) {
      frame.last_number = uint32_t(record.get(35, 20));
      frame.generation = uint32_t(record.get(43, 36));
      frame.last_generation = uint32_t(record.get(51, 44));
    } else {
      frame.last_number = frame.number;
      frame.generation = uint32_t(record.get(27, 20));
      frame.last_generation = frame.generation;
      frame.timestamp = uint32_t(record.get(59, 28));
      frame.dropped = record.get(60, 60);
      frame.overrun = record.get(61, 61);
      frame.count = uint32_t(record.get(69, 62));
    }
    frame.records.push_back(record);
    frame.arrival_us = harness.now_us();
    frame.header_us = frame.arrival_us;
    frame.last_stream_index = stream.size() - 1;
    fill_gap(camera, frame.number);
    resync_[camera] = false;
    events.push_back(std::move(event));
    if (on_header)
      on_header(events.back().received);
  } else if (type == 2) {
    feature_records_++;
    ReceivedFrame *open = open_frame();
    if (!open && resync_[camera]) {
      fail("camera " + std::to_string(camera) + " feature record after a bridge reset before the next header: "
           + vio::describe(record));
      return;
    }
    if (!open) {
      fail("camera " + std::to_string(camera) + " feature record without its header: "
           + vio::describe(record));
      return;
    }
    open->records.push_back(record);
    open->arrival_us = harness.now_us();
    open->last_stream_index = stream.size() - 1;
  } else {
    replies_[camera].push_back(record);
    reply_arrival_us_[camera].push_back(harness.now_us());
  }
  advance_camera(camera);
}

// A build reply goes to the model once the model has passed the frame it names, because the
// build ran on that frame after its publish. Its entry may still reach the stream ahead of the
// frame's header when the builder reserved it in the cycles before the publish.
void Host::process_replies(int camera) {
  std::deque<vio::Record> &replies = replies_[camera];
  while (!replies.empty()) {
    const vio::Record &reply = replies.front();
    uint32_t frame = uint32_t(reply.get(27, 12));
    bool stale = reply.get(30, 28) == 3;
    bool reached = chip.has_frame(camera) && ((chip.latest_frame(camera) - frame) & 0xffff) < 0x8000;
    if (!stale && !reached)
      break;
    vio::Record taken = reply;
    double arrival_us = reply_arrival_us_[camera].front();
    replies.pop_front();
    reply_arrival_us_[camera].pop_front();
    process_reply(taken, arrival_us);
  }
}

void Host::advance_camera(int camera) {
  std::deque<Event> &events = events_[camera];
  while (true) {
    process_replies(camera);
    if (events.empty())
      return;
    ReceivedFrame &frame = events.front().received;
    if (!frame.results_dropped && !frame.header_lost && frame.records.size() < frame.count + 1)
      return;
    if (frame.results_dropped)
      process_marker(frame);
    else
      process_frame(frame);
    frames[camera].push_back(std::move(frame));
    events.pop_front();
    if (on_frame)
      on_frame(frames[camera].back());
  }
}

void Host::compare(const std::string &what, const vio::Record &rtl, const vio::Record &model) {
  records_compared++;
  if (rtl == model)
    return;
  record_mismatches++;
  if (record_mismatches <= 40)
    fail(what + ": " + record_difference(rtl, model) + " (rtl " + rtl.hex() + ", model "
         + model.hex() + ")");
}

void Host::process_frame(ReceivedFrame &frame) {
  const int camera = frame.camera;

  // the trigger this frame belongs to
  const vio::Image16 *image = nullptr;
  uint32_t trigger = 0;
  bool found = false;
  for (auto entry = images_[camera].rbegin(); entry != images_[camera].rend(); ++entry)
    if ((entry->first & 0xffff) == frame.number) {
      trigger = entry->first;
      image = &entry->second;
      found = true;
      break;
    }
  if (!found && !(frame.dropped || frame.overrun)) {
    fail("camera " + std::to_string(camera) + " header for frame " + std::to_string(frame.number)
         + ", which its sensor never sent");
    return;
  }

  // trigger timestamp against the EXPOSURE edge, cycle for cycle
  const auto &rises = harness.exposure_rises[camera];
  if (found && trigger < rises.size() && !frame.header_lost) {
    int64_t offset = int64_t(rises[trigger].core_cycle) - int64_t(frame.timestamp);
    if (!timestamp_offset_known_) {
      timestamp_offset_known_ = true;
      timestamp_offset_ = offset;
    } else if (offset != timestamp_offset_) {
      fail("camera " + std::to_string(camera) + " frame " + std::to_string(frame.number)
           + " trigger timestamp " + std::to_string(frame.timestamp) + " is "
           + std::to_string(offset - timestamp_offset_)
           + " cycles off the EXPOSURE edge that other frames keep");
    }
  }

  if (timestamp_offset_known_) {
    pair_imu_records();
    if (!frame.header_lost)
      feed_imu(frame.timestamp, camera);
  }

  if (int(frame.generation) > chip.generation()) {
    fail("camera " + std::to_string(camera) + " frame " + std::to_string(frame.number)
         + " uses generation " + std::to_string(frame.generation) + ", the host committed only "
         + std::to_string(chip.generation()));
    return;
  }

  if (frame.header_lost)
    frame.generation = frames[camera].empty() ? 0 : frames[camera].back().generation;

  if (found && !frame.dropped && !frame.overrun && !frame.header_lost)
    check_generation("camera " + std::to_string(camera) + " frame " + std::to_string(frame.number), camera,
                     trigger, frame.generation);

  vio::FrameInput input;
  input.raw = image;
  input.number = frame.number;
  input.timestamp = frame.timestamp;
  input.generation = int(frame.generation);

  // Header flags from the sensor's record of the frame and the resets around it. Where a reset
  // or a disable overlaps the frame, whether it is lost depends on timing, and the chip's flags
  // are taken if they are among those allowed.
  FlagExpectation flags = expected_flags(camera, frame.number);
  bool allowed = frame.dropped && frame.overrun ? false
                 : frame.dropped                ? flags.may_dropped
                 : frame.overrun                ? flags.may_overrun
                                                : flags.may_clean;
  if (allowed) {
    input.dropped = frame.dropped;
    input.overrun = frame.overrun;
    flag_choices += (flags.may_clean + flags.may_dropped + flags.may_overrun) > 1;
  } else {
    input.dropped = !flags.may_clean;
    fail(format("camera %d frame %u header shows dropped %d and overrun %d, but the frame was %s", camera,
                frame.number, frame.dropped, frame.overrun, flags.reason.c_str()));
  }

  // store errors from the tile reads of this frame's pass that ended with an error
  input.store_errors = take_store_errors(camera, frame.number);

  try {
    frame.model = chip.process_frame(camera, input);
  } catch (const std::exception &error) {
    fail(std::string("model rejected frame: ") + error.what());
    return;
  }

  std::vector<vio::Record> expected = frame.model.records;
  if (frame.header_lost)
    return;
  if (frame.truncated && expected.size() > frame.records.size())
    expected.resize(frame.records.size());
  if (plant_record_fault && expected.size() > 1 && frames[camera].size() == 3)
    expected[1].set(20, 20, expected[1].get(20, 20) ^ 1);

  std::string where = "camera " + std::to_string(camera) + " frame " + std::to_string(frame.number);
  if (expected.size() != frame.records.size()) {
    record_mismatches++;
    fail(where + ": " + std::to_string(frame.records.size()) + " records, the model has "
         + std::to_string(expected.size()));
  }
  size_t common = std::min(expected.size(), frame.records.size());
  int before = int(record_mismatches);
  for (size_t index = 0; index < common; index++)
    compare(where + " record " + std::to_string(index), frame.records[index], expected[index]);
  frame.mismatches = int(record_mismatches) - before;

  update_slots(camera, frame.model);
}

// the host's view of its slots
void Host::update_slots(int camera, const vio::FrameOutput &output) {
  for (const vio::FeatureOutput &feature : output.features) {
    auto status = feature.result.status;
    if (status == vio::Status::tracked)
      slot_position[camera][size_t(feature.slot)] = {feature.result.x, feature.result.y};
    else if (status != vio::Status::store_error)
      slot_state[camera][size_t(feature.slot)] = SlotState::free;
  }
}

// A COMMIT sent 200 us before the frame's last pixel reached the chip before the publish,
// so the frame carries its generation or a later one.
void Host::check_generation(const std::string &where, int camera, uint32_t trigger, uint32_t generation) {
  double last_pixel_us = 0;
  for (const SensorFrame &sent : harness.sensor[camera].frames)
    if (sent.trigger == trigger)
      last_pixel_us = sent.last_pixel_us;
  int floor = -1;
  for (const auto &entry : commits_)
    if (entry.first < last_pixel_us - 200)
      floor = entry.second;
  if (floor >= 0 && ((int(generation) - floor) & 255) >= 128)
    fail(where + " uses generation " + std::to_string(generation) + ", older than generation "
         + std::to_string(floor) + " committed before its last pixel");
}

bool Host::frame_of_number(int camera, uint32_t number, uint32_t &trigger, const SensorFrame *&sent) {
  // Records ahead of a core reset's mark, and the frames still open when the stream restarts
  // after it, belong to the frames before the reset. Trigger numbers start again at 0 after every
  // core reset, so only the frames of that one epoch are searched.
  int back = earlier_epochs_ > 0 ? earlier_epochs_ : int(device_marks_.size()) + (device_restart_pending_ ? 1 : 0);
  const std::vector<SensorFrame> &frames_sent = back ? harness.earlier_frames[camera] : harness.sensor[camera].frames;
  size_t first = 0, end = frames_sent.size();
  if (back) {
    const std::vector<size_t> &ends = epoch_ends_[camera];
    if (size_t(back) > ends.size())
      return false;
    end = std::min(end, ends[ends.size() - size_t(back)]);
    first = size_t(back) < ends.size() ? ends[ends.size() - size_t(back) - 1] : 0;
  }
  for (size_t index = end; index-- > first;) {
    const SensorFrame &entry = frames_sent[index];
    if ((entry.trigger & 0xffff) == number && (entry.first_pixel_edge != 0 || entry.frame_valid_us > 0)) {
      trigger = entry.trigger;
      sent = &entry;
      return true;
    }
  }
  return false;
}

// A results-dropped marker stands for consecutive frames whose reservation failed. Each of
// them goes through the model as a failed reservation, flagged when its sensor frame was cut
// short, and the marker the model then holds must equal the record. Build replies naming a
// frame of the range are applied right after that frame.
void Host::process_marker(ReceivedFrame &frame) {
  const int camera = frame.camera;
  std::string where = format("camera %d marker of frames %u to %u", camera, frame.number, frame.last_number);
  uint32_t span = (frame.last_number - frame.number) & 0xffff;
  if (span >= 0x8000) {
    fail(where + ": it ends before it starts");
    return;
  }
  if (frame.generation != frame.last_generation && span > 1) {
    fail(where + format(": the frames span generations %u to %u, and the model cannot follow, because "
                        "the host committed while they were dropped and the marker does not say "
                        "which frames used which generation",
                        frame.generation, frame.last_generation));
    return;
  }

  for (uint32_t step = 0; step <= span; step++) {
    uint32_t number = (frame.number + step) & 0xffff;
    uint32_t trigger = 0;
    const SensorFrame *sent = nullptr;
    if (!frame_of_number(camera, number, trigger, sent)) {
      if (step == 0 || step == span)
        fail(where + format(": its sensor never sent frame %u", number));
      continue;
    }
    uint32_t generation = step == span ? frame.last_generation : frame.generation;
    if (int(generation) > chip.generation()) {
      fail(where + format(": generation %u, the host committed only %d", generation, chip.generation()));
      return;
    }
    if (sent->complete)
      check_generation(where + format(", frame %u,", number), camera, trigger, generation);

    vio::FrameInput input;
    input.raw = raw(camera, trigger);
    input.number = number;
    const auto &rises = harness.exposure_rises[camera];
    if (timestamp_offset_known_ && trigger < rises.size()) {
      input.timestamp = uint32_t(int64_t(rises[trigger].core_cycle) - timestamp_offset_);
      pair_imu_records();
      feed_imu(input.timestamp, camera);
    }
    input.dropped = !sent->complete || sent->malformed;
    input.generation = int(generation);
    input.reservation_failed = true;
    input.store_errors = take_store_errors(camera, number);
    try {
      frame.covered.push_back(chip.process_frame(camera, input));
    } catch (const std::exception &error) {
      fail(where + ": model rejected frame " + std::to_string(number) + ": " + error.what());
      return;
    }
    update_slots(camera, frame.covered.back());
    process_replies(camera);
  }

  if (!chip.marker_pending(camera)) {
    fail(where + ": the model holds no marker for it");
    return;
  }
  vio::Record expected = chip.flush_marker(camera);
  frame.model.records = {expected};
  int before = int(record_mismatches);
  compare(where, frame.records.front(), expected);
  frame.mismatches = int(record_mismatches) - before;
}

void Host::process_reply(const vio::Record &record, double arrival_us) {
  int camera = int(record.get(3, 3));
  int slot = int(record.get(11, 4));
  uint32_t frame = uint32_t(record.get(27, 12));
  int status = int(record.get(30, 28));

  if (build_issued_[camera].empty()) {
    fail("build reply without a command: " + vio::describe(record));
    return;
  }
  // unpolled GOs ahead of the one answered were refused
  std::deque<BuildRequest> &issued = build_issued_[camera];
  size_t answered = 0;
  while (answered < issued.size() && issued[answered].unpolled
         && !(issued[answered].slot == slot && (issued[answered].frame & 0xffff) == frame))
    answered++;
  if (answered < issued.size() && answered > 0 && issued[answered].slot == slot
      && (issued[answered].frame & 0xffff) == frame)
    issued.erase(issued.begin(), issued.begin() + long(answered));
  BuildRequest request = issued.front();
  issued.pop_front();
  if (request.slot != slot || (request.frame & 0xffff) != frame) {
    fail("build reply for slot " + std::to_string(slot) + " frame " + std::to_string(frame)
         + ", the command named slot " + std::to_string(request.slot) + " frame "
         + std::to_string(request.frame));
  }

  vio::BuildCommand command;
  command.camera = camera;
  command.slot = request.slot;
  command.x0 = request.x;
  command.y0 = request.y;
  command.frame = request.frame;
  // The hold is refused when the frame named is not the camera's latest published one. A
  // publish between the GO and the reply races the hold, and only then is the chip's answer taken.
  // A read error inside the build's hold gives store_error.
  bool stale = false;
  switch (expected_stale(camera, frame, request.issued_us, arrival_us)) {
  case StaleExpectation::always: stale = true; break;
  case StaleExpectation::never: stale = false; break;
  case StaleExpectation::either:
    stale = status == 3;
    stale_choices++;
    break;
  }
  bool read_error = !stale && take_build_error(camera, request.issued_us, arrival_us);
  command.outcome = stale        ? vio::BuildOutcome::frame_stale
                    : read_error ? vio::BuildOutcome::store_error
                                 : vio::BuildOutcome::accepted;
  BuildResult result;
  result.request = request;
  result.record = record;
  result.status = status;
  try {
    if (plant_slot_live && command.outcome == vio::BuildOutcome::accepted && chip.has_frame(camera)
        && (command.frame & 0xffff) == chip.latest_frame(camera) && chip.live_in_last_pass(camera, command.slot)) {
      result.model.status = vio::BuildStatus(4);
      result.model.record = vio::build_record(camera, command.slot, command.frame & 0xffff, 4, 0, 0, 0);
    } else {
      result.model = chip.build(command);
    }
  } catch (const std::exception &error) {
    fail(std::string("model rejected build: ") + error.what());
    return;
  }
  compare("camera " + std::to_string(camera) + " build slot " + std::to_string(slot) + " frame "
              + std::to_string(frame),
          record, result.model.record);

  auto &state = slot_state[camera][size_t(request.slot)];
  if (result.model.status == vio::BuildStatus::ok) {
    state = SlotState::live;
    slot_position[camera][size_t(request.slot)] = {request.x, request.y};
    slot_build[camera][size_t(request.slot)] = {request.frame, request.x, request.y};
  } else {
    state = SlotState::free;
  }
  builds.push_back(result);
  if (on_build)
    on_build(builds.back());
}

Host::FlagExpectation Host::expected_flags(int camera, uint32_t number) {
  FlagExpectation expectation;
  uint32_t trigger = 0;
  const SensorFrame *sent = nullptr;
  if (!frame_of_number(camera, number, trigger, sent)) {
    expectation = {false, false, false, "never sent by its sensor"};
    return expectation;
  }

  // The resets that the specification's reset table lets damage a frame, each with the span in
  // which it drops the frame and a margin on either side in which timing decides. A channel or
  // pixel-clock reset of this camera drops it from its FRAME_VALID rise until its end has reached
  // the core side. A controller reset drops it from its start at the store until its last write
  // has been issued, a few microseconds after its first and last pixels. A core reset leaves no
  // header of the frames it cuts and restarts the frame numbers, so it decides no flag here, and
  // the frames that start while the controller initializes after it fall in the sdram window.
  double valid_us = sent->frame_valid_us > 0 ? sent->frame_valid_us : sent->first_pixel_us;
  double first_us = sent->first_pixel_us > 0 ? sent->first_pixel_us : valid_us;
  double last_us = sent->complete ? sent->last_pixel_us : harness.now_us();
  bool drops = false, near = false;
  std::string which;
  for (const Harness::ResetWindow &window : harness.reset_windows) {
    double from = 0, to = 0, before = 0, after = 0;
    if ((window.kind == Harness::ResetKind::camera_core || window.kind == Harness::ResetKind::pixel)
        && window.camera == camera) {
      from = valid_us;
      to = last_us;
      before = 0.2;
      after = 2;
    } else if (window.kind == Harness::ResetKind::sdram) {
      from = first_us + 2;
      to = last_us;
      before = 3;
      after = 20;
    } else {
      continue;
    }
    const char *name = window.kind == Harness::ResetKind::sdram ? "a controller reset"
                       : window.kind == Harness::ResetKind::pixel ? "a pixel-clock reset"
                                                                 : "a channel reset";
    if (window.start_us <= to && window.end_us >= from) {
      drops = true;
      which = format("damaged by %s from %.3f to %.3f us", name, window.start_us, window.end_us);
    } else if (window.start_us <= to + after && window.end_us >= from - before && !drops) {
      near = true;
      which = format("at the edge of %s from %.3f to %.3f us", name, window.start_us, window.end_us);
    }
  }

  // the camera is off from reset until its first enable, and the bridge adds its delay
  double start_us = first_us - 100;
  const auto &rises = harness.exposure_rises[camera];
  if (trigger < rises.size())
    start_us = rises[trigger].time_ps * 1e-6;
  double end_us = last_us + 100;
  bool disabled = false;
  double off_since = 0;
  for (const auto &write : enable_writes_) {
    bool on = (write.second >> camera) & 1;
    if (!on && off_since < 0) {
      off_since = write.first;
    } else if (on && off_since >= 0) {
      disabled = disabled || (off_since <= end_us && write.first + 100 >= start_us);
      off_since = -1;
    }
  }
  disabled = disabled || (off_since >= 0 && off_since <= end_us);

  // a frame that starts within the flush of the one before is an overrun
  bool close = false;
  for (const SensorFrame &other : harness.sensor[camera].frames)
    if (other.trigger + 1 == trigger && other.last_pixel_us > 0 && sent->first_pixel_us - other.last_pixel_us < 30)
      close = true;

  bool broken = !sent->complete || sent->abandoned || sent->malformed;
  expectation.may_clean = !broken && !drops;
  expectation.may_dropped = broken || drops || near || disabled;
  expectation.may_overrun = close || disabled;
  expectation.reason = broken && sent->malformed ? "sent malformed by its sensor"
                       : broken                  ? "cut short by its sensor"
                       : drops                   ? which
                       : disabled                ? "near a disable, which allows either flag but not both"
                       : near                    ? which + ", which allows clean or dropped"
                                                 : "sent whole, with no reset or disable that could damage it";
  return expectation;
}

std::vector<vio::StoreErrorInjection> Host::take_store_errors(int camera, uint32_t number) {
  std::vector<vio::StoreErrorInjection> injections;
  auto &errors = harness.tile_errors;
  for (size_t index = 0; index < errors.size();) {
    const Harness::TileRead &read = errors[index];
    if (read.port < 4 && read.port / 2 == camera && read.frame == (number & 0xffff)) {
      injections.push_back({read.slot, read.level});
      store_errors_expected++;
      errors.erase(errors.begin() + long(index));
    } else {
      index++;
    }
  }
  return injections;
}

Host::StaleExpectation Host::expected_stale(int camera, uint32_t frame, double issued_us, double arrival_us) {
  // the latest publish of the frame before the reply, and the next unflagged one after it
  double published_us = -1, next_us = 1e30;
  for (const Harness::Publish &publish : harness.publishes) {
    if (publish.camera != camera || publish.flagged || publish.time_us > arrival_us)
      continue;
    if (publish.frame == (frame & 0xffff)) {
      published_us = publish.time_us;
      next_us = 1e30;
    } else if (published_us >= 0 && next_us > 1e29) {
      next_us = publish.time_us;
    }
  }
  if (published_us < 0 || next_us <= issued_us)
    return StaleExpectation::always;
  if (published_us <= issued_us && next_us > arrival_us)
    return StaleExpectation::never;
  return StaleExpectation::either;
}

bool Host::take_build_error(int camera, double issued_us, double arrival_us) {
  for (Harness::Hold &hold : harness.holds[camera]) {
    if (hold.taken || hold.grant_us < issued_us)
      continue;
    if (hold.grant_us > arrival_us)
      break;
    hold.taken = true;
    return hold.error;
  }
  return false;
}

void Host::bridge_reset() {
  bridge_resets++;
  restart_marks_.push_back(pin_bytes_ + harness.bridge.taken.size());
  if (purge_on_bridge_reset)
    harness.bridge.to_device.clear();
  harness.bridge.to_device.push_back(0);
  forget_reads();
}

// reads sent so far may or may not be answered
void Host::forget_reads() {
  for (const Read &read : reads_)
    doubtful_reads_.push_back(read);
  reads_.clear();
  doubtful_until_record_ = false;
  status_read_pending_ = false;
}

void Host::device_reset() {
  device_resets++;
  written_.clear();
  prediction_x_.clear();
  counters_.clear();
  have_timebase_ = false;
  device_marks_.push_back(pin_bytes_ + harness.bridge.taken.size());
  for (int camera = 0; camera < 2; camera++)
    epoch_ends_[camera].push_back(harness.earlier_frames[camera].size());
  harness.bridge.to_device.clear();
  harness.bridge.to_device.push_back(0);
  forget_reads();
  for (int camera = 0; camera < 2; camera++) {
    build_queue_[camera].clear();
    build_issued_[camera].clear();
  }
}

// Frames still open end short and go through the old model. Everything the host knew of the
// device then starts again.
void Host::restart_device() {
  device_restart_pending_ = false;
  device_restarts++;
  earlier_epochs_ = 1 + int(device_marks_.size());
  for (int camera = 0; camera < 2; camera++)
    end_open_frames(camera);
  earlier_epochs_ = 0;
  for (int camera = 0; camera < 2; camera++) {
    events_[camera].clear();
    replies_[camera].clear();
    build_queue_[camera].clear();
    build_issued_[camera].clear();
    for (ReceivedFrame &frame : frames[camera])
      frames_before_reset[camera].push_back(std::move(frame));
    frames[camera].clear();
    slot_state[camera].assign(slot_state[camera].size(), SlotState::free);
    slot_position[camera].assign(slot_position[camera].size(), {0, 0});
    slot_build[camera].assign(slot_build[camera].size(), SlotBuild());
    images_[camera].clear();
    staged_params_[camera] = vio::TrackParams();
    resync_[camera] = false;
    reset_since_frame_[camera] = false;
  }
  doubtful_reads_.clear();
  doubtful_until_record_ = false;
  status_read_pending_ = false;
  commits_.clear();
  timestamp_offset_known_ = false;
  chip = vio::Chip(setup.width, setup.height, setup.slots_per_engine);

  // IMU records start again with the new timebase and an empty ring
  imu_waiting_.clear();
  imu_next_interrupt_ = harness.imu.interrupts.size();
  imu_fed_ = imu_pairs.size();
  imu_resets_applied_ = harness.imu_resets.size();
  imu_erased_before_ = harness.imu_resets.empty() ? 0 : harness.imu_resets.back().start_cycle;
  imu_missing.clear();
}

// The device abandons the record in progress and skips feature records up to the next header
// or marker, so the frames still open end short here.
void Host::restart_stream() {
  stream_restarts++;
  doubtful_until_record_ = true;
  for (int camera = 0; camera < 2; camera++) {
    resync_[camera] = true;
    reset_since_frame_[camera] = true;
    end_open_frames(camera);
  }
}

void Host::end_open_frames(int camera) {
  for (Event &event : events_[camera])
    if (!event.received.results_dropped && !event.received.header_lost
        && event.received.records.size() < event.received.count + 1) {
      event.received.truncated = true;
      event.received.count = uint32_t(event.received.records.size() - 1);
    }
  advance_camera(camera);
}

// Two data bytes of one feature record, beyond its type, camera and slot, change places
// as if the bridge had reordered them.
void Host::swap_planted_bytes(std::vector<uint8_t> &bytes) {
  std::vector<uint8_t> content;
  if (!host::cobs_decode(bytes.data(), bytes.size(), content) || content.size() != 9 || (content[0] & 7) != 2)
    return;
  std::vector<long> position(9, -1);
  size_t index = 0, out = 0;
  while (index < bytes.size()) {
    uint8_t code = bytes[index++];
    for (int data = 1; data < code && index < bytes.size(); data++, index++, out++)
      if (out < 9)
        position[out] = long(index);
    if (code != 0xff && index < bytes.size())
      out++;
  }
  for (size_t byte = 2; byte + 1 < 9; byte++)
    if (position[byte] >= 0 && position[byte + 1] == position[byte] + 1 && content[byte] != content[byte + 1]) {
      std::swap(bytes[size_t(position[byte])], bytes[size_t(position[byte + 1])]);
      byte_swap_done = true;
      return;
    }
}

// Frames sent by the sensor between the last header and this one lost their header in
// a bridge reset. The model still passes them, with the generation of the frame before,
// so the tests keep COMMIT away from bridge resets.
void Host::fill_gap(int camera, uint32_t number) {
  bool reset = reset_since_frame_[camera];
  reset_since_frame_[camera] = false;
  uint32_t last = 0;
  bool have_last = false;
  if (!events_[camera].empty()) {
    last = events_[camera].back().received.last_number;
    have_last = true;
  }
  if (!have_last && !frames[camera].empty()) {
    last = frames[camera].back().last_number;
    have_last = true;
  }
  if (!have_last)
    return;
  for (const SensorFrame &sent : harness.sensor[camera].frames) {
    uint32_t missing = sent.trigger & 0xffff;
    uint32_t after_last = (missing - last) & 0xffff;
    uint32_t before_this = (number - missing) & 0xffff;
    if (sent.first_pixel_edge == 0 || after_last == 0 || before_this == 0 || after_last > 0x8000
        || before_this > 0x8000)
      continue;
    if (!reset)
      continue;
    Event event;
    event.received.camera = camera;
    event.received.number = missing;
    event.received.last_number = missing;
    event.received.header_lost = true;
    event.received.dropped = !sent.complete;
    events_[camera].push_back(std::move(event));
  }
}

// Builds

void Host::request_build(const BuildRequest &request) {
  build_queue_[request.camera].push_back(request);
  slot_state[request.camera][size_t(request.slot)] = SlotState::building;
}

size_t Host::builds_waiting() const {
  size_t waiting = build_queue_[0].size() + build_queue_[1].size();
  for (int camera = 0; camera < 2; camera++)
    for (const BuildRequest &request : build_issued_[camera])
      waiting += !request.unpolled;
  return waiting;
}

void Host::send_build(const BuildRequest &request) {
  BuildRequest sent = request;
  sent.unpolled = true;
  sent.issued_us = harness.now_us();
  write(registers::build_slot, {uint32_t(sent.slot), uint32_t(sent.x) & 0xfffff, uint32_t(sent.y) & 0xfffff,
                                sent.frame & 0xffff, uint32_t(sent.camera)});
  build_issued_[sent.camera].push_back(sent);
}

void Host::issue_builds() {
  if (status_read_pending_ || (build_queue_[0].empty() && build_queue_[1].empty()))
    return;
  status_read_pending_ = true;
  read(registers::build_status, [this](uint32_t status) {
    status_read_pending_ = false;
    if (status & 0x30)
      fail("BUILD_STATUS shows a refused GO: " + std::to_string(status));
    for (int camera = 0; camera < 2; camera++) {
      if (build_queue_[camera].empty() || ((status >> (2 + camera)) & 1))
        continue;
      BuildRequest request = build_queue_[camera].front();
      build_queue_[camera].pop_front();
      request.issued_us = harness.now_us();
      write(registers::build_slot,
            {uint32_t(request.slot), uint32_t(request.x) & 0xfffff, uint32_t(request.y) & 0xfffff,
             request.frame & 0xffff, uint32_t(camera)});
      build_issued_[camera].push_back(request);
    }
  });
}

// Writes mirrored into the model

void Host::write_geometry() {
  write(registers::width, {uint32_t(setup.width), uint32_t(setup.height)});
}

void Host::write_fpn_tables() {
  for (int camera = 0; camera < 2; camera++) {
    std::vector<uint32_t> words;
    const std::vector<int> &offsets = scene.fpn(camera);
    for (int column = 0; column < setup.width; column++) {
      int offset = int(vio::clamp(column < int(offsets.size()) ? offsets[size_t(column)] : 0, -1024, 1023));
      chip.write_fpn(camera, column, offset);
      words.push_back(uint32_t(offset) & 0x7ff);
    }
    write(registers::capture(camera, registers::fpn_table), words);
  }
}

void Host::stage_params(int camera, const vio::TrackParams &params) {
  staged_params_[camera] = params;
  chip.stage_params(camera, params);
  write(registers::tracking(camera, registers::prediction_mode),
        {uint32_t(params.prediction_mode), params.conv_threshold, params.resid_threshold,
         params.diverge_limit, uint32_t(params.builder.det_log2), uint32_t(params.builder.eigenvalue)});
}

void Host::stage_valid(int camera, int slot, bool valid) {
  chip.stage_valid(camera, slot, valid);
  const auto &mask = chip.staging(camera).valid;
  int word = slot / 32;
  uint32_t value = 0;
  for (int bit = 0; bit < 32; bit++)
    if (word * 32 + bit < int(mask.size()) && mask[size_t(word * 32 + bit)])
      value |= 1u << bit;
  write(registers::tracking(camera, uint16_t(registers::valid_mask + word)), {value});
}

void Host::stage_valid_range(int camera, int first, int count, bool valid) {
  for (int slot = first; slot < first + count; slot++)
    chip.stage_valid(camera, slot, valid);
  const auto &mask = chip.staging(camera).valid;
  std::vector<uint32_t> words;
  for (size_t word = 0; word * 32 < mask.size(); word++) {
    uint32_t value = 0;
    for (size_t bit = 0; bit < 32 && word * 32 + bit < mask.size(); bit++)
      if (mask[word * 32 + bit])
        value |= 1u << bit;
    words.push_back(value);
  }
  write(registers::tracking(camera, registers::valid_mask), words);
}

void Host::stage_prediction(int camera, int slot, int64_t x, int64_t y) {
  chip.stage_prediction(camera, slot, x, y);
  write(registers::tracking(camera, uint16_t(registers::prediction_table + 2 * slot)),
        {uint32_t(x) & 0xfffff, uint32_t(y) & 0xfffff});
}

// Signed fields go out sign-extended, as the registers read them back.
std::vector<uint32_t> gyro_words(const vio::GyroParams &params) {
  std::vector<uint32_t> words;
  for (int16_t bias : params.bias)
    words.push_back(uint32_t(int32_t(bias)));
  for (const auto &row : params.rotation)
    for (int16_t entry : row)
      words.push_back(uint32_t(int32_t(entry)));
  for (uint16_t value : {params.scale, params.focal_x, params.focal_y, params.centre_x, params.centre_y})
    words.push_back(value);
  return words;
}

void Host::stage_gyro(int camera, const vio::GyroParams &params) {
  chip.stage_gyro(camera, params);
  write(registers::tracking(camera, registers::gyro_bias), gyro_words(params));
}

// IMU samples

namespace {
int64_t sign_extend20(uint32_t value) {
  value &= 0xfffff;
  return (value & 0x80000) ? int64_t(value) - 0x100000 : int64_t(value);
}
}  // namespace

// Each record is paired with the next interrupt of the IMU model whose time on the chip's
// timebase lies within half a sample period of its 20-bit stamp. That gives the record's full
// stamp. Interrupts passed over lost their record, and unless an IMU reset explains it, the
// sample still went to the ring, so the model gets it with the stamp latency of its neighbours.
void Host::pair_imu_records() {
  const std::vector<ImuInterrupt> &interrupts = harness.imu.interrupts;
  auto timebase = [&](size_t index) { return uint32_t(int64_t(interrupts[index].core_cycle) - timestamp_offset_); };
  while (!imu_waiting_.empty()) {
    vio::Record record = imu_waiting_.front();
    imu_waiting_.pop_front();
    uint32_t stamp = uint32_t(record.get(23, 4));
    std::array<int16_t, 3> rates = {int16_t(record.get(39, 24)), int16_t(record.get(55, 40)),
                                    int16_t(record.get(71, 56))};
    size_t found = interrupts.size();
    int64_t latency = 0;
    const int64_t window = int64_t(harness.imu.period_ps / 2 / 20000);
    for (size_t index = imu_next_interrupt_; index < interrupts.size() && index < imu_next_interrupt_ + 40; index++) {
      latency = sign_extend20(stamp - timebase(index));
      if (std::llabs(latency) < window) {
        found = index;
        break;
      }
    }
    if (found == interrupts.size()) {
      fail(format("IMU sample stamped 0x%05x (rates %d %d %d) matches no interrupt of the IMU model", stamp,
                  rates[0], rates[1], rates[2]));
      continue;
    }

    for (size_t index = imu_next_interrupt_; index < found; index++) {
      if (imu_record_excused(interrupts[index]))
        continue;
      imu_missing.push_back(index);
      int64_t typical = imu_pairs.empty() ? latency : imu_pairs.back().latency;
      imu_pairs.push_back({index, uint32_t(timebase(index) + typical), typical, true});
    }
    imu_next_interrupt_ = found + 1;
    const ImuInterrupt &sent = interrupts[found];
    if (plant_stamp_at_end) {
      for (const ImuTransfer &transfer : harness.imu.transfers)
        if (transfer.read && transfer.start_ps > sent.time_ps) {
          latency = int64_t(transfer.end_cycle) - int64_t(sent.core_cycle);
          stamp = uint32_t(timebase(found) + latency) & 0xfffff;
          break;
        }
    }
    imu_pairs.push_back({found, uint32_t(timebase(found) + latency), latency, false});

    // The requirement's 20 us is the outer limit. Inside it the specification gives the stamp as
    // t + 2, or t + 3 when the synchronizer's first flop resolves late, where the edge that first
    // samples INT high ends the cycle whose timebase is t. That edge is the interrupt's core cycle.
    if (latency < -1000 || latency > 1000)
      fail(format("IMU sample stamped 0x%05x is %.2f us from its interrupt at %.3f us, beyond 20 us", stamp,
                  latency / 50.0, sent.time_ps * 1e-6));
    else if (latency < 2 || latency > 3)
      fail(format("IMU sample stamped 0x%05x is t%+lld for its interrupt at %.3f us, outside the specification's "
                  "t + 2 to t + 3", stamp, (long long)latency, sent.time_ps * 1e-6));
    if (rates != sent.rates)
      fail(format("IMU sample stamped 0x%05x carries rates %d %d %d, the IMU sent %d %d %d at its interrupt", stamp,
                  rates[0], rates[1], rates[2], sent.rates[0], sent.rates[1], sent.rates[2]));
    if (imu_pairs.size() == 1 || latency < imu_latency_min)
      imu_latency_min = latency;
    if (imu_pairs.size() == 1 || latency > imu_latency_max)
      imu_latency_max = latency;
  }
}

size_t Host::imu_records_since_reset() const {
  uint64_t since = harness.imu_resets.empty() ? 0 : harness.imu_resets.back().start_cycle;
  size_t count = 0;
  for (const ImuPair &pair : imu_pairs)
    count += !pair.inferred && harness.imu.interrupts[pair.interrupt].core_cycle > since;
  return count;
}

size_t Host::imu_missing_since_reset() const {
  uint64_t since = harness.imu_resets.empty() ? 0 : harness.imu_resets.back().start_cycle;
  size_t count = 0;
  for (size_t index : imu_missing)
    count += harness.imu.interrupts[index].core_cycle > since;
  return count;
}

bool Host::imu_record_excused(const ImuInterrupt &raised) const {
  for (const Harness::ImuReset &reset : harness.imu_resets) {
    if (raised.time_ps < reset.start_ps - 50e6)
      continue;
    double rerun_end = reset.start_ps + 2e9;
    for (const ImuTransfer &transfer : harness.imu.transfers)
      if (transfer.start_ps > reset.start_ps && !transfer.read && !transfer.cut && transfer.address == 0x38) {
        rerun_end = transfer.end_ps;
        break;
      }
    if (raised.time_ps <= rerun_end)
      return true;
  }
  return false;
}

// The model's ring gets the samples that the chip's ring held when the frame's job walked it:
// everything stamped up to the frame's trigger, since later samples do not change the sums, and
// written after the last IMU reset that began before the walk ended. A reset applied at the end
// of an earlier walk has also erased the samples written between that frame's trigger and the
// reset, so those are never fed, although the host holds their records.
void Host::feed_imu(uint32_t frame_timestamp, int camera) {
  const std::vector<ImuInterrupt> &interrupts = harness.imu.interrupts;
  const std::vector<Harness::ImuReset> &resets = harness.imu_resets;
  uint64_t walk_end = 0;
  for (auto job = harness.predictor_jobs.rbegin(); job != harness.predictor_jobs.rend(); ++job)
    if (job->camera == camera && job->frame_to == frame_timestamp) {
      walk_end = job->walk_end ? job->walk_end : UINT64_MAX;
      break;
    }
  auto apply_resets = [&](uint64_t before) {
    for (; imu_resets_applied_ < resets.size() && resets[imu_resets_applied_].start_cycle < before;
         imu_resets_applied_++) {
      chip.imu_reset();
      imu_erased_before_ = resets[imu_resets_applied_].start_cycle;
    }
  };

  for (; imu_fed_ < imu_pairs.size(); imu_fed_++) {
    const ImuPair &pair = imu_pairs[imu_fed_];
    if (int32_t(pair.stamp - frame_timestamp) > 0)
      break;
    const ImuInterrupt &sent = interrupts[pair.interrupt];
    apply_resets(sent.core_cycle + 1);
    if (sent.core_cycle < imu_erased_before_ && !plant_erased_samples)
      continue;
    vio::ImuSample sample;
    sample.timestamp = pair.stamp;
    sample.rate = sent.rates;
    try {
      chip.imu_sample(sample);
      imu_samples_fed++;
    } catch (const std::exception &error) {
      fail(std::string("model rejected IMU sample: ") + error.what());
    }
  }
  if (walk_end != 0)
    apply_resets(walk_end);
}

void Host::commit() {
  last_commit_us_ = harness.now_us();
  commits_.push_back({harness.now_us(), (chip.commit() + (plant_generation ? 1 : 0)) & 255});
  write(registers::commit, {1});
}

// Register expectations

void Host::note_write(uint16_t address, uint32_t value) {
  const unsigned window = address >> 12, offset = address & 0xfff;
  if (address == registers::width || address == registers::height) {
    // refused while a camera is enabled or a pass is open
    unsigned limit = address == registers::width ? 1008 : 512;
    auto enable = written_.find(registers::camera_enable);
    bool locked = (enable != written_.end() && (enable->second & 3)) || harness.pass_open();
    if (value % 16 == 0 && value >= 16 && value <= limit && !locked)
      written_[address] = value;
    return;
  }
  if ((window == 5 || window == 6) && offset >= 0x400 && offset < 0x400 + 4 * unsigned(setup.slots_per_engine)) {
    if (offset % 2 == 0) {
      prediction_x_[address] = value;
    } else {
      written_[uint16_t(address - 1)] = prediction_x_.count(uint16_t(address - 1)) ? prediction_x_[uint16_t(address - 1)] : 0;
      written_[address] = value;
    }
    return;
  }
  if (address == 0x7007 && (value & 1))
    counter_epoch_++;
  // an IMU reset clears its counters, and a trace reset every trace register
  if (address == 0x000c && (value & 0x90)) {
    counter_epoch_++;
    if (value & 0x80)
      for (auto entry = written_.begin(); entry != written_.end();)
        entry = (entry->first >> 12) == 0x9 ? written_.erase(entry) : std::next(entry);
  }
  written_[address] = value;
}

namespace {

std::string expect_value(uint32_t data, uint32_t expected) {
  return data == expected ? "" : format("reads 0x%x, expected 0x%x", data, expected);
}

std::string expect_mask(uint32_t data, uint32_t mask) {
  return (data & ~mask) == 0 ? "" : format("reads 0x%x, with bits outside 0x%x", data, mask);
}

uint32_t sign_extend(uint32_t value, int bits) {
  uint32_t sign = 1u << (bits - 1);
  value &= (sign << 1) - 1;
  return (value ^ sign) - sign;
}

}  // namespace

Host::ReadCheck Host::read_check(uint16_t address) {
  // a core reset returns every register to its reset value
  size_t core_resets = 0;
  for (const Harness::ResetWindow &window : harness.reset_windows)
    core_resets += window.kind == Harness::ResetKind::core;
  if (core_resets != core_resets_seen_) {
    core_resets_seen_ = core_resets;
    if (core_resets > 1) {
      written_.clear();
      prediction_x_.clear();
      counters_.clear();
      have_timebase_ = false;
    }
  }

  const unsigned window = address >> 12, offset = address & 0xfff;
  auto stored = [&](uint32_t reset, uint32_t mask) -> ReadCheck {
    auto found = written_.find(address);
    uint32_t expected = (found == written_.end() ? reset : found->second) & mask;
    return [expected](uint32_t data) { return expect_value(data, expected); };
  };
  auto masked = [](uint32_t mask) -> ReadCheck { return [mask](uint32_t data) { return expect_mask(data, mask); }; };
  auto zero = [](uint32_t data) { return expect_value(data, 0); };
  // a counter never goes back between two reads of one clear epoch
  auto counter = [this, address](uint32_t mask, bool halves) -> ReadCheck {
    int epoch = counter_epoch_;
    return [this, address, mask, halves, epoch](uint32_t data) -> std::string {
      std::string text = expect_mask(data, mask);
      auto found = counters_.find(address);
      if (text.empty() && found != counters_.end() && found->second.first == epoch) {
        uint32_t before = found->second.second;
        bool back = halves ? ((data & 0xffff) < (before & 0xffff) || (data >> 16) < (before >> 16)) : data < before;
        if (back)
          text = format("reads 0x%x after 0x%x, a counter going back", data, before);
      }
      counters_[address] = {epoch, data};
      return text;
    };
  };

  switch (window) {
  case 0x0: {
    const uint64_t issued = harness.core_cycle();
    const size_t rises = harness.exposure_rises[0].size();
    switch (offset) {
    case 0x000: return stored(0x5356494f, ~0u);
    case 0x001: return stored(0x00010000, ~0u);
    case 0x002: return stored(752, ~0u);
    case 0x003: return stored(480, ~0u);
    case 0x004: return stored(0, 3);
    case 0x005: return stored(833333, ~0u);
    case 0x006: return stored(500, 0xffff);
    case 0x007: return zero;
    case 0x008:
    case 0x009:
      // the latest trigger when the read was sent, or one that came while it was on its way
      return [this, offset, rises](uint32_t data) -> std::string {
        const auto &all = harness.exposure_rises[0];
        if (all.empty())
          return expect_value(data, 0);
        for (size_t index = rises ? rises - 1 : 0; index < all.size(); index++) {
          if (offset == 0x008 && data == (index & 0xffff))
            return "";
          if (offset == 0x009 && (!timestamp_offset_known_
                                  || data == uint32_t(int64_t(all[index].core_cycle) - timestamp_offset_)))
            return "";
        }
        return format("reads %u, no trigger from %zu to %zu matches", data, rises ? rises - 1 : 0, all.size() - 1);
      };
    case 0x00A:
      return [this, issued](uint32_t data) -> std::string {
        std::string text;
        if (have_timebase_ && data <= last_timebase_)
          text = format("reads %u after %u", data, last_timebase_);
        else if (timestamp_offset_known_) {
          uint64_t cycle = uint64_t(int64_t(data) + timestamp_offset_);
          if (cycle < issued || cycle > harness.core_cycle())
            text = format("reads %u, outside core cycles %llu to %llu of the read", data,
                          (unsigned long long)(issued - uint64_t(timestamp_offset_)),
                          (unsigned long long)(harness.core_cycle() - uint64_t(timestamp_offset_)));
        } else if (data > harness.core_cycle()) {
          text = format("reads %u, more than the %llu core cycles since power-up", data,
                        (unsigned long long)harness.core_cycle());
        }
        have_timebase_ = true;
        last_timebase_ = data;
        return text;
      };
    case 0x00B:
      return [expected = uint32_t(chip.generation()) & 0xff](uint32_t data) { return expect_value(data, expected); };
    case 0x00C: return masked(0xff);
    case 0x00D: return masked(0xff3b);
    case 0x00E: return stored(0x100, 0x10f);
    default: return zero;
    }
  }
  case 0x1:
  case 0x2: {
    const int camera = int(window) - 1;
    if (offset >= 0x400 && offset < 0x800) {
      auto found = written_.find(address);
      if (found != written_.end())
        return [expected = sign_extend(found->second, 11)](uint32_t data) { return expect_value(data, expected); };
      return [](uint32_t data) { return expect_value(data, sign_extend(data, 11)); };
    }
    if (offset >= 0x800 && offset < 0xc00)
      return masked(0x3ffff);
    switch (offset) {
    case 0x000: return masked(0x17ff);
    case 0x001: return stored(4096, 0xffff);
    case 0x002:
      return [this, camera, check = counter(~0u, true)](uint32_t data) -> std::string {
        uint32_t started = 0, whole = 0;
        for (const SensorFrame &frame : harness.sensor[camera].frames) {
          started += frame.first_pixel_edge != 0;
          whole += frame.complete && !frame.malformed;
        }
        if ((data & 0xffff) > whole || (data & 0xffff) + (data >> 16) > started)
          return format("reads %u whole and %u aborted, its sensor sent %u whole of %u", data & 0xffff, data >> 16,
                        whole, started);
        return check(data);
      };
    case 0x003: {
      auto found = written_.find(address);
      uint32_t k = found == written_.end() ? 0 : std::min<uint32_t>(found->second & 15, 8);
      return [k](uint32_t data) -> std::string {
        std::string text = expect_mask(data, 0x70f);
        return text.empty() && (data & 15) != k ? format("reads k %u, expected %u", data & 15, k) : text;
      };
    }
    case 0x004: return masked(0xfff);
    case 0x005: return masked(0x7ff);
    default: return zero;
    }
  }
  case 0x3:
    if (offset >= 0x100 && offset < 0x140)
      return [](uint32_t) { return std::string(); };
    switch (offset) {
    case 0x000:
      return [](uint32_t data) -> std::string {
        std::string text = expect_mask(data, 0x30fffff);
        for (int buffer = 0; buffer < 2 && text.empty(); buffer++)
          for (int camera = 0; camera < 2 && text.empty(); camera++) {
            uint32_t state = (data >> (10 * camera + 3 * buffer)) & 7;
            if (state > 5)
              text = format("reads 0x%x, buffer state %u", data, state);
          }
        return text;
      };
    case 0x001: return stored(0, 0xfffffff);
    case 0x002: return masked(7);
    case 0x004:
    case 0x005:
    case 0x006:
    case 0x007:
    case 0x008: return counter(~0u, true);
    default: return zero;
    }
  case 0x4:
    switch (offset) {
    case 0x000: return stored(0, 0xff);
    case 0x001:
    case 0x002: return stored(0, 0xfffff);
    case 0x003: return stored(0, 0xffff);
    case 0x005: return masked(0x3f);
    default: return zero;
    }
  case 0x5:
  case 0x6: {
    const int slots = 2 * setup.slots_per_engine;
    if (offset >= 0x400 && offset < 0x400 + 2 * unsigned(slots)) {
      auto found = written_.find(address);
      return [expected = found == written_.end() ? 0u : sign_extend(found->second, 20)](uint32_t data) {
        return expect_value(data, expected);
      };
    }
    if (offset >= 0x010 && offset < 0x010 + unsigned(slots + 31) / 32) {
      unsigned bits = std::min(32u, unsigned(slots) - 32 * (offset - 0x010));
      return stored(0, bits == 32 ? ~0u : (1u << bits) - 1);
    }
    switch (offset) {
    case 0x000: {
      // the committed generation is the host's, or the one before while the copy runs
      uint32_t generation = uint32_t(chip.generation()) & 0xff;
      bool copying = last_commit_us_ >= 0 && harness.now_us() - last_commit_us_ < 50;
      return [generation, copying](uint32_t data) -> std::string {
        std::string text = expect_mask(data, 0xffff07);
        uint32_t committed = (data >> 16) & 0xff;
        if (text.empty() && committed != generation && !(copying && committed == ((generation - 1) & 0xff)))
          text = format("reads committed generation %u, the host committed %u", committed, generation);
        return text;
      };
    }
    case 0x001: return stored(0, 3);
    case 0x002: return stored(0, 0xffff);
    case 0x003: return stored(0, 0x3ffff);
    case 0x004: return stored(0, 0xf);
    case 0x005: return stored(0, 0x3f);
    case 0x006: return stored(0, 0xffff);
    case 0x007:
      return [slots](uint32_t data) {
        return data <= uint32_t(slots) ? std::string() : format("reads %u, more than %d slots", data, slots);
      };
    case 0x008:
      return [this](uint32_t data) {
        return data <= harness.core_cycle() ? std::string()
                                            : format("reads %u, more than the core cycles since power-up", data);
      };
    case 0x009: return counter(0xffff, false);
    default: break;
    }
    // gyro settings, signed fields sign-extended
    if (offset >= 0x020 && offset <= 0x02b) {
      auto found = written_.find(address);
      return [expected = found == written_.end() ? 0u : sign_extend(found->second, 16)](uint32_t data) {
        return expect_value(data, expected);
      };
    }
    switch (offset) {
    case 0x02c: return stored(0, 0xffff);
    case 0x02d:
    case 0x02e: return stored(1024, 0xffff);
    case 0x02f:
    case 0x030: return stored(0, 0x3fff);
    default: return zero;
    }
  }
  case 0x7:
    switch (offset) {
    case 0x000: return masked(0x3ff0001);
    case 0x001: return masked(0x7ff);
    case 0x002:
    case 0x003:
    case 0x004:
    case 0x005:
    case 0x006: return counter(0xffff, false);
    default: return zero;
    }
  case 0x8:
    if (offset >= 0x010 && offset < 0x020)
      return masked(0xff7f);
    switch (offset) {
    case 0x000: return masked(0x1ffff1f);
    case 0x001: return masked(3);
    case 0x002: return masked(0x1f);
    case 0x003: return stored(0x43, 0x7f);
    case 0x004:
    case 0x005: return masked(0xff);
    case 0x006:
    case 0x007: return counter(~0u, false);
    case 0x008:
    case 0x009: return counter(0xffff, false);
    case 0x00a:
    case 0x00b: return masked(~0u);
    case 0x00c: return masked(0xffff);
    default: return zero;
    }
  case 0x9:
    switch (offset) {
    case 0x000: return zero;
    case 0x001: return masked(0xf);
    case 0x002: return stored(0, 0x10f);
    case 0x003: return stored(0, 0x37f);
    case 0x004: return stored(0, 7);
    case 0x005:
    case 0x006: return stored(0, 0xf);
    case 0x007: return stored(0, 0xfff);
    case 0x008:
    case 0x009:
    case 0x00b:
    case 0x00c:
    case 0x010: return masked(0xfff);
    case 0x00a: return masked(0x1fff);
    case 0x00d: return masked(0xffff);
    case 0x011:
    case 0x012: return masked(~0u);
    case 0x013: return masked(0xff);
    default: return zero;
    }
  default:
    return zero;
  }
}

void Host::check_read(uint16_t address, uint32_t data, const ReadCheck &check) {
  reads_checked++;
  std::string text = check ? check(data) : std::string("has no expectation");
  if (text.empty())
    return;
  read_mismatches++;
  fail(format("register 0x%04x %s", address, text.c_str()));
}

// Sensor I2C

namespace {
constexpr uint32_t kStart = 1u << 8;
constexpr uint32_t kStop = 1u << 9;
constexpr uint32_t kRead = 1u << 10;
constexpr uint32_t kNack = 1u << 11;
constexpr uint8_t kSensorAddress = 0x48;
}  // namespace

bool Host::i2c_write(int camera, uint8_t reg, uint16_t value) {
  uint32_t commands[4] = {kStart | (kSensorAddress << 1), reg, uint32_t(value >> 8),
                          kStop | (value & 0xff)};
  for (uint32_t command : commands) {
    write(registers::capture(camera, registers::i2c_command), {command});
    uint32_t status = 0x100;
    for (int poll = 0; poll < 400 && (status & 0x100); poll++) {
      harness.run_for_us(5);
      if (!read_now(registers::capture(camera, registers::i2c_status), status))
        return false;
    }
    if (status & 0x100) {
      fail("I2C master of camera " + std::to_string(camera) + " stays busy");
      return false;
    }
    if (status & 0x600) {
      fail("I2C write of camera " + std::to_string(camera) + " not acknowledged or refused, status "
           + std::to_string(status));
      return false;
    }
  }
  return true;
}

bool Host::i2c_read(int camera, uint8_t reg, uint16_t &value) {
  uint32_t commands[5] = {kStart | (kSensorAddress << 1), reg, kStart | (kSensorAddress << 1) | 1,
                          kRead, kRead | kNack | kStop};
  value = 0;
  for (int index = 0; index < 5; index++) {
    write(registers::capture(camera, registers::i2c_command), {commands[index]});
    uint32_t status = 0x100;
    for (int poll = 0; poll < 400 && (status & 0x100); poll++) {
      harness.run_for_us(5);
      if (!read_now(registers::capture(camera, registers::i2c_status), status))
        return false;
    }
    if (status & 0x100) {
      fail("I2C master of camera " + std::to_string(camera) + " stays busy");
      return false;
    }
    if (index < 3 && (status & 0x600)) {
      fail("I2C read of camera " + std::to_string(camera) + " not acknowledged, status "
           + std::to_string(status));
      return false;
    }
    if (index >= 3)
      value = uint16_t((value << 8) | (status & 0xff));
  }
  return true;
}

// Frames

const vio::Image16 *Host::raw(int camera, uint32_t trigger) {
  auto found = images_[camera].find(trigger);
  if (found == images_[camera].end()) {
    vio::Image16 image = scene.render(camera, setup.scene_frame_offset + int(trigger));
    found = images_[camera].emplace(trigger, std::move(image)).first;
  }
  return &found->second;
}

std::vector<std::pair<int64_t, int64_t>> Host::pick_features(int camera, int count, int margin,
                                                             int spacing) {
  std::vector<std::pair<int64_t, int64_t>> chosen;
  if (!chip.has_frame(camera))
    return chosen;
  const vio::Image8 &image = chip.corrected(camera);
  std::vector<float> score = vio::corner_score(image);
  std::vector<std::pair<float, int>> candidates;
  for (int y = margin; y < image.height - margin; y++)
    for (int x = margin; x < image.width - margin; x++)
      candidates.push_back({score[size_t(y) * size_t(image.width) + size_t(x)], y * image.width + x});
  std::sort(candidates.begin(), candidates.end(),
            [](const auto &a, const auto &b) { return a.first > b.first; });

  std::vector<std::pair<int64_t, int64_t>> taken;
  for (size_t slot = 0; slot < slot_state[camera].size(); slot++)
    if (slot_state[camera][slot] != SlotState::free)
      taken.push_back(slot_position[camera][slot]);
  int64_t limit = int64_t(spacing) * 256;
  for (const auto &candidate : candidates) {
    if (int(chosen.size()) >= count)
      break;
    int64_t x = int64_t(candidate.second % image.width) * 256 + (candidate.second * 37) % 256 - 128;
    int64_t y = int64_t(candidate.second / image.width) * 256 + (candidate.second * 91) % 256 - 128;
    bool near = false;
    for (const auto &other : taken)
      if (std::llabs(other.first - x) < limit && std::llabs(other.second - y) < limit) {
        near = true;
        break;
      }
    if (near)
      continue;
    chosen.push_back({x, y});
    taken.push_back({x, y});
  }
  return chosen;
}

// Positions within band pixels of a border, taken in turn from the four edges and
// the four corners (corners are band x band squares), best corner score first.
std::vector<std::pair<int64_t, int64_t>> Host::pick_border_features(int camera, int count, int band) {
  std::vector<std::pair<int64_t, int64_t>> chosen;
  if (!chip.has_frame(camera))
    return chosen;
  const vio::Image8 &image = chip.corrected(camera);
  std::vector<float> score = vio::corner_score(image);
  const int width = image.width, height = image.height;

  auto region_of = [&](int x, int y) {
    bool left = x < band, right = x >= width - band, top = y < band, bottom = y >= height - band;
    if (top && left) return 0;
    if (top && right) return 1;
    if (bottom && left) return 2;
    if (bottom && right) return 3;
    if (left) return 4;
    if (right) return 5;
    if (top) return 6;
    if (bottom) return 7;
    return -1;
  };
  std::vector<std::vector<std::pair<float, int>>> regions(8);
  for (int y = 0; y < height; y++)
    for (int x = 0; x < width; x++) {
      int region = region_of(x, y);
      if (region >= 0)
        regions[size_t(region)].push_back({score[size_t(y) * size_t(width) + size_t(x)], y * width + x});
    }
  for (auto &region : regions)
    std::sort(region.begin(), region.end(), [](const auto &a, const auto &b) { return a.first > b.first; });

  std::vector<std::pair<int64_t, int64_t>> taken;
  for (size_t slot = 0; slot < slot_state[camera].size(); slot++)
    if (slot_state[camera][slot] != SlotState::free)
      taken.push_back(slot_position[camera][slot]);
  std::vector<size_t> next(8, 0);
  const int64_t limit = 10 * 256;
  bool progress = true;
  while (int(chosen.size()) < count && progress) {
    progress = false;
    for (size_t region = 0; region < 8 && int(chosen.size()) < count; region++) {
      while (next[region] < regions[region].size()) {
        int index = regions[region][next[region]++].second;
        int64_t x = int64_t(index % width) * 256 + (index * 53) % 256 - 128;
        int64_t y = int64_t(index / width) * 256 + (index * 29) % 256 - 128;
        x = std::max<int64_t>(0, x);
        y = std::max<int64_t>(0, y);
        bool near = false;
        for (const auto &other : taken)
          if (std::llabs(other.first - x) < limit && std::llabs(other.second - y) < limit) {
            near = true;
            break;
          }
        if (near)
          continue;
        chosen.push_back({x, y});
        taken.push_back({x, y});
        progress = true;
        break;
      }
    }
  }
  return chosen;
}

void Host::finish(bool expect_all_frames) {
  for (int camera = 0; camera < 2; camera++) {
    if (!events_[camera].empty())
      fail("camera " + std::to_string(camera) + " stream ends with " + std::to_string(events_[camera].size())
           + " frames short of records");
    if (!replies_[camera].empty())
      fail("camera " + std::to_string(camera) + " has " + std::to_string(replies_[camera].size())
           + " build replies naming frames that never arrived");
    std::vector<std::string> coverage = coverage_failures(camera, frames[camera], harness.sensor[camera].frames);
    for (const std::string &failure : coverage)
      if (expect_all_frames || failure.find("reaches the host 0 times") == std::string::npos)
        fail(failure);
  }

  if (device_restarts != device_resets || device_restart_pending_ || !device_marks_.empty())
    fail(format("%d core resets, the device stream restarted %d times", device_resets, device_restarts));
  // every bridge reset shows in the device stream
  if (stream_restarts != bridge_resets || expect_zero_ || !restart_marks_.empty())
    fail(format("%d bridge resets, the device stream restarted %d times with a zero byte", bridge_resets,
                stream_restarts));
  // every read error went to the pass or the build it belongs to
  for (const Harness::TileRead &read : harness.tile_errors)
    if (expect_all_frames && read.port < 4)
      fail(format("engine %d slot %d level %d tile read ended with an error in the pass of frame %u, which the "
                  "host never received", read.port, read.slot, read.level, read.frame));
  for (int camera = 0; camera < 2; camera++)
    for (const Harness::Hold &hold : harness.holds[camera])
      if (hold.error && !hold.taken)
        fail(format("camera %d build held at %.3f us read with an error but has no reply", camera, hold.grant_us));

  // the build expectations rest on the publishes, so each must name a frame its sensor sent whole
  for (const Harness::Publish &publish : harness.publishes) {
    uint32_t trigger = 0;
    const SensorFrame *sent = nullptr;
    earlier_epochs_ = 0;
    for (const Harness::ResetWindow &window : harness.reset_windows)
      if (window.kind == Harness::ResetKind::core && window.start_us > publish.time_us)
        earlier_epochs_++;
    if (!publish.flagged && (!frame_of_number(publish.camera, publish.frame, trigger, sent) || !sent->complete
                             || sent->malformed))
      fail(format("camera %d publishes frame %u, which its sensor did not send whole", publish.camera,
                  publish.frame));
  }
  earlier_epochs_ = 0;
  // every IMU record paired with an interrupt
  if (!imu_waiting_.empty())
    fail(format("%zu IMU records but no frame header to relate the timebase to the testbench's cycles",
                imu_waiting_.size()));

  if (!reads_.empty())
    fail(std::to_string(reads_.size()) + " register reads never answered");
  for (int camera = 0; camera < 2; camera++) {
    auto &issued = build_issued_[camera];
    while (!issued.empty() && issued.back().unpolled)
      issued.pop_back();
  }
  if (builds_waiting())
    fail(std::to_string(builds_waiting()) + " builds never answered");
}
