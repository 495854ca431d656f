// Coarse-to-fine inverse-compositional tracking of one feature
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "vio/image.hpp"
#include "vio/template.hpp"

namespace vio {

enum class Status : uint8_t {
  tracked = 0,
  lost_border = 1,
  lost_diverged = 2,
  lost_residual = 3,
  store_error = 4,
  no_prediction = 5,
};

enum class PredictionMode : uint8_t { hold = 0, host = 1, gyro = 2 };

// fields of track_params_t
struct TrackParams {
  PredictionMode prediction_mode = PredictionMode::hold;
  uint32_t conv_threshold = 0;    // 16 bits, 1/256 pixel
  uint32_t resid_threshold = 0;   // 18 bits
  uint32_t diverge_limit = 0;     // 4 bits
  BuilderThresholds builder;
};

// one iteration on one 16x16 tile
struct Iteration {
  int level = 0;
  int number = 0;              // 1..10 within the level
  int64_t q_x = 0;             // position before the update
  int64_t q_y = 0;
  int fraction_x = 0;
  int fraction_y = 0;
  std::array<std::array<int, 8>, 8> error{};   // e[v][u], 4 fractional bits
  int64_t b_x = 0;
  int64_t b_y = 0;
  int64_t rho = 0;
  int s_b = 0;
  int64_t u_x = 0;
  int64_t u_y = 0;
  int k = 0;
  int64_t d_x = 0;             // clamped update, 1/256 pixel
  int64_t d_y = 0;
  int64_t next_x = 0;          // q - D
  int64_t next_y = 0;
  int growth = 0;              // rho growth count after this iteration
};

// bilinear sample with 4 fractional bits
int bilinear(int p00, int p01, int p10, int p11, int fraction_x, int fraction_y);

// tile is 16x16, pixel (a, b) at tile[16 * b + a], top-left at level pixel (tile_x, tile_y)
Iteration iterate(const std::vector<uint8_t> &tile, int tile_x, int tile_y,
                  const LevelTemplate &level_template, int64_t q_x, int64_t q_y);

struct LevelRun {
  int64_t start_x = 0;         // q at level start
  int64_t start_y = 0;
  int tile_x = 0;
  int tile_y = 0;
  int iterations = 0;
  bool tile_exit = false;
  bool ran = false;
};

// Engine trace of one feature, in the values its trace port reports. Points are level-0
// points (q + r_l) << l with 8 fractional bits, before the port clamps them.
enum class TraceKind : uint8_t { level_start = 0, iteration = 1, finish = 2 };

struct TraceEvent {
  TraceKind kind = TraceKind::level_start;
  int level = 0;
  int iteration = 0;           // 1..10, the finishing level's count for a finish, 0 at a start
  int64_t x = 0;
  int64_t y = 0;
  int64_t rho = 0;             // 18 bits, 0 at a start and for a finish without an iteration
  int growth = 0;              // iterations only
  Status status = Status::tracked;   // finish only
};

using FeatureTrace = std::vector<TraceEvent>;

struct TrackResult {
  Status status = Status::tracked;
  int64_t x = 0;               // level-0 point, 8 fractional bits, not clamped
  int64_t y = 0;
  std::array<int, levels> iterations{};
  uint8_t tile_exit = 0;       // bit l for level l
  int finish_level = 0;
  std::array<LevelRun, levels> level_runs{};
  std::vector<Iteration> trace;
};

// store_error_level: level whose tile read ends with an error, or -1. The engine trace is
// appended to trace when it is given.
TrackResult track_feature(const Pyramid &pyramid, const Template &feature_template,
                          int64_t prediction_x, int64_t prediction_y, const TrackParams &params,
                          int store_error_level = -1, FeatureTrace *trace = nullptr);

// the one event of a slot reported no_prediction at its stored position
FeatureTrace no_prediction_trace(int64_t x, int64_t y);

}  // namespace vio
