#include "scenarios.hpp"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdarg>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>

#include "Vvio_top.h"
#include "host.hpp"
#include "vio/scenario.hpp"
#include "vio/trace.hpp"

#ifndef VIO_SLOTS
#define VIO_SLOTS 104
#endif

namespace {


struct Plan {
  std::string scene_file = "tests/cases/ci_288x320.scene";
  int width = 288;
  int height = 320;
  int slots = VIO_SLOTS;
  int features = 48;                 // per camera, half on each engine
  int margin = 12;
  int spacing = 16;
  bool border_features = false;
  uint32_t frame_period = 280000;    // core cycles, 5.6 ms
  uint32_t exposure_length = 500;
  int conv_threshold = -1;           // the scene's unless set
  double rebuild_wear = 0;           // rebuild worn templates beyond this many pixels, -1 the scene's, 0 never
  HarnessOptions harness;

  // Gyro prediction mode. The scene then runs at the trigger rate, so that the IMU's samples
  // and the rendered frames share one time axis.
  bool gyro = false;
  double scene_seconds = 2.0;        // of gyro samples
  std::function<void(vio::SceneConfig &)> adjust_scene;
};

// Feature records of a set of frames and how many converged at each level, which means
// the level ended on the update test, before the cap and without leaving its tile.
struct Convergence {
  int features = 0;
  int tracked = 0;
  std::array<int, 4> converged{};

  void add(const vio::Record &record) {
    if (record.get(2, 0) != 2)
      return;
    features++;
    if (record.get(65, 63) == 0)
      tracked++;
    for (int level = 0; level < 4; level++) {
      uint64_t iterations = record.get(50 + 4 * level, 47 + 4 * level);
      bool exit = (record.get(66 + level, 66 + level)) != 0;
      if (iterations >= 1 && iterations < 10 && !exit)
        converged[size_t(level)]++;
    }
  }
  double share(int level) const { return features ? double(converged[size_t(level)]) / features : 0.0; }
  std::string text() const {
    return format("%d feature records, %d tracked, converged at levels 0..3: %.1f%% %.1f%% %.1f%% %.1f%%",
                  features, tracked, 100 * share(0), 100 * share(1), 100 * share(2), 100 * share(3));
  }
};

class Run {
public:
  Run(const Plan &test_plan, const TestArguments &test_arguments, const std::string &test_name)
      : plan(test_plan), arguments(test_arguments), name(test_name) {
    plan.harness.seed = arguments.seed * 1000 + std::hash<std::string>()(name) % 997;
    plan.harness.width = plan.width;
    plan.harness.height = plan.height;
    harness.reset(new Harness(plan.harness));
    scene_config = vio::SceneConfig::load(arguments.repository + "/" + plan.scene_file);
    scene_config.width = plan.width;
    scene_config.height = plan.height;
    scene_config.slots_per_engine = plan.slots;
    if (plan.gyro && plan.frame_period > 0)
      scene_config.frame_rate = scene_config.core_clock / plan.frame_period;
    scene_config.frames = std::max(scene_config.frames, int(plan.scene_seconds * scene_config.frame_rate) + 2);
    if (plan.adjust_scene)
      plan.adjust_scene(scene_config);
    if (plan.rebuild_wear < 0)
      plan.rebuild_wear = scene_config.retemplate_distortion;
    HostSetup setup;
    setup.width = plan.width;
    setup.height = plan.height;
    setup.slots_per_engine = plan.slots;
    host.reset(new Host(*harness, scene_config, setup));
    for (const vio::GyroSample &sample : host->scene.gyro())
      harness->imu.samples.push_back(sample.raw);

    params.prediction_mode = plan.gyro ? vio::PredictionMode::gyro : vio::PredictionMode::hold;
    params.conv_threshold = uint32_t(plan.conv_threshold >= 0 ? plan.conv_threshold
                                                             : scene_config.conv_threshold);
    params.resid_threshold = uint32_t(scene_config.resid_threshold);
    params.diverge_limit = uint32_t(scene_config.diverge_limit);
    params.builder.det_log2 = scene_config.det_log2_threshold;
    params.builder.eigenvalue = scene_config.eig_threshold;

    for (int engine = 0; engine < 2; engine++)
      for (int index = 0; index < plan.features / 2; index++)
        used_slots.push_back(engine * plan.slots + index);

    host->on_frame = [this](const ReceivedFrame &frame) { frame_done(frame); };
    harness->on_core_edge = [this] { core_edge(); };
    start_wall = std::chrono::steady_clock::now();
  }

  Plan plan;
  TestArguments arguments;
  std::string name;
  vio::SceneConfig scene_config;
  vio::TrackParams params;
  std::unique_ptr<Harness> harness;
  std::unique_ptr<Host> host;
  std::vector<int> used_slots;
  TestOutcome outcome;
  bool refill = true;
  int rebuilds = 0;                  // worn templates rebuilt
  std::function<void(const ReceivedFrame &)> after_frame;
  std::chrono::steady_clock::time_point start_wall;

  // actions at a time or on a condition, run from the core-edge hook
  void at(double time_us, std::function<void()> action) { timed_.insert({time_us, std::move(action)}); }
  void when(std::function<bool()> condition, std::function<void()> action) {
    watches_.push_back({std::move(condition), std::move(action)});
  }

  void power_up() {
    if (!harness->run_until([&] { return harness->core_reset_n() && harness->usb_reset_n(); }, 50)) {
      harness->fail("core or bridge reset never released");
      return;
    }
    // the SDRAM controller waits 100 us after configuration
    harness->run_for_us(110);
    uint32_t identity = 0;
    if (host->read_now(registers::identity, identity) && identity != 0x5356494f)
      harness->fail(format("identity register reads 0x%08x", identity));
  }

  void configure(int enable_mask = 3) {
    host->write_geometry();
    host->write_fpn_tables();
    for (int camera = 0; camera < 2; camera++) {
      host->stage_params(camera, params);
      if (plan.gyro)
        host->stage_gyro(camera, vio::gyro_params(scene_config, camera));
      for (int slot : used_slots)
        host->chip.stage_valid(camera, slot, true);
      host->stage_valid_range(camera, 0, 0, true);
    }
    host->commit();
    host->write(registers::exposure_length, {plan.exposure_length});
    host->write(registers::frame_period, {plan.frame_period});
    host->write(registers::camera_enable, {uint32_t(enable_mask)});
    uint32_t width = 0;
    host->read_now(registers::width, width);
    if (width != uint32_t(plan.width))
      harness->fail(format("width register reads %u after writing %d", width, plan.width));
  }

  size_t frames(int camera) const { return host->frames[camera].size(); }

  bool run_frames(int camera_mask, size_t count, double timeout_ms) {
    size_t target[2] = {frames(0) + count, frames(1) + count};
    bool done = harness->run_until(
        [&] {
          for (int camera = 0; camera < 2; camera++)
            if (((camera_mask >> camera) & 1) && frames(camera) < target[camera])
              return false;
          return true;
        },
        timeout_ms * 1000);
    if (!done) {
      harness->fail(format("frames did not arrive: camera 0 has %zu of %zu, camera 1 %zu of %zu",
                           frames(0), target[0], frames(1), target[1]));
      for (const std::string &line : harness->open_passes())
        harness->fail(line);
    }
    return done;
  }

  void stop_triggers() {
    host->write(registers::frame_period, {0});
    host->settle(20000);
    // the last frames finish their readout, pass and records
    double period_us = plan.frame_period / 50.0;
    harness->run_until(
        [&] {
          return !harness->sensor[0].in_frame() && !harness->sensor[1].in_frame()
                 && !harness->sensor[0].exposing() && !harness->sensor[1].exposing();
        },
        2 * period_us);
    // the last records are due within the 8 ms latency limit
    harness->run_for_us(8000);
    host->settle(20000);
  }

  TestOutcome finish(bool expect_all_frames = true, uint32_t allowed_error_flags = 0) {
    uint32_t flags = 0;
    if (host->read_now(registers::error_flags, flags) && (flags & ~allowed_error_flags) != 0)
      harness->fail(format("error flags 0x%04x set", flags & ~allowed_error_flags));
    uint32_t status = 0;
    if (host->read_now(registers::build_status, status) && (status & 0x30))
      harness->fail(format("BUILD_STATUS 0x%x shows a refused GO", status));

    // tracking control holds the host's last generation
    for (int camera = 0; camera < 2; camera++)
      if (host->read_now(registers::tracking(camera, 0x000), status)
          && ((status >> 16) & 0xff) != uint32_t(host->chip.generation() & 0xff))
        harness->fail(format("camera %d committed generation %u, the host committed %d", camera,
                             (status >> 16) & 0xff, host->chip.generation()));

    // queue and tracking counters against the records the host received
    uint32_t markers = 0, frames_dropped = 0, unsent = 0, marker_frames[2] = {0, 0};
    for (int camera = 0; camera < 2; camera++)
      for (const ReceivedFrame &frame : host->frames[camera])
        if (frame.results_dropped) {
          uint32_t covered = ((frame.last_number - frame.number) & 0xffff) + 1;
          markers++;
          frames_dropped += covered;
          marker_frames[camera] += covered;
          unsent += uint32_t(frame.records.front().get(71, 60));
        }
    const struct {
      uint16_t address;
      const char *name;
      uint32_t expected;
    } counters[] = {{0x7002, "FRAMES_DROPPED", frames_dropped}, {0x7003, "MARKERS", markers},
                    {0x7005, "RECORDS_DISCARDED", unsent},
                    {0x7006, "RECORD_ERRORS", 0},
                    {registers::tracking(0, 0x009), "camera 0 DROPPED_COUNT", marker_frames[0]},
                    {registers::tracking(1, 0x009), "camera 1 DROPPED_COUNT", marker_frames[1]}};
    for (const auto &counter : counters)
      if (expect_all_frames && host->read_now(counter.address, status) && status != counter.expected)
        harness->fail(format("%s reads %u, the host counts %u", counter.name, status, counter.expected));

    // Every IMU sample is received, dropped by the queue, skipped while a record waited, or still
    // on its way. SAMPLES is read last, and at most two records can be on their way.
    uint32_t imu_dropped = 0, imu_skipped = 0, imu_samples = 0;
    if (expect_all_frames && host->read_now(registers::queue_imu_dropped, imu_dropped)
        && host->read_now(registers::imu_records_skipped, imu_skipped)
        && host->read_now(registers::imu_samples, imu_samples)) {
      size_t received = host->imu_records_since_reset();
      int64_t unaccounted = int64_t(imu_samples) - int64_t(received) - imu_dropped - imu_skipped;
      if (unaccounted < -1 || unaccounted > 2)
        harness->fail(format("IMU front end wrote %u samples, the host received %zu, the queue dropped %u and "
                             "%u were skipped",
                             imu_samples, received, imu_dropped, imu_skipped));

      // interrupts of the IMU model without a record, against the records that went missing
      int64_t missing = int64_t(host->imu_missing_since_reset());
      if (missing > int64_t(imu_dropped) + imu_skipped || missing + 2 < int64_t(imu_dropped) + imu_skipped)
        harness->fail(format("%lld interrupts of the IMU model have no record, the queue dropped %u and %u were "
                             "skipped", (long long)missing, imu_dropped, imu_skipped));
    }
    for (int camera = 0; camera < 2 && expect_all_frames; camera++) {
      bool any = false;
      uint32_t reserved = 0;
      for (const ReceivedFrame &frame : host->frames[camera]) {
        if (frame.results_dropped) {
          for (const vio::FrameOutput &output : frame.covered)
            if (!output.header.dropped && !output.header.overrun) {
              reserved = output.header.count;
              any = true;
            }
        } else if (!frame.dropped && !frame.overrun) {
          reserved = frame.model.header.count;
          any = true;
        }
      }
      if (any && host->read_now(registers::tracking(camera, 0x007), status) && status != reserved)
        harness->fail(format("camera %d LAST_COUNT reads %u, its last frame has %u", camera, status, reserved));
    }

    // every frame the capture saw start ends whole or aborted
    std::string counts = "capture frames whole/aborted:";
    for (int camera = 0; camera < 2 && expect_all_frames; camera++) {
      uint32_t frames_register = 0;
      if (!host->read_now(registers::capture(camera, registers::capture_frames), frames_register))
        continue;
      uint32_t started = 0;
      for (const SensorFrame &frame : harness->sensor[camera].frames)
        started += frame.first_pixel_edge != 0;
      uint32_t whole = frames_register & 0xffff, aborted = frames_register >> 16;
      counts += format(" camera %d %u/%u of %u started", camera, whole, aborted, started);
      if (whole + aborted != started)
        harness->fail(format("camera %d capture counts %u whole and %u aborted frames, its sensor started %u",
                             camera, whole, aborted, started));
    }
    if (expect_all_frames)
      outcome.figures.push_back(counts);
    host->finish(expect_all_frames);
    harness->finish_checks();

    outcome.failures.insert(outcome.failures.end(), harness->failures.begin(), harness->failures.end());
    outcome.failures.insert(outcome.failures.end(), host->failures.begin(), host->failures.end());

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_wall).count();
    std::map<int, int> by_status;
    for (const BuildResult &build : host->builds)
      by_status[build.status]++;
    std::string builds = format("%zu builds:", host->builds.size());
    const char *names[] = {"ok", "low_texture", "low_eigenvalue", "frame_stale", "?", "store_error", "?", "?"};
    for (const auto &entry : by_status)
      builds += format(" %s %d", names[entry.first & 7], entry.second);
    outcome.figures.push_back(format("frames: camera 0 %zu, camera 1 %zu; %llu records compared with the model, %llu "
                                     "mismatches; %llu register reads checked, %llu wrong; %s",
                                     frames(0), frames(1), (unsigned long long)host->records_compared,
                                     (unsigned long long)host->record_mismatches,
                                     (unsigned long long)host->reads_checked,
                                     (unsigned long long)host->read_mismatches, builds.c_str()));
    if (host->store_errors_expected + host->flag_choices + host->stale_choices > 0)
      outcome.figures.push_back(format("expectations: %llu store errors from tile reads ended by a controller reset; "
                                       "chip's choice taken for %llu header flags and %llu build holds racing a "
                                       "publish",
                                       (unsigned long long)host->store_errors_expected,
                                       (unsigned long long)host->flag_choices,
                                       (unsigned long long)host->stale_choices));
    if (host->bridge_resets > 1) {
      int short_frames = 0, lost_headers = 0;
      for (int camera = 0; camera < 2; camera++)
        for (const ReceivedFrame &frame : host->frames[camera]) {
          short_frames += frame.truncated;
          lost_headers += frame.header_lost;
        }
      outcome.figures.push_back(format("device stream: %d bridge resets after power-up, %llu empty frames and %llu "
                                       "records cut after them; %d frames ended short, %d headers lost",
                                       host->bridge_resets - 1, (unsigned long long)host->empty_frames - 1,
                                       (unsigned long long)host->frames_discarded, short_frames, lost_headers));
    }
    const ImuModel &imu = harness->imu;
    outcome.figures.push_back(format("IMU: %zu interrupts, %zu records, %zu lost, stamps t%+lld to t%+lld for the "
                                     "edge that sampled the interrupt, %llu samples to the model, %llu set-ups, %llu "
                                     "transfers cut",
                                     imu.interrupts.size(), host->imu_records.size(), host->imu_missing.size(),
                                     (long long)host->imu_latency_min, (long long)host->imu_latency_max,
                                     (unsigned long long)host->imu_samples_fed, (unsigned long long)imu.configurations,
                                     (unsigned long long)imu.cut_transfers));
    outcome.figures.push_back(format("%.2f ms simulated, %llu core cycles in %.1f s (%.0f core cycles/s)",
                                     harness->now_us() / 1000, (unsigned long long)harness->core_cycle(),
                                     wall, harness->core_cycle() / std::max(wall, 1e-3)));
    if (!arguments.coverage_directory.empty())
      harness->write_coverage(arguments.coverage_directory + "/" + name + ".dat.part");
    outcome.passed = outcome.failures.empty();
    return outcome;
  }

  Convergence convergence(bool model, size_t first_frame = 0) const {
    Convergence result;
    for (int camera = 0; camera < 2; camera++)
      for (size_t index = first_frame; index < host->frames[camera].size(); index++) {
        const ReceivedFrame &frame = host->frames[camera][index];
        const std::vector<vio::Record> &records = model ? frame.model.records : frame.records;
        for (const vio::Record &record : records)
          result.add(record);
      }
    return result;
  }

  // new builds for the free slots of this camera, naming this frame
  void refill_slots(const ReceivedFrame &frame) {
    int camera = frame.camera;
    std::vector<int> free;
    for (int slot : used_slots)
      if (host->slot_state[camera][size_t(slot)] == Host::SlotState::free)
        free.push_back(slot);
    if (free.empty())
      return;
    auto positions = plan.border_features
                         ? host->pick_border_features(camera, int(free.size()), 64)
                         : host->pick_features(camera, int(free.size()), plan.margin, plan.spacing);
    for (size_t index = 0; index < positions.size() && index < free.size(); index++) {
      BuildRequest request;
      request.camera = camera;
      request.slot = free[index];
      request.x = positions[index].first;
      request.y = positions[index].second;
      request.frame = frame.number;
      host->request_build(request);
    }
  }

  // The model's host loop policy (vio::rebuild_due): once a frame's records are in, every tracked
  // slot whose template would wear beyond the limit by the next frame is rebuilt on this frame at
  // its tracked position, unless that lies within the margin.
  void rebuild_worn(const ReceivedFrame &frame) {
    const int camera = frame.camera;
    const int offset = host->setup.scene_frame_offset;
    for (const vio::FeatureOutput &feature : frame.model.features) {
      size_t slot = size_t(feature.slot);
      if (feature.result.status != vio::Status::tracked || host->slot_state[camera][slot] != Host::SlotState::live)
        continue;
      const Host::SlotBuild &built = host->slot_build[camera][slot];
      if (!vio::rebuild_due(host->scene, camera, int(built.frame) + offset, built.x / 256.0, built.y / 256.0,
                            int(frame.number) + offset, plan.rebuild_wear))
        continue;
      int64_t low = int64_t(plan.margin) * 256;
      if (feature.result.x < low || feature.result.y < low || feature.result.x > int64_t(plan.width - 1) * 256 - low
          || feature.result.y > int64_t(plan.height - 1) * 256 - low)
        continue;
      BuildRequest request;
      request.camera = camera;
      request.slot = feature.slot;
      request.x = feature.result.x;
      request.y = feature.result.y;
      request.frame = frame.number;
      host->request_build(request);
      rebuilds++;
    }
  }

private:
  std::multimap<double, std::function<void()>> timed_;
  struct Watch {
    std::function<bool()> condition;
    std::function<void()> action;
  };
  std::vector<Watch> watches_;

  void frame_done(const ReceivedFrame &frame) {
    bool clean = !frame.dropped && !frame.overrun && !frame.header_lost && !frame.results_dropped;
    if (clean && plan.rebuild_wear > 0)
      rebuild_worn(frame);
    if (refill && clean)
      refill_slots(frame);
    if (after_frame)
      after_frame(frame);
  }

  void core_edge() {
    // From the first trigger on, the IMU sends the samples of the scene time its frames show.
    if (!harness->imu.anchored() && !harness->exposure_rises[0].empty()) {
      double rise_ps = harness->exposure_rises[0].front().time_ps;
      double scene_seconds = host->scene.frame_time(0) + (harness->now_ps() - rise_ps) * 1e-12;
      harness->imu.anchor(harness->now_ps(), scene_seconds, scene_config.gyro_rate);
    }
    while (!timed_.empty() && timed_.begin()->first <= harness->now_us()) {
      auto action = std::move(timed_.begin()->second);
      timed_.erase(timed_.begin());
      action();
    }
    if (watches_.empty())
      return;
    for (size_t index = 0; index < watches_.size();) {
      if (watches_[index].condition()) {
        auto action = std::move(watches_[index].action);
        watches_.erase(watches_.begin() + long(index));
        action();
      } else {
        index++;
      }
    }
  }
};

// Sensor frames by trigger, for expectations on particular frames
const SensorFrame *sensor_frame(const Harness &harness, int camera, uint32_t trigger) {
  for (const SensorFrame &frame : harness.sensor[camera].frames)
    if (frame.trigger == trigger)
      return &frame;
  return nullptr;
}

const ReceivedFrame *received(const Host &host, int camera, uint32_t number) {
  for (const ReceivedFrame &frame : host.frames[camera])
    if (frame.number == (number & 0xffff))
      return &frame;
  return nullptr;
}

TestOutcome expect_failure(TestOutcome outcome, const std::string &needle, const char *what,
                           bool exclusive = true);

// Every frame of a camera is whole and unflagged, except those listed
void expect_whole_frames(Run &run, int camera, const std::set<uint32_t> &except, uint32_t from = 0) {
  for (const ReceivedFrame &frame : run.host->frames[camera]) {
    if (except.count(frame.number) || frame.number < from)
      continue;
    if (frame.dropped || frame.overrun || frame.results_dropped)
      run.harness->fail(format("camera %d frame %u flagged (dropped %d, overrun %d, results dropped %d)",
                               camera, frame.number, frame.dropped, frame.overrun, frame.results_dropped));
  }
}

// The first full pass: features seeded on the first frame, then tracked
bool seed_and_track(Run &run, int tracked_frames) {
  if (!run.run_frames(3, 1, 40))
    return false;
  return run.run_frames(3, size_t(tracked_frames), tracked_frames * (run.plan.frame_period / 50.0 / 1000.0) + 20);
}

// Tests

TestOutcome test_smoke(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "smoke");
  run.refill = false;
  run.power_up();

  // sensor registers through I2C on both cameras
  for (int camera = 0; camera < 2; camera++) {
    run.harness->i2c[camera].stretch_cycles = camera ? 400 : 0;
    if (run.host->i2c_write(camera, 0x07, uint16_t(0x0398 + camera))) {
      uint16_t value = 0;
      if (run.host->i2c_read(camera, 0x07, value) && value != 0x0398 + camera)
        run.harness->fail(format("camera %d sensor register 0x07 reads 0x%04x", camera, value));
      if (run.harness->i2c[camera].registers[0x07] != 0x0398 + camera)
        run.harness->fail(format("camera %d I2C slave holds 0x%04x", camera, run.harness->i2c[camera].registers[0x07]));
    }
  }

  run.configure();
  run.run_frames(3, 2, 30);
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  return run.finish();
}

TestOutcome test_tracking(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "tracking");
  run.power_up();
  run.configure();
  seed_and_track(run, 5);
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});

  // DR-5: at least 80% of the feature records converge at every level
  Convergence rtl = run.convergence(false);
  Convergence model = run.convergence(true);
  run.outcome.figures.push_back("rtl:   " + rtl.text());
  run.outcome.figures.push_back("model: " + model.text());
  if (rtl.features < 150)
    run.harness->fail(format("only %d feature records, too few to judge convergence", rtl.features));
  for (int level = 0; level < 4; level++)
    if (rtl.share(level) < 0.8)
      run.harness->fail(format("%.1f%% of feature records converge at level %d, below 80%%",
                               100 * rtl.share(level), level));
  return run.finish();
}

// The FT232H raises TXE# at random edges for 2 to 12 edges. Once the features are
// seeded, the host reads the bridge's 1 KB buffer like a USB host: one 512-byte packet
// per 125 us microframe, taken only when 512 bytes are waiting or SIWU# asked for it.
// A frame pair's records then fill the buffer, and TXE# stays high until the next
// packet. RXF# drops out between the bytes of host packets.
TestOutcome test_bridge_backpressure(const TestArguments &arguments) {
  Plan plan;
  plan.features = 192;
  plan.harness.bridge.txe_rise_chance = arguments.setting("txe_chance", 0.04);
  plan.harness.bridge.txe_min_high = int(arguments.setting("txe_min", 2));
  plan.harness.bridge.txe_max_high = int(arguments.setting("txe_max", 12));
  plan.harness.bridge.rxf_gap_chance = arguments.setting("rxf_chance", 0.05);
  plan.harness.bridge.rxf_gap_max = int(arguments.setting("rxf_max", 6));
  plan.harness.bridge.transmit_capacity = size_t(arguments.setting("capacity", 1024));
  Run run(plan, arguments, "bridge_backpressure");

  uint64_t full_edges = 0;
  uint64_t packets = 0;
  uint64_t flushes_seen = 0;
  Ft232hModel &bridge = run.harness->bridge;
  bool usb_host = true;
  std::function<void()> microframe = [&] {
    if (!usb_host)
      return;
    bool flush = bridge.send_immediate != flushes_seen;
    flushes_seen = bridge.send_immediate;
    if (bridge.buffered() >= 512 || (flush && bridge.buffered() > 0)) {
      packets++;
      bridge.config.drain_per_edge = 4;
      run.at(run.harness->now_us() + 512 / 4 / 60.0, [&] {
        if (usb_host)
          bridge.config.drain_per_edge = 0;
      });
    }
    run.at(run.harness->now_us() + 125, microframe);
  };
  run.harness->on_usb_edge = [&, poll = run.harness->on_usb_edge] {
    if (bridge.buffered() >= bridge.config.transmit_capacity)
      full_edges++;
    poll();
  };

  run.power_up();
  run.configure();
  run.run_frames(3, 1, 40);
  run.host->settle(20000);
  bridge.config.drain_per_edge = 0;
  run.at(run.harness->now_us() + 1, microframe);
  run.run_frames(3, 4, 60);
  run.harness->run_for_us(2000);
  usb_host = false;
  size_t reads = run.host->reads_outstanding();
  run.outcome.figures.push_back(format("%zu reads and %zu builds waiting when the host reads continuously again",
                                       reads, run.host->builds_waiting()));
  bridge.config.drain_per_edge = 1;
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  run.outcome.figures.push_back(format("at the end: %zu bytes buffered, %zu bytes to the device, TXE# %d, RXF# %d",
                                       bridge.buffered(), bridge.to_device.size(), bridge.txe_n(), bridge.rxf_n()));
  uint64_t bytes = run.host->records_received * 9;
  run.outcome.figures.push_back(format("%llu bytes through the bridge, %llu USB packets, buffer full for %llu usb edges",
                                       (unsigned long long)bytes, (unsigned long long)packets,
                                       (unsigned long long)full_edges));
  if (full_edges == 0)
    run.harness->fail("the bridge's buffer never filled");
  return run.finish();
}

TestOutcome test_host_stall(const TestArguments &arguments) {
  Plan plan;
  plan.features = 192;
  Run run(plan, arguments, "host_stall");
  run.power_up();
  run.configure();
  seed_and_track(run, 2);

  // The host stops reading for six frame periods, longer than the queue's frame
  // pair and the bridge's buffer together. A build goes in during the stall.
  double stall_us = arguments.setting("stall_frames", 6) * plan.frame_period / 50.0;
  run.host->set_stall(true);
  double start = run.harness->now_us();
  run.at(start + stall_us * 0.3, [&] {
    const auto &frames = run.host->frames[0];
    if (frames.empty())
      return;
    for (int slot : run.used_slots)
      if (run.host->slot_state[0][size_t(slot)] == Host::SlotState::free) {
        BuildRequest request;
        request.camera = 0;
        request.slot = slot;
        request.x = 100 * 256;
        request.y = 100 * 256;
        request.frame = frames.back().number;
        run.host->request_build(request);
        break;
      }
  });
  run.harness->run_for_us(stall_us);
  run.host->set_stall(false);
  run.run_frames(3, 3, 40);
  run.stop_triggers();

  int markers = 0;
  for (int camera = 0; camera < 2; camera++) {
    std::string line = format("camera %d:", camera);
    for (const ReceivedFrame &frame : run.host->frames[camera]) {
      markers += frame.results_dropped;
      line += format(" %u%s", frame.number, frame.results_dropped ? "m" : frame.overrun ? "o" : frame.dropped ? "d" : "");
    }
    run.outcome.figures.push_back(line + " (m results dropped, o overrun, d dropped)");
  }
  run.outcome.figures.push_back(format("%d results-dropped markers after a %.1f ms stall", markers, stall_us / 1000));
  if (markers == 0)
    run.harness->fail("the stall filled no queue: no results-dropped marker");
  // failed reservations set error flag bits 14 and 15
  return run.finish(true, 0xc000);
}

// The host stops reading for 40 ms while both cameras track 96 features each. The queue and
// the FT232H hold about three frame pairs, so both cameras' later frames fail their
// reservations. Half-way through, the host sends 70 build commands per camera on an old frame
// without polling. Their frame_stale replies take the general entries that the markers would
// otherwise use, so the markers stay pending and each grows over several frames. A GO that
// finds its camera's builder waiting for a reply entry is refused.
TestOutcome test_host_stall_both(const TestArguments &arguments) {
  Plan plan;
  plan.features = 96;
  Run run(plan, arguments, "host_stall_both");
  Host &host = *run.host;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  run.refill = false;
  host.settle(20000);

  std::vector<int> spare;
  for (int engine = 0; engine < 2; engine++)
    for (int index = plan.features / 2; index < plan.slots; index++)
      spare.push_back(engine * plan.slots + index);
  const int commands = int(arguments.setting("stale_builds", 70));
  double stall_us = arguments.setting("stall_ms", 40) * 1000;
  double start = run.harness->now_us();
  for (int command = 0; command < commands && command < int(spare.size()); command++)
    run.at(start + stall_us * 0.55 + 20 * command, [&host, &spare, command] {
      for (int camera = 0; camera < 2; camera++) {
        BuildRequest request;
        request.camera = camera;
        request.slot = spare[size_t(command)];
        request.x = 100 * 256;
        request.y = 100 * 256;
        request.frame = 0;
        host.send_build(request);
      }
    });
  host.set_stall(true);
  run.harness->run_for_us(stall_us);
  host.set_stall(false);
  run.run_frames(3, 2, 40);
  run.stop_triggers();

  // refused GOs against the replies
  int answered[2] = {0, 0};
  for (const BuildResult &build : host.builds)
    if (build.request.unpolled) {
      answered[build.request.camera]++;
      if (build.status != 3)
        run.harness->fail(format("camera %d build on frame 0 replies status %d", build.request.camera, build.status));
    }
  uint32_t status = 0;
  if (host.read_now(registers::build_status, status))
    for (int camera = 0; camera < 2; camera++) {
      bool refused = (status >> (4 + camera)) & 1;
      if (refused != (answered[camera] < commands))
        run.harness->fail(format("camera %d: %d of %d GOs answered, BUILD_STATUS refused bit %d", camera,
                                 answered[camera], commands, refused));
    }
  host.write(registers::build_status, {0x30});
  run.outcome.figures.push_back(format("GOs sent without polling: %d of %d answered on camera 0, %d of %d on camera 1",
                                       answered[0], commands, answered[1], commands));

  for (int camera = 0; camera < 2; camera++) {
    std::string line = format("camera %d:", camera);
    uint32_t longest = 0;
    for (const ReceivedFrame &frame : run.host->frames[camera]) {
      if (frame.results_dropped) {
        uint32_t covered = ((frame.last_number - frame.number) & 0xffff) + 1;
        longest = std::max(longest, covered);
        line += format(" [%u-%u, %u flagged, %u records not sent]", frame.number, frame.last_number,
                       unsigned(frame.records.front().get(59, 52)), unsigned(frame.records.front().get(71, 60)));
      } else {
        line += format(" %u%s", frame.number, frame.dropped || frame.overrun ? "f" : "");
      }
    }
    run.outcome.figures.push_back(line + " (markers in brackets, f flagged)");
    if (longest < 2)
      run.harness->fail(format("camera %d: no results-dropped marker stands for several frames", camera));

    // the coverage check reports a lost marker and one that arrives twice
    std::vector<ReceivedFrame> lost = run.host->frames[camera], twice = lost;
    auto marker = std::find_if(lost.begin(), lost.end(), [](const ReceivedFrame &frame) { return frame.results_dropped; });
    if (marker == lost.end())
      continue;
    size_t index = size_t(marker - lost.begin());
    lost.erase(marker);
    twice.insert(twice.begin() + long(index), twice[index]);
    const auto &sent = run.harness->sensor[camera].frames;
    if (coverage_failures(camera, lost, sent).empty() || coverage_failures(camera, twice, sent).empty())
      run.harness->fail(format("camera %d: the coverage check misses a lost or repeated marker", camera));
  }
  // failed reservations set error flag bits 14 and 15
  return run.finish(true, 0xc000);
}

// DR-34. Tracked slots are rebuilt between passes without losing a frame. The host follows the
// model's rebuild policy at a wear limit low enough for a short run, so worn templates are rebuilt
// once their records are in. At every clean publish, seen at the store, it also rebuilds the last
// two live slots of each engine at once, so those builds reach the chip while the slots are still
// in the pass and wait for their records. On camera 0 one such slot is lost in the pass it waits on (its host
// prediction lies outside the image), and another is freed while its build waits and made valid
// again a frame later. Every record and reply is compared with the model.
TestOutcome rebuild_tracked(const TestArguments &arguments, bool planted) {
  Plan plan;
  plan.rebuild_wear = arguments.setting("rebuild_wear", 0.1);
  Run run(plan, arguments, planted ? "planted_rebuild" : "rebuild_tracked");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  host.plant_slot_live = planted;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);

  const int slots = plan.slots;
  const int per_engine = plan.features / 2;
  const int lost_slot = per_engine - 1;
  const int freed_slot = slots + per_engine - 1;
  int publish_builds = 0, camera0_publishes = 0;
  uint32_t lost_frame = 0, freed_frame = 0;

  // the last two live slots of each engine, rebuilt where they were last tracked
  auto rebuild_at_publish = [&](int camera, uint32_t frame) {
    for (int engine = 0; engine < 2; engine++) {
      int taken = 0;
      for (int index = per_engine - 1; index >= 0 && taken < 2; index--) {
        int slot = engine * slots + index;
        if (host.slot_state[camera][size_t(slot)] != Host::SlotState::live)
          continue;
        BuildRequest request;
        request.camera = camera;
        request.slot = slot;
        request.x = host.slot_position[camera][size_t(slot)].first;
        request.y = host.slot_position[camera][size_t(slot)].second;
        request.frame = frame;
        host.request_build(request);
        publish_builds++;
        taken++;
      }
    }
  };

  // Camera 0's publishes after the seeding: the third stages host predictions with the lost slot
  // outside the image, the fourth goes back to hold mode and frees a slot, the fifth restores it.
  auto on_publish = [&](const Harness::Publish &publish) {
    if (publish.flagged)
      return;
    rebuild_at_publish(publish.camera, publish.frame);
    if (publish.camera != 0)
      return;
    camera0_publishes++;
    if (camera0_publishes == 3) {
      vio::TrackParams params = run.params;
      params.prediction_mode = vio::PredictionMode::host;
      for (int slot : run.used_slots) {
        auto position = host.slot_position[0][size_t(slot)];
        if (slot == lost_slot)
          position = {-64 * 256, -64 * 256};
        host.stage_prediction(0, slot, position.first, position.second);
      }
      host.stage_params(0, params);
      host.commit();
      lost_frame = publish.frame + 1;
    } else if (camera0_publishes == 4) {
      host.stage_params(0, run.params);
      host.stage_valid(0, freed_slot, false);
      host.commit();
      freed_frame = publish.frame;
    } else if (camera0_publishes == 5) {
      host.stage_valid(0, freed_slot, true);
      host.commit();
    }
  };
  size_t publishes_seen = harness.publishes.size();
  std::function<void()> watch_publishes = [&] {
    run.when([&] { return harness.publishes.size() > publishes_seen; }, [&] {
      while (publishes_seen < harness.publishes.size())
        on_publish(harness.publishes[publishes_seen++]);
      watch_publishes();
    });
  };
  watch_publishes();

  run.run_frames(3, 7, 7 * plan.frame_period / 50e3 + 20);
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});

  // builds that found their slot live and waited for its record
  int waited[2] = {0, 0};
  for (int camera = 0; camera < 2; camera++)
    for (const Harness::Hold &hold : harness.holds[camera])
      waited[camera] += hold.live_cycles > 0;

  auto status_in = [&](int camera, uint32_t number, int slot) -> int {
    const ReceivedFrame *frame = received(host, camera, number);
    if (!frame)
      return -2;
    for (const vio::FeatureOutput &feature : frame->model.features)
      if (feature.slot == slot)
        return int(feature.result.status);
    return -1;
  };
  auto built_ok = [&](int camera, int slot, uint32_t frame) {
    for (const BuildResult &build : host.builds)
      if (build.request.camera == camera && build.request.slot == slot && build.request.frame == frame)
        return build.status == 0;
    return false;
  };
  run.outcome.figures.push_back(format("%d worn templates rebuilt after their records, %d builds issued at a publish, "
                                       "builds that waited for their slot's record: camera 0 %d, camera 1 %d",
                                       run.rebuilds, publish_builds, waited[0], waited[1]));
  if (run.rebuilds < 4)
    harness.fail(format("only %d worn templates rebuilt", run.rebuilds));
  if (waited[0] == 0 || waited[1] == 0)
    harness.fail("no build waited for its slot's record on one of the cameras");
  if (!(status_in(0, lost_frame, lost_slot) == int(vio::Status::lost_border) && built_ok(0, lost_slot, lost_frame)
        && status_in(0, lost_frame + 1, lost_slot) == int(vio::Status::tracked)))
    harness.fail(format("camera 0 slot %d is not lost in frame %u, rebuilt on it and tracked in the next (%d, %d)",
                        lost_slot, lost_frame, status_in(0, lost_frame, lost_slot),
                        status_in(0, lost_frame + 1, lost_slot)));
  else
    run.outcome.figures.push_back(format("camera 0 slot %d lost in frame %u while its build waited, tracked in frame %u",
                                         lost_slot, lost_frame, lost_frame + 1));
  if (!(built_ok(0, freed_slot, freed_frame) && status_in(0, freed_frame + 1, freed_slot) == -1
        && status_in(0, freed_frame + 2, freed_slot) == int(vio::Status::tracked)))
    harness.fail(format("camera 0 slot %d is not rebuilt on frame %u, left out of %u and tracked in %u (%d, %d)",
                        freed_slot, freed_frame, freed_frame + 1, freed_frame + 2,
                        status_in(0, freed_frame + 1, freed_slot), status_in(0, freed_frame + 2, freed_slot)));
  else
    run.outcome.figures.push_back(format("camera 0 slot %d freed while its build on frame %u waited, tracked again in "
                                         "frame %u",
                                         freed_slot, freed_frame, freed_frame + 2));
  return run.finish();
}

TestOutcome test_rebuild_tracked(const TestArguments &arguments) { return rebuild_tracked(arguments, false); }

// The model mirror refuses every build of a slot tracked in the frame it names, so the rebuilds
// of rebuild_tracked must differ from it.
TestOutcome test_planted_rebuild(const TestArguments &arguments) {
  return expect_failure(rebuild_tracked(arguments, true), "status rtl 0 model 4",
                        "builds of tracked slots refused by the mirror", false);
}

TestOutcome test_random_writes(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "random_writes");
  run.power_up();
  run.configure();
  seed_and_track(run, 1);

  // builds, frees, threshold and prediction writes with a COMMIT at random times
  std::mt19937 random(uint32_t(arguments.seed * 77 + 5));
  double start = run.harness->now_us();
  double end = start + 5 * plan.frame_period / 50.0;
  int actions = 0;
  for (double time = start + 50; time < end; time += 150 + random() % 500) {
    run.at(time, [&run, &random, &actions] {
      Host &host = *run.host;
      int camera = int(random() % 2);
      int slot = run.used_slots[random() % run.used_slots.size()];
      actions++;
      switch (random() % 5) {
      case 0: {
        // Build on the frame of the latest trigger, read from TRIGGER_NUMBER, which may not
        // be published yet or may be in its pass.
        if (random() % 2) {
          int free_slot = -1;
          for (int used : run.used_slots)
            if (host.slot_state[camera][size_t(used)] == Host::SlotState::free)
              free_slot = used;
          int chosen = free_slot >= 0 ? free_slot : slot;
          if (host.slot_state[camera][size_t(chosen)] == Host::SlotState::building)
            break;
          host.slot_state[camera][size_t(chosen)] = Host::SlotState::building;
          host.read(0x0008, [&run, camera, chosen](uint32_t number) {
            BuildRequest request;
            request.camera = camera;
            request.slot = chosen;
            request.x = (40 + 7 * chosen % 200) * 256 + 77;
            request.y = (30 + 11 * chosen % 250) * 256 + 129;
            request.frame = number & 0xffff;
            run.host->request_build(request);
          });
          break;
        }
        // build on the latest frame the host knows, whatever the slot's state
        if (host.frames[camera].empty())
          break;
        const ReceivedFrame &latest = host.frames[camera].back();
        auto positions = host.pick_features(camera, 1, 12, 12);
        if (positions.empty() || host.slot_state[camera][size_t(slot)] == Host::SlotState::building)
          break;
        BuildRequest request;
        request.camera = camera;
        request.slot = slot;
        request.x = positions[0].first;
        request.y = positions[0].second;
        request.frame = latest.number;
        host.request_build(request);
        break;
      }
      case 1:
        host.stage_valid(camera, slot, false);
        host.commit();
        break;
      case 2:
        host.stage_valid(camera, slot, true);
        host.commit();
        break;
      case 3: {
        vio::TrackParams params = run.params;
        params.conv_threshold = uint32_t(random() % 24);
        params.resid_threshold = uint32_t(20000 + random() % 40000);
        params.diverge_limit = uint32_t(random() % 4);
        params.builder.det_log2 = int(16 + random() % 8);
        params.builder.eigenvalue = int(300 + random() % 900);
        host.stage_params(camera, params);
        host.commit();
        break;
      }
      default: {
        // host predictions: the last result of every slot, then host mode
        vio::TrackParams params = run.params;
        params.prediction_mode = (random() % 2) ? vio::PredictionMode::host : vio::PredictionMode::hold;
        for (int used : run.used_slots) {
          auto position = host.slot_position[camera][size_t(used)];
          host.stage_prediction(camera, used, position.first + int64_t(random() % 512) - 256,
                                position.second + int64_t(random() % 512) - 256);
        }
        host.stage_params(camera, params);
        host.commit();
        break;
      }
      }
    });
  }
  // every 250 us a build on the frame of the latest trigger, for a free slot if there is one,
  // which meets that frame before its publish, in its pass or after it
  for (double time = start + 120; time < end; time += 250) {
    run.at(time, [&run, &random] {
      Host &host = *run.host;
      int camera = int(random() % 2);
      std::vector<int> candidates;
      for (int used : run.used_slots)
        if (host.slot_state[camera][size_t(used)] == Host::SlotState::free)
          candidates.push_back(used);
      if (candidates.empty())
        candidates.push_back(run.used_slots[random() % run.used_slots.size()]);
      for (int used : candidates) {
        if (host.slot_state[camera][size_t(used)] == Host::SlotState::building)
          break;
        host.slot_state[camera][size_t(used)] = Host::SlotState::building;
        host.read(0x0008, [&run, camera, used](uint32_t number) {
          BuildRequest request;
          request.camera = camera;
          request.slot = used;
          request.x = (40 + 7 * used % 200) * 256 + 77;
          request.y = (30 + 11 * used % 250) * 256 + 129;
          request.frame = number & 0xffff;
          run.host->request_build(request);
        });
        break;
      }
    });
  }

  // builds naming a frame whose pass is still running, issued when its header arrives
  int pass_builds = 0;
  run.host->on_header = [&](const ReceivedFrame &frame) {
    if (frame.dropped || frame.overrun || frame.results_dropped || run.harness->now_us() > end)
      return;
    double delay = double(random() % 400);
    int camera = frame.camera;
    uint32_t number = frame.number;
    run.at(run.harness->now_us() + delay, [&run, &random, &pass_builds, camera, number] {
      Host &host = *run.host;
      for (int attempt = 0; attempt < 4; attempt++) {
        int slot = run.used_slots[random() % run.used_slots.size()];
        if (host.slot_state[camera][size_t(slot)] == Host::SlotState::building)
          continue;
        BuildRequest request;
        request.camera = camera;
        request.slot = slot;
        request.x = int64_t(16 + random() % uint32_t(run.plan.width - 32)) * 256 + int64_t(random() % 256);
        request.y = int64_t(16 + random() % uint32_t(run.plan.height - 32)) * 256 + int64_t(random() % 256);
        request.frame = number;
        host.request_build(request);
        pass_builds++;
        break;
      }
    });
  };
  run.harness->run_until([&] { return run.harness->now_us() > end; }, end - start + 100);
  run.host->on_header = nullptr;
  run.run_frames(3, 1, 20);
  run.stop_triggers();

  // builds that the chip ran on a frame whose header the host had not seen when it sent GO
  int early = 0;
  for (const BuildResult &build : run.host->builds) {
    const ReceivedFrame *frame = received(*run.host, build.request.camera, build.request.frame);
    if (build.status != 3 && frame && build.request.issued_us < frame->header_us)
      early++;
  }
  run.outcome.figures.push_back(format("%d builds accepted on a frame before its header reached the host", early));

  std::set<uint32_t> generations;
  for (int camera = 0; camera < 2; camera++)
    for (const ReceivedFrame &frame : run.host->frames[camera])
      generations.insert(frame.generation);
  run.outcome.figures.push_back(format("%d host actions, %d builds issued at a header, %d commits, %zu generations seen in headers",
                                       actions, pass_builds, run.host->chip.generation(), generations.size()));
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  return run.finish();
}

TestOutcome test_borders(const TestArguments &arguments) {
  Plan plan;
  plan.border_features = true;
  plan.margin = 0;
  plan.features = 64;
  Run run(plan, arguments, "borders");
  run.power_up();
  run.configure();
  seed_and_track(run, 3);
  run.stop_triggers();

  // every border and corner region has features that were built and tracked
  const int band = 64;
  std::array<int, 8> built{}, tracked{};
  auto region = [&](int64_t x, int64_t y) {
    double px = x / 256.0, py = y / 256.0;
    bool left = px < band, right = px >= plan.width - band, top = py < band, bottom = py >= plan.height - band;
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
  std::map<std::pair<int, int>, int> slot_region;
  for (const BuildResult &build : run.host->builds)
    if (build.status == 0) {
      int where = region(build.request.x, build.request.y);
      if (where >= 0)
        built[size_t(where)]++;
      slot_region[{build.request.camera, build.request.slot}] = where;
    }
  for (int camera = 0; camera < 2; camera++)
    for (const ReceivedFrame &frame : run.host->frames[camera])
      for (size_t index = 1; index < frame.records.size(); index++) {
        const vio::Record &record = frame.records[index];
        auto found = slot_region.find({camera, int(record.get(11, 4))});
        if (found != slot_region.end() && found->second >= 0 && record.get(65, 63) == 0)
          tracked[size_t(found->second)]++;
      }
  const char *names[] = {"top-left", "top-right", "bottom-left", "bottom-right", "left", "right", "top", "bottom"};
  std::string text = "built/tracked records per region:";
  for (int where = 0; where < 8; where++) {
    text += format(" %s %d/%d", names[where], built[size_t(where)], tracked[size_t(where)]);
    if (built[size_t(where)] == 0 || tracked[size_t(where)] == 0)
      run.harness->fail(format("no feature built and tracked in the %s region", names[where]));
  }
  run.outcome.figures.push_back(text);
  return run.finish();
}

TestOutcome test_sdram_reset(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "sdram_reset");
  run.power_up();
  run.configure();
  seed_and_track(run, 1);

  Harness &harness = *run.harness;
  uint64_t resets_before = harness.sdram.counts().modes;

  // The store keeps its tile ports not ready while the macro is in reset, and takes a tile
  // request offered in the first cycle after macro_reset_active falls in that cycle.
  std::vector<int> first_cycle_offers;
  bool was_active = false;
  std::function<void()> watch_release = [&] {
    run.when([&] {
      bool active = harness.macro_reset_active();
      bool falling = was_active && !active;
      was_active = active;
      if (active && harness.core_reset_n() && harness.tile_request_ready())
        harness.fail("a tile request taken while the macro is in reset");
      return falling && harness.core_reset_n();
    }, [&] {
      unsigned offered = harness.tile_request_valid();
      first_cycle_offers.push_back(__builtin_popcount(offered));
      if (offered && !(harness.tile_request_ready() & offered))
        harness.fail("tile request offered in the first cycle after the macro's reset is not taken");
      watch_release();
    });
  };
  watch_release();

  // in mid-tracking: 300 us after camera 0's last pixel, half-way through its pass
  size_t next = harness.sensor[0].frames.size();
  uint32_t tracking_trigger = 0;
  run.when([&] { return harness.sensor[0].frames.size() > next && harness.sensor[0].frames[next].complete; },
           [&] {
             tracking_trigger = harness.sensor[0].frames[next].trigger;
             run.at(harness.now_us() + arguments.setting("tracking_reset_us", 300),
                    [&] { run.host->write(registers::reset, {0x4}); });
           });
  run.run_frames(3, 2, 30);

  // in mid-write: half-way through the readout of camera 0's next frame
  size_t write_index = harness.sensor[0].frames.size();
  uint32_t write_trigger = 0;
  double readout_us = plan.height * (plan.width + 94) / 27.0;
  run.when([&] { return harness.sensor[0].frames.size() > write_index && harness.sensor[0].in_frame(); },
           [&] {
             write_trigger = harness.sensor[0].frames[write_index].trigger;
             run.at(harness.now_us() + readout_us / 2, [&] { run.host->write(registers::reset, {0x4}); });
           });
  run.run_frames(3, 3, 40);
  run.stop_triggers();

  // features of the tracking pass finish with store_error and stay live
  int store_errors = 0;
  for (int camera = 0; camera < 2; camera++)
    for (const ReceivedFrame &frame : run.host->frames[camera])
      for (size_t index = 1; index < frame.records.size(); index++)
        store_errors += frame.records[index].get(65, 63) == 4;
  const ReceivedFrame *tracked = received(*run.host, 0, tracking_trigger);
  const ReceivedFrame *written[2] = {received(*run.host, 0, write_trigger), received(*run.host, 1, write_trigger)};
  run.outcome.figures.push_back(format("reset in tracking of frame %u: %d store_error records; reset in the writes of frame %u: headers %s, %s",
                                       tracking_trigger, store_errors, write_trigger,
                                       written[0] ? (written[0]->dropped ? "dropped" : "not flagged") : "missing",
                                       written[1] ? (written[1]->dropped ? "dropped" : "not flagged") : "missing"));
  uint32_t pass_cycles = 0;
  run.host->read_now(registers::tracking(0, 0x008), pass_cycles);
  const SensorFrame *tracking_sent = sensor_frame(harness, 0, tracking_trigger);
  if (tracked && tracking_sent)
    run.outcome.figures.push_back(format("frame %u: header %.1f us and last record %.1f us after the last pixel; last pass %u cycles",
                                         tracking_trigger, tracked->header_us - tracking_sent->last_pixel_us,
                                         tracked->arrival_us - tracking_sent->last_pixel_us, pass_cycles));
  if (store_errors == 0)
    harness.fail("the reset in mid-tracking ended no tile read with an error");
  if (!tracked)
    harness.fail(format("camera 0 frame %u of the mid-tracking reset has no header", tracking_trigger));
  // both sensors read out together, so both frames lose writes
  for (int camera = 0; camera < 2; camera++) {
    if (!written[camera])
      harness.fail(format("camera %d frame %u of the mid-write reset has no header", camera, write_trigger));
    else if (!written[camera]->dropped || written[camera]->count != 0)
      harness.fail(format("camera %d frame %u lost writes in the reset but was published (dropped %d, %u records)",
                          camera, write_trigger, written[camera]->dropped, written[camera]->count));
  }
  std::string offers;
  for (int count : first_cycle_offers)
    offers += format(" %d", count);
  run.outcome.figures.push_back(format("%zu macro resets ended, tile ports offering a request in the first cycle after each:%s",
                                       first_cycle_offers.size(), offers.c_str()));
  if (first_cycle_offers.size() != 2)
    harness.fail(format("macro_reset_active fell %zu times for two controller resets", first_cycle_offers.size()));
  else if (first_cycle_offers[0] == 0)
    harness.fail("no tile request waited at the end of the reset in mid-tracking");
  uint64_t modes = harness.sdram.counts().modes - resets_before;
  if (harness.sdram_resets() != 2 || modes < 2)
    harness.fail(format("%llu controller resets seen, %llu mode-register loads after them",
                        (unsigned long long)harness.sdram_resets(), (unsigned long long)modes));

  // frames of camera 1 and the later frames of camera 0 are whole
  expect_whole_frames(run, 0, {write_trigger & 0xffff});
  expect_whole_frames(run, 1, {write_trigger & 0xffff});
  return run.finish();
}

// A RESET request written during the camera's next exposure, with the sensor raising FRAME_VALID
// right after the pixel-clock edge that releases the capture's pixel side. Two frame pairs run.
struct ResetBeforeReadout {
  uint32_t trigger = 0;
  uint64_t release_edge = 0;
  bool forced = false;
};

ResetBeforeReadout reset_before_readout(Run &run, int camera, uint32_t request) {
  Harness &harness = *run.harness;
  ResetBeforeReadout result;
  size_t index = harness.sensor[camera].frames.size();
  int phase = -1;
  harness.on_pixel_edge = [&, camera](int which) {
    if (which != camera || phase < 0)
      return;
    if (phase == 0 && !harness.capture_front_reset_n(camera))
      phase = 1;
    else if (phase == 1 && harness.capture_front_reset_n(camera)) {
      phase = -1;
      result.release_edge = harness.pixel_cycle(camera);
      result.forced = harness.sensor[camera].start_readout_now();
      harness.refresh_sensor_pins(camera);
    }
  };
  run.when([&, camera, index] { return harness.sensor[camera].frames.size() > index && harness.sensor[camera].exposing(); },
           [&, camera, index, request] {
             result.trigger = harness.sensor[camera].frames[index].trigger;
             run.host->write(registers::reset, {request});
             phase = 0;
           });
  run.run_frames(3, 2, 40);
  harness.on_pixel_edge = nullptr;
  return result;
}

// SDRAM controller resets every 100 us from 250 us after camera 0's last pixel of the frame,
// each ending the tile reads in flight
void reset_store_in_pass(Run &run, const TestArguments &arguments, uint32_t frame, int &written) {
  Harness &harness = *run.harness;
  run.when([&harness, frame] {
    const SensorFrame *sent = sensor_frame(harness, 0, frame);
    return sent && sent->complete;
  }, [&run, &harness, &arguments, &written] {
    for (int reset = 0; reset < 4; reset++)
      run.at(harness.now_us() + arguments.setting("tracking_reset_us", 250) + 100 * reset, [&run, &written] {
        run.host->write(registers::reset, {0x4});
        written++;
      });
  });
}

// Host predictions a few pixels off every slot's position, and an SDRAM controller reset in
// the pass of frame E, so some features end with store_error. Frame E+1 runs in hold mode and
// starts each such slot from its prediction for E. A copy of the model that keeps the position
// from before E instead must disagree with the chip on E+1.
TestOutcome test_store_error_prediction(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "store_error_prediction");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  run.refill = false;
  host.settle(20000);

  // host mode, each prediction 6 px right and 4 px up of the slot's position
  const int slots = host.chip.camera_slots();
  vio::TrackParams host_params = run.params;
  host_params.prediction_mode = vio::PredictionMode::host;
  for (int camera = 0; camera < 2; camera++) {
    for (int slot : run.used_slots) {
      vio::Point position = host.chip.slot(camera, slot).position;
      host.stage_prediction(camera, slot, position.x + 6 * 256, position.y - 4 * 256);
    }
    host.stage_params(camera, host_params);
  }
  host.commit();
  const int host_generation = host.chip.generation();
  const uint32_t error_frame = (host.frames[0].back().number + 1) & 0xffff;

  int resets_written = 0;
  reset_store_in_pass(run, arguments, error_frame, resets_written);

  // positions before E, a model copy after it, and the old rule's records of E+1
  std::array<std::vector<vio::Point>, 2> previous, before_error;
  std::array<std::set<int>, 2> errors;
  std::array<std::unique_ptr<vio::Chip>, 2> old_rule;
  int hold_generation = -1;
  int errors_seen = 0, differing = 0, differing_errors = 0, compared = 0;
  bool hold_ok[2] = {false, false};
  for (int camera = 0; camera < 2; camera++)
    for (int slot = 0; slot < slots; slot++)
      previous[camera].push_back(host.chip.slot(camera, slot).position);

  run.after_frame = [&](const ReceivedFrame &frame) {
    const int camera = frame.camera;
    if (frame.results_dropped || frame.header_lost)
      return;
    if (frame.number == error_frame) {
      if (int(frame.generation) != host_generation)
        harness.fail(format("camera %d frame %u uses generation %u, not the host-mode generation %d", camera,
                            frame.number, frame.generation, host_generation));
      before_error[camera] = previous[camera];
      old_rule[camera].reset(new vio::Chip(host.chip));
      for (size_t index = 1; index < frame.records.size(); index++)
        if (frame.records[index].get(65, 63) == 4)
          errors[camera].insert(int(frame.records[index].get(11, 4)));
      errors_seen += int(errors[camera].size());
      if (old_rule[0] && old_rule[1]) {
        vio::TrackParams hold_params = run.params;
        for (int other = 0; other < 2; other++)
          host.stage_params(other, hold_params);
        host.commit();
        hold_generation = host.chip.generation();
      }
    } else if (frame.number == ((error_frame + 1) & 0xffff) && old_rule[camera]) {
      hold_ok[camera] = int(frame.generation) == hold_generation;
      vio::Chip &copy = *old_rule[camera];
      vio::CameraSet set = host.chip.committed(camera, int(frame.generation));
      set.params.prediction_mode = vio::PredictionMode::host;
      for (int slot = 0; slot < slots; slot++)
        set.prediction[size_t(slot)] = errors[camera].count(slot) ? before_error[camera][size_t(slot)]
                                                                  : copy.slot(camera, slot).position;
      copy.staging(camera) = set;
      vio::FrameInput input;
      input.raw = host.raw(camera, frame.number);
      input.number = frame.number;
      input.timestamp = frame.timestamp;
      input.generation = copy.commit();
      vio::FrameOutput output = copy.process_frame(camera, input);
      for (size_t index = 0; index < output.features.size() && index + 1 < frame.records.size(); index++) {
        const vio::FeatureOutput &feature = output.features[index];
        compared++;
        if (feature.record != frame.records[index + 1]) {
          differing++;
          differing_errors += errors[camera].count(feature.slot) ? 1 : 0;
        }
      }
    }
    previous[camera].clear();
    for (int slot = 0; slot < slots; slot++)
      previous[camera].push_back(host.chip.slot(camera, slot).position);
  };

  run.run_frames(3, 2, 40);
  run.stop_triggers();

  run.outcome.figures.push_back(format("frame %u: %zu and %zu store_error records on cameras 0 and 1", error_frame,
                                       errors[0].size(), errors[1].size()));
  run.outcome.figures.push_back(format("frame %u in hold mode: a model that keeps the position from before the "
                                       "store error differs in %d of %d feature records, %d of them store-error slots",
                                       error_frame + 1, differing, compared, differing_errors));
  if (resets_written != 4)
    harness.fail("the SDRAM controller resets were not all written");
  if (errors_seen == 0)
    harness.fail(format("the reset in the pass of frame %u ended no feature with store_error", error_frame));
  if (!hold_ok[0] || !hold_ok[1])
    harness.fail(format("frame %u did not run in hold mode on both cameras", error_frame + 1));
  if (errors_seen > 0 && differing_errors == 0)
    harness.fail("the model copy without the position update agrees with the chip on every store-error slot, "
                 "so the comparison cannot tell the two rules apart");
  return run.finish();
}

// Builds naming frame N with their GO at a sweep of times around the publish of N+1, from
// well before N+1's last pixel to after its publish, on valid slots that were never built.
// A build granted before N+1 is complete holds back its publish, so every reply is ok or
// frame_stale, and an ok slot is tracked from N+1 on.
TestOutcome test_build_straddle(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "build_straddle");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  harness.record_store_events = true;

  // spare slots, valid from the first COMMIT on
  std::vector<int> spare;
  for (int engine = 0; engine < 2; engine++)
    for (int index = plan.features / 2; index < plan.features / 2 + 24; index++)
      spare.push_back(engine * plan.slots + index);
  const std::set<int> spare_slots(spare.begin(), spare.end());
  for (int camera = 0; camera < 2; camera++)
    for (int slot : spare)
      host.chip.stage_valid(camera, slot, true);
  run.power_up();
  run.configure();

  // four rounds per camera, each a quarter of the offsets from N+1's expected last pixel
  const std::vector<double> offsets = {-300, -120, -60, -30, -15, -5, -2, 0, 1, 2, 3,
                                       5, 10, 15, 20, 25, 30, 40, 60, 80, 120, 200};
  struct SweepBuild {
    BuildRequest request;
    double offset_us;
    double last_pixel_us;
  };
  std::vector<SweepBuild> sweep;
  size_t next_spare[2] = {0, 0};
  int rounds[2] = {0, 0};
  bool sweeping = false;
  run.after_frame = [&](const ReceivedFrame &frame) {
    const int camera = frame.camera;
    if (!sweeping || rounds[camera] >= 4 || frame.results_dropped || frame.dropped || frame.overrun
        || frame.header_lost)
      return;
    const SensorFrame *sent = sensor_frame(harness, camera, frame.number);
    if (!sent || !sent->complete)
      return;
    int group = (rounds[camera]++ + 2 * camera) % 4;
    std::vector<double> chosen;
    for (size_t index = size_t(group); index < offsets.size(); index += 4)
      chosen.push_back(offsets[index]);
    auto positions = host.pick_features(camera, int(chosen.size()), plan.margin, plan.spacing);
    double last_pixel_us = sent->last_pixel_us + plan.frame_period / 50.0;
    for (size_t index = 0; index < chosen.size() && index < positions.size(); index++) {
      BuildRequest request;
      request.camera = camera;
      request.slot = spare[next_spare[camera]++];
      request.x = positions[index].first;
      request.y = positions[index].second;
      request.frame = frame.number;
      host.slot_position[camera][size_t(request.slot)] = positions[index];
      sweep.push_back({request, chosen[index], last_pixel_us});
      run.at(last_pixel_us + chosen[index], [&host, request] { host.request_build(request); });
    }
  };

  run.run_frames(3, 1, 40);
  sweeping = true;
  run.run_frames(3, 6, 60);
  run.stop_triggers();

  // every reply ok or frame_stale, and an ok slot tracked in N+1
  auto untracked = [&](const std::function<const ReceivedFrame *(int, uint32_t)> &frame_of) {
    std::vector<std::string> failures;
    for (const BuildResult &build : host.builds) {
      if (build.status != 0 || !spare_slots.count(build.request.slot))
        continue;
      const ReceivedFrame *next = frame_of(build.request.camera, build.request.frame + 1);
      bool tracked = false;
      for (size_t index = 1; next && index < next->records.size(); index++)
        tracked = tracked || int(next->records[index].get(11, 4)) == build.request.slot;
      if (!tracked)
        failures.push_back(format("camera %d slot %d built on frame %u is not tracked in frame %u",
                                  build.request.camera, build.request.slot, build.request.frame,
                                  build.request.frame + 1));
    }
    return failures;
  };
  for (const std::string &failure : untracked([&](int camera, uint32_t number) { return received(host, camera, number); }))
    harness.fail(failure);

  std::map<double, std::string> by_offset;
  int replies = 0, ok = 0, stale = 0;
  double latest_ok = -1e9, earliest_stale = 1e9;
  for (const SweepBuild &entry : sweep) {
    const BuildResult *result = nullptr;
    for (const BuildResult &build : host.builds)
      if (build.request.camera == entry.request.camera && build.request.slot == entry.request.slot
          && build.request.frame == entry.request.frame)
        result = &build;
    if (!result)
      continue;
    replies++;
    double go_us = result->request.issued_us - entry.last_pixel_us;
    const SensorFrame *next = sensor_frame(harness, entry.request.camera, entry.request.frame + 1);
    if (next)
      go_us = result->request.issued_us - next->last_pixel_us;
    if (result->status == 0) {
      ok++;
      latest_ok = std::max(latest_ok, go_us);
    } else if (result->status == 3) {
      stale++;
      earliest_stale = std::min(earliest_stale, go_us);
    } else {
      harness.fail(format("camera %d slot %d on frame %u, GO %.1f us from the last pixel of frame %u, replies status %d",
                          entry.request.camera, entry.request.slot, entry.request.frame, go_us,
                          entry.request.frame + 1, result->status));
    }
    by_offset[entry.offset_us] += format(" %s", result->status == 0 ? "ok" : result->status == 3 ? "stale" : "other");
  }
  std::string table = "replies by GO offset from the next frame's last pixel:";
  for (const auto &entry : by_offset)
    table += format(" %+.0f us:%s;", entry.first, entry.second.c_str());
  run.outcome.figures.push_back(table);

  // publishes held back by a build, and none while a build holds the frame before
  int straddled = 0, holds = 0;
  for (int camera = 0; camera < 2; camera++) {
    bool holding = false;
    uint64_t released = 0;
    for (const Harness::StoreEvent &event : harness.store_events) {
      if (event.camera != camera)
        continue;
      switch (event.kind) {
      case Harness::StoreEventKind::grant:
        holding = true;
        holds++;
        break;
      case Harness::StoreEventKind::release:
        holding = false;
        released = event.core_cycle;
        break;
      case Harness::StoreEventKind::publish:
        if (holding)
          harness.fail(format("camera %d publishes at %.3f us while a build holds the frame before", camera,
                              event.time_us));
        if (released && event.core_cycle - released <= 8)
          straddled++;
        break;
      default:
        break;
      }
    }
  }
  run.outcome.figures.push_back(format("%zu sweep builds, %d replies: %d ok (latest GO %+.1f us), %d frame_stale "
                                       "(earliest GO %+.1f us); %d holds, %d publishes waited for a build's release",
                                       sweep.size(), replies, ok, latest_ok, stale, earliest_stale, holds, straddled));
  if (straddled == 0)
    harness.fail("no build straddled a publish: the sweep missed the window");
  if (ok == 0 || stale == 0)
    harness.fail("the sweep did not give both ok and frame_stale replies");

  // the tracking check reports an ok slot whose record is missing from N+1
  for (const BuildResult &build : host.builds) {
    if (build.status != 0 || !spare_slots.count(build.request.slot))
      continue;
    const ReceivedFrame *next = received(host, build.request.camera, build.request.frame + 1);
    if (!next)
      break;
    ReceivedFrame doctored = *next;
    for (size_t index = 1; index < doctored.records.size(); index++)
      if (int(doctored.records[index].get(11, 4)) == build.request.slot) {
        doctored.records.erase(doctored.records.begin() + long(index));
        break;
      }
    auto failures = untracked([&](int camera, uint32_t number) {
      return camera == build.request.camera && number == ((build.request.frame + 1) & 0xffff)
                 ? &doctored : received(host, camera, number);
    });
    if (failures.empty())
      harness.fail("the check misses an ok slot that is not tracked in the next frame");
    break;
  }
  return run.finish();
}

// A bridge reset first cuts a frame's feature records short. Then the host writes camera 0's
// whole prediction table in two bulk packets, once right behind a RESET write that resets the
// bridge and once with the bridge's clock stopped half-way through the first packet. The words
// of the slots not in use are chosen so that the rest of the payload, decoded from a byte
// inside it, writes CAMERA_ENABLE or RESET. After each reset no register has changed, and the
// host rewrites the table and tracks in host mode. The plant puts a zero byte in front of such
// a byte, as a decoder that failed to skip to the end of the frame would see it.
TestOutcome bridge_reset_packet_run(const TestArguments &arguments, const char *name, bool plant) {
  Plan plan;
  Run run(plan, arguments, name);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  run.refill = false;
  host.settle(20000);

  // A bridge reset while a frame's feature records are on their way. The frame ends short,
  // and no feature record reaches the host before the next header.
  if (!plant) {
    bool cut = false;
    host.on_header = [&](const ReceivedFrame &frame) {
      if (cut || frame.camera != 0 || frame.results_dropped || frame.count < 20)
        return;
      cut = true;
      host.write(registers::reset, {0x8});
    };
    run.run_frames(3, 2, 40);
    host.on_header = nullptr;
    int short_frames = 0;
    for (int camera = 0; camera < 2; camera++)
      for (const ReceivedFrame &frame : host.frames[camera])
        short_frames += frame.truncated;
    if (short_frames == 0)
      harness.fail("the bridge reset at a header cut no frame short");
  }

  std::vector<std::pair<uint16_t, std::string>> watched = {
      {registers::width, "WIDTH"},
      {registers::height, "HEIGHT"},
      {registers::camera_enable, "CAMERA_ENABLE"},
      {registers::frame_period, "FRAME_PERIOD"},
      {registers::exposure_length, "EXPOSURE_LENGTH"},
      {registers::commit, "COMMIT"},
      {registers::reset, "RESET"},
      {0x000E, "LED"}};
  for (int camera = 0; camera < 2; camera++) {
    watched.push_back({registers::capture(camera, 0x001), format("capture %d TIMEOUT", camera)});
    for (uint16_t offset = 0x001; offset <= 0x006; offset++)
      watched.push_back({registers::tracking(camera, offset), format("tracking %d offset 0x%03x", camera, offset)});
    for (uint16_t word = 0; word < 6; word++)
      watched.push_back({registers::tracking(camera, uint16_t(registers::valid_mask + word)),
                         format("camera %d VALID[%u]", camera, word)});
  }
  for (uint16_t offset = 0; offset < 4; offset++)
    watched.push_back({uint16_t(registers::build_slot + offset), format("builder offset 0x%03x", offset)});

  auto snapshot = [&] {
    std::vector<uint32_t> values;
    for (const auto &entry : watched) {
      uint32_t value = 0;
      host.read_now(entry.first, value);
      values.push_back(value);
    }
    return values;
  };
  auto compare_registers = [&](const std::vector<uint32_t> &before, const char *when) {
    std::vector<uint32_t> after = snapshot();
    for (size_t index = 0; index < watched.size(); index++)
      if (after[index] != before[index])
        harness.fail(format("%s (0x%04x) reads 0x%x %s, 0x%x before", watched[index].second.c_str(),
                            watched[index].first, after[index], when, before[index]));
  };

  // camera 0's table, the slots in use at their positions and the others in three patterns
  const uint32_t patterns[3][2] = {{0x00040103, 0x00000000}, {0x000C0103, 0x00000300}, {0x00012300, 0x00012300}};
  const std::set<int> used(run.used_slots.begin(), run.used_slots.end());
  std::vector<uint32_t> words;
  auto stage_table = [&] {
    words.clear();
    int spare = 0;
    for (int slot = 0; slot < host.chip.camera_slots(); slot++) {
      int64_t x, y;
      if (used.count(slot)) {
        x = host.chip.slot(0, slot).position.x;
        y = host.chip.slot(0, slot).position.y;
      } else {
        const uint32_t *pair = patterns[spare++ % 3];
        x = int64_t(pair[0]);
        y = int64_t(pair[1]);
      }
      host.chip.stage_prediction(0, slot, x, y);
      words.push_back(uint32_t(x) & 0xfffff);
      words.push_back(uint32_t(y) & 0xfffff);
    }
  };
  const uint16_t table = registers::tracking(0, registers::prediction_table);
  stage_table();
  size_t first_packet = host::write_packet(table, std::vector<uint32_t>(words.begin(), words.begin() + 256)).size();
  size_t second_packet = host::write_packet(uint16_t(table + 256), std::vector<uint32_t>(words.begin() + 256, words.end())).size();

  // a misframing decoder would write CAMERA_ENABLE from here
  const std::vector<uint8_t> camera_enable_write = {0x03, 0x01, 0x04, 0x01, 0x01, 0x01, 0x01};
  auto plant_zero = [&] {
    std::deque<uint8_t> &bytes = harness.bridge.to_device;
    auto found = std::search(bytes.begin(), bytes.end(), camera_enable_write.begin(), camera_enable_write.end());
    if (found == bytes.end())
      harness.fail("no CAMERA_ENABLE pattern left in the payload");
    else
      bytes.insert(found, 0);
  };

  // RESET write, then the table
  std::vector<uint32_t> before = snapshot();
  host.purge_on_bridge_reset = false;
  size_t left_at_reset[2] = {0, 0};
  bool reset_seen = false;
  run.when([&] { return !harness.usb_reset_n(); }, [&] {
    reset_seen = true;
    left_at_reset[0] = harness.bridge.to_device.size() - 1;
    if (plant)
      plant_zero();
  });
  host.write(registers::reset, {0x8});
  host.write(table, words);
  harness.run_until([&] { return reset_seen && harness.usb_reset_n() && harness.bridge.to_device.empty(); }, 500);
  harness.run_for_us(5);
  if (!reset_seen)
    harness.fail("the RESET write did not reset the bridge");
  compare_registers(before, "after the bridge reset in the table write");
  uint32_t flags = 0;
  if (host.read_now(registers::error_flags, flags) && flags != 0)
    harness.fail(format("ERROR_FLAGS reads 0x%x after the bridge reset in the table write", flags));
  if (plant)
    return run.finish(false);

  // the table again, with the bridge's clock stopped half-way through its first packet
  before = snapshot();
  reset_seen = false;
  run.when([&] { return harness.bridge.to_device.size() <= second_packet + first_packet / 2; }, [&] {
    harness.stop_usb_clock();
    run.at(harness.now_us() + 5, [&] { harness.start_usb_clock(); });
    run.when([&] { return !harness.usb_reset_n(); }, [&] {
      reset_seen = true;
      left_at_reset[1] = harness.bridge.to_device.size() - 1;
    });
  });
  host.write(table, words);
  harness.run_until([&] { return reset_seen && harness.usb_reset_n() && harness.bridge.to_device.empty(); }, 500);
  harness.run_for_us(5);
  host.purge_on_bridge_reset = true;
  if (!reset_seen)
    harness.fail("the stopped bridge clock did not reset the bridge");
  compare_registers(before, "after the bridge reset with the clock stopped");
  if (host.read_now(registers::error_flags, flags) && flags != 0x8)
    harness.fail(format("ERROR_FLAGS reads 0x%x after the stopped bridge clock, expected 0x8", flags));
  host.write(registers::error_flags, {0x8});
  run.outcome.figures.push_back(format("bulk write of %zu + %zu bytes: %zu left at the RESET write's bridge reset, "
                                       "%zu left at the stopped clock's",
                                       first_packet, second_packet, left_at_reset[0], left_at_reset[1]));

  // the whole table once more, and host mode on camera 0
  stage_table();
  host.write(table, words);
  vio::TrackParams params = run.params;
  params.prediction_mode = vio::PredictionMode::host;
  host.stage_params(0, params);
  host.commit();
  run.run_frames(3, 2, 40);
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  return run.finish();
}

// A bridge reset loses the register read records that the serializer had taken and not
// finished at the pins, and no other. The stalled FT232H takes three bytes of the first of five
// reads. The bridge, the byte crossing and the serializer fill with the rest of it and the next
// two, and the fourth waits in the bus master when the stopped usb clock resets the bridge. It
// must be answered after the reset, ahead of everything else. The plant delivers the answer of
// the first cut read after the reset, as a serializer that finished its record would.
TestOutcome bridge_reset_read_run(const TestArguments &arguments, const char *name, bool plant) {
  Plan plan;
  plan.frame_period = 0;
  Run run(plan, arguments, name);
  run.refill = false;
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();
  host.write(registers::exposure_length, {777});
  host.settle(200);
  harness.run_until([&] { return harness.bridge.to_device.empty() && harness.bridge.buffered() == 0; }, 200);

  host.set_stall(true);
  const size_t capacity = harness.bridge.config.transmit_capacity;
  harness.bridge.config.transmit_capacity = harness.bridge.buffered() + 3;
  const std::vector<uint16_t> addresses = {0x0001, registers::identity, registers::width, registers::height,
                                           registers::exposure_length};
  const size_t stream_before = host.stream.size(), handovers_before = harness.read_handovers.size();
  const size_t pins_before = host.record_pin_time_us.size();
  for (uint16_t address : addresses)
    host.read(address, nullptr);
  harness.run_for_us(5);

  // the usb clock stops long enough for the detector to reset the bridge
  double reset_us = 0;
  bool waiting = false;
  uint16_t waiting_address = 0;
  run.when([&] { return !harness.usb_reset_n(); }, [&] {
    reset_us = harness.now_us();
    waiting = harness.read_reply_waiting(waiting_address);
  });
  harness.stop_usb_clock();
  harness.run_until([&] { return reset_us > 0; }, 50);
  harness.start_usb_clock();
  harness.run_until([&] { return harness.usb_reset_n(); }, 50);
  harness.run_for_us(2);
  harness.bridge.config.transmit_capacity = capacity;
  host.set_stall(false);
  harness.run_for_us(20);
  if (plant) {
    vio::Record cut;
    cut.set(2, 0, 6);
    cut.set(19, 4, 0x0001);
    cut.set(51, 20, 0x00010000);
    host.receive_record(cut);
  }
  if (reset_us == 0) {
    harness.fail("the stopped usb clock did not reset the bridge");
    return run.finish();
  }

  // reads taken by the serializer before the reset and those whose frame reached the FT232H
  size_t handed = 0, whole = 0;
  for (size_t index = handovers_before; index < harness.read_handovers.size(); index++)
    handed += harness.read_handovers[index].second < reset_us;
  for (size_t index = pins_before; index < host.record_pin_time_us.size(); index++)
    whole += host.record_pin_time_us[index] < reset_us;
  whole = std::min(whole, handed);
  std::vector<uint16_t> answered;
  for (size_t index = stream_before; index < host.stream.size(); index++)
    if (host.stream[index].get(2, 0) == 6)
      answered.push_back(uint16_t(host.stream[index].get(19, 4)));
  std::string seen;
  for (uint16_t address : answered)
    seen += format(" 0x%04x", address);
  run.outcome.figures.push_back(format("bridge reset: %zu of %zu reads taken by the serializer, %zu of them whole at "
                                       "the FT232H, 0x%04x %s in the bus master; answered%s",
                                       handed, addresses.size(), whole, waiting_address,
                                       waiting ? "waiting" : "not waiting", seen.empty() ? " none" : seen.c_str()));
  if (whole >= handed || !waiting || handed >= addresses.size() || waiting_address != addresses[handed])
    harness.fail(format("the bridge reset found %zu reads taken, %zu whole and %s, so it cut no read or left none "
                        "waiting in the bus master",
                        handed, whole, waiting ? "one waiting" : "none waiting"));

  // The whole ones come first, then the waiting one. A read behind it may have lost its request
  // in the reset, but is answered in order if at all, and no cut read is ever answered.
  std::vector<uint16_t> required(addresses.begin(), addresses.begin() + long(whole));
  if (waiting)
    required.push_back(waiting_address);
  bool order = answered.size() >= required.size() && std::equal(required.begin(), required.end(), answered.begin());
  size_t next = handed + 1;
  for (size_t index = required.size(); order && index < answered.size(); index++) {
    while (next < addresses.size() && addresses[next] != answered[index])
      next++;
    order = next < addresses.size();
    next++;
  }
  if (!order)
    harness.fail("reads answered around the bridge reset:" + seen);

  // the lost reads repeated, and the register written before the reset
  for (size_t index = whole; index < handed; index++) {
    uint32_t value = 0;
    host.read_now(addresses[index], value);
  }
  uint32_t exposure = 0;
  if (host.read_now(registers::exposure_length, exposure) && exposure != 777)
    harness.fail(format("EXPOSURE_LENGTH written before the bridge reset reads %u", exposure));
  host.write(registers::error_flags, {0x8});
  return run.finish();
}

TestOutcome test_bridge_reset_read(const TestArguments &arguments) {
  return bridge_reset_read_run(arguments, "bridge_reset_read", false);
}

TestOutcome test_planted_cut_read(const TestArguments &arguments) {
  return expect_failure(bridge_reset_read_run(arguments, "planted_cut_read", true),
                        "reads answered around the bridge reset", "answer of a read cut by the bridge reset", false);
}

TestOutcome test_bridge_reset_packet(const TestArguments &arguments) {
  return bridge_reset_packet_run(arguments, "bridge_reset_packet", false);
}

TestOutcome test_planted_misframe(const TestArguments &arguments) {
  return expect_failure(bridge_reset_packet_run(arguments, "planted_misframe", true), "CAMERA_ENABLE",
                        "payload decoded from inside the frame after a bridge reset", false);
}

TestOutcome test_domain_resets(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "domain_resets");
  for (int camera = 0; camera < 2; camera++)
    run.harness->sensor[camera].frame_valid_lead = int(arguments.setting("frame_valid_lead", 6));
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  std::set<uint32_t> flagged[2];
  std::vector<std::string> notes;

  for (int camera = 0; camera < 2; camera++) {
    // channel reset in mid-frame: that frame is dropped and flagged, the other camera untouched
    size_t index = harness.sensor[camera].frames.size();
    uint32_t mid_trigger = 0;
    bool done = false;
    run.when([&, camera, index] { return harness.sensor[camera].frames.size() > index && harness.sensor[camera].in_frame(); },
             [&, camera, index] {
               mid_trigger = harness.sensor[camera].frames[index].trigger;
               run.at(harness.now_us() + 1500, [&, camera] {
                 host.write(registers::reset, {1u << camera});
                 done = true;
               });
             });
    run.run_frames(3, 2, 40);
    if (!done)
      harness.fail(format("camera %d channel reset never issued", camera));
    flagged[camera].insert(mid_trigger & 0xffff);
    const ReceivedFrame *frame = received(host, camera, mid_trigger);
    if (!frame || !frame->dropped)
      harness.fail(format("camera %d frame %u reset in mid-frame is %s", camera, mid_trigger,
                          frame ? "not flagged dropped" : "missing"));

    // channel reset during the exposure; the sensor raises FRAME_VALID right after
    // the pixel-clock edge that releases the capture's pixel-side reset
    ResetBeforeReadout start = reset_before_readout(run, camera, 1u << camera);
    uint32_t first_trigger = start.trigger;
    uint64_t release_edge = start.release_edge;
    bool forced = start.forced;
    if (!forced)
      harness.fail(format("camera %d: the reset outlasted the exposure, no frame started after it", camera));
    const ReceivedFrame *frame_after = received(host, camera, first_trigger);
    const ReceivedFrame *frame_next = received(host, camera, first_trigger + 1);
    notes.push_back(format("camera %d: FRAME_VALID rose before pixel edge %llu, the first after the capture's reset; frame %u %s",
                           camera, (unsigned long long)(release_edge + 1), first_trigger,
                           frame_after ? (frame_after->dropped ? "dropped" : "whole") : "without header"));
    if (!frame_after)
      harness.fail(format("camera %d frame %u starting in the first pixel clock after the reset has no header", camera,
                          first_trigger));
    else if (frame_after->dropped)
      harness.fail(format("camera %d frame %u starting in the first pixel clock after the reset is dropped, "
                          "not built whole", camera, first_trigger));
    if (!frame_next || frame_next->dropped)
      harness.fail(format("camera %d frame %u after the reset is %s", camera, first_trigger + 1,
                          frame_next ? "flagged dropped" : "missing"));
  }

  // bridge reset in mid-traffic, with a read waiting when it ends
  uint64_t release_usb = 0, first_read_usb = 0;
  bool answered = false;
  uint32_t answer = 0;
  size_t index = harness.sensor[0].frames.size();
  run.when([&] { return harness.sensor[0].frames.size() > index && harness.sensor[0].frames[index].complete; },
           [&] {
             run.at(harness.now_us() + 900, [&] {
               host.write(registers::reset, {0x8});
               run.when([&] { return !harness.usb_reset_n(); }, [&] {
                 host.read(registers::width, [&](uint32_t value) {
                   answered = true;
                   answer = value;
                 });
                 run.when([&] { return harness.usb_reset_n(); }, [&] {
                   release_usb = harness.usb_cycle();
                   size_t waiting = harness.bridge.to_device.size();
                   run.when([&, waiting] { return harness.bridge.to_device.size() < waiting; },
                            [&] { first_read_usb = harness.usb_cycle(); });
                 });
               });
             });
           });
  run.run_frames(3, 3, 40);
  notes.push_back(format("bridge reset: first byte read %llu usb cycles after the release",
                         (unsigned long long)(first_read_usb - release_usb)));
  if (!answered || answer != uint32_t(plan.width))
    harness.fail("register read waiting across the bridge reset not answered correctly");
  if (first_read_usb == 0 || first_read_usb - release_usb > 8)
    harness.fail(format("first byte after the bridge reset read %llu usb cycles after the release",
                        (unsigned long long)(first_read_usb - release_usb)));

  // the bridge clock stops for 5 us in mid-traffic, which resets the bridge, with a read waiting
  uint64_t stop_release = 0, stop_first_read = 0;
  bool stop_answered = false, stop_reset = false;
  index = harness.sensor[1].frames.size();
  run.when([&] { return harness.sensor[1].frames.size() > index && harness.sensor[1].frames[index].complete; },
           [&] {
             run.at(harness.now_us() + 650, [&] {
               harness.stop_usb_clock();
               run.when([&] { return !harness.usb_reset_n(); }, [&] {
                 stop_reset = true;
                 host.read(registers::height, [&](uint32_t value) { stop_answered = value == uint32_t(plan.height); });
               });
               run.at(harness.now_us() + 5, [&] {
                 harness.start_usb_clock();
                 run.when([&] { return harness.usb_reset_n(); }, [&] {
                   stop_release = harness.usb_cycle();
                   size_t waiting = harness.bridge.to_device.size();
                   run.when([&, waiting] { return harness.bridge.to_device.size() < waiting; },
                            [&] { stop_first_read = harness.usb_cycle(); });
                 });
               });
             });
           });
  run.run_frames(3, 3, 40);
  notes.push_back(format("stopped bridge clock: first byte read %llu usb cycles after the release",
                         (unsigned long long)(stop_first_read - stop_release)));
  if (!stop_reset)
    harness.fail("the stopped bridge clock did not reset the bridge");
  if (!stop_answered)
    harness.fail("register read waiting across the stopped bridge clock not answered correctly");
  if (stop_first_read == 0 || stop_first_read - stop_release > 8)
    harness.fail(format("first byte after the stopped bridge clock read %llu usb cycles after the release",
                        (unsigned long long)(stop_first_read - stop_release)));

  run.stop_triggers();
  for (auto &note : notes)
    run.outcome.figures.push_back(note);
  expect_whole_frames(run, 0, flagged[0]);
  expect_whole_frames(run, 1, flagged[1]);
  // capture aborts of both cameras (error flag bits 8 and 9) and the stopped bridge clock (bit 3)
  return run.finish(true, 0x0308);
}

// The pixel-clock domain of each camera reset alone (RESET bits 5 and 6), once in mid-frame and
// once during the exposure with FRAME_VALID rising in the first pixel clock after the reset ends
TestOutcome test_pixel_reset(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "pixel_reset");
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  std::set<uint32_t> flagged[2];

  for (int camera = 0; camera < 2; camera++) {
    uint32_t request = 1u << (5 + camera);

    // mid-frame: the core side aborts the frame at once and keeps its own state
    size_t index = harness.sensor[camera].frames.size();
    uint32_t mid_trigger = 0;
    bool issued = false, core_side_reset = false;
    int front_resets = 0;
    bool front_was_reset = false;
    run.when([&, camera, index] { return harness.sensor[camera].frames.size() > index && harness.sensor[camera].in_frame(); },
             [&, camera, index, request] {
               mid_trigger = harness.sensor[camera].frames[index].trigger;
               run.at(harness.now_us() + 1500, [&, request] {
                 host.write(registers::reset, {request});
                 issued = true;
               });
             });
    harness.on_pixel_edge = [&, camera](int which) {
      if (which != camera)
        return;
      bool in_reset = !harness.capture_front_reset_n(camera);
      front_resets += in_reset && !front_was_reset;
      front_was_reset = in_reset;
      core_side_reset = core_side_reset || !harness.camera_core_reset_n(camera);
    };
    run.run_frames(3, 2, 40);
    harness.on_pixel_edge = nullptr;
    if (!issued || front_resets != 1)
      harness.fail(format("camera %d pixel reset: request %s, the pixel side was reset %d times", camera,
                          issued ? "written" : "never written", front_resets));
    if (core_side_reset)
      harness.fail(format("camera %d pixel reset reached the core side of the channel", camera));
    flagged[camera].insert(mid_trigger & 0xffff);
    const ReceivedFrame *frame = received(host, camera, mid_trigger);
    if (!frame || !frame->dropped)
      harness.fail(format("camera %d frame %u with a pixel reset in mid-frame is %s", camera, mid_trigger,
                          frame ? "not flagged dropped" : "missing"));
    uint32_t status = 0;
    if (host.read_now(registers::capture(camera, registers::capture_status), status) && ((status >> 4) & 7) != 7)
      harness.fail(format("camera %d abort cause %u after a pixel reset, expected 7", camera, (status >> 4) & 7));

    // during the exposure, with the readout starting right after the pixel side's release
    ResetBeforeReadout start = reset_before_readout(run, camera, request);
    uint32_t first_trigger = start.trigger;
    uint64_t release_edge = start.release_edge;
    bool forced = start.forced;
    if (!forced)
      harness.fail(format("camera %d: the pixel reset outlasted the exposure, no frame started after it", camera));
    const ReceivedFrame *frame_after = received(host, camera, first_trigger);
    run.outcome.figures.push_back(format("camera %d: frame %u aborted by the pixel reset; FRAME_VALID rose before pixel edge %llu, "
                                         "the first after the reset, and frame %u is %s",
                                         camera, mid_trigger, (unsigned long long)(release_edge + 1), first_trigger,
                                         frame_after ? (frame_after->dropped ? "dropped" : "whole") : "without header"));
    if (!frame_after || frame_after->dropped)
      harness.fail(format("camera %d frame %u starting in the first pixel clock after the pixel reset is %s", camera,
                          first_trigger, frame_after ? "dropped, not built whole" : "missing"));
  }

  run.stop_triggers();
  expect_whole_frames(run, 0, flagged[0]);
  expect_whole_frames(run, 1, flagged[1]);
  // capture aborts of both cameras
  return run.finish(true, 0x0300);
}

// Channel and pixel-clock resets that cut a frame before its first pixel reaches the pyramid
// builder, in each window that the first pixel passes through on its way there:
//   exposure       FRAME_VALID rises while the capture's pixel side is held in reset
//   frame lead     the front end has seen FRAME_VALID rise, the first LINE_VALID is still to come
//   front end      the first pixel is in the front end's one-pixel hold or its FIFO write register
//   crossing FIFO  the first pixel is written into the crossing FIFO, not yet in the core side
//   core pipeline  the first pixel is in the core side's beat register or first stage
// The sensor's pixel clock is stopped to hold a frame at its window while the RESET write
// travels. The write's last two bytes are held back in the bridge model and released on a usb
// edge, and the core cycles from that release to the reset are measured on every attempt. The last two
// windows pass in a few core cycles, so there the clock starts again a chosen number of cycles
// before the reset is due. The window hit is read from the channel as the reset begins, and each
// frame must reach the host once, flagged dropped.
enum CutWindow { cut_exposure, cut_lead, cut_front, cut_fifo, cut_pipeline, cut_builder };
const char *const cut_window_names[] = {"exposure", "frame lead", "front end", "crossing FIFO", "core pipeline",
                                        "builder"};

struct CutAttempt {
  int camera = 0;
  bool channel = false;
  int target = cut_exposure;
  int lead = 0;                         // core cycles from the clock's restart to the reset, aimed
  uint32_t trigger = 0;
  int window = -1;
  int latency = -1;                     // core cycles from the last bytes' release to the reset
};

// The next trigger of the cameras in the mask, each held in its exposure by its stopped clock
bool hold_exposures(Run &run, unsigned mask) {
  Harness &harness = *run.harness;
  run.host->settle(20000);
  harness.run_until([&] { return harness.bridge.to_device.empty(); }, 1000);
  harness.run_for_us(5);
  size_t index[2] = {harness.sensor[0].frames.size(), harness.sensor[1].frames.size()};
  unsigned held = 0;
  harness.on_pixel_edge = [&](int camera) {
    SensorModel &sensor = harness.sensor[camera];
    if (((mask >> camera) & 1) && sensor.frames.size() > index[camera] && sensor.exposing()) {
      harness.stop_pixel_clock(camera);
      held |= 1u << camera;
    }
  };
  bool done = harness.run_until([&] { return held == mask; }, 2 * run.plan.frame_period / 50.0);
  harness.on_pixel_edge = nullptr;
  if (!done)
    harness.fail(format("cameras 0x%x: no exposure to hold", mask & ~held));
  return done;
}

void cut_frame(Run &run, CutAttempt &attempt, const std::vector<int> &latencies) {
  Harness &harness = *run.harness;
  Host &host = *run.host;
  const int camera = attempt.camera;
  SensorModel &sensor = harness.sensor[camera];
  const char *kind = attempt.channel ? "channel" : "pixel-clock";
  attempt.window = -1;
  attempt.latency = -1;
  attempt.trigger = sensor.frames.back().trigger;

  // hold the frame at its window
  std::function<bool(const Harness::CaptureProbe &)> hold;
  if (attempt.target == cut_lead)
    hold = [](const Harness::CaptureProbe &probe) { return probe.front_in_frame; };
  else if (attempt.target == cut_front)
    hold = [](const Harness::CaptureProbe &probe) { return probe.front; };
  else if (attempt.target != cut_exposure)
    hold = [](const Harness::CaptureProbe &probe) { return probe.front_write; };
  if (hold) {
    sensor.start_readout_now();
    harness.refresh_sensor_pins(camera);
    bool held = false;
    harness.on_pixel_edge = [&](int which) {
      if (which == camera && !held && hold(harness.capture_probe(camera))) {
        held = true;
        harness.stop_pixel_clock(camera);
      }
    };
    harness.start_pixel_clock(camera, false);
    harness.run_until([&] { return held; }, 20);
    harness.on_pixel_edge = nullptr;
    if (!held) {
      harness.fail(format("camera %d frame %u never reached the %s window", camera, attempt.trigger,
                          cut_window_names[attempt.target]));
      harness.start_pixel_clock(camera, false);
      return;
    }
  }

  // The channel as the last edge before the reset left it. The pixel side and the FIFO are
  // cleared at once when the request rises, and the core side's stages one cycle later.
  uint32_t request = attempt.channel ? 1u << camera : 1u << (5 + camera);
  const size_t packet_bytes = host::write_packet(registers::reset, {request}).size();
  Harness::CaptureProbe before;
  bool valid_before = sensor.frame_valid(), front_seen = false, started = false, in_reset = false;
  uint64_t reset_cycle = 0, restart_cycle = 0;
  uint64_t release_cycle = 0;
  int bytes_taken = 0;
  auto observe = [&](bool core_edge) {
    Harness::CaptureProbe now = harness.capture_probe(camera);
    bool reset = !harness.capture_front_reset_n(camera);
    if (core_edge) {
      // a frame_start after the reset's first cycles is the cut frame's announcement
      if (!in_reset || harness.core_cycle() <= reset_cycle + 2)
        started = started || now.frame_start;
      bytes_taken += harness.host_byte_taken();
      if (restart_cycle && harness.core_cycle() >= restart_cycle && !harness.pixel_clock_running(camera) && !in_reset)
        harness.start_pixel_clock(camera, false);
      // every held clock runs again once the request has ended
      if (in_reset && harness.core_cycle() >= reset_cycle + 80 && !harness.pixel_clock_running(camera))
        harness.start_pixel_clock(camera, false);
    }
    if (reset && !in_reset) {
      in_reset = true;
      reset_cycle = harness.core_cycle();
      attempt.window = now.pipeline                     ? cut_pipeline
                       : front_seen && !before.front   ? cut_fifo
                       : before.front                  ? cut_front
                       : valid_before                  ? cut_lead
                                                       : cut_exposure;
      if (release_cycle)
        attempt.latency = int(reset_cycle - release_cycle);
      // FRAME_VALID rises while the pixel side is held
      if (attempt.target == cut_exposure) {
        sensor.start_readout_now();
        harness.refresh_sensor_pins(camera);
      }
    }
    if (!in_reset) {
      before = now;
      valid_before = sensor.frame_valid();
      front_seen = front_seen || now.front;
    }
  };
  std::function<void()> core_hook = harness.on_core_edge;
  harness.on_core_edge = [&] {
    core_hook();
    observe(true);
  };
  harness.on_pixel_edge = [&](int which) {
    if (which == camera)
      observe(false);
  };
  // The decoder completes the word at the last code byte, ahead of the delimiter, so both wait.
  host.write(registers::reset, {request});
  std::deque<uint8_t> &to_device = harness.bridge.to_device;
  std::vector<uint8_t> held_bytes(to_device.end() - 2, to_device.end());
  to_device.resize(to_device.size() - 2);
  bool done = harness.run_until([&] { return bytes_taken + 2 == int(packet_bytes); }, 50);
  harness.run_for_us(1);

  // the held bytes go to the bridge model right after a usb edge
  std::function<void()> usb_hook = harness.on_usb_edge;
  harness.on_usb_edge = [&] {
    usb_hook();
    if (release_cycle)
      return;
    release_cycle = harness.core_cycle();
    to_device.insert(to_device.end(), held_bytes.begin(), held_bytes.end());
    if (attempt.target >= cut_fifo && !latencies.empty()) {
      std::vector<int> sorted = latencies;
      std::sort(sorted.begin(), sorted.end());
      restart_cycle = release_cycle + uint64_t(std::max(1, sorted[sorted.size() / 2] - attempt.lead));
    }
  };
  done = done && harness.run_until([&] { return in_reset && harness.core_cycle() > reset_cycle + 200; }, 100);
  harness.on_usb_edge = usb_hook;
  harness.on_core_edge = core_hook;
  harness.on_pixel_edge = nullptr;
  harness.start_pixel_clock(camera, false);
  if (!done) {
    harness.fail(format("camera %d: the %s reset aimed at the %s window never began", camera, kind,
                        cut_window_names[attempt.target]));
    return;
  }
  if (started)
    attempt.window = cut_builder;
}

TestOutcome test_cut_before_first_pixel(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "cut_before_first_pixel");
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  // no builds, so that only the RESET writes cross from the host
  run.refill = false;

  std::vector<CutAttempt> attempts;
  std::vector<int> latencies;
  std::set<uint32_t> cut[2];
  bool hit[2][cut_builder + 1] = {};
  // Both resets of a window cut the same trigger's frames, the pixel-clock reset on one camera
  // and the channel reset on the other. An attempt that misses its window is made again on the
  // next trigger with the clock started a cycle earlier or later.
  for (int target = cut_exposure; target <= cut_pipeline; target++) {
    CutAttempt pair[2];
    bool met[2] = {false, false};
    for (int channel = 0; channel < 2; channel++) {
      pair[channel].camera = (target + channel) % 2;
      pair[channel].channel = channel != 0;
      pair[channel].target = target;
      pair[channel].lead = target == cut_fifo ? 4 : 7;
    }
    for (int tries = 0; tries < (target >= cut_fifo ? 8 : 1) && !(met[0] && met[1]); tries++) {
      unsigned mask = 0;
      for (int channel = 0; channel < 2; channel++)
        mask |= met[channel] ? 0 : 1u << pair[channel].camera;
      if (!hold_exposures(run, mask))
        break;
      for (int channel = 0; channel < 2; channel++) {
        if (met[channel])
          continue;
        CutAttempt &attempt = pair[channel];
        cut_frame(run, attempt, latencies);
        attempts.push_back(attempt);
        if (attempt.latency >= 0)
          latencies.push_back(attempt.latency);
        if (attempt.window >= 0) {
          cut[attempt.camera].insert(attempt.trigger & 0xffff);
          hit[channel][attempt.window] = true;
        }
        met[channel] = attempt.window == target || attempt.window < 0;
        if (!met[channel])
          attempt.lead += attempt.window > target ? -1 : 1;
      }
    }
  }

  // a whole frame pair last, for the counters of the last pass
  run.run_frames(3, 1, 30);
  run.stop_triggers();
  for (const CutAttempt &attempt : attempts) {
    const char *kind = attempt.channel ? "channel" : "pixel-clock";
    const ReceivedFrame *frame = received(host, attempt.camera, attempt.trigger);
    std::string window = attempt.window >= 0 ? cut_window_names[attempt.window] : "no";
    run.outcome.figures.push_back(format("camera %d frame %u: %s reset aimed at the %s window%s hit the %s window, "
                                         "%d core cycles after the last bytes' release; header %s",
                                         attempt.camera, attempt.trigger, kind, cut_window_names[attempt.target],
                                         attempt.target >= cut_fifo ? format(" (clock %d cycles ahead)", attempt.lead).c_str() : "",
                                         window.c_str(), attempt.latency,
                                         frame ? (frame->dropped ? "dropped" : "not flagged") : "missing"));
    if (!frame)
      harness.fail(format("camera %d frame %u, cut by a %s reset in the %s window, has no header", attempt.camera,
                          attempt.trigger, kind, window.c_str()));
    else if (!frame->dropped)
      harness.fail(format("camera %d frame %u, cut by a %s reset in the %s window, is not flagged dropped",
                          attempt.camera, attempt.trigger, kind, window.c_str()));
  }
  for (int channel = 0; channel < 2; channel++)
    for (int window = cut_exposure; window <= cut_pipeline; window++)
      if (!hit[channel][window])
        harness.fail(format("no %s reset met a frame in the %s window", channel ? "channel" : "pixel-clock",
                            cut_window_names[window]));
  expect_whole_frames(run, 0, cut[0]);
  expect_whole_frames(run, 1, cut[1]);
  // capture aborts of both cameras
  return run.finish(true, 0x0300);
}

// Resets just outside the spans in which the specification's reset table lets them damage a
// frame, each of which must leave its frame whole. In one frame pair, a pixel-clock reset of
// camera 1 starts about 3 us after its last pixel and a controller reset about 45 us after camera
// 0's, when every write of the frame has been issued. In the next, a controller reset ends about
// 50 us before camera 1's first pixel, and a pixel-clock reset of camera 0 ends 2 us before its
// FRAME_VALID rises. The planted run receives the headers of those frames flagged dropped, and
// each must be reported by name.
struct WindowCase {
  int camera = 0;
  uint32_t trigger = 0;
  Harness::ResetKind kind = Harness::ResetKind::sdram;
  std::string what;
  size_t first_window = 0;              // the harness's reset windows from this case on
};

TestOutcome reset_windows_run(const TestArguments &arguments, const char *name, bool plant,
                              std::vector<WindowCase> &cases) {
  Plan plan;
  Run run(plan, arguments, name);
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  double period_us = plan.frame_period / 50.0;

  // both cameras' next frames, noted as soon as their sensors take the trigger
  auto next_frames = [&](const std::vector<WindowCase> &pair) {
    size_t index[2] = {harness.sensor[0].frames.size(), harness.sensor[1].frames.size()};
    if (!harness.run_until([&] { return harness.sensor[0].frames.size() > index[0]
                                        && harness.sensor[1].frames.size() > index[1]; }, 2 * period_us)) {
      harness.fail("no frame pair for the resets outside the windows");
      return false;
    }
    for (WindowCase entry : pair) {
      entry.trigger = harness.sensor[entry.camera].frames[index[entry.camera]].trigger;
      entry.first_window = harness.reset_windows.size();
      cases.push_back(entry);
      if (plant)
        host.plant_dropped_headers.push_back({entry.camera, entry.trigger & 0xffff});
    }
    return true;
  };
  auto last_pixel = [&](int camera, uint32_t trigger) {
    harness.run_until([&] {
      const SensorFrame *sent = sensor_frame(harness, camera, trigger);
      return sent && sent->complete;
    }, 2 * period_us);
    const SensorFrame *sent = sensor_frame(harness, camera, trigger);
    return sent && sent->complete ? sent->last_pixel_us : harness.now_us();
  };

  // after the last pixels
  if (next_frames({{1, 0, Harness::ResetKind::pixel, "a pixel-clock reset 3 us after its last pixel"},
                   {0, 0, Harness::ResetKind::sdram, "a controller reset 45 us after its last pixel"}})) {
    uint32_t trigger = cases.back().trigger;
    double last_us = last_pixel(1, trigger);
    harness.run_until([&] { return harness.now_us() >= last_us + 2.6; }, 100);
    host.write(registers::reset, {1u << 6});
    last_us = last_pixel(0, trigger);
    harness.run_until([&] { return harness.now_us() >= last_us + 45; }, 100);
    host.write(registers::reset, {0x4});
  }

  // Before the first pixels. The controller reset comes about 35 us before the trigger, and the
  // sensor's 600-clock exposure follows it. Camera 0's exposure is long enough for the write.
  harness.run_until([&] { return harness.exposure_rises[0].back().time_ps * 1e-6 + period_us - 35 <= harness.now_us(); },
                    2 * period_us);
  size_t windows = harness.reset_windows.size();
  host.write(registers::reset, {0x4});
  harness.sensor[0].exposure_delay = 5000;
  if (next_frames({{1, 0, Harness::ResetKind::sdram, "a controller reset that ends 50 us before its first pixel"},
                   {0, 0, Harness::ResetKind::pixel, "a pixel-clock reset that ends 2 us before its FRAME_VALID rise"}})) {
    harness.sensor[0].exposure_delay = 600;
    cases[cases.size() - 2].first_window = windows;
    host.write(registers::reset, {1u << 5});
    bool released = harness.run_until([&] { return !harness.capture_front_reset_n(0); }, 100)
                    && harness.run_until([&] { return harness.capture_front_reset_n(0); }, 100);
    harness.run_for_us(2);
    if (!released || !harness.sensor[0].start_readout_now())
      harness.fail("camera 0: the pixel-clock reset did not end inside the exposure");
    harness.refresh_sensor_pins(0);
  }
  harness.sensor[0].exposure_delay = 600;
  run.run_frames(3, 2, 40);
  run.stop_triggers();

  for (const WindowCase &entry : cases) {
    const ReceivedFrame *frame = received(host, entry.camera, entry.trigger);
    const SensorFrame *sent = sensor_frame(harness, entry.camera, entry.trigger);
    std::string where = "no reset seen";
    for (size_t index = entry.first_window; index < harness.reset_windows.size() && sent; index++) {
      const Harness::ResetWindow &window = harness.reset_windows[index];
      if (window.kind != entry.kind || (window.camera >= 0 && window.camera != entry.camera))
        continue;
      where = format("reset from %.2f to %.2f us after FRAME_VALID rose, %.2f to %.2f us after the last pixel",
                     window.start_us - sent->frame_valid_us, window.end_us - sent->frame_valid_us,
                     window.start_us - sent->last_pixel_us, window.end_us - sent->last_pixel_us);
      break;
    }
    run.outcome.figures.push_back(format("camera %d frame %u, %s: %s; header %s", entry.camera, entry.trigger,
                                         entry.what.c_str(), where.c_str(),
                                         frame ? (frame->dropped ? "dropped" : "whole") : "missing"));
    if (!frame)
      harness.fail(format("camera %d frame %u, with %s, has no header", entry.camera, entry.trigger,
                          entry.what.c_str()));
  }
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  return run.finish();
}

TestOutcome test_reset_windows(const TestArguments &arguments) {
  std::vector<WindowCase> cases;
  return reset_windows_run(arguments, "reset_windows", false, cases);
}

// Each frame of the run above arrives flagged dropped, outside every span that allows it
TestOutcome test_planted_reset_windows(const TestArguments &arguments) {
  std::vector<WindowCase> cases;
  TestOutcome outcome = reset_windows_run(arguments, "planted_reset_windows", true, cases);
  TestOutcome result;
  for (const WindowCase &entry : cases) {
    std::string needle = format("camera %d frame %u header shows dropped 1 and overrun 0, but the frame was sent whole",
                                entry.camera, entry.trigger);
    TestOutcome caught = expect_failure(outcome, needle, ("dropped flag with " + entry.what).c_str(), false);
    result.figures.push_back(caught.figures.front());
    result.failures.insert(result.failures.end(), caught.failures.begin(), caught.failures.end());
  }
  if (cases.size() != 4)
    result.failures.push_back(format("%zu of the 4 planted frames were run", cases.size()));
  result.passed = result.failures.empty();
  return result;
}

// A controller reset in each tracking pass until one meets the tile that the store is issuing
// with rows still to fetch. Those rows must leave with an error, and the features waiting on
// them finish with store_error as the model has them. The planted run sees those rows without
// their error bit.
TestOutcome unfetched_rows_run(const TestArguments &arguments, const char *name, bool plant) {
  Plan plan;
  Run run(plan, arguments, name);
  run.harness->plant_unfetched_clean = plant;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;
  int resets = 0;
  for (int attempt = 0; attempt < 6 && harness.unfetched_rows == 0; attempt++) {
    size_t index = harness.sensor[0].frames.size();
    if (!harness.run_until([&] { return harness.sensor[0].frames.size() > index && harness.sensor[0].frames[index].complete; },
                           2 * plan.frame_period / 50.0)
        || !harness.run_until([&] { return harness.pass_open() != 0; }, 500))
      break;
    // a little later in each pass
    harness.run_for_us(40 + 30 * attempt);
    run.host->write(registers::reset, {0x4});
    resets++;
    harness.run_for_us(50);
  }
  run.run_frames(3, 1, 30);
  run.stop_triggers();
  run.outcome.figures.push_back(format("%d controller resets in tracking passes; %llu rows the store had not yet "
                                       "fetched when a reset began, each checked for its error",
                                       resets, (unsigned long long)harness.unfetched_rows));
  if (harness.unfetched_rows == 0)
    harness.fail(format("none of %d controller resets met a tile with rows still to fetch", resets));
  return run.finish();
}

TestOutcome test_unfetched_rows(const TestArguments &arguments) {
  return unfetched_rows_run(arguments, "unfetched_rows", false);
}

TestOutcome test_planted_unfetched_rows(const TestArguments &arguments) {
  return expect_failure(unfetched_rows_run(arguments, "planted_unfetched_rows", true),
                        "was not fetched when the controller reset began, but is delivered without an error",
                        "unfetched rows seen without their error", false);
}

// A core reset from the reset button and one from a PLL lock loss, each in the middle of a
// tracking pass, and each resetting the bridge as well. The host then sees a zero byte and a
// device at its reset values. A packet sent without a zero byte in front is discarded, the read
// behind it is answered, and tracking starts again from the first trigger, numbered 0.
TestOutcome test_core_reset(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "core_reset");
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  host.purge_on_bridge_reset = false;
  harness.on_core_reset = [&] {
    harness.restart_trigger_numbering();
    host.device_reset();
  };

  const struct {
    const char *name;
    bool lock;
  } causes[] = {{"reset button", false}, {"PLL lock loss", true}};
  for (const auto &cause : causes) {
    if (!((int(arguments.setting("causes", 3)) >> (cause.lock ? 1 : 0)) & 1))
      continue;
    // 300 us after camera 0's last pixel, inside the pass
    size_t next = harness.sensor[0].frames.size();
    if (!harness.run_until([&] { return harness.sensor[0].frames.size() > next && harness.sensor[0].frames[next].complete; },
                           20000)) {
      harness.fail(format("%s: no frame before the reset", cause.name));
      break;
    }
    uint32_t tracked_trigger = harness.sensor[0].frames[next].trigger;
    harness.run_for_us(arguments.setting("core_reset_us", 300));
    unsigned open = harness.pass_open();
    size_t records_before = host.records_received;
    if (!harness.bridge.to_device.empty())
      harness.fail(format("%s: host bytes still waiting at the reset", cause.name));

    int bridge_resets = host.bridge_resets;
    int device_resets = host.device_resets;
    int restarts = host.device_restarts;
    if (cause.lock)
      harness.drop_lock(5);
    else
      harness.press_button(5);
    if (!harness.run_until([&] { return host.device_resets > device_resets; }, 10)) {
      harness.fail(format("%s: no core reset", cause.name));
      break;
    }
    // The bridge reset is seen at the next usb or core edge. A longer wait would let a running
    // bridge take the host's zero byte ahead of the packet below.
    if (!harness.run_until([&] { return host.bridge_resets > bridge_resets; }, 0.05))
      harness.fail(format("%s: the bridge was not reset with the core", cause.name));

    // a write packet without a zero byte in front, then a read
    harness.bridge.to_device.clear();
    if (arguments.setting("planted_zero", 0) != 0)
      harness.bridge.to_device.push_back(0);
    std::vector<uint8_t> write = host::write_packet(registers::width, {272});
    harness.bridge.to_device.insert(harness.bridge.to_device.end(), write.begin(), write.end());
    bool answered = false;
    uint32_t width = 0;
    host.read(registers::width, [&](uint32_t value) {
      answered = true;
      width = value;
    });

    size_t waiting = harness.bridge.to_device.size();
    harness.run_until([&] { return harness.core_reset_n(); }, 50);
    uint64_t release = harness.core_cycle();
    // the bridge may fill its four-byte receive skid, but nothing crosses while the core is in reset
    if (waiting - harness.bridge.to_device.size() > 4)
      harness.fail(format("%s: the bridge took %zu host bytes while the core was in reset", cause.name,
                          waiting - harness.bridge.to_device.size()));
    if (!harness.run_until([&] { return harness.host_byte_taken(); }, 20))
      harness.fail(format("%s: no host byte reached the decoder after the reset", cause.name));
    uint64_t first_byte = harness.core_cycle() - release;
    if (!harness.run_until([&] { return answered && host.device_restarts > restarts; }, 200))
      harness.fail(format("%s: the read waiting at the reset was not answered, or the device stream did not restart",
                          cause.name));
    // planted: a dropped header of the frame whose pass the reset cut, a number that only the
    // frames before the reset reached
    if (arguments.setting("planted_lookup", 0) != 0) {
      vio::Record header;
      header.set(2, 0, 1);
      header.set(19, 4, tracked_trigger & 0xffff);
      header.set(60, 60, 1);
      host.receive_record(header);
    }
    if (first_byte > 16)
      harness.fail(format("%s: first host byte taken %llu core cycles after the reset", cause.name,
                          (unsigned long long)first_byte));
    if (width != 752)
      harness.fail(format("%s: WIDTH reads %u, the packet before the first zero byte was not discarded", cause.name,
                          width));

    // reset values
    uint32_t value = 0;
    const struct {
      uint16_t address;
      const char *name;
      uint32_t expected;
    } resets[] = {{registers::commit, "COMMIT", 0},
                  {registers::camera_enable, "CAMERA_ENABLE", 0},
                  {registers::frame_period, "FRAME_PERIOD", 833333},
                  {0x0008, "TRIGGER_NUMBER", 0},
                  {registers::error_flags, "ERROR_FLAGS", 0},
                  {0x7002, "FRAMES_DROPPED", 0}};
    for (const auto &entry : resets)
      if (host.read_now(entry.address, value) && value != entry.expected)
        harness.fail(format("%s: %s reads %u after the reset, expected %u", cause.name, entry.name, value,
                            entry.expected));
    const ReceivedFrame *cut = nullptr;
    for (const ReceivedFrame &frame : host.frames_before_reset[0])
      if (frame.number == (tracked_trigger & 0xffff))
        cut = &frame;
    run.outcome.figures.push_back(format("%s in the pass of frame %u (passes open 0x%x): %zu records before it; frame %u %s; "
                                         "first host byte taken %llu core cycles after the reset",
                                         cause.name, tracked_trigger, open, records_before, tracked_trigger,
                                         cut ? format("had %zu of %u records", cut->records.size() - 1,
                                                      cut->records.front().get(69, 62) > 0
                                                          ? unsigned(cut->records.front().get(69, 62)) : 0u).c_str()
                                             : "had no header",
                                         (unsigned long long)first_byte));
    if (!open)
      harness.fail(format("%s: no pass was open at the reset", cause.name));

    // the controller's power-up wait, then the host sets the device up again
    harness.run_for_us(110);
    run.configure();
    seed_and_track(run, 1);
    for (int camera = 0; camera < 2; camera++)
      if (host.frames[camera].empty() || host.frames[camera].front().number != 0
          || host.frames[camera].front().generation != 1)
        harness.fail(format("%s: camera %d's first frame after the reset is not frame 0 of generation 1", cause.name,
                            camera));
  }

  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  return run.finish();
}

// After the button's core reset, a dropped header naming a frame sent only before the reset
TestOutcome test_planted_reset_lookup(const TestArguments &arguments) {
  TestArguments planted = arguments;
  planted.settings["causes"] = 1;
  planted.settings["planted_lookup"] = 1;
  return expect_failure(test_core_reset(planted), "header shows dropped 1 and overrun 0, but the frame was never sent",
                        "header of a frame from before the core reset", false);
}

// PLL lock losses in host read traffic, each at a usb edge at which the bridge hands a byte over.
// Two-state simulation cannot show the joint FIFO reset racing that edge, so each outcome of the
// race is forced after the edge: the receive skid's head moved and its count not, the count moved
// and the head not, the transmit fill pointer moved with its buffer entry unwritten, and the entry
// written with the pointer unmoved. The usb domain and both pixel-clock domains must be in reset
// while the PLL is out of lock. After the relock and the core's reset the host drops what it had not
// sent, sends a zero byte and reads registers one at a time. Every read must be answered once, in
// order, in time and with its reset value, and the packet decoder must take every host byte from
// that zero byte on, once and in order.
TestOutcome test_lock_loss_link(const TestArguments &arguments) {
  Plan plan;
  plan.frame_period = 0;
  Run run(plan, arguments, "lock_loss_link");
  run.refill = false;
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();

  // registers with distinct reset values
  const struct {
    uint16_t address;
    uint32_t value;
  } reads[] = {{registers::identity, 0x5356494f}, {0x0001, 0x00010000}, {registers::width, 752},
               {registers::height, 480},           {registers::frame_period, 833333},
               {registers::exposure_length, 500},  {0x000E, 0x100}};
  const size_t read_count = sizeof reads / sizeof reads[0];

  enum class Split { receive_head, receive_count, transmit_pointer, transmit_entry };
  const struct {
    Split split;
    const char *name;
  } cases[] = {{Split::receive_head, "receive skid head moved, count not"},
               {Split::receive_count, "receive skid count moved, head not"},
               {Split::transmit_pointer, "transmit fill pointer moved, buffer entry not written"},
               {Split::transmit_entry, "transmit buffer entry written, fill pointer not moved"}};

  // bytes taken by the packet decoder
  std::vector<uint8_t> decoder_bytes;
  std::function<void()> run_edge = harness.on_core_edge;
  harness.on_core_edge = [&] {
    if (harness.host_byte_taken())
      decoder_bytes.push_back(harness.host_byte());
    run_edge();
  };

  // The lock is dropped after a usb edge when the bridge hands a byte over at the next one, and
  // the split is forced after that next edge.
  enum class Stage { idle, armed, split_due, done };
  Stage stage = Stage::idle;
  Split split = Split::receive_head;
  uint8_t handed_byte = 0;
  uint64_t split_edge = 0;
  int unlocked_edges = 0;
  int reset_edges[3] = {0, 0, 0};
  const double lock_loss_us = arguments.setting("lock_loss_us", 5);
  std::function<void()> host_edge = harness.on_usb_edge;
  harness.on_usb_edge = [&] {
    host_edge();
    if (!harness.pll_locked()) {
      unlocked_edges++;
      reset_edges[0] += !harness.usb_reset_n();
      reset_edges[1] += !harness.pixel_reset_n(0);
      reset_edges[2] += !harness.pixel_reset_n(1);
    }
    bool receive = split == Split::receive_head || split == Split::receive_count;
    if (stage == Stage::armed
        && (receive ? harness.bridge_receive_handover() : harness.bridge_transmit_handover())) {
      handed_byte = receive ? harness.bridge_receive_byte() : harness.bridge_transmit_byte();
      split_edge = harness.usb_cycle() + 1;
      harness.drop_lock(lock_loss_us);
      stage = Stage::split_due;
    } else if (stage == Stage::split_due) {
      if (receive)
        harness.split_receive_handover(split == Split::receive_head);
      else
        harness.split_transmit_handover(split == Split::transmit_pointer, handed_byte);
      stage = Stage::done;
    }
  };

  // The host's view of the device restarts at the core reset, and its unsent traffic runs on.
  harness.on_core_reset = [&] {
    std::deque<uint8_t> unsent = harness.bridge.to_device;
    host.device_reset();
    harness.bridge.to_device = unsent;
  };

  auto tail = [](const std::vector<uint8_t> &bytes, size_t count) {
    std::string text;
    for (size_t index = bytes.size() > count ? bytes.size() - count : 0; index < bytes.size(); index++)
      text += format(" %02x", bytes[index]);
    return text.empty() ? std::string(" none") : text;
  };

  const double answer_limit_us = arguments.setting("answer_limit_us", 10);
  int traffic_answers = 0;
  std::vector<uint32_t> answers;
  const int case_mask = int(arguments.setting("cases", 15));
  for (size_t index = 0; index < 4; index++) {
    if (!((case_mask >> index) & 1))
      continue;
    const auto &entry = cases[index];
    const size_t harness_failures = harness.failures.size(), host_failures = host.failures.size();

    // read traffic, with the lock lost once a few answers are back
    traffic_answers = 0;
    for (int round = 0; round < 6; round++)
      for (const auto &read : reads)
        host.read(read.address, [&](uint32_t) { traffic_answers++; });
    if (!harness.run_until([&] { return traffic_answers >= 8; }, 200)) {
      harness.fail("read traffic not answered before the lock loss");
      break;
    }
    split = entry.split;
    unlocked_edges = 0;
    std::fill(std::begin(reset_edges), std::end(reset_edges), 0);
    stage = Stage::armed;
    if (!harness.run_until([&] { return stage == Stage::done; }, 50)) {
      harness.fail("no handover in the bridge to split within 50 us");
      stage = Stage::idle;
      break;
    }
    if (!harness.run_until([&] { return harness.pll_locked() && harness.core_reset_n() && harness.usb_reset_n(); },
                           lock_loss_us + 50)) {
      harness.fail("the core or the bridge did not leave reset after the relock");
      break;
    }
    const char *domains[] = {"usb", "camera 0 pixel-clock", "camera 1 pixel-clock"};
    for (int domain = 0; domain < 3; domain++)
      if (unlocked_edges == 0 || reset_edges[domain] < unlocked_edges)
        harness.fail(format("the %s domain was out of reset at %d of the %d usb edges while the PLL was out of lock",
                            domains[domain], unlocked_edges - reset_edges[domain], unlocked_edges));

    // The host drops what it had not sent and sends a zero byte, then one read at a time.
    const size_t decoder_from = decoder_bytes.size();
    std::vector<uint8_t> sent = {0};
    harness.bridge.to_device.assign(1, 0);
    answers.clear();
    double slowest_us = 0;
    for (size_t read = 0; read < read_count; read++) {
      std::vector<uint8_t> packet = host::read_packet(reads[read].address, 1);
      sent.insert(sent.end(), packet.begin(), packet.end());
      const size_t before = answers.size();
      const double sent_us = harness.now_us();
      host.read(reads[read].address, [&answers](uint32_t value) { answers.push_back(value); });
      if (harness.run_until([&] { return answers.size() > before; }, answer_limit_us))
        slowest_us = std::max(slowest_us, harness.now_us() - sent_us);
      else
        harness.fail(format("read of 0x%04x not answered within %.0f us", reads[read].address, answer_limit_us));
    }
    harness.run_for_us(answer_limit_us);

    // every read once, in order, with its reset value
    if (answers.size() != read_count)
      harness.fail(format("%zu answers to the %zu reads after the reset", answers.size(), read_count));
    for (size_t position = 0; position < answers.size() && position < read_count; position++)
      if (answers[position] != reads[position].value)
        harness.fail(format("answer %zu after the reset is 0x%x, expected 0x%x from 0x%04x", position,
                            answers[position], reads[position].value, reads[position].address));

    // every host byte from the zero byte on reaches the decoder once, nothing else after it
    std::vector<uint8_t> taken(decoder_bytes.begin() + long(decoder_from), decoder_bytes.end());
    bool whole = taken.size() >= sent.size() && std::equal(sent.begin(), sent.end(), taken.end() - long(sent.size()));
    if (!whole)
      harness.fail(format("the packet decoder took %zu bytes after the reset, which do not end with the %zu the host "
                          "sent from its zero byte on (last taken%s, last sent%s)",
                          taken.size(), sent.size(), tail(taken, 8).c_str(), tail(sent, 8).c_str()));

    bool receive = entry.split == Split::receive_head || entry.split == Split::receive_count;
    run.outcome.figures.push_back(format("%s: lock lost before usb edge %llu, which hands over %s byte 0x%02x; %d usb "
                                         "edges out of lock; %zu of %zu reads answered after the reset, the slowest "
                                         "in %.2f us; the decoder took %zu bytes after the reset, %zu ahead of the "
                                         "host's zero byte",
                                         entry.name, (unsigned long long)split_edge, receive ? "host" : "device",
                                         handed_byte, unlocked_edges, answers.size(), read_count, slowest_us,
                                         taken.size(), taken.size() >= sent.size() ? taken.size() - sent.size() : 0));

    // reports of this case carry its name
    for (size_t report = harness_failures; report < harness.failures.size(); report++)
      harness.failures[report] = std::string(entry.name) + ": " + harness.failures[report];
    for (size_t report = host_failures; report < host.failures.size(); report++)
      host.failures[report] = std::string(entry.name) + ": " + host.failures[report];
  }
  return run.finish();
}

// WIDTH and HEIGHT writes are refused and flagged while a camera is enabled or a pass is open
TestOutcome test_geometry_lock(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "geometry_lock");
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;
  Host &host = *run.host;

  auto attempt = [&](const char *when, bool refused) {
    host.write(registers::error_flags, {0x10});
    bool open_before = harness.pass_open() != 0;
    host.write(registers::width, {272, 304});
    uint32_t width = 0, height = 0, flags = 0;
    host.read_now(registers::width, width);
    host.read_now(registers::height, height);
    host.read_now(registers::error_flags, flags);
    bool open_after = harness.pass_open() != 0;
    run.outcome.figures.push_back(format("geometry written %s: %ux%u, geometry flag %u, pass open %d before and %d after",
                                         when, width, height, (flags >> 4) & 1, open_before, open_after));
    bool kept = width == uint32_t(plan.width) && height == uint32_t(plan.height);
    if (refused && (!kept || !(flags & 0x10)))
      harness.fail(format("geometry written %s: %ux%u, flag %u", when, width, height, (flags >> 4) & 1));
    if (!refused && (width != 272 || height != 304 || (flags & 0x10)))
      harness.fail(format("geometry written %s refused: %ux%u, flag %u", when, width, height, (flags >> 4) & 1));
    return open_before && open_after;
  };

  // both cameras enabled, between passes
  attempt("with both cameras enabled", true);

  // both cameras disabled while the pass of the frame just read out runs
  size_t next = harness.sensor[0].frames.size();
  harness.run_until([&] { return harness.sensor[0].frames.size() > next && harness.sensor[0].frames[next].complete; },
                    20000);
  harness.run_until([&] { return harness.pass_open() != 0; }, 500);
  host.write(registers::camera_enable, {0});
  if (!attempt("with a pass open and both cameras disabled", true))
    harness.fail("the pass closed before the geometry write was checked");

  // idle: the write is taken, and the CI geometry is written back
  host.settle(20000);
  harness.run_until([&] { return harness.pass_open() == 0; }, 5000);
  harness.run_for_us(20);
  attempt("with both cameras disabled and no pass open", false);
  host.write_geometry();
  host.write(registers::error_flags, {0x10});
  host.write(registers::camera_enable, {3});
  run.run_frames(3, 2, 40);
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  return run.finish();
}

TestOutcome test_drifting_clocks(const TestArguments &arguments) {
  Plan plan;
  plan.harness.drift_start_ppm = 300;
  plan.harness.drift_limit_ppm = 1000;
  plan.harness.drift_step_ppm = 40;
  Run run(plan, arguments, "drifting_clocks");
  run.power_up();
  run.configure();
  seed_and_track(run, 3);
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});
  run.outcome.figures.push_back(format("final errors: reference %.0f ppm, usb %.0f ppm, pix0 %.0f ppm, pix1 %.0f ppm",
                                       run.harness->ppm(Clock::reference), run.harness->ppm(Clock::usb),
                                       run.harness->ppm(Clock::pixel0), run.harness->ppm(Clock::pixel1)));
  return run.finish();
}

// The camera's pixel clock stops for 300 us half-way through the readout of its sensor frame at
// index, so the sensor drops that frame and starts again at the next trigger. The frame's
// trigger is noted when its readout starts.
void stop_pixel_clock_in_frame(Run &run, int camera, size_t index, uint32_t &trigger, bool &stopped) {
  Harness &harness = *run.harness;
  double readout_us = run.plan.height * (run.plan.width + 94) / 27.0;
  run.when([&harness, camera, index] {
    return harness.sensor[camera].frames.size() > index && harness.sensor[camera].in_frame();
  }, [&run, &harness, camera, index, readout_us, &trigger, &stopped] {
    trigger = harness.sensor[camera].frames[index].trigger;
    stopped = true;
    run.at(harness.now_us() + readout_us / 2, [&run, &harness, camera] {
      harness.stop_pixel_clock(camera);
      run.at(harness.now_us() + 300, [&harness, camera] { harness.start_pixel_clock(camera, true); });
    });
  });
}

TestOutcome test_pixel_stop(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "pixel_stop");
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  Harness &harness = *run.harness;

  uint32_t stopped_trigger = 0;
  bool stopping = false;
  stop_pixel_clock_in_frame(run, 0, harness.sensor[0].frames.size(), stopped_trigger, stopping);
  run.run_frames(3, 3, 40);
  run.stop_triggers();

  const ReceivedFrame *stopped = received(*run.host, 0, stopped_trigger);
  const ReceivedFrame *other = received(*run.host, 1, stopped_trigger);
  const ReceivedFrame *next = received(*run.host, 0, stopped_trigger + 1);
  if (!stopped || !stopped->dropped || stopped->count != 0)
    harness.fail(format("camera 0 frame %u with the stopped clock is %s", stopped_trigger,
                        stopped ? "not flagged dropped" : "missing"));
  if (!other || other->dropped || other->count == 0)
    harness.fail(format("camera 1 frame %u is not whole and tracked", stopped_trigger));
  if (!next || next->dropped || next->count == 0)
    harness.fail(format("camera 0 does not resume with frame %u", stopped_trigger + 1));
  else {
    // the features survive the lost frame
    int tracked = 0;
    for (size_t record = 1; record < next->records.size(); record++)
      tracked += next->records[record].get(65, 63) == 0;
    run.outcome.figures.push_back(format("camera 0 frame %u dropped, frame %u tracks %d of its %u features",
                                         stopped_trigger, stopped_trigger + 1, tracked, next->count));
    if (tracked < int(next->count * 8 / 10))
      harness.fail(format("only %d of %u features survive the dropped frame", tracked, next->count));
  }
  expect_whole_frames(run, 0, {stopped_trigger & 0xffff});
  expect_whole_frames(run, 1, {});
  // camera 0's capture abort sets error flag bit 8
  return run.finish(true, 0x0100);
}


// Rotation fast enough that a frame's image motion is tens of pixels at the CI window's
// 400-pixel focal length
void fast_rotation(vio::SceneConfig &scene) {
  scene.rotation_amplitude = {6.0, 5.0, 1.0};
  scene.rotation_frequency = {12.0, 11.0, 3.0};
}

// Mean distance in pixels between the slots' positions and their gyro predictions in a frame
double prediction_motion(const vio::FrameOutput &output, const vio::GyroParams &params, int &count) {
  double total = 0;
  count = 0;
  for (const vio::Projection &projection : output.projections) {
    if (!projection.valid)
      continue;
    double dx = (projection.x - projection.u - 16.0 * params.centre_x) / 256.0;
    double dy = (projection.y - projection.v - 16.0 * params.centre_y) / 256.0;
    total += std::hypot(dx, dy);
    count++;
  }
  return count ? total / count : 0.0;
}

int tracked_records(const ReceivedFrame &frame) {
  int tracked = 0;
  for (size_t record = 1; record < frame.records.size(); record++)
    tracked += frame.records[record].get(65, 63) == 0;
  return tracked;
}

// The scene point under every slot's build position, so that a tracked position can be held
// against where that point lies in a later frame
class GroundTruth {
public:
  explicit GroundTruth(Host &host) : host_(host) {
    host.on_build = [this](const BuildResult &build) {
      if (build.status != 0)
        return;
      int camera = build.request.camera;
      double time = host_.scene.frame_time(int(build.request.frame));
      points_[{camera, build.request.slot}] =
          host_.scene.back_project(camera, time, build.request.x / 256.0, build.request.y / 256.0);
    };
  }

  // distance in pixels from the truth in that frame, negative without one
  double error(int camera, uint32_t frame, int slot, int64_t x, int64_t y) const {
    auto found = points_.find({camera, slot});
    double truth_x = 0, truth_y = 0;
    if (found == points_.end()
        || !host_.scene.project(camera, host_.scene.frame_time(int(frame)), found->second, truth_x, truth_y))
      return -1;
    return std::hypot(x / 256.0 - truth_x, y / 256.0 - truth_y);
  }

private:
  Host &host_;
  std::map<std::pair<int, int>, vio::Vector3> points_;
};

// DR-2 in gyro mode. Camera 0's pixel clock stops half-way through frame N under fast rotation.
// Frame N+1 integrates the gyro from N-1's trigger, across the lost frame, and its features
// survive. A copy of the model that tracks N+1 in hold mode shows what the prediction saved.
TestOutcome test_gyro_pixel_stop(const TestArguments &arguments) {
  Plan plan;
  plan.gyro = true;
  plan.adjust_scene = fast_rotation;
  Run run(plan, arguments, "gyro_pixel_stop");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  GroundTruth truth(host);
  run.power_up();
  run.configure();
  seed_and_track(run, 2);

  uint32_t stopped_trigger = 0;
  bool stopping = false;
  stop_pixel_clock_in_frame(run, 0, harness.sensor[0].frames.size(), stopped_trigger, stopping);

  // the model as it stands before N+1, for the hold-mode comparison
  std::unique_ptr<vio::Chip> before_next;
  run.after_frame = [&](const ReceivedFrame &frame) {
    if (frame.camera == 0 && frame.number == (stopped_trigger & 0xffff) && stopped_trigger != 0)
      before_next.reset(new vio::Chip(host.chip));
  };
  run.run_frames(3, 3, 40);
  run.stop_triggers();

  const ReceivedFrame *previous = received(host, 0, stopped_trigger - 1);
  const ReceivedFrame *stopped = received(host, 0, stopped_trigger);
  const ReceivedFrame *next = received(host, 0, stopped_trigger + 1);
  if (!stopped || !stopped->dropped || stopped->count != 0)
    harness.fail(format("camera 0 frame %u with the stopped clock is %s", stopped_trigger,
                        stopped ? "not flagged dropped" : "missing"));
  if (!previous || !next || next->dropped || next->count == 0) {
    harness.fail(format("camera 0 does not resume with a tracked frame %u", stopped_trigger + 1));
  } else {
    const vio::GyroIntegration &integration = next->model.gyro.integration;
    if (!next->model.projected || !integration.valid || integration.from != previous->timestamp
        || integration.to != next->timestamp)
      harness.fail(format("frame %u integrates from %u to %u (valid %d), not from frame %u's trigger %u to %u",
                          next->number, integration.from, integration.to, integration.valid, previous->number,
                          previous->timestamp, next->timestamp));
    const vio::GyroParams params = vio::gyro_params(run.scene_config, 0);
    int predicted = 0;
    double motion = prediction_motion(next->model, params, predicted);
    // tracked within a pixel of the ground truth, by the chip and by a hold-mode model
    auto close = [&](const vio::FrameOutput &output) {
      int count = 0;
      for (const vio::FeatureOutput &feature : output.features) {
        double error = truth.error(0, next->number, feature.slot, feature.result.x, feature.result.y);
        count += feature.result.status == vio::Status::tracked && error >= 0 && error < 1.0;
      }
      return count;
    };
    int tracked = close(next->model);

    int hold_tracked = -1;
    if (before_next) {
      vio::CameraSet set = host.chip.committed(0, int(next->generation));
      set.params.prediction_mode = vio::PredictionMode::hold;
      before_next->staging(0) = set;
      vio::FrameInput input;
      input.raw = host.raw(0, stopped_trigger + 1);
      input.number = next->number;
      input.timestamp = next->timestamp;
      input.generation = before_next->commit();
      hold_tracked = close(before_next->process_frame(0, input));
    }
    run.outcome.figures.push_back(format("camera 0 frame %u dropped; frame %u integrates %.2f ms across the gap, "
                                         "predicts %d slots %.1f px from their positions on average; %d of %u "
                                         "features tracked within 1 px of the ground truth (%d in hold mode)",
                                         stopped_trigger, next->number,
                                         uint32_t(integration.to - integration.from) / 50e3, predicted, motion,
                                         tracked, next->count, hold_tracked));
    if (tracked < int(next->count * 7 / 10))
      harness.fail(format("only %d of %u features survive the dropped frame within 1 px", tracked, next->count));
    if (hold_tracked >= tracked)
      harness.fail("hold mode keeps as many features as the gyro prediction, so the gap is not exercised");
    if (motion < 20)
      harness.fail(format("image motion across the gap is only %.1f px, too little to judge", motion));
  }
  expect_whole_frames(run, 0, {stopped_trigger & 0xffff});
  expect_whole_frames(run, 1, {});
  return run.finish(true, 0x0100);
}

// DR-6 from the pins. The IMU's oscillator runs 420 ppm slow with 0.4 us of cycle-to-cycle
// jitter, so its interrupts drift through every phase of the core clock. Every stamp must lie
// within 20 us of the interrupt time the testbench recorded, and both sensors must see
// EXPOSURE rise in one core cycle.
TestOutcome test_imu_stamps(const TestArguments &arguments) {
  Plan plan;
  plan.gyro = true;
  Run run(plan, arguments, "imu_stamps");
  Harness &harness = *run.harness;
  harness.imu.ppm = -420;
  harness.imu.jitter_ps = 400e3;
  run.power_up();
  run.configure();

  // gyro settings read back as staged, signed fields sign-extended
  for (int camera = 0; camera < 2; camera++) {
    std::vector<uint32_t> expected = gyro_words(vio::gyro_params(run.scene_config, camera));
    for (size_t offset = 0; offset < expected.size(); offset++) {
      uint32_t value = 0;
      uint16_t address = registers::tracking(camera, uint16_t(registers::gyro_bias + offset));
      if (run.host->read_now(address, value) && value != expected[offset])
        harness.fail(format("camera %d gyro register 0x%04x reads 0x%08x, 0x%08x was written", camera, address, value,
                            expected[offset]));
    }
  }
  seed_and_track(run, 4);
  run.stop_triggers();

  size_t paired = 0;
  for (const Host::ImuPair &pair : run.host->imu_pairs)
    paired += !pair.inferred;
  const auto &interrupts = harness.imu.interrupts;
  double span_us = interrupts.empty() ? 0 : (interrupts.back().time_ps - interrupts.front().time_ps) * 1e-6;
  run.outcome.figures.push_back(format("%zu interrupts over %.1f us (%.1f us apart on average), %zu stamps paired "
                                       "with them, t%+lld to t%+lld; %zu and %zu EXPOSURE rises",
                                       interrupts.size(), span_us,
                                       interrupts.size() > 1 ? span_us / double(interrupts.size() - 1) : 0.0, paired,
                                       (long long)run.host->imu_latency_min, (long long)run.host->imu_latency_max,
                                       harness.exposure_rises[0].size(), harness.exposure_rises[1].size()));
  if (paired < 25)
    harness.fail(format("only %zu IMU stamps checked", paired));
  if (harness.exposure_rises[0].size() < 5)
    harness.fail("too few EXPOSURE rises checked");
  return run.finish();
}

// DR-16 in gyro mode. SDRAM controller resets in the pass of frame E end some features with
// store_error. Frame E+1 projects each of them from its stored prediction for E, which the
// model must show as the input of its projection, and integrates from E's trigger like
// every other slot.
TestOutcome test_gyro_store_error(const TestArguments &arguments) {
  Plan plan;
  plan.gyro = true;
  plan.adjust_scene = fast_rotation;
  Run run(plan, arguments, "gyro_store_error");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  host.settle(20000);
  const uint32_t error_frame = (host.frames[0].back().number + 1) & 0xffff;

  int resets_written = 0;
  reset_store_in_pass(run, arguments, error_frame, resets_written);
  run.run_frames(3, 3, 40);
  run.stop_triggers();

  int errors = 0, followed = 0, moved = 0;
  for (int camera = 0; camera < 2; camera++) {
    const ReceivedFrame *before = received(host, camera, error_frame - 1);
    const ReceivedFrame *error = received(host, camera, error_frame);
    const ReceivedFrame *next = received(host, camera, error_frame + 1);
    if (!before || !error || !next || !error->model.projected || !next->model.projected) {
      harness.fail(format("camera %d frames %u to %u missing or not projected", camera, error_frame - 1, error_frame + 1));
      continue;
    }
    if (next->model.gyro.integration.from != error->timestamp)
      harness.fail(format("camera %d frame %u integrates from %u, not from frame %u's trigger %u", camera,
                          next->number, next->model.gyro.integration.from, error_frame, error->timestamp));
    const vio::GyroParams params = vio::gyro_params(run.scene_config, camera);
    std::map<int, std::pair<int64_t, int64_t>> position_before;
    for (const vio::FeatureOutput &feature : before->model.features)
      position_before[feature.slot] = {feature.result.x, feature.result.y};
    for (size_t index = 1; index < error->records.size(); index++) {
      if (error->records[index].get(65, 63) != 4)
        continue;
      errors++;
      int slot = int(error->records[index].get(11, 4));
      const vio::Projection &stored = error->model.projections[size_t(slot)];
      const vio::Projection &projected = next->model.projections[size_t(slot)];
      int64_t from_x = projected.u + 16 * int64_t(params.centre_x), from_y = projected.v + 16 * int64_t(params.centre_y);
      if (projected.valid && from_x == stored.x && from_y == stored.y)
        followed++;
      else
        harness.fail(format("camera %d slot %d: frame %u projects from (%lld, %lld), its stored prediction is (%lld, %lld)",
                            camera, slot, next->number, (long long)from_x, (long long)from_y, (long long)stored.x,
                            (long long)stored.y));
      auto old = position_before[slot];
      moved += std::hypot(double(stored.x - old.first), double(stored.y - old.second)) > 256;
    }
  }
  run.outcome.figures.push_back(format("frame %u: %d store_error records; frame %u projects %d of them from the stored "
                                       "prediction, %d of which lie more than 1 px from the position before %u",
                                       error_frame, errors, error_frame + 1, followed, moved, error_frame));
  if (resets_written != 4)
    harness.fail("the SDRAM controller resets were not all written");
  if (errors == 0)
    harness.fail(format("the resets in the pass of frame %u ended no feature with store_error", error_frame));
  else if (moved == 0)
    harness.fail("no stored prediction differs from the old position, so the rule is not exercised");
  return run.finish();
}

// Gaps longer than the specification's 128 ms. First the IMU raises no interrupt for 135 ms
// while both cameras run at a slow trigger rate: every frame whose interval lies in the gap
// reports no_prediction for all its slots, and tracking resumes once samples come again. Then
// the triggers stop for 135 ms while the IMU runs, so the next interval is too long and its
// slots report no_prediction as well.
TestOutcome test_imu_gap(const TestArguments &arguments) {
  Plan plan;
  plan.gyro = true;
  plan.features = 32;
  Run run(plan, arguments, "imu_gap");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  const double gap_ms = arguments.setting("gap_ms", 135);
  run.power_up();
  run.configure();
  seed_and_track(run, 1);

  // IMU gap, triggers every 25 ms
  const uint32_t slow_period = 1250000;
  host.write(registers::frame_period, {slow_period});
  double stop_start_us = harness.now_us() + 500;
  harness.imu.stop_interrupts(stop_start_us * 1e6, gap_ms * 1e9);
  harness.run_until([&] { return harness.now_us() > stop_start_us + gap_ms * 1000 + 10; }, gap_ms * 1000 + 1000);
  run.run_frames(3, 2, 80);
  host.write(registers::frame_period, {plan.frame_period});
  run.run_frames(3, 2, 40);

  // camera gap
  host.write(registers::frame_period, {0});
  double camera_stop_us = harness.now_us();
  harness.run_until([&] { return harness.now_us() > camera_stop_us + gap_ms * 1000; }, gap_ms * 1000 + 10);
  host.write(registers::frame_period, {plan.frame_period});
  run.run_frames(3, 3, 40);
  run.stop_triggers();

  // frames whose interval reaches into the IMU gap, and the first after the camera gap
  int in_gap = 0, long_interval = 0, resumed = 0;
  for (int camera = 0; camera < 2; camera++)
    for (const ReceivedFrame &frame : host.frames[camera]) {
      if (frame.dropped || frame.count == 0 || !frame.model.projected)
        continue;
      const vio::GyroIntegration &integration = frame.model.gyro.integration;
      uint32_t interval = integration.to - integration.from;
      int missing = 0;
      for (size_t index = 1; index < frame.records.size(); index++)
        missing += frame.records[index].get(65, 63) == 5;
      bool gap = interval > vio::imu_interval_limit || !integration.valid;
      if (interval > vio::imu_interval_limit)
        long_interval++;
      else if (!integration.valid)
        in_gap++;
      else if (missing == 0 && tracked_records(frame) > 0)
        resumed++;
      if (gap && missing != int(frame.count))
        harness.fail(format("camera %d frame %u spans a gap but reports no_prediction for %d of %u slots", camera,
                            frame.number, missing, frame.count));
      if (!gap && missing != 0)
        harness.fail(format("camera %d frame %u has samples but reports no_prediction for %d slots", camera,
                            frame.number, missing));
    }
  run.outcome.figures.push_back(format("%d frames with no sample in their interval, %d with an interval beyond 128 ms, "
                                       "%d predicted frames after them; %llu interrupts suppressed",
                                       in_gap, long_interval, resumed, (unsigned long long)harness.imu.suppressed));
  if (in_gap < 2 || long_interval < 2 || resumed < 4)
    harness.fail("the gaps did not give frames of every kind on both cameras");
  return run.finish();
}

// Camera 0's predictor jobs, forecast with camera 1 switched off. A job then starts within a few
// cycles of a steady delay after its frame's last pixel, while its delay after the trigger moves
// by several cycles a frame with the pixel clock. With both cameras on, the two frames' last
// writes meet in the store and the first job varies by about 25 cycles. The forecast counts the
// sensor's remaining pixel edges at the measured pixel period, turns the last pixel's time into
// a core cycle at the measured core period, and adds the delay that the jobs so far showed most
// often.
class JobForecast {
public:
  explicit JobForecast(Harness &harness) : harness_(harness), jobs_seen_(harness.predictor_jobs.size()) {
    harness_.on_pixel_edge = [this, edge = harness_.on_pixel_edge](int camera) {
      if (camera == 0) {
        pixel_times_.push_back({harness_.now_ps(), harness_.sensor[0].edges()});
        if (pixel_times_.size() > 4096)
          pixel_times_.pop_front();
      }
      if (edge)
        edge(camera);
    };
    harness_.on_core_edge = [this, edge = harness_.on_core_edge] {
      core_edge();
      edge();
    };
  }

  // the cycle in which the next job of camera 0 takes the ring, at the usual delay, 0 while not
  // known
  uint64_t next_job() const {
    if (delays_.empty())
      return 0;
    uint64_t last_pixel = pixel_seen_ ? last_pixel_ : last_pixel_forecast();
    return last_pixel ? uint64_t(int64_t(last_pixel) + usual_delay()) : 0;
  }

  // how often each delay after the last pixel came, and the most frequent one
  const std::map<int64_t, int> &delays() const { return delays_; }
  int64_t usual_delay() const {
    return std::max_element(delays_.begin(), delays_.end(),
                            [](const auto &a, const auto &b) { return a.second < b.second; })->first;
  }

  // the latest core edge, time and cycle, and the measured core period
  std::pair<double, uint64_t> last_core_edge() const { return core_times_.back(); }
  double core_period_ps() const {
    const auto &first = core_times_.front(), &last = core_times_.back();
    return (last.first - first.first) / double(last.second - first.second);
  }

  std::string text() const {
    std::string delays;
    for (const auto &entry : delays_)
      delays += format(" %lld (%d)", (long long)entry.first, entry.second);
    return format("jobs after the last pixel (cycles, times):%s; last pixel forecast %d times, %d in the right "
                  "cycle", delays.c_str(), forecasts_, exact_);
  }

private:
  // the core cycle whose edge first sees the frame's last pixel, 0 outside a readout
  uint64_t last_pixel_forecast() const {
    const SensorModel &sensor = harness_.sensor[0];
    if (!sensor.in_frame() || sensor.frames.empty() || sensor.frames.back().first_pixel_edge == 0
        || pixel_times_.size() < 1000 || core_times_.size() < 1000)
      return 0;
    const uint64_t last_edge = sensor.frames.back().first_pixel_edge
                               + uint64_t(sensor.height - 1) * uint64_t(sensor.width + sensor.line_blanking)
                               + uint64_t(sensor.width - 1);
    const auto &pixel_first = pixel_times_.front(), &pixel_last = pixel_times_.back();
    double pixel_period = (pixel_last.first - pixel_first.first) / double(pixel_last.second - pixel_first.second);
    double time = pixel_last.first + double(int64_t(last_edge) - int64_t(pixel_last.second)) * pixel_period;
    double ahead = std::ceil((time - core_times_.back().first) / core_period_ps());
    return uint64_t(int64_t(core_times_.back().second) + int64_t(ahead));
  }

  void core_edge() {
    core_times_.push_back({harness_.now_ps(), harness_.core_cycle()});
    if (core_times_.size() > 8192)
      core_times_.pop_front();

    // the last pixel as the core sees it, against the forecast made a few lines before
    const SensorModel &sensor = harness_.sensor[0];
    if (sensor.frames.empty())
      return;
    const SensorFrame &frame = sensor.frames.back();
    if (!frame.complete && sensor.in_frame()) {
      uint64_t forecast = last_pixel_forecast();
      if (forecast && forecast < harness_.core_cycle() + 3000)
        forecast_ = forecast;
    }
    if (frame.complete && frame.trigger + 1 != frames_done_) {
      frames_done_ = frame.trigger + 1;
      last_pixel_ = harness_.core_cycle();
      pixel_seen_ = true;
      if (forecast_) {
        forecasts_++;
        exact_ += forecast_ == last_pixel_;
        forecast_ = 0;
      }
    }

    for (; jobs_seen_ < harness_.predictor_jobs.size(); jobs_seen_++) {
      const Harness::PredictorJob &job = harness_.predictor_jobs[jobs_seen_];
      if (job.camera == 0 && pixel_seen_) {
        delays_[int64_t(job.cycle) - int64_t(last_pixel_)]++;
        pixel_seen_ = false;
      }
    }
  }

  Harness &harness_;
  size_t jobs_seen_ = 0;
  std::deque<std::pair<double, uint64_t>> pixel_times_;   // camera 0's rising edges, time and count
  std::deque<std::pair<double, uint64_t>> core_times_;
  uint32_t frames_done_ = 0;
  uint64_t last_pixel_ = 0;
  bool pixel_seen_ = false;                               // a last pixel without its job yet
  std::map<int64_t, int> delays_;
  uint64_t forecast_ = 0;
  int forecasts_ = 0, exact_ = 0;
};

// IMU reset alone (RESET bit 4), each time with the access that must wait for its end.
// First the reset cuts a gyro burst, with a read of SAMPLES and of a table entry sent right
// behind it. The reads wait through the reset and are answered in the first cycle the unit is
// ready. Then a reset cuts a write of the set-up rerun that follows. Last, resets are timed
// against camera 0's predictor jobs, so that a job takes the ring in the first cycle after a
// reset ends and finds it empty, and the test fails when none of its attempts lands there. The
// IMU then stays quiet until just after the next trigger, and the frames that integrate from
// before the first new sample must have no prediction either. Every frame is compared with the model, whose
// ring is emptied at each reset that began before a job's walk ended. CI runs the test on three
// seeds.
TestOutcome imu_reset_run(const TestArguments &arguments, const char *name, bool plant = false) {
  Plan plan;
  plan.gyro = true;
  Run run(plan, arguments, name);
  Harness &harness = *run.harness;
  harness.record_store_events = true;
  Host &host = *run.host;
  host.plant_erased_samples = plant;
  ImuModel &imu = harness.imu;
  run.power_up();
  run.configure();
  seed_and_track(run, 2);
  host.settle(20000);

  // waiting accesses against the unit's ready, by core cycle
  uint64_t watch_from = 0, ready_cycle = 0, answer_cycle = 0;
  bool was_ready = true;
  harness.on_core_edge = [&, edge = harness.on_core_edge] {
    bool ready = harness.imu_ready();
    if (watch_from && ready && !was_ready && !ready_cycle)
      ready_cycle = harness.core_cycle();
    if (watch_from && ready_cycle && !answer_cycle && harness.imu_bus_select() && harness.imu_bus_ready())
      answer_cycle = harness.core_cycle();
    was_ready = ready;
    edge();
  };

  // reset in a burst: the transfer that follows an interrupt
  size_t cut_before = imu.cut_transfers;
  uint64_t write_cycle = 0;
  uint32_t samples = 1, entry = 0;
  size_t interrupts = imu.interrupts.size();
  run.when([&] { return imu.interrupts.size() > interrupts && imu.selected(); }, [&] {
    write_cycle = harness.core_cycle();
    watch_from = write_cycle;
    host.write(registers::reset, {0x10});
    host.read(0x8006, [&](uint32_t value) { samples = value; });
    host.read(0x8014, [&](uint32_t value) { entry = value; });
  });
  harness.run_until([&] { return answer_cycle != 0 && host.idle(); }, 3000);
  bool burst_cut = imu.cut_transfers > cut_before && !imu.transfers.empty() && imu.transfers.back().cut;
  uint64_t latency = harness.imu_resets.empty() ? 0 : harness.imu_resets.back().start_cycle - write_cycle;
  const Harness::ImuReset first_reset = harness.imu_resets.back();
  run.outcome.figures.push_back(format("reset in a burst: request %llu cycles after the write, %llu cycles long, unit "
                                       "ready %llu cycles after it ended, the waiting read taken in its first ready cycle "
                                       "and answered %lld cycles after it; SAMPLES %u, CONFIG_TABLE[4] 0x%04x",
                                       (unsigned long long)latency,
                                       (unsigned long long)(first_reset.end_cycle - first_reset.start_cycle),
                                       (unsigned long long)(ready_cycle - first_reset.end_cycle),
                                       (long long)answer_cycle - (long long)ready_cycle, samples, entry));
  if (!burst_cut)
    harness.fail("the IMU reset cut no burst");
  if (answer_cycle != ready_cycle + 1 || ready_cycle == 0)
    harness.fail("the read waiting through the IMU reset was not taken in the first cycle the unit was ready");
  if (ready_cycle > first_reset.end_cycle + 10)
    harness.fail("the IMU window was not ready within 10 cycles of the reset's end");
  if (samples != 0 || entry != 0x181b)
    harness.fail(format("after the reset SAMPLES reads %u and CONFIG_TABLE[4] 0x%04x, expected 0 and 0x181b", samples, entry));

  // reset in a write of the set-up rerun
  cut_before = imu.cut_transfers;
  size_t transfers = imu.transfers.size();
  run.when([&] { return imu.transfers.size() > transfers && imu.selected(); }, [&] {
    run.at(harness.now_us() + 4, [&] { host.write(registers::reset, {0x10}); });
  });
  harness.run_until([&] { return imu.cut_transfers > cut_before; }, 2000);
  bool write_cut = imu.cut_transfers > cut_before && !imu.transfers.back().read;
  run.outcome.figures.push_back(format("reset in a set-up write: %s", write_cut ? "cut" : "missed"));
  if (!write_cut)
    harness.fail("the IMU reset cut no set-up write");
  run.run_frames(3, 2, 20);

  // Resets timed against camera 0's jobs, with camera 1 off so that the forecast holds. Each
  // attempt writes RESET so that the request, which follows the write by the latency seen last
  // and lasts as long as the first one, ends in the cycle the forecast gives for the next job.
  host.write(registers::camera_enable, {1});
  JobForecast forecast(harness);
  run.run_frames(1, 3, 40);
  const uint64_t length = first_reset.end_cycle - first_reset.start_cycle;
  std::vector<std::string> attempts_text;
  int hits = 0, attempts = 0;
  uint32_t hit_timestamp = 0;
  Harness::ImuReset hit_reset;
  const int attempt_limit = int(arguments.setting("job_attempts", 14));
  const uint64_t aim_shift = uint64_t(arguments.setting("aim_shift", 0));
  while (attempts < attempt_limit && hits == 0) {
    size_t jobs = harness.predictor_jobs.size(), resets = harness.imu_resets.size();
    uint64_t aimed = 0, written = 0;
    run.when([&] {
               uint64_t job = forecast.next_job();
               return job && harness.core_cycle() + latency + length >= job + aim_shift;
             },
             [&] {
               aimed = forecast.next_job();
               written = harness.core_cycle();
               host.write(registers::reset, {0x10});
             });
    attempts++;
    bool ended = harness.run_until(
        [&] {
          return harness.predictor_jobs.size() > jobs && harness.imu_resets.size() > resets
                 && harness.imu_resets[resets].end_cycle != 0;
        },
        10000);
    if (!ended || !written) {
      harness.fail("no predictor job or no IMU reset in an attempt");
      break;
    }
    const Harness::ImuReset &reset = harness.imu_resets[resets];
    const Harness::PredictorJob &job = harness.predictor_jobs[jobs];
    long long offset = (long long)job.cycle - (long long)reset.end_cycle;
    attempts_text.push_back(format("%+lld (forecast %+lld, request %llu after the write)", offset,
                                   (long long)job.cycle - (long long)aimed,
                                   (unsigned long long)(reset.start_cycle - written)));
    latency = reset.start_cycle - written;
    if (offset == 0 && job.camera == 0) {
      hits++;
      hit_timestamp = job.frame_to;
      hit_reset = reset;

      // The IMU stays quiet until 50 us after the next trigger, so the frame after next
      // integrates from before the first new sample while the host holds records stamped after
      // this frame's trigger. The gap stays within the span limit, so only the erased samples
      // could cover that frame's T0.
      double next_trigger_ps = harness.exposure_rises[0].back().time_ps
                               + double(plan.frame_period) * forecast.core_period_ps();
      imu.move_next_event(next_trigger_ps + 50e6);
    }

    // A reset near a job loses every slot of that frame, and the slots rebuilt on it are live
    // from the frame after next, which the next attempt aims at.
    run.run_frames(1, 2, 20);
  }
  run.run_frames(1, hits ? 4 : 2, 30);
  std::string text = format("%d resets aimed at camera 0's jobs, each job against the reset's end (cycles):", attempts);
  for (const std::string &attempt : attempts_text)
    text += " " + attempt;
  run.outcome.figures.push_back(text);
  run.outcome.figures.push_back(forecast.text());
  if (hits == 0) {
    harness.fail("no predictor job took the ring in the first cycle after an IMU reset");
  } else {
    const ReceivedFrame *frame = nullptr;
    for (const ReceivedFrame &candidate : host.frames[0])
      if (candidate.timestamp == hit_timestamp)
        frame = &candidate;
    int missing = 0;
    for (size_t index = 1; frame && index < frame->records.size(); index++)
      missing += frame->records[index].get(65, 63) == 5;
    uint32_t number = frame ? frame->number : 0;
    run.outcome.figures.push_back(format("camera 0 frame %u took the ring in the first cycle after the reset: %d of "
                                         "%u slots no_prediction", number, missing, frame ? frame->count : 0));
    if (!frame || frame->count == 0 || missing != int(frame->count))
      harness.fail(format("camera 0 frame %u found the ring emptied but predicted some slots, or had none", number));

    // The later frames whose T0 is older than the first sample written after the reset find no
    // start sample either, although the host holds records stamped between T0 and the reset.
    uint32_t first_stamp = 0;
    bool sampled = false;
    for (const Host::ImuPair &pair : host.imu_pairs)
      if (!pair.inferred && harness.imu.interrupts[pair.interrupt].core_cycle > hit_reset.start_cycle) {
        first_stamp = pair.stamp;
        sampled = true;
        break;
      }
    uint32_t origin = hit_timestamp;
    int early_frames = 0, early_records = 0;
    std::string predicted = "none";
    bool after = false;
    for (const ReceivedFrame &candidate : host.frames[0]) {
      if (candidate.timestamp == hit_timestamp) {
        after = true;
        continue;
      }
      if (!after || candidate.dropped || candidate.overrun)
        continue;
      if (candidate.results_dropped)
        break;
      int without = 0;
      for (size_t index = 1; index < candidate.records.size(); index++)
        without += candidate.records[index].get(65, 63) == 5;
      if (!sampled || int32_t(origin - first_stamp) < 0) {
        early_frames++;
        early_records += int(candidate.count);
        if (without != int(candidate.count))
          harness.fail(format("camera 0 frame %u integrates from before the first sample written after the IMU "
                              "reset, but %d of its %u slots have a prediction",
                              candidate.number, int(candidate.count) - without, candidate.count));
      } else if (predicted == "none" && candidate.count > 0) {
        predicted = format("frame %u, %d of %u slots no_prediction", candidate.number, without, candidate.count);
      }
      origin = candidate.timestamp;
    }
    run.outcome.figures.push_back(format("first sample after the reset stamped %+lld cycles from the trigger of frame "
                                         "%u; %d later frames with T0 before it (%d slots, all no_prediction); first "
                                         "frame with T0 after it and live slots: %s",
                                         sampled ? (long long)int32_t(first_stamp - hit_timestamp) : 0LL, number,
                                         early_frames, early_records, predicted.c_str()));
  }
  run.stop_triggers();
  return run.finish();
}

TestOutcome test_imu_reset(const TestArguments &arguments) { return imu_reset_run(arguments, "imu_reset"); }

TestOutcome test_imu_reset_2(const TestArguments &arguments) {
  TestArguments other = arguments;
  other.seed = arguments.seed + 1;
  return imu_reset_run(other, "imu_reset_2");
}

TestOutcome test_imu_reset_3(const TestArguments &arguments) {
  TestArguments other = arguments;
  other.seed = arguments.seed + 2;
  return imu_reset_run(other, "imu_reset_3");
}

// The model's ring misled once: the samples stamped between the trigger of the reset's frame and
// the reset, which the reset erased from the chip's ring, are fed to the model afterwards. The
// frame after next then has a start sample in the model but not in the chip.
TestOutcome test_planted_erased_samples(const TestArguments &arguments) {
  return expect_failure(imu_reset_run(arguments, "planted_erased_samples", true), "status rtl 5 model 0",
                        "erased IMU samples fed to the model", false);
}

// A sample written to the ring in the cycle a predictor job takes it, or in one of the three
// cycles after, on a partly filled ring and on a full one. Camera 1 is off so that camera 0's
// jobs can be forecast, the window is 288 x 160 at a 3 ms frame period, and the IMU runs at
// 8 kHz with a 5 us INT pulse, so the ring fills in about eleven frames. Each frame moves one
// data-ready event so that its sample is written at the cycle of the next job that is most
// likely to land on a case still open, given the delays seen so far. Once the ring is full and
// its cases have landed, an IMU reset empties it for the partly filled cases still open. A case
// counts when the model predicted the frame, and every frame is compared with the model.
TestOutcome test_gyro_ring_write(const TestArguments &arguments) {
  constexpr double rate = 8000;
  Plan plan;
  plan.gyro = true;
  plan.height = 160;
  plan.frame_period = 150000;
  plan.adjust_scene = [](vio::SceneConfig &scene) { scene.gyro_rate = rate; };
  Run run(plan, arguments, "gyro_ring_write");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  ImuModel &imu = harness.imu;
  imu.period_ps = 1e12 / rate;
  imu.pulse_ps = 5e6;
  run.power_up();
  run.configure(1);
  JobForecast forecast(harness);
  const std::vector<uint64_t> &writes = harness.imu_ring_writes;

  // cycles from an interrupt's core edge to its ring write, by the parity of that edge, since
  // the SPI master runs on every second cycle
  std::map<int, int64_t> write_latency;
  size_t interrupts_seen = 0;
  auto learn_latency = [&] {
    for (; interrupts_seen < imu.interrupts.size(); interrupts_seen++) {
      uint64_t raised = imu.interrupts[interrupts_seen].core_cycle;
      auto written = std::upper_bound(writes.begin(), writes.end(), raised);
      if (written == writes.end() || *written > raised + 2000) {
        if (harness.core_cycle() > raised + 2000)
          continue;
        break;
      }
      write_latency[int(raised & 1)] = int64_t(*written - raised);
    }
  };
  auto ring_count = [&] {
    if (!harness.imu_resets.empty() && harness.imu_resets.back().end_cycle == 0)
      return size_t(0);
    uint64_t since = harness.imu_resets.empty() ? 0 : harness.imu_resets.back().start_cycle;
    return std::min<size_t>(size_t(writes.end() - std::upper_bound(writes.begin(), writes.end(), since)), 256);
  };

  // landings, counted from each frame's records
  std::array<std::array<int, 4>, 2> landed{};
  std::vector<std::string> landings;
  run.after_frame = [&](const ReceivedFrame &frame) {
    if (frame.camera != 0 || frame.dropped || frame.overrun || frame.results_dropped)
      return;
    const Harness::PredictorJob *job = nullptr;
    for (const Harness::PredictorJob &candidate : harness.predictor_jobs)
      if (candidate.camera == 0 && candidate.frame_to == frame.timestamp)
        job = &candidate;
    if (!job)
      return;
    auto written = std::lower_bound(writes.begin(), writes.end(), job->cycle);
    if (written == writes.end() || *written > job->cycle + 3)
      return;
    bool predicted = false;
    for (const vio::Projection &projection : frame.model.projections)
      predicted = predicted || projection.valid;
    bool full = job->ring_count == 256;
    int offset = int(*written - job->cycle);
    if (predicted)
      landed[full][size_t(offset)]++;
    landings.push_back(format("frame %u %s +%d%s", frame.number, full ? "full" : "part", offset,
                              predicted ? "" : " (no prediction)"));
  };
  auto open_cases = [&](bool full) {
    int open = 0;
    for (int offset = 0; offset < 4; offset++)
      open += !landed[full][size_t(offset)];
    return open;
  };

  // The interrupt that writes the ring at a given cycle, 0 when no interrupt can, since the
  // SPI master runs on every second cycle.
  auto interrupt_for = [&](uint64_t write) -> uint64_t {
    for (const auto &entry : write_latency) {
      uint64_t raised = write - uint64_t(entry.second);
      if (int(raised & 1) == entry.first)
        return raised;
    }
    return 0;
  };

  // A write aimed at cycle k of a job forecast at the usual delay lands at k + usual - d for
  // a job that comes d cycles after its last pixel.
  auto best_offset = [&](bool full, uint64_t job) {
    int best = -1, best_count = -1;
    for (int offset = 0; offset < 4; offset++) {
      if (!interrupt_for(job + uint64_t(offset)))
        continue;
      int count = 0;
      for (const auto &entry : forecast.delays()) {
        int64_t landing = offset + forecast.usual_delay() - entry.first;
        if (landing >= 0 && landing < 4 && !landed[full][size_t(landing)])
          count += entry.second;
      }
      if (count > best_count) {
        best = offset;
        best_count = count;
      }
    }
    return best;
  };

  run.run_frames(1, 2, 40);
  const int frame_limit = int(arguments.setting("frames", 80));
  int frames = 0, aims = 0, resets = 0;
  for (; frames < frame_limit && (open_cases(false) || open_cases(true)); frames++) {
    learn_latency();
    bool full = ring_count() == 256;
    if (full && !open_cases(true)) {
      host.write(registers::reset, {0x10});
      resets++;
    }
    uint64_t job = 0;
    if (open_cases(full) && !forecast.delays().empty() && !write_latency.empty()
        && harness.run_until([&] { return (job = forecast.next_job()) != 0 && job <= harness.core_cycle() + 3200; },
                             10000)) {
      int offset = best_offset(full, job);
      if (offset >= 0) {
        uint64_t raised = interrupt_for(job + uint64_t(offset));
        auto edge = forecast.last_core_edge();
        double period = forecast.core_period_ps();
        imu.move_next_event(edge.first + (double(raised) - double(edge.second) - 0.5) * period);
        aims++;
      }
    }
    run.run_frames(1, 1, 20);
  }
  run.run_frames(1, 2, 20);
  run.stop_triggers();

  std::string text = format("%d frames, %d events moved, %d IMU resets; writes into camera 0's jobs by cycle, partly "
                            "filled ring %d %d %d %d, full ring %d %d %d %d; frames with a write in the job's first four "
                            "cycles:",
                            frames, aims, resets, landed[0][0], landed[0][1], landed[0][2], landed[0][3], landed[1][0],
                            landed[1][1], landed[1][2], landed[1][3]);
  for (const std::string &landing : landings)
    text += " " + landing;
  run.outcome.figures.push_back(text);
  run.outcome.figures.push_back(forecast.text());
  for (int full = 0; full < 2; full++)
    for (int offset = 0; offset < 4; offset++)
      if (!landed[size_t(full)][size_t(offset)])
        harness.fail(format("no predicted frame had a ring write %d cycles into its job on a %s ring", offset,
                            full ? "full" : "partly filled"));
  return run.finish();
}

// Trace capture, window 0x9
namespace trace_registers {
constexpr uint16_t control = 0x9000;
constexpr uint16_t status = 0x9001;
constexpr uint16_t trigger_enable = 0x9002;
constexpr uint16_t trigger_growth = 0x9006;
constexpr uint16_t pre_depth = 0x9007;
constexpr uint16_t trigger_index = 0x9009;
constexpr uint16_t entry_count = 0x900A;
constexpr uint16_t pre_count = 0x900B;
constexpr uint16_t first_index = 0x900C;
constexpr uint16_t lost = 0x900D;
constexpr uint16_t read_index = 0x9010;
constexpr uint16_t data0 = 0x9011;
}  // namespace trace_registers

struct TraceCapture {
  uint32_t entry_count = 0, first_index = 0, trigger_index = 0, pre_count = 0, lost = 0;
  std::vector<vio::TraceEntry> entries;          // in time order
  uint32_t first_frame[2] = {0, 0};              // first frame of each camera after ARM
};

// A trigger on the first iteration whose growth count reaches growth, with every entry since ARM
// kept before it up to the ring's size. The model traces from here on.
void arm_trace(Run &run, uint32_t growth, TraceCapture &capture) {
  Host &host = *run.host;
  host.chip.set_tracing(true);
  for (int camera = 0; camera < 2; camera++)
    capture.first_frame[camera] = host.frames[camera].empty() ? 0 : (host.frames[camera].back().number + 1) & 0xffff;
  host.write(trace_registers::trigger_enable, {0x8});
  host.write(trace_registers::trigger_growth, {growth});
  host.write(trace_registers::pre_depth, {vio::trace_depth - 1});
  host.write(trace_registers::control, {1});
}

// The ring once capture has stopped, read through READ_INDEX and DATA0 to DATA2
bool read_trace(Run &run, TraceCapture &capture) {
  Host &host = *run.host;
  uint32_t status = 1;
  if (!host.read_now(trace_registers::status, status) || (status & 1))
    return false;
  host.read_now(trace_registers::entry_count, capture.entry_count);
  host.read_now(trace_registers::first_index, capture.first_index);
  host.read_now(trace_registers::trigger_index, capture.trigger_index);
  host.read_now(trace_registers::pre_count, capture.pre_count);
  host.read_now(trace_registers::lost, capture.lost);
  host.write(trace_registers::read_index, {capture.first_index});
  capture.entries.assign(capture.entry_count, vio::TraceEntry());
  std::vector<std::array<uint32_t, 3>> words(capture.entry_count);
  for (uint32_t index = 0; index < capture.entry_count; index++)
    for (uint16_t word = 0; word < 3; word++)
      host.read(uint16_t(trace_registers::data0 + word), [&words, index, word](uint32_t value) { words[index][word] = value; });
  host.settle(200000);
  for (uint32_t index = 0; index < capture.entry_count; index++)
    capture.entries[index] = vio::TraceEntry::from_words(words[index].data());
  return true;
}

// the feature whose iteration triggered capture
struct TraceTrigger {
  int camera = -1;
  int slot = -1;
  uint32_t frame = 0;
  vio::Status status = vio::Status::tracked;
};

// Every captured entry of a slot must continue the model's trace of that slot over the frames
// since ARM, and every update rebuilt from two successive points of a level must equal the
// model's update of that iteration. The trigger entry is the first iteration that reached the
// growth count.
std::vector<std::string> compare_trace(const TraceCapture &capture, const Host &host, uint32_t growth,
                                       std::vector<std::string> &figures, TraceTrigger *triggered = nullptr) {
  std::vector<std::string> failures;

  // Entries name the engine's own slot under the build's split, which a plan with fewer slots
  // per engine than the build does not share.
  const int slots = VIO_SLOTS;

  // the model's entries of every engine slot, each iteration with the model's update
  struct ModelEntry {
    vio::TraceEntry entry;
    const vio::Iteration *iteration = nullptr;
    uint32_t frame = 0;
    const vio::FeatureOutput *feature = nullptr;
  };
  std::map<std::pair<int, int>, std::vector<ModelEntry>> model;
  for (int camera = 0; camera < 2; camera++)
    for (const ReceivedFrame &frame : host.frames[camera]) {
      if (((frame.number - capture.first_frame[camera]) & 0xffff) >= 0x8000)
        continue;
      for (const vio::FeatureOutput &feature : frame.model.features) {
        int engine = 2 * camera + feature.slot / slots, slot = feature.slot % slots;
        std::vector<vio::TraceEntry> entries = vio::trace_entries(engine, slot, feature.trace);
        size_t next_iteration = 0;
        for (size_t index = 0; index < entries.size(); index++) {
          ModelEntry entry{entries[index], nullptr, frame.number, &feature};
          if (feature.trace[index].kind == vio::TraceKind::iteration && next_iteration < feature.result.trace.size())
            entry.iteration = &feature.result.trace[next_iteration++];
          model[{engine, slot}].push_back(entry);
        }
      }
    }

  // the captured entries of every engine slot, in capture order
  std::map<std::pair<int, int>, std::vector<size_t>> captured;
  for (size_t index = 0; index < capture.entries.size(); index++) {
    vio::TraceFields fields = vio::unpack_trace_entry(capture.entries[index]);
    captured[{fields.engine, fields.slot}].push_back(index);
  }

  int slots_matched = 0, at_start = 0, updates = 0, inexact = 0, highest_slot = -1;
  const vio::FeatureOutput *trigger_feature = nullptr;
  for (const auto &slot : captured) {
    const std::vector<ModelEntry> &expected = model[slot.first];
    const std::vector<size_t> &indices = slot.second;
    size_t offset = expected.size();
    for (size_t start = 0; start + indices.size() <= expected.size() && offset == expected.size(); start++) {
      bool same = true;
      for (size_t index = 0; index < indices.size() && same; index++)
        same = capture.entries[indices[index]] == expected[start + index].entry;
      if (same)
        offset = start;
    }
    if (offset == expected.size()) {
      size_t first = 0;
      while (first < indices.size() && first < expected.size() && capture.entries[indices[first]] == expected[first].entry)
        first++;
      failures.push_back(format("engine %d slot %d: %zu captured entries follow no part of the model's %zu, first "
                                "difference at its entry %zu (ring %s, model %s)",
                                slot.first.first, slot.first.second, indices.size(), expected.size(), first,
                                first < indices.size() ? capture.entries[indices[first]].hex().c_str() : "-",
                                first < expected.size() ? expected[first].entry.hex().c_str() : "-"));
      continue;
    }
    slots_matched++;
    at_start += offset == 0;
    highest_slot = std::max(highest_slot, slot.first.second);
    for (size_t index = 0; index < indices.size(); index++)
      if (indices[index] == capture.pre_count) {
        trigger_feature = expected[offset + index].feature;
        if (triggered)
          *triggered = {slot.first.first / 2, trigger_feature->slot, expected[offset + index].frame,
                        trigger_feature->result.status};
      }

    // updates rebuilt as (previous point - point) >> level within a level
    std::vector<vio::TraceFields> fields;
    for (size_t index : indices)
      fields.push_back(vio::unpack_trace_entry(capture.entries[index]));
    for (size_t index = 1; index < fields.size(); index++) {
      const vio::TraceFields &before = fields[index - 1], &after = fields[index];
      if (after.kind != vio::TraceKind::iteration || before.kind == vio::TraceKind::finish || before.level != after.level)
        continue;
      std::vector<vio::RebuiltUpdate> rebuilt = vio::rebuild_updates({before, after});
      const vio::Iteration *iteration = expected[offset + index].iteration;
      if (rebuilt.size() != 1 || !iteration) {
        failures.push_back(format("engine %d slot %d: no model iteration for captured entry %zu", slot.first.first,
                                  slot.first.second, indices[index]));
        continue;
      }
      if (!rebuilt[0].exact) {
        inexact++;
        continue;
      }
      updates++;
      if (rebuilt[0].d_x != iteration->d_x || rebuilt[0].d_y != iteration->d_y)
        failures.push_back(format("engine %d slot %d frame %u level %d iteration %d: update rebuilt from the trace "
                                  "(%lld, %lld), the model's (%lld, %lld)",
                                  slot.first.first, slot.first.second, expected[offset + index].frame, after.level,
                                  after.iteration, (long long)rebuilt[0].d_x, (long long)rebuilt[0].d_y,
                                  (long long)iteration->d_x, (long long)iteration->d_y));
    }
  }

  // the trigger entry
  std::string trigger = "none";
  if (capture.pre_count >= capture.entries.size()) {
    failures.push_back(format("PRE_COUNT %u lies beyond the %zu entries", capture.pre_count, capture.entries.size()));
  } else {
    vio::TraceFields fields = vio::unpack_trace_entry(capture.entries[capture.pre_count]);
    const char *statuses[] = {"tracked", "lost_border", "lost_diverged", "lost_residual", "store_error", "no_prediction"};
    trigger = format("engine %d slot %d level %d iteration %d growth %d, the feature ends %s", fields.engine, fields.slot,
                     fields.level, fields.iteration, fields.info,
                     trigger_feature ? statuses[int(trigger_feature->result.status) % 6] : "unknown");
    if (fields.kind != vio::TraceKind::iteration || uint32_t(fields.info) < growth)
      failures.push_back("the trigger entry is no iteration with the growth count, it is " + trigger);
    for (uint32_t index = 0; index < capture.pre_count; index++) {
      vio::TraceFields earlier = vio::unpack_trace_entry(capture.entries[index]);
      if (earlier.kind == vio::TraceKind::iteration && uint32_t(earlier.info) >= growth) {
        failures.push_back(format("entry %u reached the growth count before the trigger entry %u", index,
                                  capture.pre_count));
        break;
      }
    }
  }
  if (capture.lost != 0)
    failures.push_back(format("LOST reads %u", capture.lost));
  if (capture.trigger_index != ((capture.first_index + capture.pre_count) & (vio::trace_depth - 1)))
    failures.push_back(format("TRIGGER_INDEX %u, FIRST_INDEX %u and PRE_COUNT %u disagree", capture.trigger_index,
                              capture.first_index, capture.pre_count));
  figures.push_back(format("trace: %u entries, trigger at %u (%s), %d engine slots matched the model (%d from their "
                           "first event after ARM, highest engine slot %d of %d), %d updates rebuilt and equal, %d next "
                           "to a clamped point",
                           capture.entry_count, capture.pre_count, trigger.c_str(), slots_matched, at_start,
                           highest_slot, slots, updates, inexact));
  if (updates == 0)
    failures.push_back("no update rebuilt from the trace");
  return failures;
}

// DR-12. A trace trigger on a diverging feature: under fast rotation in hold mode the first
// iteration whose error has grown twice triggers capture, the ring is read back through window
// 0x9 and every entry is compared with the model's trace of its feature, each update rebuilt
// from two successive points. A copy of the ring with one point moved by 1/256 pixel must fail
// the same comparison.
TestOutcome test_trace_diverging(const TestArguments &arguments) {
  Plan plan;
  plan.adjust_scene = fast_rotation;
  Run run(plan, arguments, "trace_diverging");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  const uint32_t growth = uint32_t(arguments.setting("growth", 2));
  run.params.diverge_limit = growth + 1;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);

  TraceCapture capture;
  arm_trace(run, growth, capture);
  bool stopped = false;
  for (int frame = 0; frame < 8 && !stopped; frame++) {
    run.run_frames(3, 1, 20);
    uint32_t status = 1;
    stopped = host.read_now(trace_registers::status, status) && !(status & 1);
  }
  run.refill = false;
  run.stop_triggers();
  if (!stopped || !read_trace(run, capture)) {
    harness.fail("trace capture never triggered and filled");
    return run.finish();
  }
  for (const std::string &failure : compare_trace(capture, host, growth, run.outcome.figures))
    harness.fail(failure);

  TraceCapture planted = capture;
  for (vio::TraceEntry &entry : planted.entries)
    if (vio::unpack_trace_entry(entry).kind == vio::TraceKind::iteration) {
      entry.set(21, 21, entry.get(21, 21) ^ 1);
      break;
    }
  std::vector<std::string> ignored;
  if (compare_trace(planted, host, growth, ignored).empty())
    harness.fail("a point moved by 1/256 pixel in the ring passes the comparison");
  return run.finish();
}

// Camera 0 sends a frame with a line one pixel long, one with a line too few, one with a
// line too many, and is disabled in the middle of a fourth. Each frame is dropped with its
// abort cause in STATUS, the next frame is whole, and camera 1 is never touched.
TestOutcome test_sensor_faults(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "sensor_faults");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);

  struct Fault {
    const char *name;
    uint32_t cause;
    std::function<void()> arm;
  };
  SensorModel &sensor = harness.sensor[0];
  std::vector<Fault> faults = {
      {"line 100 one pixel long", 3, [&] { sensor.next_long_line = 100; }},
      {"one line too few", 4, [&] { sensor.next_line_count = plan.height - 1; }},
      {"one line too many", 4, [&] { sensor.next_line_count = plan.height + 1; }},
      {"camera disabled in mid-frame", 6, [&] {
         size_t index = sensor.frames.size();
         run.when([&, index] { return sensor.frames.size() > index && sensor.in_frame(); }, [&] {
           run.at(harness.now_us() + 1000, [&] {
             host.write(registers::camera_enable, {2});
             run.at(harness.now_us() + 300, [&] { host.write(registers::camera_enable, {3}); });
           });
         });
       }},
  };
  std::set<uint32_t> flagged;
  for (const Fault &fault : faults) {
    harness.run_until([&] { return !sensor.in_frame() && !sensor.exposing(); }, 10000);
    size_t index = sensor.frames.size();
    fault.arm();
    run.run_frames(3, 2, 30);
    if (sensor.frames.size() <= index) {
      harness.fail(format("no frame after arming \"%s\"", fault.name));
      continue;
    }
    uint32_t trigger = sensor.frames[index].trigger;
    flagged.insert(trigger & 0xffff);
    const ReceivedFrame *frame = received(host, 0, trigger);
    const ReceivedFrame *next = received(host, 0, trigger + 1);
    uint32_t status = 0;
    host.read_now(registers::capture(0, registers::capture_status), status);
    run.outcome.figures.push_back(format("%s: frame %u %s, STATUS cause %u, next frame %s", fault.name, trigger,
                                         frame ? (frame->dropped ? "dropped" : "not flagged") : "missing",
                                         (status >> 4) & 7, next ? (next->dropped ? "dropped" : "whole") : "missing"));
    if (!frame || !frame->dropped || frame->count != 0)
      harness.fail(format("camera 0 frame %u with %s is %s", trigger, fault.name,
                          frame ? "not dropped" : "missing"));
    if (((status >> 4) & 7) != fault.cause)
      harness.fail(format("capture 0 STATUS shows abort cause %u after %s, expected %u", (status >> 4) & 7,
                          fault.name, fault.cause));
    if (!next || next->dropped)
      harness.fail(format("camera 0 frame %u after %s is %s", trigger + 1, fault.name,
                          next ? "dropped" : "missing"));
  }
  run.stop_triggers();
  expect_whole_frames(run, 0, flagged);
  expect_whole_frames(run, 1, {});
  // capture aborts of camera 0 set error flag bit 8
  return run.finish(true, 0x0100);
}



// Register windows against the interface document: reset values, an illegal geometry, the
// LEDs, read-back of the capture and staging registers, a manual trigger refused while its
// EXPOSURE pulse is high, the flat-field sums and a host window read of the published pyramid.
TestOutcome registers_run(const TestArguments &arguments, bool plant) {
  Plan plan;
  plan.frame_period = 0;
  Run run(plan, arguments, "registers");
  run.refill = false;
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();

  auto expect = [&](uint16_t address, uint32_t expected, const char *name) {
    uint32_t value = 0;
    if (host.read_now(address, value) && value != expected)
      harness.fail(format("%s (0x%04x) reads 0x%x, expected 0x%x", name, address, value, expected));
    return value;
  };

  // reset values
  expect(registers::identity, 0x5356494f, "IDENTITY");
  expect(0x0001, 0x00010000, "VERSION");
  expect(registers::width, 752, "WIDTH");
  expect(registers::height, 480, "HEIGHT");
  expect(registers::camera_enable, 0, "CAMERA_ENABLE");
  expect(registers::frame_period, 833333, "FRAME_PERIOD");
  expect(registers::exposure_length, 500, "EXPOSURE_LENGTH");
  expect(registers::commit, 0, "COMMIT");
  expect(0x000E, 0x100, "LED");
  expect(registers::error_flags, 0, "ERROR_FLAGS");
  expect(registers::capture(0, 0x001), 4096, "capture 0 TIMEOUT");
  run.configure();

  // an illegal width is ignored and flagged
  host.write(registers::width, {300});
  expect(registers::width, uint32_t(plan.width), "WIDTH after an illegal write");
  expect(registers::error_flags, 0x10, "ERROR_FLAGS after an illegal write");
  host.write(registers::error_flags, {0x10});
  expect(registers::error_flags, 0, "ERROR_FLAGS after clearing");

  // LEDs under host control
  host.write(0x000E, {0x005});
  harness.run_for_us(2);
  if (harness.top->led != 0x5)
    harness.fail(format("LED pins show 0x%x after writing 0x005", unsigned(harness.top->led)));
  host.write(0x000E, {0x100});

  // capture and staging read-back
  host.write(registers::capture(1, 0x001), {5000});
  expect(registers::capture(1, 0x001), 5000, "capture 1 TIMEOUT");
  host.write(registers::capture(1, 0x001), {4096});
  expect(registers::capture(0, registers::fpn_table + 5),
         uint32_t(int32_t(vio::clamp(host.scene.fpn(0)[5], -1024, 1023))), "capture 0 OFFSET[5]");
  const vio::TrackParams &params = run.params;
  expect(registers::tracking(1, 0x002), params.conv_threshold, "CONV_THRESHOLD");
  expect(registers::tracking(1, 0x003), params.resid_threshold, "RESID_THRESHOLD");
  expect(registers::tracking(1, 0x005), uint32_t(params.builder.det_log2), "DET_LOG2_THRESHOLD");
  expect(registers::tracking(1, 0x006), uint32_t(params.builder.eigenvalue), "EIG_THRESHOLD");
  uint32_t valid_word = 0;
  for (int slot : run.used_slots)
    if (slot / 32 == 3)
      valid_word |= 1u << (slot % 32);
  expect(registers::tracking(0, registers::valid_mask + 3), valid_word, "VALID[3] of camera 0");
  host.stage_prediction(1, 7, -12345, 54321);
  expect(registers::tracking(1, uint16_t(registers::prediction_table + 14)), uint32_t(-12345), "PREDICTION_X[7]");
  expect(registers::tracking(1, uint16_t(registers::prediction_table + 15)), 54321, "PREDICTION_Y[7]");

  // a staging write right behind a COMMIT waits for the commit copy and is applied
  host.commit();
  host.write(registers::tracking(0, 0x002), {params.conv_threshold + 5});
  expect(registers::tracking(0, 0x002), params.conv_threshold + 5, "CONV_THRESHOLD written right behind a COMMIT");
  expect(registers::error_flags, 0, "ERROR_FLAGS after a staging write right behind a COMMIT");
  host.write(registers::tracking(0, 0x002), {params.conv_threshold});
  host.write(registers::error_flags, {0x1});

  uint32_t queue_status = 0;
  if (host.read_now(0x7000, queue_status) && ((queue_status >> 16) & 0x3ff) != 0)
    harness.fail(format("queue STATUS shows %u entries in use with no frame published", (queue_status >> 16) & 0x3ff));

  // flat-field accumulation of 16 rows of camera 0's next frame
  host.write(registers::capture(0, 0x003), {0x104});
  expect(registers::capture(0, 0x003), 0x104, "FLAT armed");

  // two TRIGGER writes inside one EXPOSURE pulse give one trigger and the trigger flag
  size_t rises = harness.exposure_rises[0].size();
  host.write(registers::trigger, {1});
  host.write(registers::trigger, {1});
  harness.run_for_us(20);
  uint32_t number = expect(0x0008, 0, "TRIGGER_NUMBER of the first trigger");
  uint32_t timestamp = 0;
  host.read_now(0x0009, timestamp);
  expect(registers::error_flags, 0x20, "ERROR_FLAGS after a refused trigger");
  if (harness.exposure_rises[0].size() != rises + 1)
    harness.fail(format("%zu EXPOSURE rises for two TRIGGER writes in one pulse",
                        harness.exposure_rises[0].size() - rises));
  run.run_frames(3, 1, 20);
  for (int camera = 0; camera < 2; camera++) {
    const ReceivedFrame *frame = received(host, camera, number);
    if (!frame || frame->timestamp != timestamp)
      harness.fail(format("camera %d header of trigger %u %s", camera, number,
                          frame ? "has another timestamp than TRIGGER_TIMESTAMP" : "missing"));
  }

  // flat-field sums against the model
  expect(registers::capture(0, 0x003), 0x304, "FLAT done");
  std::vector<uint32_t> sums = vio::flat_field_sums(*host.raw(0, number), 4);
  if (plant)
    sums[17] += 1;
  int wrong = 0, sums_compared = 0, pixels_compared = 0;
  for (int column = 0; column < plan.width; column++)
    host.read(uint16_t(registers::capture(0, 0x800) + column), [&, column](uint32_t value) {
      sums_compared++;
      if (value != sums[size_t(column)] && wrong++ < 4)
        harness.fail(format("flat-field sum of column %d reads %u, the model has %u", column, value,
                            sums[size_t(column)]));
    });
  host.settle(2000);

  // host window read of level 1 around the top-left corner of camera 0's published frame
  uint32_t status = 0;
  host.read_now(registers::store_status, status);
  int buffer = ((status & 7) == 5) ? 0 : (((status >> 3) & 7) == 5) ? 1 : -1;
  if (buffer < 0) {
    harness.fail(format("store status 0x%x shows no published buffer for camera 0", status));
  } else {
    const int level = 1, left = -5, top = 7;
    host.write(0x3001, {(uint32_t(left) & 0xfff) | ((uint32_t(top) & 0x7ff) << 12) | (uint32_t(level) << 24)
                        | (uint32_t(buffer) << 26)});
    uint32_t done = 0;
    for (int poll = 0; poll < 100 && !(done & 2); poll++)
      host.read_now(0x3002, done);
    if (!(done & 2) || (done & 4))
      harness.fail(format("host window read ends with host_status 0x%x", done));
    std::vector<uint8_t> expected = vio::fetch_window(host.chip.pyramid(0)[level], left, top, 16);
    if (plant)
      expected[100] ^= 4;
    int mismatches = 0;
    for (int word = 0; word < 64; word++)
      host.read(uint16_t(0x3100 + word), [&, word](uint32_t value) {
        pixels_compared += 4;
        for (int pixel = 0; pixel < 4; pixel++)
          if (((value >> (8 * pixel)) & 0xff) != expected[size_t(4 * word + pixel)] && mismatches++ < 4)
            harness.fail(format("host window pixel %d reads %u, the model has %u", 4 * word + pixel,
                                (value >> (8 * pixel)) & 0xff, expected[size_t(4 * word + pixel)]));
      });
    host.settle(2000);
  }

  run.outcome.figures.push_back(format("%d flat-field sums and %d host window pixels compared with the model",
                                       sums_compared, pixels_compared));
  if (sums_compared != plan.width || pixels_compared != 256)
    harness.fail("flat-field sums or host window pixels not all read");

  // An unused offset reads zero and sets the access flag. A frame with an unknown opcode, one
  // that ends inside its second word and one that runs past its count set the framing flag,
  // and only the complete words named by the count are applied. Empty frames set nothing.
  expect(0x000F, 0, "unused offset 0x00F");
  auto send = [&](const std::vector<uint8_t> &content) {
    std::vector<uint8_t> bytes = host::cobs_encode(content);
    harness.bridge.to_device.insert(harness.bridge.to_device.end(), bytes.begin(), bytes.end());
  };
  send({0x07, 0x0E, 0x00, 0x00, 0x05, 0x00, 0x00, 0x00});
  expect(registers::error_flags, 0x23, "ERROR_FLAGS after an unused offset and an unknown opcode");
  expect(0x000E, 0x100, "LED after a frame with an unknown opcode");
  host.write(registers::error_flags, {0x3});

  std::vector<uint8_t> short_frame = host::write_content(0x000E, {0x005, 0x100});
  short_frame.resize(short_frame.size() - 2);
  send(short_frame);
  host.note_packet_write(0x000E, 0x005);
  expect(0x000E, 0x005, "LED after a frame that ends inside its second word");
  expect(registers::error_flags, 0x22, "ERROR_FLAGS after a frame that ends early");
  host.write(registers::error_flags, {0x2});

  std::vector<uint8_t> long_frame = host::write_content(0x000E, {0x100});
  long_frame.insert(long_frame.end(), {0x11, 0x22, 0x33});
  send(long_frame);
  host.note_packet_write(0x000E, 0x100);
  expect(0x000E, 0x100, "LED after a frame that runs past its count");
  expect(registers::error_flags, 0x22, "ERROR_FLAGS after a frame that runs past its count");
  host.write(registers::error_flags, {0x2});

  harness.bridge.to_device.insert(harness.bridge.to_device.end(), {0x00, 0x00});
  expect(registers::error_flags, 0x20, "ERROR_FLAGS after two empty frames");
  uint32_t before = 0, after = 0;
  host.read_now(0x000A, before);
  host.read_now(0x000A, after);
  if (after <= before)
    harness.fail(format("TIMEBASE reads %u, then %u", before, after));
  expect(registers::tracking(0, registers::prediction_mode), 0, "PREDICTION_MODE");
  expect(registers::tracking(0, 0x004), params.diverge_limit, "DIVERGE_LIMIT");
  host.write(registers::capture(0, registers::i2c_status), {0});
  expect(registers::capture(0, registers::i2c_status), 0, "I2C_STATUS after a clearing write");

  // queue counters clear
  host.write(0x7007, {1});
  expect(0x7001, 0, "HIGH_WATER after CLEAR");

  run.stop_triggers();
  return run.finish(true, 0x20);
}

TestOutcome test_registers(const TestArguments &arguments) {
  return registers_run(arguments, false);
}

// one flat-field sum and one host window pixel of the model altered
TestOutcome test_planted_registers(const TestArguments &arguments) {
  TestOutcome outcome = registers_run(arguments, true);
  TestOutcome sums = expect_failure(outcome, "flat-field sum of column 17", "flat-field sum", false);
  TestOutcome window = expect_failure(outcome, "host window pixel 100", "host window pixel", false);
  TestOutcome result;
  result.figures = sums.figures;
  result.figures.insert(result.figures.end(), window.figures.begin(), window.figures.end());
  result.failures = sums.failures;
  result.failures.insert(result.failures.end(), window.failures.begin(), window.failures.end());
  if (outcome.failures.size() != 2)
    result.failures.push_back(format("%zu reports, expected the two planted ones", outcome.failures.size()));
  result.passed = result.failures.empty();
  return result;
}

// the host believes its COMMIT gave one generation more than the chip's
TestOutcome test_planted_generation(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "planted_generation");
  run.refill = false;
  run.host->plant_generation = true;
  run.power_up();
  run.configure();
  run.run_frames(3, 2, 20);
  run.stop_triggers();
  return expect_failure(run.finish(), "older than generation", "COMMIT noted one generation ahead");
}

// The IMU's INT pin rises 2 us late at its fourth interrupt and 40 us late at its seventh, while
// the testbench keeps the true times. The first stamp breaks the specification's bound, the
// second the requirement's 20 us.
TestOutcome test_planted_imu(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "planted_imu");
  run.refill = false;
  run.harness->imu.delay_interrupt(3, 2e6);
  run.harness->imu.delay_interrupt(6, 40e6);
  run.power_up();
  run.configure();
  run.run_frames(3, 1, 20);
  run.stop_triggers();
  if (run.harness->imu.interrupts.size() < 8)
    run.harness->fail("the IMU model raised too few interrupts");
  TestOutcome outcome = run.finish();
  TestOutcome inner = expect_failure(outcome, "outside the specification's t + 2 to t + 3", "IMU interrupt pin 2 us late",
                                     false);
  TestOutcome outer = expect_failure(outcome, "beyond 20 us", "IMU interrupt pin 40 us late", false);
  TestOutcome result;
  result.figures = inner.figures;
  result.figures.insert(result.figures.end(), outer.figures.begin(), outer.figures.end());
  result.failures = inner.failures;
  result.failures.insert(result.failures.end(), outer.failures.begin(), outer.failures.end());
  if (outcome.failures.size() != 2)
    result.failures.push_back(format("%zu reports, expected the two planted ones", outcome.failures.size()));
  result.passed = result.failures.empty();
  return result;
}

// Every IMU stamp read as the cycle in which its burst ended, about 14 us after the interrupt.
// The requirement's 20 us passes such a stamp, the specification's t + 2 to t + 3 does not.
TestOutcome test_planted_stamp_at_end(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "planted_stamp_at_end");
  run.refill = false;
  run.host->plant_stamp_at_end = true;
  run.power_up();
  run.configure();
  run.run_frames(3, 1, 20);
  run.stop_triggers();
  if (run.host->imu_pairs.size() < 8)
    run.harness->fail("too few IMU records to judge");
  return expect_failure(run.finish(), "outside the specification's t + 2 to t + 3", "IMU stamps taken when the burst ends");
}

// TXE# rises for single edges during tracking traffic. The bridge keeps one byte in flight,
// so it drives every refused byte again before the next one and the stream stays whole.
TestOutcome single_edge_run(const TestArguments &arguments, const char *name, bool plant) {
  Plan plan;
  plan.harness.bridge.txe_rise_chance = arguments.setting("txe_chance", 0.05);
  plan.harness.bridge.txe_min_high = 1;
  plan.harness.bridge.txe_max_high = 1;
  Run run(plan, arguments, name);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  host.plant_byte_swap = plant;
  host.plant_swap_after = 60;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);

  int identities = 0;
  for (int read = 0; read < 100; read++)
    host.read(registers::identity, [&](uint32_t value) {
      if (value != 0x5356494f)
        harness.fail(format("IDENTITY reads 0x%08x under single-edge TXE# pulses", value));
      identities++;
    });
  host.settle(2000);
  run.stop_triggers();
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});

  uint32_t flags = 0;
  if (host.read_now(registers::error_flags, flags) && (flags & 0x4))
    harness.fail(format("ERROR_FLAGS 0x%x has reserved bit 2 set", flags));
  run.outcome.figures.push_back(format("%llu bytes refused by TXE#, %llu of them in pulses of one edge; %d identity reads",
                                       (unsigned long long)harness.refused_writes,
                                       (unsigned long long)harness.single_edge_refusals, identities));
  if (harness.single_edge_refusals < 100)
    harness.fail(format("only %llu bytes refused in single-edge TXE# pulses, too few to judge",
                        (unsigned long long)harness.single_edge_refusals));
  if (plant && !host.byte_swap_done)
    harness.fail("no feature record to swap bytes in");
  return run.finish();
}

TestOutcome test_bridge_single_edge(const TestArguments &arguments) {
  return single_edge_run(arguments, "bridge_single_edge", false);
}

// two data bytes of one feature record change places on their way to the host
TestOutcome test_planted_byte_swap(const TestArguments &arguments) {
  return expect_failure(single_edge_run(arguments, "planted_byte_swap", true), " rtl ",
                        "two bytes of a feature record swapped");
}

// Planted faults: each must make its check fail

// The planted run must fail on its check. An exclusive plant must fail nowhere else:
// every report names it.
TestOutcome expect_failure(TestOutcome outcome, const std::string &needle, const char *what,
                           bool exclusive) {
  TestOutcome result;
  size_t caught = 0;
  for (const std::string &failure : outcome.failures)
    if (failure.find(needle) != std::string::npos)
      caught++;
  bool only = caught != 0 && (!exclusive || caught == outcome.failures.size());
  result.passed = only;
  result.figures.push_back(format("%s: %s (%zu of %zu reports)", what, caught ? "caught" : "NOT caught", caught,
                                  outcome.failures.size()));
  if (!outcome.failures.empty())
    result.figures.push_back("first report: " + outcome.failures.front());
  if (!caught)
    result.failures.push_back(std::string("planted fault not caught: ") + what);
  else if (!only)
    for (const std::string &failure : outcome.failures)
      if (failure.find(needle) == std::string::npos)
        result.failures.push_back("report unrelated to the planted fault: " + failure);
  return result;
}

TestOutcome test_planted_exposure(const TestArguments &arguments) {
  Plan plan;
  plan.harness.exposure_skew = true;
  Run run(plan, arguments, "planted_exposure");
  run.power_up();
  run.configure();
  run.harness->run_until([&] { return run.harness->exposure_rises[0].size() >= 2; }, 20000);
  run.harness->run_for_us(100);
  return expect_failure(run.finish(false), "EXPOSURE", "camera 1 EXPOSURE one core cycle late");
}

TestOutcome test_planted_record(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "planted_record");
  run.host->plant_record_fault = true;
  run.power_up();
  run.configure();
  seed_and_track(run, 3);
  run.stop_triggers();
  return expect_failure(run.finish(), "record 1: x rtl", "one model record bit flipped");
}

// Each expectation that the testbench derives for itself, misled once: camera 0's frame 2 noted
// as sent malformed although it was whole, camera 1's publishes forgotten after its first frame
// so that the builds naming that frame look stale, one register read answer with bit 0 flipped,
// and an SDRAM controller reset in the pass of frame 3 hidden from the tile checks.
TestOutcome test_planted_expectations(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "planted_expectations");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  run.power_up();
  host.plant_read_value = true;
  uint32_t version = 0;
  host.read_now(0x0001, version);
  run.configure();
  run.when([&] { return harness.sensor[0].frames.size() > 2 && harness.sensor[0].frames[2].complete; },
           [&] { harness.sensor[0].frames[2].malformed = true; });
  bool forgotten = false;
  run.after_frame = [&](const ReceivedFrame &frame) {
    if (forgotten || frame.camera != 1)
      return;
    forgotten = true;
    auto &publishes = harness.publishes;
    publishes.erase(std::remove_if(publishes.begin(), publishes.end(),
                                   [](const Harness::Publish &publish) { return publish.camera == 1; }),
                    publishes.end());
  };
  harness.plant_unseen_controller_reset = true;
  run.when([&] { return harness.sensor[0].frames.size() > 3 && harness.sensor[0].frames[3].complete; },
           [&] { run.at(harness.now_us() + 300, [&] { host.write(registers::reset, {0x4}); }); });
  seed_and_track(run, 3);
  run.stop_triggers();
  TestOutcome outcome = run.finish();

  const struct {
    const char *needle;
    const char *what;
  } plants[] = {{"but the frame was sent malformed", "whole frame noted as malformed"},
                {"status rtl 0 model 3", "publishes forgotten"},
                {"register 0x0001 reads 0x10001", "register read answer with a flipped bit"},
                {"with no controller reset since", "controller reset hidden from the tile checks"}};
  TestOutcome result;
  for (const auto &plant : plants) {
    TestOutcome caught = expect_failure(outcome, plant.needle, plant.what, false);
    result.figures.push_back(caught.figures.front());
    result.failures.insert(result.failures.end(), caught.failures.begin(), caught.failures.end());
  }
  result.passed = result.failures.empty();
  return result;
}

TestOutcome test_planted_header(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "planted_header");
  run.host->plant_header_loss = true;
  run.power_up();
  run.configure();
  seed_and_track(run, 3);
  run.stop_triggers();
  // Its records are then filed under no frame, and the model, which never sees the
  // frame, disagrees with the later ones as well.
  return expect_failure(run.finish(), "without its header", "third header with records removed", false);
}

TestOutcome test_planted_convergence(const TestArguments &) {
  // feature records that all hit the cap at level 2
  Convergence convergence;
  for (int index = 0; index < 200; index++) {
    int iterations[4] = {3, 4, 10, 5};
    convergence.add(vio::feature_record(0, index % 192, 1000, 1000, iterations, 0, 0));
  }
  TestOutcome outcome;
  for (int level = 0; level < 4; level++)
    if (convergence.share(level) < 0.8)
      outcome.failures.push_back(format("%.1f%% of feature records converge at level %d", 100 * convergence.share(level), level));
  return expect_failure(outcome, "level 2", "every feature at the level-2 cap");
}

// An SPI master in the testbench drives the IMU model alone: the part's set-up at 1 MHz, then a
// burst read of the gyro registers at 4.2 MHz after each interrupt, MISO sampled at the rising
// edge. Five faults must each be reported: a set-up write at 2.5 MHz, a transfer in mode 0, a
// sensor read at 25 MHz, a burst at 12.5 MHz that samples MISO before its 100 ns valid time, and
// a set-up that leaves the I2C interface on, which must also keep INT low.
class SpiMaster {
public:
  explicit SpiMaster(ImuModel &model) : imu(model) {}
  ImuModel &imu;
  double now_ps = 0;
  uint64_t cycle = 0;
  bool clock = true, data = false, select_n = true;

  void edge() {
    imu.core_edge(now_ps, 20000, cycle + 1, clock, data, select_n);
    now_ps += 20000;
    cycle++;
  }
  void idle(int cycles) {
    for (int index = 0; index < cycles; index++)
      edge();
  }
  std::vector<uint8_t> transfer(const std::vector<uint8_t> &bytes, int half_cycles, bool mode0 = false) {
    std::vector<uint8_t> received;
    clock = !mode0;
    idle(2);
    select_n = false;
    idle(2);
    for (uint8_t byte : bytes) {
      uint8_t in = 0;
      for (int bit = 7; bit >= 0; bit--) {
        clock = false;
        data = (byte >> bit) & 1;
        idle(half_cycles);
        in = uint8_t((in << 1) | (imu.serial_in() ? 1 : 0));
        clock = true;
        idle(half_cycles);
      }
      received.push_back(in);
    }
    idle(30);
    if (mode0)
      clock = false;
    select_n = true;
    idle(4);
    clock = true;
    idle(2);
    return received;
  }
  void setup(bool interface_off = true) {
    const uint8_t writes[][2] = {{0x6a, uint8_t(interface_off ? 0x10 : 0x00)}, {0x1a, 0x01}, {0x1b, 0x18}, {0x38, 0x01}};
    for (const auto &write : writes)
      transfer({write[0], write[1]}, 25);
  }
};

TestOutcome test_imu_model(const TestArguments &arguments) {
  TestOutcome outcome;
  auto fail = [&](const std::string &message) { outcome.failures.push_back(message); };

  // normal operation
  ImuModel imu(arguments.seed * 11 + 5);
  for (int index = 0; index < 100; index++)
    imu.samples.push_back({int16_t(100 * index - 3000), int16_t(-7 * index), int16_t(index * index)});
  imu.stop_interrupts(6.5e9, 3e9);
  SpiMaster master(imu);
  master.idle(100);
  master.setup();
  int reads = 0, wrong = 0;
  bool level = false;
  while (master.now_ps < 12e9) {
    master.edge();
    if (imu.interrupt() && !level) {
      std::vector<uint8_t> bytes = master.transfer({0x43 | 0x80, 0, 0, 0, 0, 0, 0}, 6);
      const auto &rates = imu.interrupts.back().rates;
      for (int axis = 0; axis < 3; axis++)
        wrong += int16_t((bytes[size_t(1 + 2 * axis)] << 8) | bytes[size_t(2 + 2 * axis)]) != rates[size_t(axis)];
      reads++;
    }
    level = imu.interrupt();
  }
  std::vector<uint8_t> identity = master.transfer({0x75 | 0x80, 0}, 25);
  double first = imu.interrupts.front().time_ps, last = imu.interrupts.back().time_ps;
  double shortest = 1e12, longest = 0;
  for (size_t index = 1; index < imu.interrupts.size(); index++) {
    double period = imu.interrupts[index].time_ps - imu.interrupts[index - 1].time_ps;
    if (period < 2e9) {
      shortest = std::min(shortest, period);
      longest = std::max(longest, period);
    }
  }
  outcome.figures.push_back(format("%zu interrupts in %.3f ms, periods %.3f to %.3f us, %llu suppressed by the stop, "
                                   "%d burst reads, %d wrong axes, WHO_AM_I 0x%02x",
                                   imu.interrupts.size(), (last - first) * 1e-9, shortest * 1e-6, longest * 1e-6,
                                   (unsigned long long)imu.suppressed, reads, wrong, identity[1]));
  for (const std::string &error : imu.errors)
    fail(error);
  if (imu.configurations != 1 || reads < 8 || wrong != 0 || identity[1] != 0x70)
    fail("the IMU model does not answer a correct master");
  if (imu.suppressed < 2 || imu.suppressed > 4)
    fail(format("%llu interrupts suppressed by a 3 ms stop", (unsigned long long)imu.suppressed));
  for (const ImuInterrupt &raised : imu.interrupts)
    if (raised.time_ps >= 6.5e9 && raised.time_ps < 9.5e9)
      fail("interrupt inside the stop");

  // planted faults
  struct Plant {
    const char *name;
    const char *needle;
    std::function<void(SpiMaster &)> drive;
  };
  const std::vector<Plant> plants = {
      {"set-up write at 2.5 MHz", "write of 0x6a", [](SpiMaster &spi) { spi.transfer({0x6a, 0x10}, 10); }},
      {"read in SPI mode 0", "mode 3", [](SpiMaster &spi) { spi.transfer({0xf5, 0}, 25, true); }},
      {"sensor read at 25 MHz", "read of 0x43", [](SpiMaster &spi) { spi.transfer({0xc3, 0, 0}, 1); }},
      {"I2C interface left on", "never", [](SpiMaster &spi) { spi.setup(false); spi.idle(200000); }},
      {"burst sampled 40 ns after SCLK falls", "wrong rates", [](SpiMaster &spi) {
         spi.imu.samples.assign(10, {0x1234, -0x1234, 0x0f0f});
         spi.setup();
         while (spi.imu.interrupts.empty())
           spi.edge();
         std::vector<uint8_t> bytes = spi.transfer({0x43 | 0x80, 0, 0, 0, 0, 0, 0}, 2);
         const auto &rates = spi.imu.interrupts.back().rates;
         for (int axis = 0; axis < 3; axis++)
           if (int16_t((bytes[size_t(1 + 2 * axis)] << 8) | bytes[size_t(2 + 2 * axis)]) != rates[size_t(axis)]) {
             spi.imu.errors.push_back("burst read returned wrong rates");
             break;
           }
       }},
  };
  for (const Plant &plant : plants) {
    ImuModel planted(arguments.seed * 11 + 5);
    SpiMaster spi(planted);
    spi.idle(100);
    plant.drive(spi);
    std::vector<std::string> reports = planted.errors;
    if (planted.configurations == 0 && std::string(plant.needle) == "never") {
      if (!planted.interrupts.empty())
        reports.push_back("INT raised without the set-up");
      else
        reports.push_back("never set up: " + planted.setup_errors().front());
    }
    bool caught = false;
    for (const std::string &report : reports)
      caught = caught || report.find(plant.needle) != std::string::npos;
    outcome.figures.push_back(format("%s: %s%s", plant.name, caught ? "caught" : "NOT caught",
                                     reports.empty() ? "" : (", " + reports.front()).c_str()));
    if (!caught)
      fail(std::string("planted fault not caught: ") + plant.name);
  }
  outcome.passed = outcome.failures.empty();
  return outcome;
}

// Figures and failures of a full-size test as it prints them, so that the file can be pasted whole
void write_figures(const TestArguments &arguments, const char *name, const TestOutcome &outcome, double seconds) {
  if (arguments.figures_path.empty())
    return;
  std::ofstream figures(arguments.figures_path);
  for (auto &line : outcome.figures)
    figures << line << "\n";
  for (auto &line : outcome.failures)
    figures << "FAIL " << line << "\n";
  figures << name << ": " << (outcome.passed ? "passed" : "failed") << format(" (%.1f s)", seconds) << "\n";
}

// Full-length run: 300 measured frames per camera at 752x480 in gyro mode, the IMU's samples
// reaching the chip through its pins, every feature at the iteration cap, lost slots rebuilt and
// worn templates rebuilt as the model's accuracy run does.
// Camera 1's pixel clock stops for 300 us half-way through its frame at the middle of the run.
// Every record is compared with the model, and every tracked frame's latency from its last
// pixel to its last record at the pins is measured. The tracked positions are also held
// against the scene's ground truth. A third of the way in, trace capture is armed on the first
// iteration whose error has grown as often as the scene's divergence limit (three times without
// one), and its ring is read back at the end and compared with the model. With a limit, that
// iteration is the one at which the engine gives its feature up, so the traced feature must be
// reported lost as diverged.
//
// Every measured frame must carry all planned features, at least cap_share of them at the cap on
// every level. The frame after the stopped clock must also track resume_share of them, because
// its prediction spans two frame periods. plant_features=N builds only N slots per camera and
// keeps the plan, to see the load check fail.
TestOutcome fullrun(const TestArguments &arguments, int slots, const char *name, const char *scene_file) {
  Plan plan;
  plan.scene_file = scene_file;
  plan.width = 752;
  plan.height = 480;
  plan.slots = slots;
  const int planned = 2 * slots;
  plan.features = int(arguments.setting("plant_features", planned));
  plan.frame_period = 833333;
  plan.conv_threshold = 0;
  plan.spacing = 20;
  plan.gyro = true;
  plan.rebuild_wear = arguments.setting("rebuild_wear", -1);
  const size_t frames = size_t(arguments.setting("frames", 300));
  const double latency_limit_us = arguments.setting("latency_ms", 8) * 1000;
  const double cap_share = arguments.setting("cap_share", 0.9);
  const double resume_share = arguments.setting("resume_share", 0.9);
  plan.scene_seconds = (frames + 10) / 60.0 + 1;
  Run run(plan, arguments, name);
  Harness &harness = *run.harness;
  Host &host = *run.host;
  if (slots != VIO_SLOTS) {
    harness.fail(format("%s needs the top level built with SLOTS=%d, this one has %d", name, slots, VIO_SLOTS));
    return run.finish();
  }

  // The model keeps engine traces from ARM until both cameras have passed the frame in which
  // capture was seen stopped.
  const uint32_t diverge_limit = run.params.diverge_limit;
  const uint32_t growth = uint32_t(arguments.setting("growth", diverge_limit ? diverge_limit : 3));
  const size_t arm_frame = std::max<size_t>(1, frames / 3);
  TraceCapture capture;
  bool armed = false, capture_stopped = false, status_pending = false;
  size_t trace_until = 0;
  run.when([&] { return host.frames[0].size() >= arm_frame && host.frames[1].size() >= arm_frame; }, [&] {
    arm_trace(run, growth, capture);
    armed = true;
  });

  GroundTruth truth(host);
  int truth_tracked = 0, truth_close = 0;
  double truth_error_sum = 0;
  run.after_frame = [&](const ReceivedFrame &frame) {
    if (armed && !capture_stopped && !status_pending && frame.camera == 0) {
      status_pending = true;
      host.read(trace_registers::status, [&](uint32_t status) {
        status_pending = false;
        if (!(status & 1)) {
          capture_stopped = true;
          trace_until = host.frames[0].size();
        }
      });
    }
    if (trace_until && host.frames[0].size() >= trace_until && host.frames[1].size() >= trace_until) {
      host.chip.set_tracing(false);
      trace_until = 0;
    }
    if (frame.dropped || frame.overrun || frame.results_dropped || frame.header_lost)
      return;
    for (const vio::FeatureOutput &feature : frame.model.features) {
      double error = truth.error(frame.camera, frame.number, feature.slot, feature.result.x, feature.result.y);
      if (feature.result.status != vio::Status::tracked || error < 0)
        continue;
      truth_tracked++;
      truth_close += error <= 0.1;
      truth_error_sum += error;
    }
  };

  run.power_up();
  run.configure();

  uint32_t stopped_trigger = 0;
  bool stopped = false;
  stop_pixel_clock_in_frame(run, 1, frames / 2, stopped_trigger, stopped);

  auto wall_start = std::chrono::steady_clock::now();
  run.run_frames(3, frames + 2, double(frames + 2) * plan.frame_period / 50e3 + 100);
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  run.stop_triggers();

  // trace against the model, and the traced feature's fate
  TraceTrigger traced;
  if (!capture_stopped || !read_trace(run, capture)) {
    run.outcome.figures.push_back(format("trace: armed after frame %zu on growth %u, %s", arm_frame, growth,
                                         armed ? "never triggered and filled" : "never armed"));
    harness.fail("trace capture armed in the run never triggered and filled");
  } else {
    for (const std::string &failure : compare_trace(capture, host, growth, run.outcome.figures, &traced))
      harness.fail(failure);
  }
  if (diverge_limit != 0 && capture_stopped) {
    const ReceivedFrame *frame = traced.slot >= 0 ? received(host, traced.camera, traced.frame) : nullptr;
    int reported = -1;
    for (size_t index = 1; frame && index < frame->records.size(); index++)
      if (frame->records[index].get(2, 0) == 2 && int(frame->records[index].get(11, 4)) == traced.slot)
        reported = int(frame->records[index].get(65, 63));
    if (reported < 0)
      harness.fail("no record of the traced feature");
    else
      run.outcome.figures.push_back(format("traced feature: camera %d slot %d frame %u, status %d from the chip, %d "
                                           "from the model, divergence limit %u",
                                           traced.camera, traced.slot, traced.frame, reported, int(traced.status),
                                           diverge_limit));
    if (reported >= 0 && (reported != int(vio::Status::lost_diverged) || traced.status != vio::Status::lost_diverged))
      harness.fail(format("the traced feature, camera %d slot %d frame %u, is not reported lost as diverged",
                          traced.camera, traced.slot, traced.frame));
  }

  // feature count, cap and latency of every measured frame, which is every frame but each camera's
  // seeding frame and the stopped one
  for (int camera = 0; camera < 2; camera++) {
    double worst_us = 0, total_us = 0;
    uint32_t worst_frame = 0, fewest = 0xffffffffu, fewest_frame = 0, fewest_capped_frame = 0;
    int fewest_capped = -1;
    size_t measured = 0, records = 0;
    for (size_t position = 0; position < host.frames[camera].size(); position++) {
      const ReceivedFrame &frame = host.frames[camera][position];
      records += frame.records.size();
      if (position == 0 || frame.dropped || frame.overrun || frame.results_dropped)
        continue;
      if (frame.records.size() != frame.count + 1 || frame.truncated)
        harness.fail(format("camera %d frame %u claims %u features and carries %zu records", camera, frame.number,
                            frame.count, frame.records.size() - 1));
      const SensorFrame *sent = sensor_frame(harness, camera, frame.number);
      if (!sent || frame.last_stream_index >= host.record_pin_time_us.size()) {
        harness.fail(format("camera %d frame %u: no pin time for the last record", camera, frame.number));
        continue;
      }
      double latency_us = host.record_pin_time_us[frame.last_stream_index] - sent->last_pixel_us;
      if (latency_us > worst_us) {
        worst_us = latency_us;
        worst_frame = frame.number;
      }
      total_us += latency_us;
      measured++;
      int capped = 0;
      for (size_t index = 1; index < frame.records.size(); index++) {
        bool all = true;
        for (int level = 0; level < 4; level++)
          all = all && frame.records[index].get(50 + 4 * level, 47 + 4 * level) == 10;
        capped += all;
      }
      if (frame.count < fewest) {
        fewest = frame.count;
        fewest_frame = frame.number;
      }
      if (fewest_capped < 0 || capped < fewest_capped) {
        fewest_capped = capped;
        fewest_capped_frame = frame.number;
      }
      if (frame.count < uint32_t(planned))
        harness.fail(format("camera %d frame %u carries %u features, the plan has %d", camera, frame.number,
                            frame.count, planned));
      if (capped < cap_share * planned)
        harness.fail(format("camera %d frame %u has %d of %d planned features at the cap on every level, below %.0f%%",
                            camera, frame.number, capped, planned, 100 * cap_share));
      if (latency_us > latency_limit_us)
        harness.fail(format("camera %d frame %u latency %.3f ms above %.1f ms", camera, frame.number,
                            latency_us / 1000, latency_limit_us / 1000));
    }
    if (measured == 0) {
      run.outcome.figures.push_back(format("camera %d: %zu frames, %zu records, no frame measured", camera,
                                           host.frames[camera].size(), records));
    } else {
      run.outcome.figures.push_back(format(
          "camera %d: %zu frames, %zu records, %zu tracked frames measured, fewest features %u of %d (frame %u), "
          "fewest at the cap on every level %d (frame %u), latency mean %.3f ms, worst %.3f ms (frame %u)",
          camera, host.frames[camera].size(), records, measured, fewest, planned, fewest_frame, fewest_capped,
          fewest_capped_frame, total_us / double(measured) / 1000, worst_us / 1000, worst_frame));
    }
    if (measured < frames)
      harness.fail(format("camera %d: %zu tracked frames measured, fewer than %zu", camera, measured, frames));
  }
  run.outcome.figures.push_back(format("%d tracked features against the scene's ground truth: %.2f%% within 0.1 px, "
                                       "mean error %.3f px; %d worn templates rebuilt at %.2f px",
                                       truth_tracked, truth_tracked ? 100.0 * truth_close / truth_tracked : 0.0,
                                       truth_tracked ? truth_error_sum / truth_tracked : 0.0, run.rebuilds,
                                       run.plan.rebuild_wear));

  if (!stopped) {
    harness.fail("camera 1's pixel clock was never stopped");
  } else {
    const ReceivedFrame *lost = received(host, 1, stopped_trigger);
    const ReceivedFrame *next = received(host, 1, stopped_trigger + 1);
    if (!lost || !lost->dropped)
      harness.fail(format("camera 1 frame %u with the stopped clock is not flagged dropped", stopped_trigger));
    if (!next || next->dropped || next->count == 0) {
      harness.fail(format("camera 1 does not resume with frame %u", stopped_trigger + 1));
    } else {
      const int tracked = tracked_records(*next);
      run.outcome.figures.push_back(format("camera 1 frame %u dropped by the stopped pixel clock, frame %u tracks %d "
                                           "of %u features with the gyro integrated across the gap",
                                           stopped_trigger, next->number, tracked, next->count));
      if (tracked < resume_share * planned)
        harness.fail(format("camera 1 frame %u after the stopped clock tracks %d of %d planned features, below %.0f%%",
                            next->number, tracked, planned, 100 * resume_share));
    }
  }
  run.outcome.figures.push_back(format("%.0f s of simulation, %llu core cycles", wall,
                                       (unsigned long long)harness.core_cycle()));
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {stopped_trigger & 0xffff});

  TestOutcome outcome = run.finish(true, 0x0200);
  write_figures(arguments, name, outcome,
                std::chrono::duration<double>(std::chrono::steady_clock::now() - run.start_wall).count());
  return outcome;
}

TestOutcome fullsize(const TestArguments &arguments, int slots, const char *name) {
  Plan plan;
  plan.scene_file = "tests/cases/accuracy_752x480.scene";
  plan.width = 752;
  plan.height = 480;
  plan.slots = slots;
  plan.features = 2 * slots;
  plan.frame_period = 833333;
  plan.conv_threshold = 0;
  plan.spacing = 20;
  Run run(plan, arguments, name);
  if (slots != VIO_SLOTS) {
    run.harness->fail(format("%s needs the top level built with SLOTS=%d, this one has %d", name, slots, VIO_SLOTS));
    return run.finish();
  }
  run.power_up();
  run.configure();

  // frame 0 seeds every slot, frame 1 is the measured pair
  run.run_frames(3, 1, 60);
  auto wall_start = std::chrono::steady_clock::now();
  uint64_t cycles_start = run.harness->core_cycle();
  run.run_frames(3, 3, 80);
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  uint64_t cycles = run.harness->core_cycle() - cycles_start;
  run.stop_triggers();

  // the latest frame pair in which all features of both cameras are tracked
  const ReceivedFrame *pair[2] = {nullptr, nullptr};
  for (const ReceivedFrame &candidate : run.host->frames[0]) {
    const ReceivedFrame *other = received(*run.host, 1, candidate.number);
    if (!candidate.dropped && candidate.count >= uint32_t(plan.features) && other && !other->dropped
        && other->count >= uint32_t(plan.features)) {
      pair[0] = &candidate;
      pair[1] = other;
    }
  }
  if (!pair[0])
    run.harness->fail(format("no frame pair with %d tracked features on both cameras", plan.features));

  // latency from each camera's last pixel to its last record at the bridge pins
  std::vector<std::string> lines;
  for (int camera = 0; camera < 2 && pair[0]; camera++) {
    const ReceivedFrame *frame = pair[camera];
    const SensorFrame *sent = sensor_frame(*run.harness, camera, frame->number);
    if (!sent || frame->last_stream_index >= run.host->record_pin_time_us.size()) {
      run.harness->fail(format("camera %d: no pin time for the last record", camera));
      continue;
    }
    double pin_us = run.host->record_pin_time_us[frame->last_stream_index];
    double latency_us = pin_us - sent->last_pixel_us;
    int capped = 0, tracked = 0;
    for (size_t index = 1; index < frame->records.size(); index++) {
      bool all = true;
      for (int level = 0; level < 4; level++)
        all = all && frame->records[index].get(50 + 4 * level, 47 + 4 * level) == 10;
      capped += all;
      tracked += frame->records[index].get(65, 63) == 0;
    }
    lines.push_back(format("camera %d frame %u: %u features, %d tracked, %d at the cap on every level, "
                           "last pixel to last record at the pins %.3f ms",
                           camera, frame->number, frame->count, tracked, capped, latency_us / 1000));
    if (latency_us > 8000)
      run.harness->fail(format("camera %d latency %.3f ms above 8 ms", camera, latency_us / 1000));
  }
  double rate = cycles / std::max(wall, 1e-3);
  double run_300 = 300.0 * plan.frame_period / rate;
  lines.push_back(format("simulator: %.0f core cycles/s over the tracked frames", rate));
  lines.push_back(format("300 frames at %u core cycles each: %.0f s (%.1f h)", plan.frame_period, run_300, run_300 / 3600));
  for (auto &line : lines)
    run.outcome.figures.push_back(line);
  TestOutcome outcome = run.finish();
  write_figures(arguments, name, outcome,
                std::chrono::duration<double>(std::chrono::steady_clock::now() - run.start_wall).count());
  return outcome;
}

// Projection time at full size in gyro mode: every slot of both cameras live at 752x480 with every
// feature at the cap, for enough frames that the IMU ring is full (256 samples) in the last ones.
// For each camera's pass it measures, in core cycles from the store's publish, when the
// predictor's terms were ready and when the last answer of the first wave (the first prediction
// of each of the four contexts of both engines) arrived, and the worst time from an engine's
// request to its answer. The first-wave wait must stay within the budget's 2,500 cycles
// (0.05 ms). Every record is compared with the model as in every test.
TestOutcome projection_time(const TestArguments &arguments, int slots, const char *name) {
  Plan plan;
  plan.scene_file = "tests/cases/accuracy_752x480.scene";
  plan.width = 752;
  plan.height = 480;
  plan.slots = slots;
  plan.features = 2 * slots;
  plan.frame_period = 833333;
  plan.conv_threshold = 0;
  plan.spacing = 20;
  plan.gyro = true;
  const size_t frames = size_t(arguments.setting("frames", 18));
  const double wait_limit = arguments.setting("wait_limit", 2500);
  plan.scene_seconds = double(frames + 10) / 60.0 + 1;
  Run run(plan, arguments, name);
  Harness &harness = *run.harness;
  if (slots != VIO_SLOTS) {
    harness.fail(format("%s needs the top level built with SLOTS=%d, this one has %d", name, slots, VIO_SLOTS));
    return run.finish();
  }
  harness.record_store_events = true;
  harness.record_predictions = true;
  run.power_up();
  run.configure();
  auto wall_start = std::chrono::steady_clock::now();
  run.run_frames(3, frames + 1, double(frames + 1) * plan.frame_period / 50e3 + 100);
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  run.stop_triggers();

  // publishes of each camera in order
  std::vector<uint64_t> publishes[2];
  for (const Harness::StoreEvent &event : harness.store_events)
    if (event.kind == Harness::StoreEventKind::publish)
      publishes[event.camera].push_back(event.core_cycle);

  uint64_t worst_wait = 0, worst_latency = 0, worst_running = 0, full_ring_wait = 0;
  int passes = 0, full_ring_passes = 0;
  for (int camera = 0; camera < 2; camera++) {
    for (size_t index = 0; index < publishes[camera].size(); index++) {
      const uint64_t publish = publishes[camera][index];
      const uint64_t next = index + 1 < publishes[camera].size() ? publishes[camera][index + 1] : UINT64_MAX;
      int first_wave[2] = {0, 0};
      uint64_t wave_end = 0, latency = 0, running = 0, first_request = UINT64_MAX;
      int answers = 0;
      for (const Harness::PredictionAnswer &answer : harness.prediction_answers) {
        if (answer.engine / 2 != camera || answer.request_cycle < publish || answer.request_cycle >= next)
          continue;
        answers++;
        first_request = std::min(first_request, answer.request_cycle - publish);
        const uint64_t cycles = answer.answer_cycle - answer.request_cycle;
        latency = std::max(latency, cycles);
        int &count = first_wave[answer.engine % 2];
        if (count < 4) {
          count++;
          wave_end = std::max(wave_end, answer.answer_cycle - publish);
        } else {
          running = std::max(running, cycles);
        }
      }
      if (answers == 0)
        continue;
      uint64_t terms = 0;
      for (uint64_t ready : harness.terms_ready[camera])
        if (ready >= publish && ready < next) {
          terms = ready - publish;
          break;
        }
      unsigned ring = 0;
      for (const Harness::PredictorJob &job : harness.predictor_jobs)
        if (job.camera == camera && job.cycle >= publish && job.cycle < next) {
          ring = job.ring_count;
          break;
        }
      passes++;
      worst_wait = std::max(worst_wait, wave_end);
      worst_latency = std::max(worst_latency, latency);
      worst_running = std::max(worst_running, running);
      if (ring == 256) {
        full_ring_passes++;
        full_ring_wait = std::max(full_ring_wait, wave_end);
      }
      run.outcome.figures.push_back(format("camera %d pass %zu: ring %u entries, terms ready %llu, first request %llu, "
                                           "first wave of %d answered %llu cycles after the publish; %d requests, "
                                           "worst %llu cycles from request to answer, %llu after the first wave",
                                           camera, index, ring, (unsigned long long)terms,
                                           (unsigned long long)first_request, first_wave[0] + first_wave[1],
                                           (unsigned long long)wave_end, answers, (unsigned long long)latency,
                                           (unsigned long long)running));
      if (first_wave[0] + first_wave[1] < 8)
        harness.fail(format("camera %d pass %zu has a first wave of %d answers, not 8", camera, index,
                            first_wave[0] + first_wave[1]));
      if (double(wave_end) > wait_limit)
        harness.fail(format("camera %d pass %zu: first wave answered %llu cycles after the publish, above %.0f",
                            camera, index, (unsigned long long)wave_end, wait_limit));
    }
  }
  if (passes < 2 * int(frames) - 2)
    harness.fail(format("%d passes with predictions measured, fewer than %zu", passes, 2 * frames - 2));
  if (full_ring_passes == 0)
    harness.fail("no pass found the IMU ring full");
  run.outcome.figures.push_back(format("%d passes: first wave answered at most %llu cycles (%.1f us) after the publish, "
                                       "%llu (%.1f us) with the ring full; worst request to answer %llu cycles, %llu "
                                       "after the first wave",
                                       passes, (unsigned long long)worst_wait, double(worst_wait) / 50.0,
                                       (unsigned long long)full_ring_wait, double(full_ring_wait) / 50.0,
                                       (unsigned long long)worst_latency, (unsigned long long)worst_running));
  run.outcome.figures.push_back(format("%.0f s of simulation, %llu core cycles", wall,
                                       (unsigned long long)harness.core_cycle()));
  expect_whole_frames(run, 0, {});
  expect_whole_frames(run, 1, {});

  TestOutcome outcome = run.finish();
  if (!arguments.figures_path.empty()) {
    std::ofstream figures(arguments.figures_path);
    for (auto &line : outcome.figures)
      figures << line << "\n";
    for (auto &line : outcome.failures)
      figures << "FAIL " << line << "\n";
    figures << (outcome.passed ? "passed" : "failed") << "\n";
  }
  return outcome;
}

}  // namespace

TestOutcome test_fullrun(const TestArguments &arguments) {
  return fullrun(arguments, 96, "fullrun", "tests/cases/accuracy_752x480.scene");
}
TestOutcome test_fullrun208(const TestArguments &arguments) {
  return fullrun(arguments, 104, "fullrun208", "tests/cases/accuracy_752x480_208.scene");
}
TestOutcome test_fullsize(const TestArguments &arguments) { return fullsize(arguments, 96, "fullsize"); }
TestOutcome test_fullsize208(const TestArguments &arguments) { return fullsize(arguments, 104, "fullsize208"); }
TestOutcome test_projection_time(const TestArguments &arguments) {
  return projection_time(arguments, 96, "projection_time");
}
TestOutcome test_projection_time208(const TestArguments &arguments) {
  return projection_time(arguments, 104, "projection_time208");
}

// The template builders' reply reservations against the frame reservations at the result queue.
// While the host stalls, the queue fills and stale builds of both cameras are sent until both
// builders wait in their reservation, held by a kept entry the host has not read. Every publish
// then brings a frame reservation into the same cycle. Afterwards, with the host reading again,
// one stale build per builder and frame is timed so that its reservation request rises from 3
// cycles before to 3 cycles after a frame reservation. Every reply and record must reach the host
// and equal the model.
TestOutcome test_reservation_meet(const TestArguments &arguments) {
  Plan plan;
  plan.features = 96;
  // Clocks at their nominal rates and a trigger period of 147 SDRAM refresh intervals, a whole
  // number of pixel and usb cycles, so that every frame repeats the last one's timing to the
  // cycle and a GO can be aimed at the next frame reservation.
  plan.harness.drift_start_ppm = 0;
  plan.harness.drift_step_ppm = 0;
  plan.frame_period = 147 * 1900;
  Run run(plan, arguments, "reservation_meet");
  Harness &harness = *run.harness;
  harness.record_store_events = true;
  Host &host = *run.host;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  run.refill = false;
  host.settle(20000);

  // request probes
  uint64_t meets = 0, both_waiting = 0, waiting[2] = {0, 0};
  unsigned last_frame = 0, last_reply = 0;
  std::vector<uint64_t> frame_reservations, camera_reservations[2];
  std::vector<uint64_t> reply_rises[2];
  harness.on_core_edge = [&, hook = harness.on_core_edge] {
    unsigned frame = harness.frame_reserve_requests(), reply = harness.reply_reserve_requests();
    if (frame && reply == 3)
      meets++;
    for (int builder = 0; builder < 2; builder++)
      waiting[builder] = (reply >> builder) & 1 ? waiting[builder] + 1 : 0;
    both_waiting += reply == 3;
    if (frame & ~last_frame)
      frame_reservations.push_back(harness.core_cycle());
    for (int camera = 0; camera < 2; camera++)
      if ((frame >> camera) & ~(last_frame >> camera) & 1)
        camera_reservations[camera].push_back(harness.core_cycle());
    for (int builder = 0; builder < 2; builder++)
      if ((reply >> builder) & ~(last_reply >> builder) & 1)
        reply_rises[builder].push_back(harness.core_cycle());
    last_frame = frame;
    last_reply = reply;
    hook();
  };

  std::vector<int> spare;
  for (int engine = 0; engine < 2; engine++)
    for (int index = plan.features / 2; index < plan.slots; index++)
      spare.push_back(engine * plan.slots + index);
  size_t next_spare[2] = {0, 0};
  int sent[2] = {0, 0};
  // Slots are reused once their replies are in, which the sweep waits for.
  auto stale_build = [&](int camera) {
    BuildRequest request;
    request.camera = camera;
    request.slot = spare[next_spare[camera]++ % spare.size()];
    request.x = 100 * 256;
    request.y = 100 * 256;
    request.frame = 0;
    host.send_build(request);
    sent[camera]++;
  };

  // stall until both builders wait, then through two more publishes
  const double period_us = plan.frame_period / 50.0;
  host.set_stall(true);
  harness.run_for_us(arguments.setting("fill_periods", 4) * period_us);
  bool holding = false;
  // A builder that waits already has its command, and a second GO would be refused.
  for (int round = 0; round < int(spare.size()) && !holding; round++) {
    for (int camera = 0; camera < 2; camera++)
      if (!waiting[camera])
        stale_build(camera);
    holding = harness.run_until([&] { return waiting[0] > 200 && waiting[1] > 200; }, 20);
  }
  if (!holding)
    harness.fail("the builders never waited together for a reply entry");
  uint64_t meets_before = meets;
  size_t reservations_before = frame_reservations.size();
  harness.run_for_us(2 * period_us);
  run.outcome.figures.push_back(format("host stall: %d and %d stale builds sent, both builders waited %llu cycles, "
                                       "%zu frame reservations in that time, %llu cycles with both reply "
                                       "reservations and a frame reservation requested",
                                       sent[0], sent[1], (unsigned long long)both_waiting,
                                       frame_reservations.size() - reservations_before,
                                       (unsigned long long)(meets - meets_before)));
  if (meets == meets_before)
    harness.fail("no frame reservation met both builders' reply reservations in one cycle");
  host.set_stall(false);
  run.run_frames(3, 2, 40);
  host.settle(20000);

  // Offsets of a builder's request from the nearest frame reservation. A frame reservation
  // follows its publish at the store by a fixed number of cycles, so builder c's GO is sent on
  // camera c's publish, with that lead and the GO's delay to the request measured before. The
  // builders take turns by frame, because a GO that queues behind the other's packet lands late.
  const int sweep_frames = int(arguments.setting("sweep_frames", 40));
  std::set<int> covered[2];
  std::string measured[2];
  int64_t go_delay[2] = {41, 41}, publish_lead[2] = {100, 100};
  int target[2] = {-3, -3};
  bool aiming[2] = {false, false};
  uint64_t sent_at[2] = {0, 0}, published_at[2] = {0, 0};
  bool clear_path[2] = {false, false};
  size_t store_events_seen = harness.store_events.size();
  harness.on_core_edge = [&, hook = harness.on_core_edge] {
    for (; store_events_seen < harness.store_events.size(); store_events_seen++) {
      const Harness::StoreEvent &event = harness.store_events[store_events_seen];
      int camera = event.camera;
      if (event.kind != Harness::StoreEventKind::publish || !aiming[camera])
        continue;
      aiming[camera] = false;
      published_at[camera] = event.core_cycle;
      int64_t when = int64_t(event.core_cycle) + publish_lead[camera] + target[camera] - go_delay[camera];
      run.when([&harness, when] { return int64_t(harness.core_cycle()) >= when; },
               [&, camera] {
                 sent_at[camera] = harness.core_cycle();
                 clear_path[camera] = harness.bridge.to_device.empty();
                 stale_build(camera);
               });
    }
    hook();
  };
  auto nearest_offset = [&](uint64_t rise) {
    int64_t best = 1 << 30;
    for (uint64_t reservation : frame_reservations)
      if (std::llabs(int64_t(rise) - int64_t(reservation)) < std::llabs(best))
        best = int64_t(rise) - int64_t(reservation);
    return best;
  };
  int sweeps = 0;
  for (; sweeps < sweep_frames && (covered[0].size() < 7 || covered[1].size() < 7); sweeps++) {
    size_t rises_before[2] = {reply_rises[0].size(), reply_rises[1].size()};
    size_t reservations_seen[2] = {camera_reservations[0].size(), camera_reservations[1].size()};
    for (int camera = 0; camera < 2; camera++) {
      sent_at[camera] = published_at[camera] = 0;
      int turn = covered[0].size() == 7 ? 1 : covered[1].size() == 7 ? 0 : sweeps % 2;
      if (camera != turn)
        continue;
      while (covered[camera].count(target[camera]) && target[camera] < 3)
        target[camera]++;
      aiming[camera] = true;
    }
    run.run_frames(3, 1, period_us / 1000 + 20);
    host.settle(20000);
    for (int camera = 0; camera < 2; camera++) {
      aiming[camera] = false;
      if (published_at[camera] && camera_reservations[camera].size() > reservations_seen[camera])
        publish_lead[camera] = int64_t(camera_reservations[camera][reservations_seen[camera]] - published_at[camera]);
      if (!sent_at[camera] || reply_rises[camera].size() == rises_before[camera])
        continue;
      uint64_t rise = reply_rises[camera][rises_before[camera]];
      int64_t offset = nearest_offset(rise);
      if (clear_path[camera])
        go_delay[camera] = int64_t(rise) - int64_t(sent_at[camera]);
      measured[camera] += format(" %+lld", (long long)offset);
      if (offset >= -3 && offset <= 3)
        covered[camera].insert(int(offset));
    }
  }
  run.stop_triggers();
  for (int camera = 0; camera < 2; camera++) {
    std::string line = format("builder %d: reply reservation at offsets", camera);
    for (int offset : covered[camera])
      line += format(" %+d", offset);
    run.outcome.figures.push_back(line + format(" cycles from a frame reservation in %d frames, measured", sweeps) +
                                  measured[camera]);
    if (covered[camera].size() < 7)
      harness.fail(format("builder %d: only %zu of the offsets -3..+3 from a frame reservation reached", camera,
                          covered[camera].size()));
  }
  run.outcome.figures.push_back(format("%llu cycles in all with both reply reservations and a frame reservation "
                                       "requested", (unsigned long long)meets));

  // every stale build answered
  int answered[2] = {0, 0};
  for (const BuildResult &build : host.builds)
    if (build.request.unpolled) {
      answered[build.request.camera]++;
      if (build.status != 3)
        harness.fail(format("camera %d build on frame 0 replies status %d", build.request.camera, build.status));
    }
  for (int camera = 0; camera < 2; camera++)
    if (answered[camera] != sent[camera])
      harness.fail(format("camera %d: %d stale builds sent, %d replies", camera, sent[camera], answered[camera]));
  // failed reservations set error flag bits 14 and 15
  return run.finish(true, 0xc000);
}

// Write-one-to-clear flags are set-wins. A host clear of tracking control's publish overflow
// (STATUS bit 2) meets an overflow, and a clear of ERROR_FLAGS bit 5 lands in the cycle of a
// refused trigger. Both flags must read back set.
//
// A correct store never publishes twice before the release, so the overflow comes from the
// testbench, which shows camera 0's tracking control the store's publish once more. It does so
// while a real publish waits for a commit copy, so the repeat names the same frame and the pass
// runs once. The host's STATUS write waits at the window during the copy too. It must clear the
// flag in exactly one cycle, and the flag must read set afterwards unless that cycle came after
// the overflow. The tracking control testbench lands the clear in the cycle of the overflow
// without a copy.
TestOutcome test_clear_meets_set(const TestArguments &arguments) {
  Plan plan;
  Run run(plan, arguments, "clear_meets_set");
  Harness &harness = *run.harness;
  Host &host = *run.host;
  harness.record_store_events = true;
  run.power_up();
  run.configure();
  seed_and_track(run, 1);
  host.settle(20000);

  // Overflow probes. The repeat comes in the first cycle of the copy in which the publish waits
  // and, with the clear, the host's write waits at the window too. Every cycle in which tracking
  // control applies that one write's clear is counted.
  bool armed = false, with_clear = false, repeated = false, checked = false, survived = false;
  bool clear_at_repeat = false;
  uint64_t repeat_cycle = 0, commit_cycle = 0, clears_before = 0, clears_after = 0;
  bool copy_before = false;
  harness.on_core_edge = [&, hook = harness.on_core_edge] {
    if (repeated && !checked) {
      checked = true;
      survived = harness.publish_overflow(0);
    }
    bool copy = harness.commit_copy_busy(0);
    if (copy && !copy_before && !commit_cycle)
      commit_cycle = harness.core_cycle();
    copy_before = copy;
    bool clear = harness.overflow_clear(0);
    if (armed && !repeated && harness.publish_pending(0) && copy && harness.status_clear_offered(0) == with_clear) {
      harness.repeat_publish(0);
      repeated = true;
      repeat_cycle = harness.core_cycle();
      clear_at_repeat = clear;
    } else if (armed && clear) {
      (repeated ? clears_after : clears_before)++;
    }
    hook();
  };

  // A COMMIT a few hundred cycles ahead of camera 0's next publish, with or without the clear
  // right behind it
  auto last_publish = [&]() -> uint64_t {
    for (auto event = harness.store_events.rbegin(); event != harness.store_events.rend(); ++event)
      if (event->camera == 0 && event->kind == Harness::StoreEventKind::publish)
        return event->core_cycle;
    return 0;
  };
  double commit_delay = 60;
  auto overflow_run = [&](bool clear, const char *what) {
    with_clear = clear;
    repeated = checked = survived = clear_at_repeat = false;
    int attempts = 0;
    for (; attempts < 6 && !repeated; attempts++) {
      uint64_t publish = last_publish();
      if (!publish) {
        harness.fail("no publish of camera 0 seen at the store");
        return;
      }
      int64_t when = int64_t(publish + plan.frame_period) - 150 - int64_t(commit_delay);
      uint64_t called = 0;
      commit_cycle = clears_before = clears_after = 0;
      armed = true;
      run.when([&harness, when] { return int64_t(harness.core_cycle()) >= when; },
               [&, clear] {
                 called = harness.core_cycle();
                 host.commit();
                 if (clear)
                   host.write(registers::tracking(0, 0x000), {4});
               });
      run.run_frames(1, 1, plan.frame_period / 50000.0 + 20);
      armed = false;
      if (called && commit_cycle > called)
        commit_delay = double(commit_cycle - called);
    }
    host.settle(20000);
    if (!repeated) {
      harness.fail(format("%s: no publish waited for a commit copy%s in %d frames", what,
                          clear ? " while the STATUS clear waited at the window" : "", attempts));
      return;
    }
    uint64_t clears = clears_before + clears_after + clear_at_repeat;
    run.outcome.figures.push_back(format("%s: publish overflow of camera 0 in cycle %llu, %llu cycles after the commit "
                                         "copy began, attempt %d; the clear applied in %llu cycles before it, %s it "
                                         "and %llu after; the flag %s in the next cycle",
                                         what, (unsigned long long)repeat_cycle,
                                         (unsigned long long)(repeat_cycle - commit_cycle), attempts,
                                         (unsigned long long)clears_before, clear_at_repeat ? "in" : "not in",
                                         (unsigned long long)clears_after, survived ? "set" : "clear"));
    uint32_t status = 0;
    if (clear && clears != 1)
      harness.fail(format("%s: one host write cleared STATUS bit 2 in %llu cycles while it waited for the commit copy",
                          what, (unsigned long long)clears));
    if (!survived && (!clear || clear_at_repeat))
      harness.fail(format("%s: STATUS bit 2 of camera 0 clear in the cycle after a publish overflow", what));
    bool cleared_later = clear && clears_after > 0 && !clear_at_repeat;
    if (host.read_now(registers::tracking(0, 0x000), status) && !(status & 4) && !cleared_later)
      harness.fail(format("%s: camera 0 STATUS reads 0x%06x after the overflow, bit 2 clear", what, status));
    host.write(registers::tracking(0, 0x000), {4});
    if (host.read_now(registers::tracking(0, 0x000), status) && (status & 4))
      harness.fail(format("%s: camera 0 STATUS reads 0x%06x after a clear of bit 2 alone", what, status));
  };
  overflow_run(false, "overflow alone");
  overflow_run(true, "overflow with the host's clear");
  run.stop_triggers();

  // Refused triggers set ERROR_FLAGS bit 5 once every period while the long EXPOSURE pulse lasts.
  // Each clear is aimed at the next refusal from the write's delay so far, until one lands in it.
  host.write(registers::camera_enable, {0});
  host.settle(20000);
  std::vector<uint64_t> refusals, landings;
  bool met = false, kept = false, checking = false;
  harness.on_core_edge = [&, hook = harness.on_core_edge] {
    if (checking) {
      checking = false;
      kept = harness.error_flags() & 0x20;
    }
    bool refusal = harness.error_set() & 0x20;
    uint32_t data = 0;
    bool write = harness.error_flags_written(data);
    if (refusal)
      refusals.push_back(harness.core_cycle());
    if (write)
      landings.push_back(harness.core_cycle());
    if (refusal && write && (data & 0x20) && !met) {
      met = true;
      checking = true;
    }
    hook();
  };
  const uint32_t trigger_period = 4001;
  host.write(registers::exposure_length, {60000});
  host.write(registers::frame_period, {trigger_period});
  harness.run_until([&] { return refusals.size() >= 2; }, 1000);
  double write_delay = 40;
  std::set<int64_t> offsets;
  int aims = 0;
  for (; aims < 80 && !met && !refusals.empty(); aims++) {
    uint64_t next = refusals.back() + trigger_period;
    int64_t when = int64_t(next) - int64_t(write_delay);
    if (when <= int64_t(harness.core_cycle()))
      when += trigger_period, next += trigger_period;
    uint64_t called = 0;
    size_t landed = landings.size();
    run.when([&harness, when] { return int64_t(harness.core_cycle()) >= when; },
             [&] {
               called = harness.core_cycle();
               host.write(registers::error_flags, {0x20});
             });
    harness.run_until([&] { return landings.size() > landed && harness.core_cycle() > next + 4; }, 200);
    if (landings.size() == landed || !called)
      continue;
    int64_t offset = int64_t(landings[landed]) - int64_t(next);
    offsets.insert(offset);
    write_delay += double(offset);
  }
  host.write(registers::frame_period, {0});
  harness.run_for_us(1400);
  std::string line = "ERROR_FLAGS clears landed at";
  for (int64_t offset : offsets)
    line += format(" %+lld", (long long)offset);
  run.outcome.figures.push_back(line + format(" cycles from a refused trigger, %d aims", aims));
  if (!met) {
    harness.fail(format("no ERROR_FLAGS clear landed in the cycle of a refused trigger in %d aims", aims));
  } else {
    if (!kept)
      harness.fail("ERROR_FLAGS bit 5 cleared by the host write in the cycle of a refused trigger");
    uint32_t flags = 0;
    if (host.read_now(registers::error_flags, flags) && !(flags & 0x20))
      harness.fail(format("ERROR_FLAGS reads 0x%04x after the refused trigger, bit 5 clear", flags));
    host.write(registers::error_flags, {0x20});
    if (host.read_now(registers::error_flags, flags) && (flags & 0x20))
      harness.fail(format("ERROR_FLAGS reads 0x%04x after a clear of bit 5", flags));
  }
  return run.finish();
}

const std::vector<TestCase> &test_cases() {
  // longest first, so the CI set finishes soon after its slowest test
  static const std::vector<TestCase> cases = {
      {"reservation_meet", true, test_reservation_meet},
      {"imu_gap", true, test_imu_gap},
      {"domain_resets", true, test_domain_resets},
      {"core_reset", true, test_core_reset},
      {"planted_reset_lookup", true, test_planted_reset_lookup},
      {"pixel_reset", true, test_pixel_reset},
      {"cut_before_first_pixel", true, test_cut_before_first_pixel},
      {"reset_windows", true, test_reset_windows},
      {"planted_reset_windows", true, test_planted_reset_windows},
      {"unfetched_rows", true, test_unfetched_rows},
      {"planted_unfetched_rows", true, test_planted_unfetched_rows},
      {"geometry_lock", true, test_geometry_lock},
      {"host_stall", true, test_host_stall},
      {"host_stall_both", true, test_host_stall_both},
      {"sensor_faults", true, test_sensor_faults},
      {"random_writes", true, test_random_writes},
      {"rebuild_tracked", true, test_rebuild_tracked},
      {"planted_rebuild", true, test_planted_rebuild},
      {"build_straddle", true, test_build_straddle},
      {"gyro_pixel_stop", true, test_gyro_pixel_stop},
      {"trace_diverging", true, test_trace_diverging},
      {"imu_reset", true, test_imu_reset},
      {"imu_reset_2", true, test_imu_reset_2},
      {"imu_reset_3", true, test_imu_reset_3},
      {"planted_erased_samples", true, test_planted_erased_samples},
      {"gyro_ring_write", true, test_gyro_ring_write},
      {"imu_stamps", true, test_imu_stamps},
      {"gyro_store_error", true, test_gyro_store_error},
      {"tracking", true, test_tracking},
      {"bridge_backpressure", true, test_bridge_backpressure},
      {"sdram_reset", true, test_sdram_reset},
      {"store_error_prediction", true, test_store_error_prediction},
      {"bridge_reset_packet", true, test_bridge_reset_packet},
      {"bridge_reset_read", true, test_bridge_reset_read},
      {"planted_cut_read", true, test_planted_cut_read},
      {"lock_loss_link", true, test_lock_loss_link},
      {"planted_header", true, test_planted_header},
      {"planted_expectations", true, test_planted_expectations},
      {"pixel_stop", true, test_pixel_stop},
      {"bridge_single_edge", true, test_bridge_single_edge},
      {"planted_byte_swap", true, test_planted_byte_swap},
      {"borders", true, test_borders},
      {"drifting_clocks", true, test_drifting_clocks},
      {"planted_record", true, test_planted_record},
      {"planted_generation", true, test_planted_generation},
      {"planted_misframe", true, test_planted_misframe},
      {"clear_meets_set", true, test_clear_meets_set},
      {"smoke", true, test_smoke},
      {"planted_exposure", true, test_planted_exposure},
      {"planted_imu", true, test_planted_imu},
      {"planted_stamp_at_end", true, test_planted_stamp_at_end},
      {"registers", true, test_registers},
      {"planted_registers", true, test_planted_registers},
      {"planted_convergence", true, test_planted_convergence},
      {"imu_model", true, test_imu_model},

      {"fullsize", false, test_fullsize},
      {"fullsize208", false, test_fullsize208},
      {"projection_time", false, test_projection_time},
      {"projection_time208", false, test_projection_time208},
      {"fullrun", false, test_fullrun},
      {"fullrun208", false, test_fullrun208},
  };
  return cases;
}
