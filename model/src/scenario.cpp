#include "vio/scenario.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <thread>

namespace vio {

// frame rendering and files

std::vector<std::array<Image16, 2>> render_frames(const Scene &scene, int first, int count,
                                                 int threads) {
  std::vector<std::array<Image16, 2>> frames(count);
  std::atomic<int> next{0};
  auto worker = [&]() {
    for (int job; (job = next++) < 2 * count;)
      frames[job / 2][job % 2] = scene.render(job % 2, first + job / 2);
  };
  std::vector<std::thread> pool;
  for (int index = 0; index < std::max(1, threads); ++index)
    pool.emplace_back(worker);
  for (std::thread &thread : pool)
    thread.join();
  return frames;
}

void write_pgm(const std::string &path, const Image16 &image) {
  std::ofstream file(path, std::ios::binary);
  if (!file)
    throw std::runtime_error("cannot write " + path);
  file << "P5\n" << image.width << ' ' << image.height << "\n1023\n";
  std::vector<unsigned char> bytes(image.pixels.size() * 2);
  for (size_t i = 0; i < image.pixels.size(); ++i) {
    bytes[2 * i] = uint8_t(image.pixels[i] >> 8);
    bytes[2 * i + 1] = uint8_t(image.pixels[i]);
  }
  file.write(reinterpret_cast<const char *>(bytes.data()), std::streamsize(bytes.size()));
}

Image16 read_pgm(const std::string &path) {
  std::ifstream file(path, std::ios::binary);
  if (!file)
    throw std::runtime_error("cannot read " + path);
  auto token = [&]() {
    std::string word;
    char next;
    while (file.get(next)) {
      if (next == '#') {
        std::string comment;
        std::getline(file, comment);
      } else if (std::isspace(static_cast<unsigned char>(next))) {
        if (!word.empty())
          return word;
      } else {
        word += next;
      }
    }
    return word;
  };
  if (token() != "P5")
    throw std::runtime_error(path + " is not a binary PGM");
  int width = std::stoi(token()), height = std::stoi(token()), maximum = std::stoi(token());
  Image16 image(width, height);
  int bytes_per_pixel = maximum > 255 ? 2 : 1;
  std::vector<unsigned char> bytes(image.pixels.size() * bytes_per_pixel);
  if (!file.read(reinterpret_cast<char *>(bytes.data()), std::streamsize(bytes.size())))
    throw std::runtime_error(path + " is truncated");
  for (size_t i = 0; i < image.pixels.size(); ++i)
    image.pixels[i] = bytes_per_pixel == 2 ? uint16_t(bytes[2 * i] << 8 | bytes[2 * i + 1])
                                           : uint16_t(bytes[i]);
  return image;
}

// script runner

namespace {

constexpr double pi = 3.14159265358979323846;

PredictionMode parse_mode(const std::string &word) {
  if (word == "hold" || word == "0") return PredictionMode::hold;
  if (word == "host" || word == "1") return PredictionMode::host;
  if (word == "gyro" || word == "2") return PredictionMode::gyro;
  throw std::invalid_argument("unknown prediction mode " + word);
}

const char *mode_name(PredictionMode mode) {
  switch (mode) {
    case PredictionMode::hold: return "hold";
    case PredictionMode::host: return "host";
    default: return "gyro";
  }
}

long long number(const std::vector<std::string> &words, size_t index) {
  if (index >= words.size())
    throw std::invalid_argument("missing operand for " + words[0]);
  size_t used = 0;
  long long value = std::stoll(words[index], &used, 0);
  if (used != words[index].size())
    throw std::invalid_argument("not a number: " + words[index]);
  return value;
}

}  // namespace

void ScriptRunner::run(std::istream &script, const std::function<void(const Record &)> &emit) {
  std::string line;
  int line_number = 0;
  while (std::getline(script, line)) {
    ++line_number;
    line = line.substr(0, line.find('#'));
    std::istringstream input(line);
    std::vector<std::string> words;
    for (std::string word; input >> word;)
      words.push_back(word);
    if (words.empty())
      continue;
    try {
      execute(words, emit);
    } catch (const std::exception &error) {
      throw std::runtime_error("script line " + std::to_string(line_number) + ": " + error.what());
    }
  }
}

void ScriptRunner::execute(const std::vector<std::string> &words,
                           const std::function<void(const Record &)> &emit) {
  const std::string &verb = words[0];
  if (verb == "geometry") {
    chip_ = std::make_unique<Chip>(int(number(words, 1)), int(number(words, 2)),
                                   int(number(words, 3)));
    return;
  }
  if (!chip_)
    throw std::invalid_argument("geometry must come first");
  Chip &chip = *chip_;
  auto flush = [&](int camera) {
    for (const Record &record : chip.take_stream(camera))
      emit(record);
  };

  if (verb == "fpn") {
    chip.write_fpn(int(number(words, 1)), int(number(words, 2)), int(number(words, 3)));
  } else if (verb == "fpn_table") {
    int camera = int(number(words, 1));
    if (int(words.size()) != chip.width() + 2)
      throw std::invalid_argument("fpn_table needs one offset per column");
    for (int column = 0; column < chip.width(); ++column)
      chip.write_fpn(camera, column, int(number(words, size_t(column) + 2)));
  } else if (verb == "params") {
    TrackParams params;
    int camera = int(number(words, 1));
    if (words.size() < 3)
      throw std::invalid_argument("params needs a mode");
    params.prediction_mode = parse_mode(words[2]);
    params.conv_threshold = uint32_t(number(words, 3)) & 0xffff;
    params.resid_threshold = uint32_t(number(words, 4)) & 0x3ffff;
    params.diverge_limit = uint32_t(number(words, 5)) & 15;
    params.builder.det_log2 = int(number(words, 6)) & 63;
    params.builder.eigenvalue = int(number(words, 7)) & 0xffff;
    chip.stage_params(camera, params);
  } else if (verb == "valid") {
    chip.stage_valid(int(number(words, 1)), int(number(words, 2)), number(words, 3) != 0);
  } else if (verb == "predict") {
    chip.stage_prediction(int(number(words, 1)), int(number(words, 2)), number(words, 3),
                          number(words, 4));
  } else if (verb == "gyro") {
    if (words.size() != 19)
      throw std::invalid_argument("gyro needs camera, bias, rotation, scale and intrinsics");
    GyroParams params;
    for (int axis = 0; axis < 3; ++axis)
      params.bias[axis] = int16_t(number(words, size_t(axis) + 2));
    for (int row = 0; row < 3; ++row)
      for (int column = 0; column < 3; ++column)
        params.rotation[row][column] = int16_t(number(words, size_t(5 + 3 * row + column)));
    params.scale = uint16_t(number(words, 14));
    params.focal_x = uint16_t(number(words, 15));
    params.focal_y = uint16_t(number(words, 16));
    params.centre_x = uint16_t(number(words, 17));
    params.centre_y = uint16_t(number(words, 18));
    chip.stage_gyro(int(number(words, 1)), params);
  } else if (verb == "imu") {
    ImuSample sample;
    sample.timestamp = uint32_t(number(words, 1));
    for (int axis = 0; axis < 3; ++axis)
      sample.rate[axis] = int16_t(number(words, size_t(axis) + 2));
    chip.imu_sample(sample);
  } else if (verb == "commit") {
    chip.commit();
  } else if (verb == "frame" || verb == "flagged") {
    FrameInput input;
    int camera = int(number(words, 1));
    input.number = uint32_t(number(words, 2));
    input.timestamp = uint32_t(number(words, 3));
    if (words.size() < 5)
      throw std::invalid_argument(verb + " needs a file or flag");
    Image16 raw;
    if (verb == "frame") {
      std::string path = words[4][0] == '/' ? words[4] : directory_ + "/" + words[4];
      raw = read_pgm(path);
      input.raw = &raw;
    } else if (words[4] == "dropped") {
      input.dropped = true;
    } else if (words[4] == "overrun") {
      input.overrun = true;
    } else {
      throw std::invalid_argument("flagged frame needs dropped or overrun");
    }
    for (size_t index = 5; index < words.size(); ++index) {
      if (words[index] == "generation") {
        input.generation = int(number(words, ++index));
      } else if (words[index] == "reservation_failed") {
        input.reservation_failed = true;
      } else if (words[index] == "store_error") {
        StoreErrorInjection injection;
        injection.slot = int(number(words, ++index));
        injection.level = int(number(words, ++index));
        input.store_errors.push_back(injection);
      } else {
        throw std::invalid_argument("unknown frame option " + words[index]);
      }
    }
    chip.process_frame(camera, input);
    flush(camera);
  } else if (verb == "build") {
    BuildCommand command;
    command.camera = int(number(words, 1));
    command.slot = int(number(words, 2));
    command.x0 = number(words, 3);
    command.y0 = number(words, 4);
    command.frame = uint32_t(number(words, 5));
    if (words.size() > 6) {
      if (words[6] == "frame_stale")
        command.outcome = BuildOutcome::frame_stale;
      else if (words[6] == "store_error")
        command.outcome = BuildOutcome::store_error;
      else
        throw std::invalid_argument("unknown build outcome " + words[6]);
    }
    chip.build(command);
    flush(command.camera);
  } else {
    throw std::invalid_argument("unknown command " + verb);
  }
}

// double-precision reference

void reference_track(const Pyramid &pyramid, const Template &feature_template, double prediction_x,
                     double prediction_y, bool mask_replicated, double &x, double &y) {
  double point_x = prediction_x / 8, point_y = prediction_y / 8;
  for (int level = levels - 1; level >= 0; --level) {
    const LevelTemplate &level_template = feature_template.level[level];
    const Image8 &image = pyramid[level];
    double offset_x = level_template.inverse.r_x / 256.0, offset_y = level_template.inverse.r_y / 256.0;

    auto outside = [&](int column, int row) {
      return column < 0 || row < 0 || column >= image.width || row >= image.height;
    };
    auto template_masked = [&](int u, int v) {
      int column = level_template.pixel_x - 4 + u, row = level_template.pixel_y - 4 + v;
      return mask_replicated && (outside(column - 1, row - 1) || outside(column + 1, row + 1));
    };

    // halved central differences and the exact inverse
    double h_xx = 0, h_xy = 0, h_yy = 0;
    for (int v = 0; v < 8; ++v)
      for (int u = 0; u < 8; ++u) {
        if (template_masked(u, v))
          continue;
        double gx = level_template.gradient_x[v][u] / 2.0, gy = level_template.gradient_y[v][u] / 2.0;
        h_xx += gx * gx;
        h_xy += gx * gy;
        h_yy += gy * gy;
      }
    double determinant = h_xx * h_yy - h_xy * h_xy;
    if (determinant <= 0)
      break;

    double q_x = point_x - offset_x, q_y = point_y - offset_y;
    for (int iteration = 0; iteration < max_iterations; ++iteration) {
      double b_x = 0, b_y = 0;
      double base_x = std::floor(q_x), base_y = std::floor(q_y);
      double fraction_x = q_x - base_x, fraction_y = q_y - base_y;
      for (int v = 0; v < 8; ++v)
        for (int u = 0; u < 8; ++u) {
          int column = int(base_x) - 4 + u, row = int(base_y) - 4 + v;
          if (template_masked(u, v) ||
              (mask_replicated && (outside(column, row) || outside(column + 1, row + 1))))
            continue;
          double top = image.clamped(column, row) +
                       fraction_x * (image.clamped(column + 1, row) - image.clamped(column, row));
          double bottom = image.clamped(column, row + 1) +
                          fraction_x * (image.clamped(column + 1, row + 1) - image.clamped(column, row + 1));
          double error = top + fraction_y * (bottom - top) - level_template.templ(u, v);
          b_x += level_template.gradient_x[v][u] / 2.0 * error;
          b_y += level_template.gradient_y[v][u] / 2.0 * error;
        }
      double step_x = (h_yy * b_x - h_xy * b_y) / determinant;
      double step_y = (h_xx * b_y - h_xy * b_x) / determinant;
      q_x -= step_x;
      q_y -= step_y;
      if (std::max(std::fabs(step_x), std::fabs(step_y)) < 1e-4)
        break;
    }
    point_x = q_x + offset_x;
    point_y = q_y + offset_y;
    if (level > 0) {
      point_x *= 2;
      point_y *= 2;
    }
  }
  x = point_x;
  y = point_y;
}

// host loop

GyroParams gyro_params(const SceneConfig &config, int camera) {
  GyroParams out;
  for (int axis = 0; axis < 3; ++axis)
    out.bias[axis] = int16_t(std::lround(config.gyro_bias[axis] * config.gyro_scale));

  Vector3 imu_angles = config.imu_rotation, relative_angles = config.camera1_rotation;
  for (int axis = 0; axis < 3; ++axis) {
    imu_angles[axis] *= pi / 180.0;
    relative_angles[axis] *= pi / 180.0;
  }
  Matrix3 camera_from_imu = transpose(rotation(imu_angles));
  if (camera == 1)
    camera_from_imu = multiply(transpose(rotation(relative_angles)), camera_from_imu);
  for (int row = 0; row < 3; ++row)
    for (int column = 0; column < 3; ++column)
      out.rotation[row][column] = int16_t(std::lround(camera_from_imu[row][column] * 16384.0));

  out.scale = uint16_t(std::lround(pi / 180.0 / config.gyro_scale / config.core_clock *
                                   std::ldexp(1.0, 51)));
  out.focal_x = out.focal_y = uint16_t(std::lround(config.focal * 16));
  out.centre_x = uint16_t(std::lround((config.width - 1) / 2.0 * 16));
  out.centre_y = uint16_t(std::lround((config.height - 1) / 2.0 * 16));
  return out;
}

HostLoop::HostLoop(const Scene &scene, const HostLoopOptions &options)
    : scene_(scene),
      options_(options),
      chip_(scene.config().width, scene.config().height, scene.config().slots_per_engine) {
  const SceneConfig &config = scene.config();
  params_.prediction_mode = PredictionMode::host;
  params_.conv_threshold =
      uint32_t(options.conv_threshold >= 0 ? options.conv_threshold : config.conv_threshold);
  params_.resid_threshold = uint32_t(config.resid_threshold);
  if (options.gyro_prediction)
    gyro_ = scene.gyro();
  retemplate_distortion_ = options.retemplate_distortion >= 0 ? options.retemplate_distortion
                                                              : config.retemplate_distortion;
  params_.diverge_limit = uint32_t(config.diverge_limit);
  params_.builder.det_log2 = config.det_log2_threshold;
  params_.builder.eigenvalue = config.eig_threshold;

  for (int camera = 0; camera < 2; ++camera)
    features_[camera].assign(chip_.camera_slots(), Feature{});

  char text[128];
  std::snprintf(text, sizeof text, "geometry %d %d %d", config.width, config.height,
                config.slots_per_engine);
  command(text);
  if (options.gyro_prediction)
    params_.prediction_mode = PredictionMode::gyro;
  for (int camera = 0; camera < 2; ++camera) {
    if (options.gyro_prediction) {
      GyroParams gyro = gyro_params(config, camera);
      chip_.stage_gyro(camera, gyro);
      std::ostringstream line;
      line << "gyro " << camera;
      for (int16_t bias : gyro.bias)
        line << ' ' << bias;
      for (const auto &row : gyro.rotation)
        for (int16_t entry : row)
          line << ' ' << entry;
      line << ' ' << gyro.scale << ' ' << gyro.focal_x << ' ' << gyro.focal_y << ' '
           << gyro.centre_x << ' ' << gyro.centre_y;
      command(line.str());
    }
    chip_.stage_params(camera, params_);
    std::snprintf(text, sizeof text, "params %d %s %u %u %u %d %d", camera,
                  mode_name(params_.prediction_mode), params_.conv_threshold,
                  params_.resid_threshold, params_.diverge_limit, params_.builder.det_log2,
                  params_.builder.eigenvalue);
    command(text);
  }
}

void HostLoop::command(const std::string &line) {
  if (options_.script)
    *options_.script << line << '\n';
}

double template_wear(const Scene &scene, int camera, int build_frame, double x, double y,
                     const Matrix3 &rotation) {
  const SceneConfig &config = scene.config();
  const double centre_x = (config.width - 1) / 2.0, centre_y = (config.height - 1) / 2.0;
  Matrix3 relative =
      multiply(transpose(rotation), scene.camera_rotation(camera, scene.frame_time(build_frame)));
  auto turn = [&](double from_x, double from_y, double &out_x, double &out_y) {
    Vector3 moved = multiply(relative, Vector3{(from_x - centre_x) / config.focal,
                                               (from_y - centre_y) / config.focal, 1.0});
    out_x = config.focal * moved[0] / moved[2] + centre_x;
    out_y = config.focal * moved[1] / moved[2] + centre_y;
  };

  double jacobian[2][2];
  for (int axis = 0; axis < 2; ++axis) {
    double plus_x, plus_y, minus_x, minus_y;
    turn(x + (axis == 0), y + (axis == 1), plus_x, plus_y);
    turn(x - (axis == 0), y - (axis == 1), minus_x, minus_y);
    jacobian[0][axis] = (plus_x - minus_x) / 2;
    jacobian[1][axis] = (plus_y - minus_y) / 2;
  }

  // largest corner shift of the 8x8 patch beyond a translation
  return 4 * std::max(std::fabs(jacobian[0][0] - 1) + std::fabs(jacobian[0][1]),
                      std::fabs(jacobian[1][0]) + std::fabs(jacobian[1][1] - 1));
}

Matrix3 next_rotation(const Scene &scene, int camera, int frame) {
  Matrix3 now = scene.camera_rotation(camera, scene.frame_time(frame));
  Matrix3 before = scene.camera_rotation(camera, scene.frame_time(frame - 1));
  return multiply(now, multiply(transpose(before), now));
}

bool rebuild_due(const Scene &scene, int camera, int build_frame, double build_x, double build_y,
                 int frame, double limit) {
  return limit > 0 && template_wear(scene, camera, build_frame, build_x, build_y,
                                    next_rotation(scene, camera, frame)) > limit;
}

double HostLoop::distortion(int camera, const Feature &feature, double time) const {
  return template_wear(scene_, camera, feature.build_frame, feature.build_x, feature.build_y,
                       scene_.camera_rotation(camera, time));
}

void HostLoop::collect(int camera) {
  std::vector<Record> records = chip_.take_stream(camera);
  records_[camera].insert(records_[camera].end(), records.begin(), records.end());
  stream_.insert(stream_.end(), records.begin(), records.end());
}

void HostLoop::calibrate_fpn() {
  const SceneConfig &config = scene_.config();
  for (int camera = 0; camera < 2; ++camera) {
    std::vector<uint32_t> sums = flat_field_sums(scene_.flat_field(camera, 0), config.flat_rows_log2);
    double mean = 0;
    for (uint32_t sum : sums)
      mean += sum;
    mean /= double(sums.size());

    // column mean less the mean of all columns
    std::ostringstream line;
    line << "fpn_table " << camera;
    fpn_table_[camera].resize(sums.size());
    for (size_t column = 0; column < sums.size(); ++column) {
      int offset = int(std::lround((sums[column] - mean) / double(1 << config.flat_rows_log2)));
      fpn_table_[camera][column] = offset;
      chip_.write_fpn(camera, int(column), offset);
      line << ' ' << offset;
    }
    command(line.str());
  }
}

void HostLoop::step(int frame, const std::array<const Image16 *, 2> &raw) {
  const SceneConfig &config = scene_.config();
  const double time = scene_.frame_time(frame);
  const double previous_time = scene_.frame_time(frame - 1);
  char text[160];

  // predictions from the previous truth and the true rotation, or from the gyro
  const double centre_x = (config.width - 1) / 2.0, centre_y = (config.height - 1) / 2.0;
  for (int camera = 0; camera < 2; ++camera) {
    Matrix3 turn{};
    if (options_.gyro_prediction && frame > 0)
      turn = transpose(integrate_gyro(config, gyro_, camera, scene_.frame_timestamp(frame - 1),
                                      scene_.frame_timestamp(frame)));
    auto rotate = [&](double x, double y, double &out_x, double &out_y) {
      if (!options_.gyro_prediction) {
        scene_.rotate_pixel(camera, previous_time, time, x, y, out_x, out_y);
        return;
      }
      Vector3 ray = multiply(turn, Vector3{(x - centre_x) / config.focal,
                                           (y - centre_y) / config.focal, 1.0});
      out_x = config.focal * ray[0] / ray[2] + centre_x;
      out_y = config.focal * ray[1] / ray[2] + centre_y;
    };

    for (int slot = 0; slot < chip_.camera_slots(); ++slot) {
      Feature &feature = features_[camera][slot];
      const Point &last = chip_.slot(camera, slot).position;
      bool was_valid = chip_.staging(camera).valid[slot];
      if (feature.active && options_.gyro_prediction) {
        rotate(last.x / 256.0, last.y / 256.0, feature.predicted_x, feature.predicted_y);
      } else if (feature.active) {
        double truth_x, truth_y;
        scene_.project(camera, previous_time, feature.point, truth_x, truth_y);
        rotate(truth_x, truth_y, feature.predicted_x, feature.predicted_y);
      }
      if (feature.active &&
          (feature.predicted_x < 8 || feature.predicted_y < 8 ||
           feature.predicted_x > config.width - 9 || feature.predicted_y > config.height - 9))
        feature.active = false;

      if (feature.active && !options_.gyro_prediction) {
        int64_t x = std::llround(feature.predicted_x * 256);
        int64_t y = std::llround(feature.predicted_y * 256);
        chip_.stage_prediction(camera, slot, x, y);
        std::snprintf(text, sizeof text, "predict %d %d %lld %lld", camera, slot, (long long)x,
                      (long long)y);
        command(text);
      }
      if (feature.active != was_valid) {
        chip_.stage_valid(camera, slot, feature.active);
        std::snprintf(text, sizeof text, "valid %d %d %d", camera, slot, int(feature.active));
        command(text);
      }
    }
  }
  int generation = chip_.commit();
  command("commit");

  // IMU samples written before the publish, some of them after the trigger
  if (options_.gyro_prediction) {
    const uint32_t until = scene_.frame_timestamp(frame) + uint32_t(0.008 * config.core_clock);
    for (; next_sample_ < gyro_.size() && gyro_[next_sample_].timestamp <= until; ++next_sample_) {
      const GyroSample &sample = gyro_[next_sample_];
      chip_.imu_sample(ImuSample{sample.timestamp, sample.raw});
      std::snprintf(text, sizeof text, "imu %u %d %d %d", sample.timestamp, sample.raw[0],
                    sample.raw[1], sample.raw[2]);
      command(text);
    }
  }

  // publish and pass
  for (int camera = 0; camera < 2; ++camera) {
    FrameInput input;
    input.raw = raw[camera];
    input.number = uint32_t(frame) & 0xffff;
    input.timestamp = scene_.frame_timestamp(frame);
    input.generation = generation;
    std::string path = "camera" + std::to_string(camera) + "/frame_" + std::to_string(frame) + ".pgm";
    if (!options_.frame_directory.empty())
      write_pgm(options_.frame_directory + "/" + path, *raw[camera]);
    std::snprintf(text, sizeof text, "frame %d %u %u %s generation %d", camera, input.number,
                  input.timestamp, path.c_str(), generation);
    command(text);

    FrameOutput output = chip_.process_frame(camera, input);
    collect(camera);

    for (const FeatureOutput &result : output.features) {
      Feature &feature = features_[camera][result.slot];
      if (output.projected && output.projections[result.slot].valid) {
        feature.predicted_x = output.projections[result.slot].x / 256.0;
        feature.predicted_y = output.projections[result.slot].y / 256.0;
      }
      Observation observation;
      observation.frame = frame;
      observation.camera = camera;
      observation.slot = result.slot;
      observation.age = frame - feature.build_frame;
      observation.status = result.result.status;
      observation.x = result.result.x / 256.0;
      observation.y = result.result.y / 256.0;
      scene_.project(camera, time, feature.point, observation.truth_x, observation.truth_y);
      observation.error = std::hypot(observation.x - observation.truth_x,
                                     observation.y - observation.truth_y);
      observation.prediction_error = std::hypot(feature.predicted_x - observation.truth_x,
                                                feature.predicted_y - observation.truth_y);
      observation.iterations = result.result.iterations;
      observation.tile_exit = result.result.tile_exit;
      Matrix3 build_rotation = scene_.camera_rotation(camera, scene_.frame_time(feature.build_frame));
      Matrix3 since_build = multiply(transpose(build_rotation), scene_.camera_rotation(camera, time));
      Vector3 turn = rotation_vector(since_build);
      observation.distortion = distortion(camera, feature, time);
      observation.roll = std::fabs(turn[2]) * 180.0 / pi;
      observation.tilt = std::hypot(turn[0], turn[1]) * 180.0 / pi;
      observation.score = feature.score;
      if (options_.reference && result.result.status == Status::tracked) {
        const Template &used = chip_.slot(camera, result.slot).feature_template;
        observation.referenced = true;
        reference_track(chip_.pyramid(camera), used, feature.predicted_x, feature.predicted_y,
                        false, observation.reference_x, observation.reference_y);
        reference_track(chip_.pyramid(camera), used, feature.predicted_x, feature.predicted_y,
                        true, observation.masked_x, observation.masked_y);
      }
      observation.build_x = feature.build_x;
      observation.build_y = feature.build_y;
      observations_.push_back(observation);
      if (result.result.status != Status::tracked) {
        feature.active = false;
        continue;
      }

      // worn templates, rebuilt on this frame once their record is in
      if (feature.active && rebuild_due(scene_, camera, feature.build_frame, feature.build_x,
                                        feature.build_y, frame, retemplate_distortion_)) {
        feature.retemplate = true;
        feature.rebuild_x = observation.x;
        feature.rebuild_y = observation.y;
      }
    }
  }

  // new templates on this frame
  for (int camera = 0; camera < 2; ++camera)
    seed_features(camera, frame);
}

bool HostLoop::build(int camera, int slot, int frame, double x, double y, double score) {
  BuildCommand command_fields;
  command_fields.camera = camera;
  command_fields.slot = slot;
  command_fields.x0 = std::llround(x * 256);
  command_fields.y0 = std::llround(y * 256);
  command_fields.frame = uint32_t(frame) & 0xffff;
  char text[160];
  std::snprintf(text, sizeof text, "build %d %d %lld %lld %u", camera, slot,
                (long long)command_fields.x0, (long long)command_fields.y0, command_fields.frame);
  command(text);
  BuildOutput reply = chip_.build(command_fields);
  collect(camera);
  ++builds_;
  if (reply.status != BuildStatus::ok) {
    ++rejected_builds_;
    return false;
  }

  Feature &feature = features_[camera][slot];
  feature.active = true;
  feature.build_frame = frame;
  feature.score = score;
  feature.build_x = command_fields.x0 / 256.0;
  feature.build_y = command_fields.y0 / 256.0;
  feature.point = scene_.back_project(camera, scene_.frame_time(frame), feature.build_x,
                                      feature.build_y);
  return true;
}

void HostLoop::seed_features(int camera, int frame) {
  const SceneConfig &config = scene_.config();
  const int slots = chip_.slots_per_engine();
  std::vector<int> free_slots;
  for (int slot = 0; slot < chip_.camera_slots(); ++slot) {
    int engine_share = (config.features + 1 - slot / slots) / 2;
    if (slot % slots < engine_share && !features_[camera][slot].active)
      free_slots.push_back(slot);
  }
  if (free_slots.empty())
    return;

  // local maxima of the corner score away from the border
  const Image8 &image = chip_.corrected(camera);
  std::vector<float> score = corner_score(image);

  // Worn templates first. One within the border margin keeps its template, and a rejected
  // rebuild frees its slot.
  for (int slot = 0; slot < chip_.camera_slots(); ++slot) {
    Feature &feature = features_[camera][slot];
    if (!feature.retemplate)
      continue;
    feature.retemplate = false;
    double x = feature.rebuild_x, y = feature.rebuild_y;
    if (x < config.border_margin || y < config.border_margin ||
        x > config.width - 1 - config.border_margin || y > config.height - 1 - config.border_margin)
      continue;
    ++retemplates_;
    if (!build(camera, slot, frame, x, y, score[size_t(std::lround(y)) * image.width + std::lround(x)]))
      feature.active = false;
  }
  free_slots.erase(std::remove_if(free_slots.begin(), free_slots.end(),
                                  [&](int slot) { return features_[camera][slot].active; }),
                   free_slots.end());
  const int margin = config.border_margin;
  const float minimum = float(2 * config.eig_threshold);
  struct Candidate {
    float score;
    int x;
    int y;
  };
  std::vector<Candidate> candidates;
  for (int y = margin; y < image.height - margin; ++y)
    for (int x = margin; x < image.width - margin; ++x) {
      float value = score[size_t(y) * image.width + x];
      if (value < minimum)
        continue;
      bool peak = true;
      for (int dy = -2; dy <= 2 && peak; ++dy)
        for (int dx = -2; dx <= 2; ++dx)
          if ((dx || dy) && score[size_t(y + dy) * image.width + x + dx] > value) {
            peak = false;
            break;
          }
      if (peak)
        candidates.push_back({value, x, y});
    }
  std::sort(candidates.begin(), candidates.end(),
            [](const Candidate &a, const Candidate &b) { return a.score > b.score; });

  // spacing from the features still tracked
  std::vector<std::pair<double, double>> taken;
  for (int slot = 0; slot < chip_.camera_slots(); ++slot)
    if (features_[camera][slot].active) {
      const Point &position = chip_.slot(camera, slot).position;
      taken.push_back({position.x / 256.0, position.y / 256.0});
    }

  size_t next_slot = 0;
  for (const Candidate &candidate : candidates) {
    if (next_slot == free_slots.size())
      break;
    bool crowded = false;
    for (const auto &position : taken)
      if (std::hypot(position.first - candidate.x, position.second - candidate.y) <
          config.feature_spacing) {
        crowded = true;
        break;
      }
    if (crowded)
      continue;
    build(camera, free_slots[next_slot++], frame, candidate.x, candidate.y, candidate.score);
    taken.push_back({double(candidate.x), double(candidate.y)});
  }
}

}  // namespace vio
