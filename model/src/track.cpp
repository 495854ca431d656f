#include "vio/track.hpp"

#include <algorithm>
#include <cstdlib>
#include <stdexcept>

namespace vio {

namespace {

int64_t round_shift(int64_t value, int k) {
  if (k > 0)
    return int64_t((__int128(value) + (__int128(1) << (k - 1))) >> k);
  return value * (int64_t(1) << -k);
}

bool inside_tile(int64_t q_x, int64_t q_y, int tile_x, int tile_y) {
  int64_t offset_x = (q_x >> 8) - tile_x;
  int64_t offset_y = (q_y >> 8) - tile_y;
  return offset_x >= 4 && offset_x <= 11 && offset_y >= 4 && offset_y <= 11;
}

bool inside_image(int64_t point_x, int64_t point_y, int width, int height) {
  return point_x >= 0 && point_x <= 256 * int64_t(width - 1) && point_y >= 0 &&
         point_y <= 256 * int64_t(height - 1);
}

}  // namespace

int bilinear(int p00, int p01, int p10, int p11, int fraction_x, int fraction_y) {
  int64_t h0 = 256 * p00 + fraction_x * (p01 - p00);
  int64_t h1 = 256 * p10 + fraction_x * (p11 - p10);
  int64_t warped = 256 * h0 + fraction_y * (h1 - h0);
  return int((warped + 2048) >> 12);
}

Iteration iterate(const std::vector<uint8_t> &tile, int tile_x, int tile_y,
                  const LevelTemplate &level_template, int64_t q_x, int64_t q_y) {
  Iteration out;
  out.level = level_template.level;
  out.q_x = q_x;
  out.q_y = q_y;
  int64_t integer_x = q_x >> 8;
  int64_t integer_y = q_y >> 8;
  out.fraction_x = int(q_x & 255);
  out.fraction_y = int(q_y & 255);
  if (!inside_tile(q_x, q_y, tile_x, tile_y))
    throw std::logic_error("iteration outside its tile");

  // bilinear warp, error and accumulation
  for (int v = 0; v < 8; ++v)
    for (int u = 0; u < 8; ++u) {
      int column = int(integer_x - 4 + u - tile_x);
      int row = int(integer_y - 4 + v - tile_y);
      int p00 = tile[size_t(row) * 16 + column];
      int p01 = tile[size_t(row) * 16 + column + 1];
      int p10 = tile[size_t(row + 1) * 16 + column];
      int p11 = tile[size_t(row + 1) * 16 + column + 1];
      int intensity = bilinear(p00, p01, p10, p11, out.fraction_x, out.fraction_y);
      int error = intensity - 16 * int(level_template.templ(u, v));
      out.error[v][u] = error;
      out.b_x += int64_t(level_template.gradient_x[v][u]) * error;
      out.b_y += int64_t(level_template.gradient_y[v][u]) * error;
      out.rho += std::abs(error);
    }

  // 18-bit mismatch and 2x2 update
  const Inverse &inverse = level_template.inverse;
  out.s_b = std::max(0, bitlen(uint64_t(std::max(std::llabs(out.b_x), std::llabs(out.b_y)))) - 17);
  int64_t reduced_x = out.b_x >> out.s_b;
  int64_t reduced_y = out.b_y >> out.s_b;
  out.u_x = int64_t(inverse.m_xx) * reduced_x + int64_t(inverse.m_xy) * reduced_y;
  out.u_y = int64_t(inverse.m_xy) * reduced_x + int64_t(inverse.m_yy) * reduced_y;
  out.k = inverse.k0 - out.s_b;
  out.d_x = clamp(round_shift(out.u_x, out.k), -32768, 32767);
  out.d_y = clamp(round_shift(out.u_y, out.k), -32768, 32767);
  out.next_x = q_x - out.d_x;
  out.next_y = q_y - out.d_y;
  return out;
}

TrackResult track_feature(const Pyramid &pyramid, const Template &feature_template,
                          int64_t prediction_x, int64_t prediction_y, const TrackParams &params,
                          int store_error_level, FeatureTrace *trace) {
  TrackResult out;
  const int width = pyramid[0].width;
  const int height = pyramid[0].height;
  const int top = levels - 1;

  int64_t q_x = level_coordinate(prediction_x, top) - feature_template.level[top].inverse.r_x;
  int64_t q_y = level_coordinate(prediction_y, top) - feature_template.level[top].inverse.r_y;
  bool lost = false;
  int64_t last_rho = 0;

  for (int level = top; level >= 0 && !lost; --level) {
    const LevelTemplate &level_template = feature_template.level[level];
    const int r_x = level_template.inverse.r_x;
    const int r_y = level_template.inverse.r_y;
    const int64_t scale = int64_t(1) << level;
    LevelRun &run = out.level_runs[level];

    // start from the coarser result
    if (level < top) {
      const Inverse &coarser = feature_template.level[level + 1].inverse;
      q_x = 2 * (q_x + coarser.r_x) - r_x;
      q_y = 2 * (q_y + coarser.r_y) - r_y;
    }
    run.ran = true;
    run.start_x = q_x;
    run.start_y = q_y;
    run.tile_x = int((q_x >> 8) - 8);
    run.tile_y = int((q_y >> 8) - 8);
    out.finish_level = level;
    if (trace) {
      TraceEvent start;
      start.level = level;
      start.x = (q_x + r_x) * scale;
      start.y = (q_y + r_y) * scale;
      trace->push_back(start);
    }

    // tile read error wins over the start border test
    if (level == store_error_level) {
      out.status = Status::store_error;
      lost = true;
      break;
    }
    if (!inside_image((q_x + r_x) * scale, (q_y + r_y) * scale, width, height)) {
      out.status = Status::lost_border;
      lost = true;
      break;
    }

    std::vector<uint8_t> tile = fetch_window(pyramid[level], run.tile_x, run.tile_y, 16);
    int growth = 0;
    int64_t previous_rho = 0;

    for (int number = 1; number <= max_iterations; ++number) {
      if (!inside_tile(q_x, q_y, run.tile_x, run.tile_y)) {
        run.tile_exit = true;
        out.tile_exit |= uint8_t(1 << level);
        break;
      }

      Iteration iteration = iterate(tile, run.tile_x, run.tile_y, level_template, q_x, q_y);
      iteration.number = number;
      run.iterations = number;
      out.iterations[level] = number;
      q_x = iteration.next_x;
      q_y = iteration.next_y;
      last_rho = iteration.rho;

      // border, divergence, convergence, cap
      bool border = !inside_image((q_x + r_x) * scale, (q_y + r_y) * scale, width, height);
      if (number > 1 && iteration.rho > previous_rho)
        ++growth;
      else
        growth = 0;
      iteration.growth = growth;
      previous_rho = iteration.rho;
      out.trace.push_back(iteration);
      if (trace) {
        TraceEvent step;
        step.kind = TraceKind::iteration;
        step.level = level;
        step.iteration = number;
        step.x = (q_x + r_x) * scale;
        step.y = (q_y + r_y) * scale;
        step.rho = iteration.rho;
        step.growth = growth;
        trace->push_back(step);
      }

      if (border) {
        out.status = Status::lost_border;
        lost = true;
        break;
      }
      if (params.diverge_limit != 0 && uint32_t(growth) >= params.diverge_limit) {
        out.status = Status::lost_diverged;
        lost = true;
        break;
      }
      if (std::max(std::llabs(iteration.d_x), std::llabs(iteration.d_y)) <
          int64_t(params.conv_threshold))
        break;
    }

    if (!lost && level == 0 && last_rho > int64_t(params.resid_threshold)) {
      out.status = Status::lost_residual;
      lost = true;
    }
  }

  // level-0 point where the feature finished
  const Inverse &finish = feature_template.level[out.finish_level].inverse;
  const int64_t finish_scale = int64_t(1) << out.finish_level;
  out.x = (q_x + finish.r_x) * finish_scale;
  out.y = (q_y + finish.r_y) * finish_scale;
  if (trace) {
    TraceEvent end;
    end.kind = TraceKind::finish;
    end.level = out.finish_level;
    end.iteration = out.iterations[out.finish_level];
    end.x = out.x;
    end.y = out.y;
    end.rho = end.iteration > 0 ? last_rho : 0;
    end.status = out.status;
    trace->push_back(end);
  }
  return out;
}

FeatureTrace no_prediction_trace(int64_t x, int64_t y) {
  TraceEvent end;
  end.kind = TraceKind::finish;
  end.x = x;
  end.y = y;
  end.status = Status::no_prediction;
  return FeatureTrace{end};
}

}  // namespace vio
