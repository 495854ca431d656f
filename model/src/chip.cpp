#include "vio/chip.hpp"

#include <stdexcept>
#include <string>

namespace vio {

Chip::Chip(int width, int height, int slots_per_engine)
    : width_(width), height_(height), slots_per_engine_(slots_per_engine) {
  if (width % 16 != 0 || height % 16 != 0 || width < 16 || height < 16 || width > 1008 ||
      height > 512)
    throw std::invalid_argument("frame geometry outside the specification's range");
  if (slots_per_engine < 1 || slots_per_engine > 128)
    throw std::invalid_argument("slots per engine outside 1..128");

  for (int camera = 0; camera < cameras; ++camera) {
    fpn_[camera].assign(width, 0);
    staging_[camera].valid.assign(camera_slots(), false);
    staging_[camera].prediction.assign(camera_slots(), Point{});
    slots_[camera].assign(camera_slots(), Slot{});
    live_[camera].assign(camera_slots(), false);
    latched_[camera] = staging_[camera];
  }
  history_.assign(256, staging_);
}

void Chip::write_fpn(int camera, int column, int offset) {
  if (offset < -1024 || offset > 1023)
    throw std::invalid_argument("FPN offset outside 11 bits signed");
  fpn_.at(camera).at(column) = offset;
}

void Chip::stage_valid(int camera, int slot, bool valid) {
  staging_.at(camera).valid.at(slot) = valid;
}

void Chip::stage_prediction(int camera, int slot, int64_t x, int64_t y) {
  staging_.at(camera).prediction.at(slot) = Point{x, y};
}

void Chip::stage_params(int camera, const TrackParams &params) {
  staging_.at(camera).params = params;
}

// The centre registers hold 14 bits. Focal lengths outside their range are kept, and the frames
// that use them have no prediction.
void Chip::stage_gyro(int camera, const GyroParams &params) {
  GyroParams &staged = staging_.at(camera).gyro;
  staged = params;
  staged.centre_x = params.centre_x & 0x3fff;
  staged.centre_y = params.centre_y & 0x3fff;
}

void Chip::imu_sample(const ImuSample &sample) {
  if (!imu_ring_.empty() && int32_t(sample.timestamp - imu_ring_.back().timestamp) <= 0)
    throw std::invalid_argument("IMU stamps must increase");
  imu_ring_.push_back(sample);
  if (int(imu_ring_.size()) > imu_ring_samples)
    imu_ring_.pop_front();
}

int Chip::commit() {
  generation_ = (generation_ + 1) & 255;
  history_[generation_] = staging_;
  return generation_;
}

const CameraSet &Chip::committed(int camera, int generation) const {
  return history_.at(generation & 255)[camera];
}

FrameOutput Chip::process_frame(int camera, const FrameInput &input) {
  FrameOutput out;
  out.generation = input.generation < 0 ? generation_ : (input.generation & 255);
  const CameraSet &set = history_[out.generation][camera];

  out.header.camera = camera;
  out.header.number = input.number & 0xffff;
  out.header.generation = uint32_t(out.generation);
  out.header.timestamp = input.timestamp;
  out.header.dropped = input.dropped;
  out.header.overrun = input.overrun;

  // flagged frame, header only
  if (input.dropped || input.overrun) {
    queue_frame(camera, input.reservation_failed, out);
    return out;
  }

  // publish
  if (!input.raw || input.raw->width != width_ || input.raw->height != height_)
    throw std::invalid_argument("frame missing or of the wrong geometry");
  corrected_[camera] = correct_frame(*input.raw, fpn_[camera]);
  pyramid_[camera] = build_pyramid(corrected_[camera]);
  has_frame_[camera] = true;
  latest_frame_[camera] = out.header.number;
  latched_[camera] = set;

  for (int slot = 0; slot < camera_slots(); ++slot) {
    live_[camera][slot] = set.valid[slot] && slots_[camera][slot].ready;
    out.header.count += live_[camera][slot];
  }

  // gyro projection of every live slot from its last position
  const bool gyro_mode = set.params.prediction_mode == PredictionMode::gyro;
  const bool given = !input.gyro_prediction.empty() || input.no_prediction;
  if (gyro_mode && !given) {
    out.projected = true;
    out.projections.assign(camera_slots(), Projection{});
    GyroIntegration integration;
    if (has_tracked_[camera] && gyro_params_in_range(set.gyro))
      integration = integrate_samples(imu_ring_, tracked_trigger_[camera], input.timestamp, set.gyro);
    out.gyro = gyro_frame(integration, set.gyro);
    for (int slot = 0; slot < camera_slots(); ++slot)
      if (live_[camera][slot] && integration.valid)
        out.projections[slot] = project(out.gyro, set.gyro, slots_[camera][slot].position.x,
                                        slots_[camera][slot].position.y);
  }
  has_tracked_[camera] = true;
  tracked_trigger_[camera] = input.timestamp;

  if (gyro_mode && given && !input.no_prediction &&
      int(input.gyro_prediction.size()) < camera_slots())
    throw std::invalid_argument("gyro mode needs a prediction per slot");

  // pass over the live slots in slot order
  for (int slot = 0; slot < camera_slots(); ++slot) {
    if (!live_[camera][slot])
      continue;
    Slot &state = slots_[camera][slot];
    FeatureOutput feature;
    feature.slot = slot;

    const bool missing = gyro_mode && (out.projected ? !out.projections[slot].valid
                                                     : input.no_prediction);
    Point prediction = state.position;
    if (missing) {
      feature.result.status = Status::no_prediction;
      feature.result.x = state.position.x;
      feature.result.y = state.position.y;
      if (tracing_)
        feature.trace = no_prediction_trace(state.position.x, state.position.y);
    } else {
      if (set.params.prediction_mode == PredictionMode::host)
        prediction = set.prediction[slot];
      else if (gyro_mode && out.projected)
        prediction = Point{out.projections[slot].x, out.projections[slot].y};
      else if (gyro_mode)
        prediction = input.gyro_prediction[slot];

      int error_level = -1;
      for (const StoreErrorInjection &injection : input.store_errors)
        if (injection.slot == slot)
          error_level = injection.level;
      feature.result = track_feature(pyramid_[camera], state.feature_template, prediction.x,
                                     prediction.y, set.params, error_level,
                                     tracing_ ? &feature.trace : nullptr);
    }

    // slot update
    const TrackResult &result = feature.result;
    if (result.status == Status::tracked)
      state.position = Point{result.x, result.y};
    else if (result.status == Status::store_error)
      state.position = prediction;
    else
      state.ready = false;

    feature.record = feature_record(camera, slot, result.x, result.y, result.iterations.data(),
                                    int(result.status), result.tile_exit);
    out.features.push_back(std::move(feature));
  }

  queue_frame(camera, input.reservation_failed, out);
  return out;
}

// A frame without room in the queue joins the camera's marker, and otherwise the pending marker
// goes ahead of its header and records.
void Chip::queue_frame(int camera, bool reservation_failed, FrameOutput &out) {
  if (reservation_failed) {
    add_to_marker(marker_[camera], marker_pending_[camera], out.header);
    marker_pending_[camera] = true;
    return;
  }
  if (marker_pending_[camera])
    out.records.push_back(flush_marker(camera));
  const long first_new = long(out.records.size());
  out.records.push_back(header_record(out.header));
  for (const FeatureOutput &feature : out.features)
    out.records.push_back(feature.record);
  stream_[camera].insert(stream_[camera].end(), out.records.begin() + first_new, out.records.end());
}

Record Chip::flush_marker(int camera) {
  if (!marker_pending_[camera])
    throw std::logic_error("no results-dropped marker is pending");
  marker_pending_[camera] = false;
  Record record = marker_record(marker_[camera]);
  stream_[camera].push_back(record);
  return record;
}

BuildOutput Chip::build(const BuildCommand &command) {
  BuildOutput out;
  const int camera = command.camera;
  if (camera < 0 || camera >= cameras || command.slot < 0 || command.slot >= camera_slots())
    throw std::invalid_argument("build names no slot");
  Slot &state = slots_[camera][command.slot];

  // acceptance
  bool stale = command.outcome == BuildOutcome::frame_stale || !has_frame_[camera] ||
               (command.frame & 0xffff) != latest_frame_[camera];
  if (stale) {
    out.status = BuildStatus::frame_stale;
  } else if (command.outcome == BuildOutcome::store_error) {
    out.status = BuildStatus::store_error;
    state.ready = false;
  } else {
    out.feature_template = build_template(pyramid_[camera], command.x0, command.y0,
                                          latched_[camera].params.builder);
    out.status = out.feature_template.status;
    out.failing_level = out.feature_template.failing_level;
    state.ready = out.status == BuildStatus::ok;
    if (state.ready) {
      state.position = Point{command.x0, command.y0};
      state.feature_template = out.feature_template;
      state.build_frame = latest_frame_[camera];
    }
  }

  // reply carries the level-0 determinant when a template was computed
  const LevelTemplate &finest = out.feature_template.level[0];
  bool computed = out.status == BuildStatus::ok || out.status == BuildStatus::low_texture ||
                  out.status == BuildStatus::low_eigenvalue;
  bool positive = computed && finest.d > 0;
  out.record = build_record(camera, command.slot, command.frame & 0xffff, int(out.status),
                            out.failing_level, positive ? finest.m_d : 0,
                            positive ? finest.n + 2 * finest.s : 0);
  stream_[camera].push_back(out.record);
  return out;
}

std::vector<Record> Chip::take_stream(int camera) {
  std::vector<Record> out;
  out.swap(stream_.at(camera));
  return out;
}

}  // namespace vio
