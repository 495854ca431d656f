// Whole-chip model: FPN, pyramid, slots, builds, passes and record streams
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "vio/gyro.hpp"
#include "vio/image.hpp"
#include "vio/record.hpp"
#include "vio/template.hpp"
#include "vio/track.hpp"

namespace vio {

constexpr int cameras = 2;

struct Point {
  int64_t x = 0;
  int64_t y = 0;
};

// what tracking control of one camera reads, staged and committed
struct CameraSet {
  std::vector<bool> valid;
  std::vector<Point> prediction;
  TrackParams params;
  GyroParams gyro;
};

struct Slot {
  bool ready = false;
  Point position;
  Template feature_template;
  uint32_t build_frame = 0;
};

struct StoreErrorInjection {
  int slot = 0;
  int level = 3;
};

struct FrameInput {
  const Image16 *raw = nullptr;           // may be null for a flagged frame
  uint32_t number = 0;                    // 16 bits
  uint32_t timestamp = 0;                 // trigger timestamp, core cycles
  bool dropped = false;
  bool overrun = false;
  int generation = -1;                    // committed set used, -1 for the latest
  bool reservation_failed = false;        // queue answered reserve_dropped, frame joins the marker
  std::vector<StoreErrorInjection> store_errors;
  // gyro mode takes these when given, and projects from the IMU ring otherwise
  std::vector<Point> gyro_prediction;     // per slot
  bool no_prediction = false;             // camera-wide
};

struct FeatureOutput {
  int slot = 0;
  TrackResult result;
  Record record;
  FeatureTrace trace;                     // engine trace, only while tracing is on
};

struct FrameOutput {
  FrameHeader header;
  int generation = 0;
  std::vector<FeatureOutput> features;
  std::vector<Record> records;            // what the camera's stream received, a pending marker first
  bool projected = false;                 // gyro terms below were computed
  GyroFrame gyro;
  std::vector<Projection> projections;    // per slot, live slots only
};

enum class BuildOutcome : uint8_t {
  accepted = 0,        // the model decides ok, low_texture or low_eigenvalue
  frame_stale = 1,     // hold denied
  store_error = 2,     // a window read ended with an error
};

struct BuildCommand {
  int camera = 0;
  int slot = 0;              // camera-wide, 0 .. 2*SLOTS-1
  int64_t x0 = 0;            // level 0, 1/256 pixel
  int64_t y0 = 0;
  uint32_t frame = 0;
  BuildOutcome outcome = BuildOutcome::accepted;
};

struct BuildOutput {
  BuildStatus status = BuildStatus::ok;
  int failing_level = 0;
  Template feature_template;
  Record record;
};

class Chip {
 public:
  Chip(int width, int height, int slots_per_engine);

  int width() const { return width_; }
  int height() const { return height_; }
  int slots_per_engine() const { return slots_per_engine_; }
  int camera_slots() const { return 2 * slots_per_engine_; }

  // FPN table, signed 11 bits per column
  void write_fpn(int camera, int column, int offset);
  const std::vector<int> &fpn(int camera) const { return fpn_[camera]; }

  // staging set and COMMIT
  CameraSet &staging(int camera) { return staging_[camera]; }
  void stage_valid(int camera, int slot, bool valid);
  void stage_prediction(int camera, int slot, int64_t x, int64_t y);
  void stage_params(int camera, const TrackParams &params);
  void stage_gyro(int camera, const GyroParams &params);
  int commit();
  int generation() const { return generation_; }
  const CameraSet &committed(int camera, int generation) const;

  // IMU sample into the ring, in the order the RTL wrote it
  void imu_sample(const ImuSample &sample);
  void imu_reset() { imu_ring_.clear(); }
  const std::deque<ImuSample> &imu_ring() const { return imu_ring_; }

  // publish and pass of one frame
  FrameOutput process_frame(int camera, const FrameInput &input);

  // keep every feature's engine trace in the frame output
  void set_tracing(bool on) { tracing_ = on; }

  // Build reply goes to the camera's stream. A build takes effect after the pass of the frame it
  // names, as the chip writes a slot only once its record of that pass has left the engine.
  BuildOutput build(const BuildCommand &command);

  // record streams
  const std::vector<Record> &stream(int camera) const { return stream_[camera]; }
  std::vector<Record> take_stream(int camera);

  // results-dropped marker of the frames whose reservation failed since the last header
  bool marker_pending(int camera) const { return marker_pending_[camera]; }
  const DroppedMarker &pending_marker(int camera) const { return marker_[camera]; }
  Record flush_marker(int camera);

  // intermediate products of the latest complete frame
  const Image8 &corrected(int camera) const { return corrected_[camera]; }
  const Pyramid &pyramid(int camera) const { return pyramid_[camera]; }
  bool has_frame(int camera) const { return has_frame_[camera]; }
  uint32_t latest_frame(int camera) const { return latest_frame_[camera]; }
  const Slot &slot(int camera, int slot) const { return slots_[camera][slot]; }
  bool live_in_last_pass(int camera, int slot) const { return live_[camera][slot]; }

 private:
  void queue_frame(int camera, bool reservation_failed, FrameOutput &out);

  int width_;
  int height_;
  int slots_per_engine_;
  std::array<std::vector<int>, cameras> fpn_;
  std::array<CameraSet, cameras> staging_;
  std::vector<std::array<CameraSet, cameras>> history_;   // by generation
  int generation_ = 0;
  std::array<std::vector<Slot>, cameras> slots_;
  std::array<std::vector<bool>, cameras> live_;
  std::array<CameraSet, cameras> latched_;
  std::array<Image8, cameras> corrected_;
  std::array<Pyramid, cameras> pyramid_;
  std::array<bool, cameras> has_frame_{};
  std::array<uint32_t, cameras> latest_frame_{};
  std::array<std::vector<Record>, cameras> stream_;
  std::array<DroppedMarker, cameras> marker_{};
  std::array<bool, cameras> marker_pending_{};
  std::deque<ImuSample> imu_ring_;
  std::array<bool, cameras> has_tracked_{};
  std::array<uint32_t, cameras> tracked_trigger_{};   // trigger of the last published frame
  bool tracing_ = false;
};

}  // namespace vio
