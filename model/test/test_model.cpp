// Unit tests of the bit-exact model, and with --planted the bad inputs each test must reject
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <filesystem>
#include <fstream>
#include <functional>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "vio/chip.hpp"
#include "vio/scenario.hpp"
#include "vio/trace.hpp"

namespace {

struct Test {
  const char *name;
  std::function<bool(bool bad)> body;
};

int failures_in_test = 0;

void check(bool condition, const char *what, long long got, long long expected) {
  if (condition)
    return;
  ++failures_in_test;
  if (failures_in_test <= 3)
    std::printf("    %s: got %lld, expected %lld\n", what, got, expected);
}

void check(bool condition, const char *what) {
  if (condition)
    return;
  ++failures_in_test;
  if (failures_in_test <= 3)
    std::printf("    %s failed\n", what);
}

#define EXPECT_EQ(got, expected)                                      \
  do {                                                                \
    long long got_value = (long long)(got);                           \
    long long expected_value = (long long)(expected);                 \
    check(got_value == expected_value, #got, got_value, expected_value); \
  } while (0)

// fixed-point primitives

bool test_reciprocal(bool bad) {
  int64_t offset = bad ? 1 : 0;
  EXPECT_EQ(vio::restoring_reciprocal(65536 + offset), 131071);
  EXPECT_EQ(vio::restoring_reciprocal(131071 + offset), 65536);
  EXPECT_EQ(vio::restoring_reciprocal(100000 + offset), 85899);
  const int64_t dividend = (int64_t(1) << 33) - 1;
  for (int64_t m_d = 65536; m_d < 131072; ++m_d)
    if (vio::restoring_reciprocal(m_d + offset) != dividend / m_d) {
      check(false, "exhaustive reciprocal", m_d, dividend / m_d);
      break;
    }
  return failures_in_test == 0;
}

bool test_normalization(bool bad) {
  vio::LevelTemplate level;
  level.h_xx = bad ? 300001 * 4 : 300000;
  level.h_yy = 200000;
  level.h_xy = 50000;
  vio::invert_hessian(level, vio::BuilderThresholds{});
  EXPECT_EQ(level.s, 2);
  EXPECT_EQ(level.a, 75000);
  EXPECT_EQ(level.b, 12500);
  EXPECT_EQ(level.c, 50000);
  EXPECT_EQ(level.d, 3593750000ll);
  EXPECT_EQ(level.n, 32);
  EXPECT_EQ(level.e_d, 15);
  EXPECT_EQ(level.m_d, 109672);
  EXPECT_EQ(level.reciprocal, 78323);
  EXPECT_EQ(level.t, 16);
  EXPECT_EQ(level.inverse.m_xx, 59755);
  EXPECT_EQ(level.inverse.m_yy, 89633);
  EXPECT_EQ(level.inverse.m_xy, -14939);
  EXPECT_EQ(level.inverse.k0, 29);
  EXPECT_EQ(int(level.status), int(vio::BuildStatus::ok));

  // negative b shifts by floor, and d <= 0 is low texture
  vio::LevelTemplate flat;
  flat.h_xx = 1000;
  flat.h_yy = 1000;
  flat.h_xy = bad ? 999 : -1000;
  vio::invert_hessian(flat, vio::BuilderThresholds{});
  EXPECT_EQ(int(flat.status), int(vio::BuildStatus::low_texture));
  return failures_in_test == 0;
}

bool test_rejection_thresholds(bool bad) {
  vio::LevelTemplate level;
  level.h_xx = 300000;
  level.h_yy = 200000;
  level.h_xy = 50000;
  // n + 2s = 36, d << s = 14375000000, a + c = 125000 so the eigenvalue limit is 115000
  vio::BuilderThresholds thresholds{bad ? 36 : 37, 0};
  vio::invert_hessian(level, thresholds);
  EXPECT_EQ(int(level.status), int(vio::BuildStatus::low_texture));
  vio::invert_hessian(level, vio::BuilderThresholds{36, 0});
  EXPECT_EQ(int(level.status), int(vio::BuildStatus::ok));

  // d = 5750000 and a + c = 5000, so the eigenvalue limit is 1150
  vio::LevelTemplate weak;
  weak.h_xx = 3000;
  weak.h_yy = 2000;
  weak.h_xy = 500;
  vio::invert_hessian(weak, vio::BuilderThresholds{23, 1151});
  EXPECT_EQ(int(weak.status), int(vio::BuildStatus::low_eigenvalue));
  vio::invert_hessian(weak, vio::BuilderThresholds{23, 1150});
  EXPECT_EQ(int(weak.status), int(vio::BuildStatus::ok));
  vio::invert_hessian(weak, vio::BuilderThresholds{24, 0});
  EXPECT_EQ(int(weak.status), int(vio::BuildStatus::low_texture));
  return failures_in_test == 0;
}

bool test_bilinear(bool bad) {
  EXPECT_EQ(vio::bilinear(10, 20, 30, bad ? 41 : 40, 64, 128), 360);     // 22.5 exactly
  EXPECT_EQ(vio::bilinear(0, 255, 0, 255, 255, 0), 4064);                 // 254.00390625 rounds down
  EXPECT_EQ(vio::bilinear(200, 100, 0, 50, 128, 192), 900);              // 56.25
  EXPECT_EQ(vio::bilinear(7, 7, 7, 7, 255, 255), 112);
  return failures_in_test == 0;
}

bool test_fpn_and_levels(bool bad) {
  EXPECT_EQ(vio::correct_pixel(1000, bad ? 50 : -50), 255);    // clamps at 1023, then at 255
  EXPECT_EQ(vio::correct_pixel(10, 20), 0);
  EXPECT_EQ(vio::correct_pixel(513, 0), 128);
  EXPECT_EQ(vio::correct_pixel(514, 0), 129);
  EXPECT_EQ(vio::correct_pixel(600, 88), 128);
  EXPECT_EQ(vio::correct_pixel(100, -1024), 255);
  EXPECT_EQ(vio::level_coordinate(1000, 1), 500);
  EXPECT_EQ(vio::level_coordinate(1000, 3), 125);
  EXPECT_EQ(vio::level_coordinate(-5, 2), -1);
  EXPECT_EQ(vio::level_coordinate(-7, 1), -3);
  return failures_in_test == 0;
}

bool test_edge_clamping(bool bad) {
  vio::Image8 image(4, 4);
  for (int y = 0; y < 4; ++y)
    for (int x = 0; x < 4; ++x)
      image.at(x, y) = uint8_t(10 * y + x);
  std::vector<uint8_t> tile = vio::fetch_window(image, bad ? -2 : -3, -3, 16);
  EXPECT_EQ(tile[0], 0);                 // (-3, -3)
  EXPECT_EQ(tile[3 * 16 + 4], 1);        // (1, 0)
  EXPECT_EQ(tile[15 * 16 + 15], 33);     // (12, 12)
  EXPECT_EQ(tile[5 * 16 + 0], 20);       // (-3, 2)
  EXPECT_EQ(tile[0 * 16 + 6], 3);        // (3, -3)
  return failures_in_test == 0;
}

bool test_pyramid_edges(bool bad) {
  vio::Image8 image(32, 32, 0);
  image.at(0, 0) = 255;
  image.at(31, 31) = bad ? 200 : 255;
  vio::Pyramid pyramid = vio::build_pyramid(image);
  EXPECT_EQ(pyramid[1].width, 16);
  EXPECT_EQ(pyramid[3].height, 4);
  EXPECT_EQ(pyramid[1].at(0, 0), 121);    // (121 * 255 + 128) >> 8
  EXPECT_EQ(pyramid[1].at(1, 0), 11);     // (11 * 255 + 128) >> 8
  EXPECT_EQ(pyramid[1].at(1, 1), 1);      // (255 + 128) >> 8
  // centre 30 reaches pixel 31 with weight 4 and, clamped from 32, weight 1
  EXPECT_EQ(pyramid[1].at(15, 15), 25);   // (25 * 255 + 128) >> 8
  vio::Image8 flat(48, 32, 77);
  vio::Pyramid flat_pyramid = vio::build_pyramid(flat);
  for (int level = 1; level < vio::levels; ++level)
    EXPECT_EQ(flat_pyramid[level].clamped(-5, 100), 77);
  return failures_in_test == 0;
}

bool test_inverse_against_double(bool bad) {
  vio::Image8 image = vio::textured(96, 96, 0, 0);
  double worst = 0;
  for (int trial = 0; trial < 200; ++trial) {
    int x = 8 + (trial * 37) % 80, y = 8 + (trial * 53) % 80;
    vio::LevelTemplate level = vio::build_level(image, 0, x * 256, y * 256, vio::BuilderThresholds{});
    if (level.status != vio::BuildStatus::ok)
      continue;
    double hxx = double(level.h_xx), hyy = double(level.h_yy), hxy = double(level.h_xy);
    if (bad)
      hxy += 0.01 * hxx;
    double det = hxx * hyy - hxy * hxy;
    double exact[3] = {hyy / det, hxx / det, -hxy / det};
    double scale = std::ldexp(1.0, level.t - 33 - level.e_d - level.s);
    double model[3] = {level.inverse.m_xx * scale, level.inverse.m_yy * scale,
                       level.inverse.m_xy * scale};
    double largest = std::max(std::fabs(exact[0]), std::fabs(exact[1]));
    for (int entry = 0; entry < 3; ++entry)
      worst = std::max(worst, std::fabs(model[entry] - exact[entry]) / largest);
  }
  // stated tolerance: every entry within 2^-12 of the largest diagonal entry
  check(worst <= std::ldexp(1.0, -12), "inverse error, 1e-6 units", (long long)(worst * 1e6),
        (long long)(std::ldexp(1.0, -12) * 1e6));
  return failures_in_test == 0;
}

bool test_tracking_shift(bool bad) {
  const double shifts[5][2] = {{0.37, -0.61}, {1.27, -0.16}, {-2.83, 0.29}, {4.6, 3.1}, {-3.9, 2.7}};
  vio::Image8 reference = vio::textured(288, 320, 0, 0);
  vio::Pyramid reference_pyramid = vio::build_pyramid(reference);
  vio::TrackParams params;
  params.conv_threshold = 4;
  params.resid_threshold = 262143;
  for (const auto &shift : shifts) {
    vio::Image8 moved = vio::textured(288, 320, shift[0] + (bad ? 0.2 : 0), shift[1]);
    vio::Pyramid pyramid = vio::build_pyramid(moved);
    vio::Template feature = vio::build_template(reference_pyramid, 140 * 256 + 40, 150 * 256 - 90,
                                                vio::BuilderThresholds{});
    vio::TrackResult result = vio::track_feature(pyramid, feature, 140 * 256 + 40, 150 * 256 - 90, params);
    double error_x = result.x / 256.0 - (140 + 40 / 256.0 + shift[0]);
    double error_y = result.y / 256.0 - (150 - 90 / 256.0 + shift[1]);
    if (std::getenv("VIO_TEST_VERBOSE"))
      std::printf("    shift %.2f %.2f result %.4f %.4f status %d iterations %d/%d/%d/%d\n", shift[0],
                  shift[1], result.x / 256.0, result.y / 256.0, int(result.status),
                  result.iterations[3], result.iterations[2], result.iterations[1],
                  result.iterations[0]);
    EXPECT_EQ(int(result.status), int(vio::Status::tracked));
    check(std::hypot(error_x, error_y) < 0.05, "tracking error, 1/256 px",
          std::lround(256 * std::hypot(error_x, error_y)), 13);
  }
  return failures_in_test == 0;
}

// loss statuses, their precedence and the tile-exit bit, checked against each run's own trace
bool test_loss_statuses(bool bad) {
  vio::Pyramid reference = vio::build_pyramid(vio::textured(288, 320, 0, 0));
  vio::Pyramid moved = vio::build_pyramid(vio::textured(288, 320, 0.37, -0.61));
  vio::Template feature = vio::build_template(reference, 140 * 256, 150 * 256, vio::BuilderThresholds{});
  vio::TrackParams params;
  params.resid_threshold = 262143;

  // rho grows at the second level-3 iteration
  params.diverge_limit = bad ? 0 : 1;
  vio::TrackResult diverged = vio::track_feature(moved, feature, 140 * 256, 150 * 256, params);
  EXPECT_EQ(int(diverged.status), int(vio::Status::lost_diverged));
  EXPECT_EQ(diverged.iterations[3], 2);
  EXPECT_EQ(diverged.iterations[2], 0);
  if (diverged.trace.size() == 2)
    check(diverged.trace[1].rho > diverged.trace[0].rho, "rho growth", diverged.trace[1].rho,
          diverged.trace[0].rho);

  // residual test after level 0
  params.diverge_limit = 0;
  params.conv_threshold = 8;
  params.resid_threshold = 0;
  vio::TrackResult residual = vio::track_feature(moved, feature, 140 * 256, 150 * 256, params);
  EXPECT_EQ(int(residual.status), int(vio::Status::lost_residual));
  check(residual.iterations[0] > 0 && !residual.trace.empty() && residual.trace.back().rho > 0,
        "level 0 ran with a residual");

  // tile error at level 2 ends the feature at the start of that level
  params.resid_threshold = 262143;
  vio::TrackResult error = vio::track_feature(moved, feature, 140 * 256, 150 * 256, params, 2);
  EXPECT_EQ(int(error.status), int(vio::Status::store_error));
  EXPECT_EQ(error.iterations[2], 0);
  EXPECT_EQ(error.x, 4 * (error.level_runs[2].start_x + feature.level[2].inverse.r_x));

  // start border test, and the store error winning over it
  vio::TrackResult border = vio::track_feature(moved, feature, -20 * 256, 150 * 256, params);
  EXPECT_EQ(int(border.status), int(vio::Status::lost_border));
  EXPECT_EQ(border.iterations[3], 0);
  EXPECT_EQ(border.x, -20 * 256);
  vio::TrackResult both = vio::track_feature(moved, feature, -20 * 256, 150 * 256, params, 3);
  EXPECT_EQ(int(both.status), int(vio::Status::store_error));

  // 28 px off at level 0 is 3.5 px at level 3, so the level-3 tile is left
  vio::TrackResult exit = vio::track_feature(moved, feature, 168 * 256, 150 * 256, params);
  EXPECT_EQ(exit.tile_exit, 8);
  const vio::LevelRun &run = exit.level_runs[3];
  int64_t last_x = 0, last_y = 0;
  for (const vio::Iteration &iteration : exit.trace)
    if (iteration.level == 3) {
      last_x = iteration.next_x;
      last_y = iteration.next_y;
    }
  int64_t offset_x = (last_x >> 8) - run.tile_x, offset_y = (last_y >> 8) - run.tile_y;
  bool outside = offset_x < 4 || offset_x > 11 || offset_y < 4 || offset_y > 11;
  check(outside && run.iterations < vio::max_iterations, "level 3 ended outside its tile");
  return failures_in_test == 0;
}

// engine trace of a diverging and a converging feature, the entries made of it, and every update
// rebuilt from the entries against the model's own. The planted run corrupts one traced point.
bool test_trace(bool bad) {
  vio::Pyramid reference = vio::build_pyramid(vio::textured(288, 320, 0, 0));
  vio::Pyramid moved = vio::build_pyramid(vio::textured(288, 320, 0.37, -0.61));
  vio::Template feature = vio::build_template(reference, 140 * 256, 150 * 256, vio::BuilderThresholds{});
  vio::TrackParams params;
  params.resid_threshold = 262143;

  for (int run = 0; run < 2; ++run) {
    params.diverge_limit = run == 0 ? 1 : 0;
    params.conv_threshold = run == 0 ? 0 : 4;
    vio::FeatureTrace trace;
    vio::TrackResult plain = vio::track_feature(moved, feature, 140 * 256, 150 * 256, params);
    vio::TrackResult traced = vio::track_feature(moved, feature, 140 * 256, 150 * 256, params, -1, &trace);
    EXPECT_EQ(traced.x, plain.x);
    EXPECT_EQ(traced.y, plain.y);
    EXPECT_EQ(int(traced.status), int(plain.status));
    EXPECT_EQ(int(traced.status), int(run == 0 ? vio::Status::lost_diverged : vio::Status::tracked));

    // one start per level that ran, every iteration, one finish last
    size_t starts = 0, steps = 0;
    for (const vio::TraceEvent &event : trace) {
      starts += event.kind == vio::TraceKind::level_start;
      steps += event.kind == vio::TraceKind::iteration;
    }
    size_t levels_run = 0;
    for (const vio::LevelRun &level_run : traced.level_runs)
      levels_run += level_run.ran;
    EXPECT_EQ(starts, levels_run);
    EXPECT_EQ(steps, traced.trace.size());
    check(!trace.empty() && trace.back().kind == vio::TraceKind::finish, "finish event last");
    if (run == 0 && !trace.empty()) {
      EXPECT_EQ(trace.back().level, 3);
      EXPECT_EQ(trace.back().iteration, 2);
      EXPECT_EQ(trace[2].growth, 1);
      EXPECT_EQ(trace.back().rho, traced.trace.back().rho);
    }

    if (bad && run == 1 && trace.size() > 3)
      trace[2].x += 1 << trace[2].level;

    // entries of engine 2, slot 57, and the updates rebuilt from them
    std::vector<vio::TraceEntry> entries = vio::trace_entries(2, 57, trace);
    std::vector<vio::TraceFields> fields;
    for (const vio::TraceEntry &entry : entries) {
      fields.push_back(vio::unpack_trace_entry(entry));
      check(vio::pack_trace_entry(fields.back()) == entry, "entry round trip");
      EXPECT_EQ(fields.back().engine, 2);
      EXPECT_EQ(fields.back().slot, 57);
    }
    EXPECT_EQ(int(fields.back().kind), int(vio::TraceKind::finish));
    EXPECT_EQ(fields.back().info, int(traced.status));
    std::vector<vio::RebuiltUpdate> updates = vio::rebuild_updates(fields);
    EXPECT_EQ(updates.size(), traced.trace.size());
    for (size_t i = 0; i < updates.size() && i < traced.trace.size(); ++i) {
      const vio::Iteration &iteration = traced.trace[i];
      check(updates[i].exact, "update rebuilt exactly");
      EXPECT_EQ(updates[i].level, iteration.level);
      EXPECT_EQ(updates[i].iteration, iteration.number);
      EXPECT_EQ(updates[i].d_x, iteration.d_x);
      EXPECT_EQ(updates[i].d_y, iteration.d_y);
    }
  }

  // field positions of one entry, typed from the specification's table
  vio::TraceFields fields;
  fields.kind = vio::TraceKind::finish;
  fields.engine = 3;
  fields.slot = 103;
  fields.level = 2;
  fields.iteration = 10;
  fields.info = 2;
  fields.x = 0x2abcd;
  fields.y = 0x1f00f;
  fields.residual = 0xfffe;
  check(vio::pack_trace_entry(fields).hex() == "fffef807d579a5567e", "entry hex");

  // a residual above 16 bits saturates, a negative point clamps to zero
  vio::FeatureTrace wide(1);
  wide[0].kind = vio::TraceKind::iteration;
  wide[0].rho = 200000;
  wide[0].x = -5;
  wide[0].y = 1 << 20;
  vio::TraceFields saturated = vio::unpack_trace_entry(vio::trace_entries(0, 0, wide)[0]);
  EXPECT_EQ(saturated.residual, 65535);
  EXPECT_EQ(saturated.x, 0);
  EXPECT_EQ(saturated.y, (1 << 17) - 1);
  return failures_in_test == 0;
}

bool test_records(bool bad) {
  vio::FrameHeader header;
  header.camera = 1;
  header.number = 0xbeef;
  header.generation = 0x5a;
  header.timestamp = 0x89abcdef;
  header.overrun = true;
  header.count = bad ? 191 : 192;
  vio::Record record = vio::header_record(header);
  // 69:62 = 0xc0, 61 overrun, 59:28 timestamp, 27:20 generation, 19:4 frame, 3 camera, type 1
  check(record.hex() == "30289abcdef5abeef9", "header hex");
  vio::Record parsed;
  check(vio::Record::from_hex(record.hex(), parsed) && parsed == record, "hex round trip");
  int iterations[4] = {10, 3, 2, 1};
  vio::Record feature = vio::feature_record(0, 191, -300, 200000, iterations, 1, 0x9);
  EXPECT_EQ(feature.get(29, 12), 0);
  EXPECT_EQ(feature.get(46, 30), 131071);
  EXPECT_EQ(feature.get(50, 47), 10);
  EXPECT_EQ(feature.get(62, 59), 1);
  EXPECT_EQ(feature.get(69, 66), 9);
  return failures_in_test == 0;
}

// slot lifecycle, generations, acceptance and ordering
bool test_chip_rules(bool bad) {
  vio::Chip chip(288, 320, 96);
  vio::Image16 raw(288, 320);
  for (int y = 0; y < 320; ++y)
    for (int x = 0; x < 288; ++x)
      raw.at(x, y) = uint16_t(4 * std::lround(vio::texture_value(x, y)));

  vio::TrackParams params;
  params.prediction_mode = vio::PredictionMode::hold;
  params.conv_threshold = 8;
  params.resid_threshold = 262143;
  chip.stage_params(0, params);
  chip.stage_valid(0, 5, true);
  chip.stage_valid(0, 150, true);
  EXPECT_EQ(chip.commit(), 1);

  vio::FrameInput frame;
  frame.raw = &raw;
  frame.number = 7;
  frame.timestamp = 1000;
  vio::FrameOutput first = chip.process_frame(0, frame);
  EXPECT_EQ(first.header.count, 0);

  // builds on frame 7, tracked from frame 8 on
  vio::BuildCommand build;
  build.slot = 150;
  build.x0 = 100 * 256;
  build.y0 = 120 * 256;
  build.frame = bad ? 6 : 7;
  EXPECT_EQ(int(chip.build(build).status), int(vio::BuildStatus::ok));
  build.slot = 5;
  EXPECT_EQ(int(chip.build(build).status), int(vio::BuildStatus::ok));
  build.slot = 6;
  build.outcome = vio::BuildOutcome::store_error;
  EXPECT_EQ(int(chip.build(build).status), int(vio::BuildStatus::store_error));

  frame.number = 8;
  vio::FrameOutput second = chip.process_frame(0, frame);
  EXPECT_EQ(second.header.count, 2);
  EXPECT_EQ(second.header.generation, 1);
  EXPECT_EQ(second.features.size(), 2u);
  if (second.features.size() == 2) {
    EXPECT_EQ(second.features[0].slot, 5);
    EXPECT_EQ(second.features[1].slot, 150);
    EXPECT_EQ(second.features[1].result.x, 100 * 256);
  }

  // A slot tracked in frame 8 is rebuilt on frame 8 after its record and tracked from the new
  // position in frame 9. A build naming frame 7 is stale.
  build = vio::BuildCommand{};
  build.slot = 5;
  build.x0 = 160 * 256;
  build.y0 = 200 * 256;
  build.frame = 8;
  EXPECT_EQ(int(chip.build(build).status), int(vio::BuildStatus::ok));
  EXPECT_EQ(chip.slot(0, 5).position.x, 160 * 256);
  EXPECT_EQ(chip.slot(0, 5).build_frame, 8u);
  build.frame = 7;
  EXPECT_EQ(int(chip.build(build).status), int(vio::BuildStatus::frame_stale));

  // failed reservations: the frames join one marker, tracking still runs
  frame.number = 9;
  frame.reservation_failed = true;
  vio::FrameOutput third = chip.process_frame(0, frame);
  EXPECT_EQ(third.records.size(), 0u);
  EXPECT_EQ(chip.marker_pending(0), true);
  frame.number = 10;
  chip.process_frame(0, frame);
  EXPECT_EQ(chip.stream(0).size(), 9u);    // 1 + 3 builds + 3 + 2 replies
  frame.number = 11;
  frame.reservation_failed = false;
  vio::FrameOutput fourth = chip.process_frame(0, frame);
  EXPECT_EQ(fourth.records.size(), 4u);    // marker, header, two features
  const vio::Record &marker = fourth.records[0];
  EXPECT_EQ(int(marker.type()), int(vio::RecordType::dropped));
  EXPECT_EQ(marker.get(19, 4), 9);
  EXPECT_EQ(marker.get(35, 20), 10);
  EXPECT_EQ(marker.get(59, 52), 0);
  EXPECT_EQ(marker.get(71, 60), 4);
  EXPECT_EQ(int(fourth.records[1].type()), int(vio::RecordType::header));
  if (fourth.features.size() == 2)
    EXPECT_EQ(fourth.features[0].result.x, 160 * 256);
  EXPECT_EQ(chip.marker_pending(0), false);
  EXPECT_EQ(chip.stream(0).size(), 13u);
  return failures_in_test == 0;
}

// 104 slots per engine: slot 207 belongs to engine 1 and is tracked like any other
bool test_wide_budget(bool bad) {
  vio::Chip chip(752, 480, 104);
  EXPECT_EQ(chip.camera_slots(), 208);
  vio::Image16 raw(752, 480);
  for (int y = 0; y < 480; ++y)
    for (int x = 0; x < 752; ++x)
      raw.at(x, y) = uint16_t(4 * std::lround(vio::texture_value(x, y)));
  vio::TrackParams params;
  params.resid_threshold = 262143;
  chip.stage_params(1, params);
  chip.stage_valid(1, 207, true);
  chip.commit();
  vio::FrameInput frame;
  frame.raw = &raw;
  frame.number = 1;
  chip.process_frame(1, frame);
  vio::BuildCommand build;
  build.camera = 1;
  build.slot = 207;
  build.x0 = 700 * 256;
  build.y0 = 400 * 256;
  build.frame = 1;
  chip.build(build);
  frame.number = 2;
  if (bad) {
    chip.stage_valid(1, 207, false);
    chip.commit();
  }
  vio::FrameOutput output = chip.process_frame(1, frame);
  EXPECT_EQ(output.features.size(), 1u);
  if (!output.features.empty()) {
    EXPECT_EQ(output.features[0].slot, 207);
    EXPECT_EQ(output.features[0].record.get(11, 4), 207);
  }
  return failures_in_test == 0;
}

// gyro samples integrated between triggers give the scene's rotation
bool test_gyro_integration(bool bad) {
  vio::SceneConfig config;
  config.frames = 20;
  vio::Scene scene(config);
  std::vector<vio::GyroSample> samples = scene.gyro();
  if (bad)
    config.imu_rotation[2] += 90;
  double worst = 0;
  for (int camera = 0; camera < 2; ++camera)
    for (int frame = 1; frame < config.frames; ++frame) {
      vio::Matrix3 measured = vio::integrate_gyro(config, samples, camera,
                                                  scene.frame_timestamp(frame - 1),
                                                  scene.frame_timestamp(frame));
      vio::Matrix3 truth = vio::multiply(vio::transpose(scene.camera_rotation(camera, scene.frame_time(frame - 1))),
                                         scene.camera_rotation(camera, scene.frame_time(frame)));
      vio::Vector3 difference = vio::rotation_vector(vio::multiply(vio::transpose(truth), measured));
      worst = std::max(worst, std::sqrt(difference[0] * difference[0] + difference[1] * difference[1] +
                                        difference[2] * difference[2]) * 180 / 3.14159265358979);
    }
  // noise and 1/16.4 deg/s steps leave well under a hundredth of a degree per frame
  check(worst < 0.01, "gyro rotation error, millidegrees", std::lround(worst * 1000), 10);
  return failures_in_test == 0;
}

// Newton-Raphson reciprocal of the projection against exact division
bool test_newton_reciprocal(bool bad) {
  int64_t offset = bad ? 1 : 0;
  EXPECT_EQ(vio::reciprocal_seed(0), 260112);
  EXPECT_EQ(vio::reciprocal_seed(63), 131586);
  EXPECT_EQ(vio::newton_reciprocal((1 << 17) + offset), 1 << 18);
  EXPECT_EQ(vio::newton_reciprocal((1 << 18) - 1 + offset), 131073);

  // within one unit of 2^35 / m over every mantissa
  for (int64_t mantissa = 1 << 17; mantissa < (1 << 18); ++mantissa) {
    const int64_t reciprocal = vio::newton_reciprocal(mantissa + offset);
    const int64_t floor = (int64_t(1) << 35) / mantissa;
    if (reciprocal != floor && !(reciprocal == floor + 1 && floor * mantissa != int64_t(1) << 35)) {
      check(false, "exhaustive Newton-Raphson reciprocal", reciprocal, floor);
      break;
    }
  }
  return failures_in_test == 0;
}

std::deque<vio::ImuSample> imu_ring(uint32_t first, uint32_t step, int count) {
  std::deque<vio::ImuSample> ring;
  for (int index = 0; index < count; ++index)
    ring.push_back(vio::ImuSample{first + uint32_t(index) * step,
                                  {int16_t(10 * index), int16_t(-20), int16_t(300 - index)}});
  return ring;
}

// partial weights of the samples at both ends of the interval
bool test_gyro_weights(bool bad) {
  vio::GyroParams params;
  params.bias = {2, 0, -1};
  std::deque<vio::ImuSample> ring = imu_ring(1000, 50000, 4);

  // stamps 1000, 51000, 101000, 151000, interval 30000 to 120000
  vio::GyroIntegration sums = vio::integrate_samples(ring, bad ? 30500 : 30000, 120000, params);
  EXPECT_EQ(sums.valid, 1);
  EXPECT_EQ(sums.first, 0);
  EXPECT_EQ(sums.last, 2);
  EXPECT_EQ(sums.sum[0], 21000 * -2 + 50000 * 8 + 19000 * 18);
  EXPECT_EQ(sums.sum[1], 90000 * -20);
  EXPECT_EQ(sums.sum[2], 21000 * 301 + 50000 * 300 + 19000 * 299);

  // interval inside one sample
  sums = vio::integrate_samples(ring, 60000, 70000, params);
  EXPECT_EQ(sums.first, 1);
  EXPECT_EQ(sums.sum[2], 10000 * 300);

  // stamps across the wrap of the timebase
  ring = imu_ring(0xffff0000u, 50000, 4);
  sums = vio::integrate_samples(ring, 0xffff0000u + 25000, 0xffff0000u + 75000, params);
  EXPECT_EQ(sums.valid, 1);
  EXPECT_EQ(sums.sum[1], 50000 * -20);
  return failures_in_test == 0;
}

// an interval beyond 128 ms, a missing sample or a lost start gives no prediction
bool test_gyro_gap(bool bad) {
  vio::GyroParams params;
  std::deque<vio::ImuSample> ring = imu_ring(0, 50000, 140);
  const uint32_t limit = 6400000;
  EXPECT_EQ(vio::integrate_samples(ring, 10, 10 + limit, params).valid, 1);
  EXPECT_EQ(vio::integrate_samples(ring, 10, 11 + limit - (bad ? 2 : 0), params).valid, 0);

  // two missing samples leave a 150000-cycle span
  ring.erase(ring.begin() + 50, ring.begin() + 52);
  EXPECT_EQ(vio::integrate_samples(ring, 1000000, 2000000, params).valid, 1);
  EXPECT_EQ(vio::integrate_samples(ring, 2000000, bad ? 2400000 : 2600000, params).valid, 0);

  // start older than the oldest sample in the ring
  EXPECT_EQ(vio::integrate_samples(ring, bad ? 0 : 0xffffff00u, 100000, params).valid, 0);
  return failures_in_test == 0;
}

vio::GyroParams projection_params() {
  vio::GyroParams params;
  for (int axis = 0; axis < 3; ++axis)
    params.rotation[axis][axis] = 16384;
  params.scale = 1 << 15;
  params.focal_x = params.focal_y = 400 * 16;
  params.centre_x = 6008;       // 375.5 px
  params.centre_y = 3832;       // 239.5 px
  return params;
}

// hand-worked projection, and the whole image against double precision
bool test_gyro_projection(bool bad) {
  vio::GyroParams params = projection_params();
  vio::GyroIntegration sums;
  sums.valid = true;

  // no rotation maps every position onto itself
  vio::GyroFrame frame = vio::gyro_frame(sums, params);
  vio::Projection point = vio::project(frame, params, 100 * 256 + 17, 400 * 256 + 3);
  EXPECT_EQ(point.x, 100 * 256 + 17);
  EXPECT_EQ(point.y, 400 * 256 + 3);

  // 10486 / 2^20 rad about the camera's y axis moves the centre by -f tan(theta)
  sums.sum = {0, int64_t(bad ? 10487 : 10486) << 16, 0};
  frame = vio::gyro_frame(sums, params);
  EXPECT_EQ(frame.theta[1], 10486);
  EXPECT_EQ(frame.rotation[0][2], -655);
  EXPECT_EQ(frame.rotation[2][2], 65533);
  point = vio::project(frame, params, 6008 * 16, 3832 * 16);
  EXPECT_EQ(point.denominator, int64_t(65533) << 24);
  EXPECT_EQ(point.length, 40);
  EXPECT_EQ(point.mantissa, 262132);
  EXPECT_EQ(point.x, 95105);
  EXPECT_EQ(point.y, 3832 * 16);

  // rotations up to 0.06 rad, within 0.03 px of the exact homography
  double worst = 0;
  const double focal = 400, centre_x = 375.5, centre_y = 239.5;
  const int64_t angles[][3] = {{20000, -35000, 9000}, {-52000, 4000, 30000}, {7000, 12000, -52000}};
  for (const auto &angle : angles) {
    sums.sum = {angle[0] << 16, angle[1] << 16, angle[2] << 16};
    frame = vio::gyro_frame(sums, params);
    vio::Vector3 theta{};
    for (int axis = 0; axis < 3; ++axis)
      theta[axis] = -double(angle[axis]) / 1048576.0;
    vio::Matrix3 rotation = vio::rotation(theta);
    for (int y = 0; y < 480; y += 40)
      for (int x = 0; x < 752; x += 47) {
        point = vio::project(frame, params, x * 256, y * 256);
        vio::Vector3 ray = vio::multiply(rotation, vio::Vector3{(x - centre_x) / focal, (y - centre_y) / focal, 1});
        double exact_x = centre_x + focal * ray[0] / ray[2];
        double exact_y = centre_y + focal * ray[1] / ray[2];
        worst = std::max(worst, std::hypot(point.x / 256.0 - exact_x, point.y / 256.0 - exact_y));
      }
  }
  check(worst < 0.03, "projection error, 1/1000 px", std::lround(worst * 1000), 30);
  return failures_in_test == 0;
}

// One camera in gyro mode at rest, a sample every millisecond, frame 1 published at 100,000 and
// slot 0 built on it
struct GyroChip {
  vio::Chip chip{288, 320, 96};
  vio::Image16 raw{288, 320};
  vio::GyroParams gyro = projection_params();
  vio::FrameInput frame;
  vio::BuildCommand build;
  uint32_t stamp = 0;

  GyroChip() {
    for (int y = 0; y < 320; ++y)
      for (int x = 0; x < 288; ++x)
        raw.at(x, y) = uint16_t(4 * std::lround(vio::texture_value(x, y)));
    vio::TrackParams params;
    params.prediction_mode = vio::PredictionMode::gyro;
    params.conv_threshold = 8;
    params.resid_threshold = 262143;
    gyro.centre_x = 143 * 16;
    gyro.centre_y = 159 * 16;
    chip.stage_params(0, params);
    chip.stage_gyro(0, gyro);
    chip.stage_valid(0, 0, true);
    chip.commit();

    samples_until(120000);
    frame.raw = &raw;
    frame.number = 1;
    frame.timestamp = 100000;
    chip.process_frame(0, frame);
    build.x0 = 140 * 256 + 30;
    build.y0 = 150 * 256 + 100;
    build.frame = 1;
    chip.build(build);
  }

  void samples_until(uint32_t end) {
    for (; stamp <= end; stamp += 50000)
      chip.imu_sample(vio::ImuSample{stamp, {0, 0, 0}});
  }
};

// gyro mode in the chip: a dropped frame extends the interval, a long gap loses the slot
bool test_gyro_chip(bool bad) {
  GyroChip run;
  vio::Chip &chip = run.chip;
  vio::FrameInput &frame = run.frame;
  const vio::BuildCommand &build = run.build;
  auto samples_until = [&](uint32_t end) { run.samples_until(end); };

  // frame 2 dropped, frame 3 integrates from frame 1
  vio::FrameInput dropped;
  dropped.number = 2;
  dropped.timestamp = 933333;
  dropped.dropped = true;
  chip.process_frame(0, dropped);
  samples_until(1800000);
  frame.number = 3;
  frame.timestamp = 1766666;
  vio::FrameOutput output = chip.process_frame(0, frame);
  EXPECT_EQ(output.projected, 1);
  EXPECT_EQ(output.gyro.integration.from, 100000u);
  EXPECT_EQ(output.projections[0].x, build.x0);
  EXPECT_EQ(output.projections[0].y, build.y0);
  EXPECT_EQ(int(output.features.at(0).result.status), int(vio::Status::tracked));

  // next trigger 128 ms and one cycle later
  frame.number = 4;
  frame.timestamp = 1766666 + 6400001 - (bad ? 2 : 0);
  samples_until(frame.timestamp + 100000);
  output = chip.process_frame(0, frame);
  EXPECT_EQ(int(output.features.at(0).result.status), int(vio::Status::no_prediction));
  return failures_in_test == 0;
}

// intrinsics outside their range give no prediction for the frames that latch them
bool test_gyro_out_of_range(bool bad) {
  GyroChip run;
  vio::Chip &chip = run.chip;
  vio::FrameInput &frame = run.frame;
  vio::BuildCommand &build = run.build;
  const vio::GyroParams &gyro = run.gyro;

  // frames 16.7 ms apart, each latching the set staged before it
  auto publish = [&]() {
    frame.number++;
    frame.timestamp += 833333;
    run.samples_until(frame.timestamp + 100000);
    return chip.process_frame(0, frame);
  };

  // A lost slot is built again on a frame of its own, since it is live in the frame that lost it.
  auto next_frame = [&](const vio::GyroParams &set) {
    if (!chip.slot(0, 0).ready) {
      publish();
      build.frame = frame.number;
      chip.build(build);
    }
    chip.stage_gyro(0, set);
    chip.commit();
    return publish();
  };
  auto status = [](const vio::FrameOutput &output) {
    return int(output.features.at(0).result.status);
  };
  const int tracked = int(vio::Status::tracked);
  const int missing = int(vio::Status::no_prediction);

  vio::GyroParams low = gyro;
  low.focal_x = bad ? 1024 : 1023;
  low.focal_y = 1024;
  EXPECT_EQ(status(next_frame(low)), missing);

  vio::GyroParams ratio = gyro;
  ratio.focal_y = 1500;
  ratio.focal_x = 3001;
  EXPECT_EQ(status(next_frame(ratio)), missing);
  ratio.focal_x = 1500;
  ratio.focal_y = 3001;
  EXPECT_EQ(status(next_frame(ratio)), missing);

  // the limits themselves are in range, and T0 moved on at every frame
  ratio.focal_y = 3000;
  vio::FrameOutput output = next_frame(ratio);
  EXPECT_EQ(status(output), tracked);
  EXPECT_EQ(output.gyro.integration.from, frame.timestamp - 833333);

  // a centre beyond 14 bits keeps its low 14 bits, as the register does
  vio::GyroParams wide = gyro;
  wide.centre_x = 0x4000 + 143 * 16;
  wide.centre_y = 0xc000 + 159 * 16;
  output = next_frame(wide);
  EXPECT_EQ(chip.committed(0, chip.generation()).gyro.centre_x, 143 * 16);
  EXPECT_EQ(chip.committed(0, chip.generation()).gyro.centre_y, 159 * 16);
  EXPECT_EQ(status(output), tracked);
  return failures_in_test == 0;
}

// Three frames of a fast rotation about x, in gyro mode, with 40 templates built on frame 0
// across the centre
struct GyroRun {
  vio::SceneConfig config;
  std::unique_ptr<vio::Scene> scene;
  std::vector<vio::GyroSample> samples;
  std::vector<std::array<vio::Image16, 2>> frames;
  std::unique_ptr<vio::Chip> chip;
  size_t next = 0;

  GyroRun() {
    config.width = 288;
    config.height = 320;
    config.frames = 3;
    config.supersampling = 1;
    config.fpn_sigma = 0;
    config.rotation_amplitude = {6.0, 0.0, 0.0};
    config.rotation_frequency = {12.3, 0.43, 0.23};
    config.translation_amplitude = {0.0, 0.0, 0.0};
    scene = std::make_unique<vio::Scene>(config);
    samples = scene->gyro();
    frames = vio::render_frames(*scene, 0, 3, 4);

    chip = std::make_unique<vio::Chip>(config.width, config.height, 96);
    vio::TrackParams params;
    params.prediction_mode = vio::PredictionMode::gyro;
    params.conv_threshold = 8;
    params.resid_threshold = 262143;
    params.builder.det_log2 = config.det_log2_threshold;
    params.builder.eigenvalue = config.eig_threshold;
    chip->stage_params(0, params);
    chip->stage_gyro(0, vio::gyro_params(config, 0));
    for (int slot = 0; slot < 40; ++slot)
      chip->stage_valid(0, slot, true);
    chip->commit();

    vio::FrameInput input;
    input.raw = &frames[0][0];
    input.timestamp = scene->frame_timestamp(0);
    samples_until(0);
    chip->process_frame(0, input);
    for (int slot = 0; slot < 40; ++slot) {
      vio::BuildCommand build;
      build.slot = slot;
      vio::Point point = built(slot);
      build.x0 = point.x;
      build.y0 = point.y;
      chip->build(build);
    }
  }

  static vio::Point built(int slot) {
    return vio::Point{(110 + 10 * (slot % 8)) * 256, (100 + 28 * (slot / 8)) * 256};
  }

  void samples_until(int frame) {
    uint32_t until = scene->frame_timestamp(frame) + 400000;
    for (; next < samples.size() && samples[next].timestamp <= until; ++next)
      chip->imu_sample(vio::ImuSample{samples[next].timestamp, samples[next].raw});
  }

  // level-0 distance of a tracked feature from the truth at frame 2, or -1 when lost
  double error_at_frame_2(const vio::FeatureOutput &feature, double *motion = nullptr) const {
    vio::Point start = built(feature.slot);
    vio::Vector3 point = scene->back_project(0, scene->frame_time(0), start.x / 256.0, start.y / 256.0);
    double truth_x, truth_y;
    scene->project(0, scene->frame_time(2), point, truth_x, truth_y);
    if (motion)
      *motion = std::hypot(truth_x - start.x / 256.0, truth_y - start.y / 256.0);
    if (feature.result.status != vio::Status::tracked)
      return -1;
    return std::hypot(feature.result.x / 256.0 - truth_x, feature.result.y / 256.0 - truth_y);
  }
};

// a dropped frame under fast rotation: the interval spans both frame periods
bool test_gyro_dropped_frame(bool bad) {
  GyroRun run;
  vio::Chip &chip = *run.chip;
  vio::FrameInput input;

  // frame 1 dropped, or tracked on frame 0's image when planted
  input.raw = &run.frames[0][0];
  input.number = 1;
  input.timestamp = run.scene->frame_timestamp(1);
  input.dropped = !bad;
  run.samples_until(1);
  chip.process_frame(0, input);

  input.number = 2;
  input.dropped = false;
  input.raw = &run.frames[2][0];
  input.timestamp = run.scene->frame_timestamp(2);
  run.samples_until(2);
  vio::FrameOutput output = chip.process_frame(0, input);

  int built = 0, close = 0;
  double shift = 0;
  for (const vio::FeatureOutput &feature : output.features) {
    double motion = 0;
    double error = run.error_at_frame_2(feature, &motion);
    shift = std::max(shift, motion);
    ++built;
    if (error >= 0 && error < 0.5)
      ++close;
  }
  check(shift > 60, "image motion over the two periods, px", std::lround(shift), 60);
  check(built >= 30, "templates built", built, 30);
  check(10 * close >= 9 * built, "features within 0.5 px", close, built);
  return failures_in_test == 0;
}

// A store error on frame 1 leaves the slot at its frame-1 prediction, so frame 2's projection from
// frame 1's trigger finds it. The planted run predicts the failed slots from frame 0's positions.
bool test_gyro_store_error(bool bad) {
  GyroRun run;
  vio::Chip &chip = *run.chip;

  // frame 1: every level-3 tile read of the even slots ends with an error
  vio::FrameInput input;
  input.number = 1;
  input.raw = &run.frames[1][0];
  input.timestamp = run.scene->frame_timestamp(1);
  run.samples_until(1);
  for (int slot = 0; slot < 40; slot += 2)
    input.store_errors.push_back(vio::StoreErrorInjection{slot, 3});
  if (bad) {
    vio::Chip copy = chip;
    vio::FrameOutput projected = copy.process_frame(0, input);
    input.gyro_prediction.assign(size_t(chip.camera_slots()), vio::Point{});
    for (int slot = 0; slot < 40; ++slot) {
      const vio::Projection &projection = projected.projections[size_t(slot)];
      input.gyro_prediction[size_t(slot)] =
          slot % 2 == 0 ? GyroRun::built(slot) : vio::Point{projection.x, projection.y};
    }
  }
  vio::FrameOutput middle = chip.process_frame(0, input);
  int errors = 0;
  for (const vio::FeatureOutput &feature : middle.features)
    errors += feature.result.status == vio::Status::store_error;
  check(errors == 20, "store errors on frame 1", errors, 20);

  input.number = 2;
  input.raw = &run.frames[2][0];
  input.timestamp = run.scene->frame_timestamp(2);
  input.store_errors.clear();
  input.gyro_prediction.clear();
  run.samples_until(2);
  vio::FrameOutput output = chip.process_frame(0, input);

  int count = 0, close = 0;
  for (const vio::FeatureOutput &feature : output.features) {
    if (feature.slot % 2 != 0)
      continue;
    ++count;
    double error = run.error_at_frame_2(feature);
    if (error >= 0 && error < 0.5)
      ++close;
  }
  check(count >= 15, "slots with a store error on frame 1", count, 15);
  check(10 * close >= 9 * count, "features within 0.5 px after the store error", close, count);
  return failures_in_test == 0;
}

// vio_scene's script replayed through the runner gives the host loop's records
bool script_replay(bool bad, bool gyro) {
  vio::SceneConfig config;
  config.width = 288;
  config.height = 320;
  config.frames = 3;
  config.supersampling = 1;
  config.feature_spacing = 16;
  vio::Scene scene(config);
  std::string directory = std::filesystem::temp_directory_path().string() + (gyro ? "/vio_model_replay_gyro" : "/vio_model_replay");
  std::filesystem::create_directories(directory + "/camera0");
  std::filesystem::create_directories(directory + "/camera1");
  std::ostringstream script;
  vio::HostLoopOptions options;
  options.script = &script;
  options.frame_directory = directory;
  options.gyro_prediction = gyro;
  vio::HostLoop host(scene, options);
  host.calibrate_fpn();
  auto frames = vio::render_frames(scene, 0, config.frames, 4);
  for (int frame = 0; frame < config.frames; ++frame)
    host.step(frame, {&frames[frame][0], &frames[frame][1]});

  std::string text = script.str();
  if (bad)
    text.replace(text.find("commit"), 6, "commit\ncommit");
  std::istringstream input(text);
  std::vector<vio::Record> replayed;
  vio::ScriptRunner runner(directory);
  runner.run(input, [&](const vio::Record &record) { replayed.push_back(record); });
  check(replayed == host.stream(), "replayed records equal", (long long)replayed.size(),
        (long long)host.stream().size());
  check(host.observations().size() > 300, "features tracked", (long long)host.observations().size(), 300);
  if (gyro)
    check(text.find("\nimu ") != std::string::npos && text.find("\ngyro 1 ") != std::string::npos,
          "gyro registers and samples in the script");
  std::filesystem::remove_all(directory);
  return failures_in_test == 0;
}

bool test_script_replay(bool bad) { return script_replay(bad, false); }
bool test_gyro_script_replay(bool bad) { return script_replay(bad, true); }

}  // namespace

int main(int argc, char **argv) {
  bool planted = argc > 1 && !std::strcmp(argv[1], "--planted");
  const Test tests[] = {
      {"reciprocal", test_reciprocal},
      {"normalization", test_normalization},
      {"rejection thresholds", test_rejection_thresholds},
      {"bilinear", test_bilinear},
      {"fpn and level coordinates", test_fpn_and_levels},
      {"edge clamping", test_edge_clamping},
      {"pyramid edges", test_pyramid_edges},
      {"inverse against double", test_inverse_against_double},
      {"tracking a shift", test_tracking_shift},
      {"loss statuses", test_loss_statuses},
      {"engine trace and rebuilt updates", test_trace},
      {"records", test_records},
      {"chip rules", test_chip_rules},
      {"104 slots per engine", test_wide_budget},
      {"gyro integration", test_gyro_integration},
      {"Newton-Raphson reciprocal", test_newton_reciprocal},
      {"gyro end weights", test_gyro_weights},
      {"gyro gaps", test_gyro_gap},
      {"gyro projection", test_gyro_projection},
      {"gyro mode in the chip", test_gyro_chip},
      {"gyro intrinsics out of range", test_gyro_out_of_range},
      {"gyro across a dropped frame", test_gyro_dropped_frame},
      {"gyro after a store error", test_gyro_store_error},
      {"script replay", test_script_replay},
      {"gyro script replay", test_gyro_script_replay},
  };

  int passed = 0, failed = 0;
  for (const Test &test : tests) {
    failures_in_test = 0;
    bool ok = false;
    try {
      ok = test.body(planted);
    } catch (const std::exception &error) {
      std::printf("    exception: %s\n", error.what());
    }
    ok = ok && failures_in_test == 0;
    // a planted run passes a test only when the bad input is caught
    bool counted = planted ? !ok : ok;
    std::printf("%s %s%s\n", counted ? "PASS" : "FAIL", test.name,
                planted ? (ok ? " (bad input not caught)" : " (bad input caught)") : "");
    (counted ? passed : failed)++;
  }
  std::printf("%s%d passed, %d failed\n", planted ? "planted: " : "", passed, failed);
  return failed == 0 ? 0 : 1;
}
