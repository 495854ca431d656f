// Host over the bridge model, with register traffic, record decoding and the model mirror
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "harness.hpp"
#include "host_packets.hpp"
#include "vio/chip.hpp"
#include "vio/scene.hpp"

// Register addresses, window in bits 15:12
namespace registers {
constexpr uint16_t identity = 0x0000;
constexpr uint16_t width = 0x0002;
constexpr uint16_t height = 0x0003;
constexpr uint16_t camera_enable = 0x0004;
constexpr uint16_t frame_period = 0x0005;
constexpr uint16_t exposure_length = 0x0006;
constexpr uint16_t trigger = 0x0007;
constexpr uint16_t commit = 0x000B;
constexpr uint16_t reset = 0x000C;
constexpr uint16_t error_flags = 0x000D;

inline uint16_t capture(int camera, uint16_t offset) { return uint16_t(0x1000 * (camera + 1) + offset); }
constexpr uint16_t capture_status = 0x000;
constexpr uint16_t capture_frames = 0x002;
constexpr uint16_t i2c_command = 0x004;
constexpr uint16_t i2c_status = 0x005;
constexpr uint16_t fpn_table = 0x400;

constexpr uint16_t store_status = 0x3000;

constexpr uint16_t build_slot = 0x4000;
constexpr uint16_t build_go = 0x4004;
constexpr uint16_t build_status = 0x4005;

inline uint16_t tracking(int camera, uint16_t offset) { return uint16_t(0x5000 + 0x1000 * camera + offset); }
constexpr uint16_t prediction_mode = 0x001;
constexpr uint16_t gyro_bias = 0x020;         // bias x, y, z, rotation, scale, focal and centre follow
constexpr uint16_t valid_mask = 0x010;
constexpr uint16_t prediction_table = 0x400;

constexpr uint16_t queue_status = 0x7000;

constexpr uint16_t imu_samples = 0x8006;
constexpr uint16_t imu_records_skipped = 0x8009;
constexpr uint16_t queue_imu_dropped = 0x7004;
}  // namespace registers

// One published frame of one camera as the host received it
struct ReceivedFrame {
  int camera = 0;
  uint32_t number = 0;
  uint32_t generation = 0;
  uint32_t timestamp = 0;
  bool dropped = false;
  bool overrun = false;
  bool results_dropped = false;
  uint32_t last_number = 0;             // a marker's last frame, the number itself for a header
  uint32_t last_generation = 0;
  uint32_t count = 0;
  std::vector<vio::Record> records;     // header or marker first
  double header_us = 0;                 // header or marker taken by the host
  double arrival_us = 0;                // last record taken by the host
  size_t last_stream_index = 0;         // position of its last record in the stream
  bool truncated = false;               // cut short by a bridge reset
  bool header_lost = false;             // header lost in a bridge reset, inferred from the gap
  vio::FrameOutput model;
  std::vector<vio::FrameOutput> covered;   // model passes of the frames a marker stands for
  int mismatches = 0;
};

struct BuildRequest {
  int camera = 0;
  int slot = 0;
  int64_t x = 0;
  int64_t y = 0;
  uint32_t frame = 0;
  double issued_us = 0;                 // GO written to the bridge
  bool unpolled = false;                // GO sent without polling BUILD_STATUS, may be refused
};

struct BuildResult {
  BuildRequest request;
  vio::Record record;
  vio::BuildOutput model;
  int status = 0;
};

struct HostSetup {
  int width = 288;
  int height = 320;
  int slots_per_engine = 104;
  int scene_frame_offset = 0;           // scene frame rendered for trigger 0
};

class Host {
public:
  Host(Harness &harness, const vio::SceneConfig &scene_config, const HostSetup &setup);

  Harness &harness;
  HostSetup setup;
  vio::Scene scene;
  vio::Chip chip;

  // register traffic, in bus order
  void write(uint16_t address, const std::vector<uint32_t> &words);
  void read(uint16_t address, std::function<void(uint32_t)> done);
  // a write the host sent in hand-made packet bytes, for the register expectations
  void note_packet_write(uint16_t address, uint32_t value) { note_write(address, value); }
  bool idle() const { return reads_.empty() && builds_waiting() == 0; }
  size_t reads_outstanding() const { return reads_.size(); }
  // run until every read is answered and every queued build has its reply
  bool settle(double timeout_us);
  // one register read, returned once answered
  bool read_now(uint16_t address, uint32_t &value, double timeout_us = 2000);

  // writes mirrored into the model
  void write_geometry();
  void write_fpn_tables();
  void stage_params(int camera, const vio::TrackParams &params);
  void stage_valid(int camera, int slot, bool valid);
  void stage_valid_range(int camera, int first, int count, bool valid);
  void stage_prediction(int camera, int slot, int64_t x, int64_t y);
  void stage_gyro(int camera, const vio::GyroParams &params);
  void commit();

  // template builds, issued one at a time per camera after polling BUILD_STATUS
  void request_build(const BuildRequest &request);
  size_t builds_waiting() const;
  // a GO at once, without polling; it is refused when the camera's pending command still waits
  void send_build(const BuildRequest &request);

  // sensor I2C transfers through the capture window
  bool i2c_write(int camera, uint8_t reg, uint16_t value);
  bool i2c_read(int camera, uint8_t reg, uint16_t &value);

  // raw frames, by trigger index
  const vio::Image16 *raw(int camera, uint32_t trigger);

  // results
  std::vector<ReceivedFrame> frames[2];
  std::vector<BuildResult> builds;
  std::vector<vio::Record> imu_records;

  // IMU records paired with the IMU model's interrupts, in order
  struct ImuPair {
    size_t interrupt = 0;               // index into harness.imu.interrupts
    uint32_t stamp = 0;                 // the record's 20 bits extended to 32
    int64_t latency = 0;                // stamp minus the interrupt's cycle on the timebase
    bool inferred = false;              // record lost, stamp inferred from the others
  };
  std::vector<ImuPair> imu_pairs;
  std::vector<size_t> imu_missing;      // interrupts without a record, excused ones left out
  // an interrupt whose record an IMU reset may have cut, up to the end of the set-up rerun
  bool imu_record_excused(const ImuInterrupt &raised) const;
  int64_t imu_latency_min = 0, imu_latency_max = 0;
  // Records received and interrupts without a record since the last IMU or core reset, which
  // clears the front end's counters. The queue keeps records of samples from before it.
  size_t imu_records_since_reset() const;
  size_t imu_missing_since_reset() const;
  uint64_t imu_samples_fed = 0;
  uint64_t records_received = 0;
  uint64_t records_compared = 0;        // records compared with the model
  uint64_t record_mismatches = 0;
  uint64_t flag_choices = 0;            // header flags the testbench could not decide, RTL's taken
  uint64_t stale_choices = 0;           // build holds racing a publish, RTL's outcome taken
  uint64_t store_errors_expected = 0;   // store-error injections derived from the tile reads
  uint64_t reads_checked = 0;           // register read answers checked against the expected value
  uint64_t read_mismatches = 0;
  std::vector<std::string> failures;
  void fail(const std::string &message);

  // called after the model has processed each frame and each build reply
  std::function<void(const ReceivedFrame &)> on_frame;
  std::function<void(const BuildResult &)> on_build;
  // called when a header or marker arrives, while the frame's pass may still run
  std::function<void(const ReceivedFrame &)> on_header;

  // Called when the bridge's reset asserts. The host drops what it still had for the device,
  // unless told to keep it, sends a zero byte and no longer waits for its outstanding reads.
  // In the device stream the reset shows as a zero byte at the point where the FT232H stopped
  // taking bytes, so open frames end short there and lost headers leave gaps.
  void bridge_reset();
  bool purge_on_bridge_reset = true;

  // Called when the core reset asserts. The host drops what it still had for the device, sends
  // a zero byte and no longer waits for its reads or builds. At the first zero byte the device
  // sends after that point, the model starts again as after power-up, and the frames received
  // so far move to frames_before_reset.
  void device_reset();
  int device_resets = 0;
  int device_restarts = 0;
  std::vector<ReceivedFrame> frames_before_reset[2];

  // time at the bridge pins of the last byte of every record, by stream index
  std::vector<double> record_pin_time_us;

  // device stream
  uint64_t frames_discarded = 0;     // record frames cut by a bridge reset
  uint64_t empty_frames = 0;         // zero bytes right after a bridge reset
  int bridge_resets = 0;
  int stream_restarts = 0;

  // the plant option flips one bit of one model record before the comparison
  bool plant_record_fault = false;
  bool plant_header_loss = false;
  bool plant_generation = false;     // the host notes each COMMIT one generation ahead
  bool plant_byte_swap = false;      // two bytes of one feature record swapped on arrival
  int plant_swap_after = 150;        // feature records before the swapped one
  bool byte_swap_done = false;
  bool plant_read_value = false;     // the next register read answer arrives with bit 0 flipped
  // headers of these frames, by camera and number, arrive with the dropped flag set
  std::vector<std::pair<int, uint32_t>> plant_dropped_headers;
  bool plant_stamp_at_end = false;   // every IMU stamp read as the cycle its burst ended
  bool plant_slot_live = false;      // the mirror refuses builds of a slot tracked in the named frame
  bool plant_erased_samples = false; // samples that an IMU reset erased still fed to the model

  // a record as if it had arrived from the bridge, for planted faults
  void receive_record(const vio::Record &record) { take_record(record); }

  // every record decoded, in stream order
  std::vector<vio::Record> stream;

  // no bytes drained from the bridge while the host stalls
  void set_stall(bool stalled);

  // feature positions for new builds, best corners first, spaced and inside margin
  std::vector<std::pair<int64_t, int64_t>> pick_features(int camera, int count, int margin,
                                                         int spacing);
  std::vector<std::pair<int64_t, int64_t>> pick_border_features(int camera, int count, int band);

  // slots the host believes tracked or being built, and the frame and position of each template
  enum class SlotState { free, building, live };
  std::vector<SlotState> slot_state[2];
  std::vector<std::pair<int64_t, int64_t>> slot_position[2];
  struct SlotBuild {
    uint32_t frame = 0;
    int64_t x = 0;
    int64_t y = 0;
  };
  std::vector<SlotBuild> slot_build[2];

  // checks run at the end
  void finish(bool expect_all_frames);

private:
  void poll();
  void end_frame(bool at_reset);
  void restart_stream();
  void restart_device();
  void end_open_frames(int camera);
  void forget_reads();
  void swap_planted_bytes(std::vector<uint8_t> &bytes);
  void take_record(const vio::Record &record);
  void advance_camera(int camera);
  void process_replies(int camera);
  void process_frame(ReceivedFrame &frame);
  void process_marker(ReceivedFrame &frame);
  void update_slots(int camera, const vio::FrameOutput &output);
  bool frame_of_number(int camera, uint32_t number, uint32_t &trigger, const SensorFrame *&sent);
  void check_generation(const std::string &where, int camera, uint32_t trigger, uint32_t generation);
  void process_reply(const vio::Record &record, double arrival_us);

  // expectations the testbench derives from its own models rather than from the records
  struct FlagExpectation {
    bool may_clean = true;
    bool may_dropped = false;
    bool may_overrun = false;
    std::string reason;
  };
  FlagExpectation expected_flags(int camera, uint32_t number);
  std::vector<vio::StoreErrorInjection> take_store_errors(int camera, uint32_t number);
  enum class StaleExpectation { never, always, either };
  StaleExpectation expected_stale(int camera, uint32_t frame, double issued_us, double arrival_us);
  bool take_build_error(int camera, double issued_us, double arrival_us);
  std::vector<std::pair<double, uint32_t>> enable_writes_;   // time each CAMERA_ENABLE write left the host
  void compare(const std::string &what, const vio::Record &rtl, const vio::Record &model);
  void issue_builds();
  void pair_imu_records();
  void feed_imu(uint32_t frame_timestamp, int camera);

  // What a register read may return, fixed when the read is sent: the value last written or
  // the reset value, or bounds for status, counters and times. An empty answer is a pass.
  using ReadCheck = std::function<std::string(uint32_t)>;
  ReadCheck read_check(uint16_t address);
  void note_write(uint16_t address, uint32_t value);
  void check_read(uint16_t address, uint32_t data, const ReadCheck &check);
  std::map<uint16_t, uint32_t> written_;
  std::map<uint16_t, uint32_t> prediction_x_;          // X words waiting for their Y write
  std::map<uint16_t, std::pair<int, uint32_t>> counters_;   // last answer of a counter, by clear epoch
  int counter_epoch_ = 0;
  size_t core_resets_seen_ = 0;
  double last_commit_us_ = -1;
  uint32_t last_timebase_ = 0;
  bool have_timebase_ = false;

  struct Read {
    uint16_t address;
    std::function<void(uint32_t)> done;
    ReadCheck check;
  };
  std::deque<Read> reads_;
  // reads sent before a bridge reset, which may or may not be answered
  std::deque<Read> doubtful_reads_;
  bool doubtful_until_record_ = false;

  // COBS frames of the device stream, at the pins and at the host
  std::vector<uint8_t> pin_frame_;
  uint64_t pin_bytes_ = 0;
  std::vector<uint8_t> frame_bytes_;
  uint64_t received_bytes_ = 0;
  std::deque<uint64_t> restart_marks_;   // bytes taken before each bridge reset
  std::deque<uint64_t> device_marks_;    // bytes taken before each core reset
  int earlier_epochs_ = 0;              // judging records or publishes from this many core resets back
  std::vector<size_t> epoch_ends_[2];   // the sensor's earlier frames at each core reset
  bool device_restart_pending_ = false;
  bool expect_zero_ = false;
  int feature_records_ = 0;

  // frames per camera in stream order, each waiting for its records, and build replies
  struct Event {
    ReceivedFrame received;
  };
  std::deque<Event> events_[2];
  std::deque<vio::Record> replies_[2];
  std::deque<double> reply_arrival_us_[2];

  std::deque<BuildRequest> build_queue_[2];
  std::deque<BuildRequest> build_issued_[2];
  bool status_read_pending_ = false;

  std::map<uint32_t, vio::Image16> images_[2];
  std::deque<vio::Record> imu_waiting_;   // records before the timebase relation is known
  size_t imu_next_interrupt_ = 0;
  size_t imu_fed_ = 0;
  size_t imu_resets_applied_ = 0;
  uint64_t imu_erased_before_ = 0;        // start of the last IMU reset applied to the model's ring
  bool timestamp_offset_known_ = false;
  int64_t timestamp_offset_ = 0;
  vio::TrackParams staged_params_[2];
  std::vector<std::pair<double, int>> commits_;   // time each COMMIT left the host, generation
  bool resync_[2] = {false, false};
  bool reset_since_frame_[2] = {false, false};
  int planted_headers_ = 0;
  void fill_gap(int camera, uint32_t number);
  double drain_rate_ = 1.0;
};

std::string record_difference(const vio::Record &rtl, const vio::Record &model);

// gyro settings as the 17 words from GYRO_BIAS on
std::vector<uint32_t> gyro_words(const vio::GyroParams &params);

// Each frame the sensor started must reach the host once, in a header or inside a marker,
// and the headers and markers of a camera must name increasing frames.
std::vector<std::string> coverage_failures(int camera, const std::vector<ReceivedFrame> &frames,
                                           const std::vector<SensorFrame> &sent);
