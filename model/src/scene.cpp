#include "vio/scene.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace vio {

namespace {

constexpr double pi = 3.14159265358979323846;
constexpr double start_time = 0.02;   // seconds of gyro data before frame 0

uint64_t splitmix(uint64_t &state) {
  uint64_t z = (state += 0x9e3779b97f4a7c15ull);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  return z ^ (z >> 31);
}

// reproducible across libraries, unlike std::normal_distribution
struct Random {
  uint64_t state;
  bool spare_ready = false;
  double spare = 0;

  explicit Random(uint64_t seed) : state(seed) {}

  double uniform() { return (splitmix(state) >> 11) * (1.0 / 9007199254740992.0); }

  double normal() {
    if (spare_ready) {
      spare_ready = false;
      return spare;
    }
    double u = std::max(uniform(), 1e-300);
    double v = uniform();
    double radius = std::sqrt(-2.0 * std::log(u));
    spare = radius * std::sin(2 * pi * v);
    spare_ready = true;
    return radius * std::cos(2 * pi * v);
  }
};

uint64_t stream_seed(uint64_t seed, uint64_t a, uint64_t b, uint64_t c) {
  uint64_t state = seed ^ (a * 0x100000001b3ull) ^ (b << 20) ^ (c << 40);
  splitmix(state);
  return splitmix(state);
}

double radians(double degrees) { return degrees * pi / 180.0; }

Vector3 parse_vector(const std::string &text) {
  std::istringstream input(text);
  Vector3 out{};
  if (!(input >> out[0] >> out[1] >> out[2]))
    throw std::invalid_argument("expected three numbers: " + text);
  return out;
}

std::string vector_text(const Vector3 &value) {
  std::ostringstream out;
  out << value[0] << ' ' << value[1] << ' ' << value[2];
  return out.str();
}

}  // namespace

// small rotation algebra

Matrix3 multiply(const Matrix3 &left, const Matrix3 &right) {
  Matrix3 out{};
  for (int i = 0; i < 3; ++i)
    for (int j = 0; j < 3; ++j)
      for (int k = 0; k < 3; ++k)
        out[i][j] += left[i][k] * right[k][j];
  return out;
}

Vector3 multiply(const Matrix3 &matrix, const Vector3 &vector) {
  Vector3 out{};
  for (int i = 0; i < 3; ++i)
    for (int k = 0; k < 3; ++k)
      out[i] += matrix[i][k] * vector[k];
  return out;
}

Matrix3 transpose(const Matrix3 &matrix) {
  Matrix3 out{};
  for (int i = 0; i < 3; ++i)
    for (int j = 0; j < 3; ++j)
      out[i][j] = matrix[j][i];
  return out;
}

Matrix3 rotation(const Vector3 &axis_angle) {
  double angle = std::sqrt(axis_angle[0] * axis_angle[0] + axis_angle[1] * axis_angle[1] +
                           axis_angle[2] * axis_angle[2]);
  Matrix3 out{{{1, 0, 0}, {0, 1, 0}, {0, 0, 1}}};
  if (angle < 1e-15)
    return out;
  double x = axis_angle[0] / angle, y = axis_angle[1] / angle, z = axis_angle[2] / angle;
  double c = std::cos(angle), s = std::sin(angle), t = 1 - c;
  out = {{{t * x * x + c, t * x * y - s * z, t * x * z + s * y},
          {t * x * y + s * z, t * y * y + c, t * y * z - s * x},
          {t * x * z - s * y, t * y * z + s * x, t * z * z + c}}};
  return out;
}

Vector3 rotation_vector(const Matrix3 &matrix) {
  double cosine = std::clamp((matrix[0][0] + matrix[1][1] + matrix[2][2] - 1) / 2, -1.0, 1.0);
  double angle = std::acos(cosine);
  Vector3 axis{matrix[2][1] - matrix[1][2], matrix[0][2] - matrix[2][0],
               matrix[1][0] - matrix[0][1]};
  double factor = angle < 1e-9 ? 0.5 : angle / (2 * std::sin(angle));
  return {axis[0] * factor, axis[1] * factor, axis[2] * factor};
}

// configuration

SceneConfig SceneConfig::load(const std::string &path) {
  std::ifstream file(path);
  if (!file)
    throw std::runtime_error("cannot read scene " + path);
  SceneConfig config;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    line = line.substr(0, line.find('#'));
    size_t equals = line.find('=');
    if (line.find_first_not_of(" \t\r") == std::string::npos)
      continue;
    if (equals == std::string::npos)
      throw std::invalid_argument(path + ":" + std::to_string(number) + ": expected key = value");
    std::string key = line.substr(0, equals);
    std::string value = line.substr(equals + 1);
    key.erase(key.find_last_not_of(" \t") + 1);
    key.erase(0, key.find_first_not_of(" \t"));
    value.erase(value.find_last_not_of(" \t\r") + 1);
    value.erase(0, value.find_first_not_of(" \t"));

    if (key == "seed") config.seed = std::stoull(value);
    else if (key == "width") config.width = std::stoi(value);
    else if (key == "height") config.height = std::stoi(value);
    else if (key == "frames") config.frames = std::stoi(value);
    else if (key == "slots_per_engine") config.slots_per_engine = std::stoi(value);
    else if (key == "features") config.features = std::stoi(value);
    else if (key == "frame_rate") config.frame_rate = std::stod(value);
    else if (key == "focal") config.focal = std::stod(value);
    else if (key == "plane_distance") config.plane_distance = std::stod(value);
    else if (key == "texture_scale") config.texture_scale = std::stod(value);
    else if (key == "texture_octaves") config.texture_octaves = std::stoi(value);
    else if (key == "supersampling") config.supersampling = std::stoi(value);
    else if (key == "rotation_amplitude") config.rotation_amplitude = parse_vector(value);
    else if (key == "rotation_frequency") config.rotation_frequency = parse_vector(value);
    else if (key == "translation_amplitude") config.translation_amplitude = parse_vector(value);
    else if (key == "translation_frequency") config.translation_frequency = parse_vector(value);
    else if (key == "baseline") config.baseline = parse_vector(value);
    else if (key == "camera1_rotation") config.camera1_rotation = parse_vector(value);
    else if (key == "brightness") config.brightness = std::stod(value);
    else if (key == "contrast") config.contrast = std::stod(value);
    else if (key == "noise") config.noise = std::stod(value);
    else if (key == "fpn_sigma") config.fpn_sigma = std::stod(value);
    else if (key == "flat_rows_log2") config.flat_rows_log2 = std::stoi(value);
    else if (key == "gyro_rate") config.gyro_rate = std::stod(value);
    else if (key == "gyro_scale") config.gyro_scale = std::stod(value);
    else if (key == "gyro_noise") config.gyro_noise = std::stod(value);
    else if (key == "gyro_bias") config.gyro_bias = parse_vector(value);
    else if (key == "imu_rotation") config.imu_rotation = parse_vector(value);
    else if (key == "conv_threshold") config.conv_threshold = std::stoi(value);
    else if (key == "resid_threshold") config.resid_threshold = std::stoi(value);
    else if (key == "diverge_limit") config.diverge_limit = std::stoi(value);
    else if (key == "det_log2_threshold") config.det_log2_threshold = std::stoi(value);
    else if (key == "eig_threshold") config.eig_threshold = std::stoi(value);
    else if (key == "retemplate_distortion") config.retemplate_distortion = std::stod(value);
    else if (key == "border_margin") config.border_margin = std::stoi(value);
    else if (key == "feature_spacing") config.feature_spacing = std::stoi(value);
    else config.extra[key] = value;
  }
  return config;
}

std::string SceneConfig::text() const {
  std::ostringstream out;
  out << "seed = " << seed << "\nwidth = " << width << "\nheight = " << height
      << "\nframes = " << frames << "\nslots_per_engine = " << slots_per_engine
      << "\nfeatures = " << features << "\nframe_rate = " << frame_rate << "\nfocal = " << focal
      << "\nplane_distance = " << plane_distance << "\ntexture_scale = " << texture_scale
      << "\ntexture_octaves = " << texture_octaves << "\nsupersampling = " << supersampling
      << "\nrotation_amplitude = " << vector_text(rotation_amplitude)
      << "\nrotation_frequency = " << vector_text(rotation_frequency)
      << "\ntranslation_amplitude = " << vector_text(translation_amplitude)
      << "\ntranslation_frequency = " << vector_text(translation_frequency)
      << "\nbaseline = " << vector_text(baseline)
      << "\ncamera1_rotation = " << vector_text(camera1_rotation)
      << "\nbrightness = " << brightness << "\ncontrast = " << contrast << "\nnoise = " << noise
      << "\nfpn_sigma = " << fpn_sigma << "\nflat_rows_log2 = " << flat_rows_log2
      << "\ngyro_rate = " << gyro_rate << "\ngyro_scale = " << gyro_scale
      << "\ngyro_noise = " << gyro_noise << "\ngyro_bias = " << vector_text(gyro_bias)
      << "\nimu_rotation = " << vector_text(imu_rotation)
      << "\nconv_threshold = " << conv_threshold << "\nresid_threshold = " << resid_threshold
      << "\ndiverge_limit = " << diverge_limit << "\ndet_log2_threshold = " << det_log2_threshold
      << "\neig_threshold = " << eig_threshold
      << "\nretemplate_distortion = " << retemplate_distortion
      << "\nborder_margin = " << border_margin
      << "\nfeature_spacing = " << feature_spacing << "\n";
  return out.str();
}

// scene

Scene::Scene(const SceneConfig &config) : config_(config) {
  if (config.width % 16 || config.height % 16 || config.supersampling < 1)
    throw std::invalid_argument("scene geometry must be a multiple of 16");

  Random random(stream_seed(config.seed, 1, 0, 0));
  for (int camera = 0; camera < 2; ++camera) {
    fpn_[camera].resize(config.width);
    for (int &offset : fpn_[camera])
      offset = int(std::clamp<long>(std::lround(random.normal() * config.fpn_sigma), -1024, 1023));
  }

  permutation_.resize(4096);
  for (size_t i = 0; i < permutation_.size(); ++i)
    permutation_[i] = uint32_t(i);
  for (size_t i = permutation_.size() - 1; i > 0; --i)
    std::swap(permutation_[i], permutation_[size_t(random.uniform() * (i + 1))]);
  gradients_.resize(permutation_.size());
  for (size_t i = 0; i < gradients_.size(); ++i)
    gradients_[i] = {std::cos(i * 2 * pi / 4096.0), std::sin(i * 2 * pi / 4096.0)};
}

double Scene::frame_time(int frame) const {
  return start_time + frame / config_.frame_rate;
}

uint32_t Scene::frame_timestamp(int frame) const {
  return uint32_t(std::llround(frame_time(frame) * config_.core_clock));
}

Vector3 Scene::rig_angles(double time) const {
  Vector3 out{};
  const double phase[3] = {0.3, 1.9, 4.1};
  for (int axis = 0; axis < 3; ++axis)
    out[axis] = radians(config_.rotation_amplitude[axis]) *
                std::sin(2 * pi * config_.rotation_frequency[axis] * time + phase[axis]);
  return out;
}

Matrix3 Scene::rig_rotation(double time) const {
  Vector3 angles = rig_angles(time);
  Matrix3 yaw = rotation({0, angles[0], 0});
  Matrix3 pitch = rotation({angles[1], 0, 0});
  Matrix3 roll = rotation({0, 0, angles[2]});
  return multiply(yaw, multiply(pitch, roll));
}

Vector3 Scene::rig_centre(double time) const {
  Vector3 out{};
  const double phase[3] = {2.2, 0.7, 5.3};
  for (int axis = 0; axis < 3; ++axis)
    out[axis] = config_.translation_amplitude[axis] *
                std::sin(2 * pi * config_.translation_frequency[axis] * time + phase[axis]);
  return out;
}

Matrix3 Scene::camera_rotation(int camera, double time) const {
  Matrix3 rig = rig_rotation(time);
  if (camera == 0)
    return rig;
  Vector3 relative = config_.camera1_rotation;
  for (double &angle : relative)
    angle = radians(angle);
  return multiply(rig, rotation(relative));
}

Vector3 Scene::camera_centre(int camera, double time) const {
  Vector3 centre = rig_centre(time);
  if (camera == 0)
    return centre;
  Vector3 offset = multiply(rig_rotation(time), config_.baseline);
  return {centre[0] + offset[0], centre[1] + offset[1], centre[2] + offset[2]};
}

bool Scene::project(int camera, double time, const Vector3 &point, double &x, double &y) const {
  Vector3 centre = camera_centre(camera, time);
  Vector3 relative{point[0] - centre[0], point[1] - centre[1], point[2] - centre[2]};
  Vector3 local = multiply(transpose(camera_rotation(camera, time)), relative);
  if (local[2] <= 1e-9)
    return false;
  x = config_.focal * local[0] / local[2] + (config_.width - 1) / 2.0;
  y = config_.focal * local[1] / local[2] + (config_.height - 1) / 2.0;
  return true;
}

Vector3 Scene::back_project(int camera, double time, double x, double y) const {
  Vector3 ray{(x - (config_.width - 1) / 2.0) / config_.focal,
              (y - (config_.height - 1) / 2.0) / config_.focal, 1.0};
  Vector3 direction = multiply(camera_rotation(camera, time), ray);
  Vector3 centre = camera_centre(camera, time);
  double distance = (config_.plane_distance - centre[2]) / direction[2];
  return {centre[0] + distance * direction[0], centre[1] + distance * direction[1],
          config_.plane_distance};
}

void Scene::rotate_pixel(int camera, double from, double to, double x, double y, double &out_x,
                         double &out_y) const {
  Vector3 ray{(x - (config_.width - 1) / 2.0) / config_.focal,
              (y - (config_.height - 1) / 2.0) / config_.focal, 1.0};
  Matrix3 relative = multiply(transpose(camera_rotation(camera, to)), camera_rotation(camera, from));
  Vector3 moved = multiply(relative, ray);
  out_x = config_.focal * moved[0] / moved[2] + (config_.width - 1) / 2.0;
  out_y = config_.focal * moved[1] / moved[2] + (config_.height - 1) / 2.0;
}

double Scene::gradient_noise(double x, double y, int octave) const {
  auto fade = [](double t) { return t * t * t * (t * (t * 6 - 15) + 10); };
  double floor_x = std::floor(x), floor_y = std::floor(y);
  long cell_x = long(floor_x), cell_y = long(floor_y);
  double local_x = x - floor_x, local_y = y - floor_y;

  auto corner = [&](long i, long j, double dx, double dy) {
    uint32_t hash = permutation_[(uint32_t(i) + 977u * uint32_t(octave)) & 4095];
    hash = permutation_[(hash + uint32_t(j)) & 4095];
    return gradients_[hash][0] * dx + gradients_[hash][1] * dy;
  };

  double n00 = corner(cell_x, cell_y, local_x, local_y);
  double n10 = corner(cell_x + 1, cell_y, local_x - 1, local_y);
  double n01 = corner(cell_x, cell_y + 1, local_x, local_y - 1);
  double n11 = corner(cell_x + 1, cell_y + 1, local_x - 1, local_y - 1);
  double u = fade(local_x), v = fade(local_y);
  double top = n00 + u * (n10 - n00);
  double bottom = n01 + u * (n11 - n01);
  return top + v * (bottom - top);
}

double Scene::radiance(double plane_x, double plane_y) const {
  double x = plane_x / config_.texture_scale;
  double y = plane_y / config_.texture_scale;
  double sum = 0;
  double wavelength = 5.0;
  for (int octave = 0; octave < config_.texture_octaves; ++octave) {
    sum += gradient_noise(x / wavelength + 0.37 * octave, y / wavelength - 0.61 * octave, octave);
    wavelength *= 2;
  }

  // contrast is about 2.5 standard deviations of the rendered image
  return config_.brightness + config_.contrast * sum / std::sqrt(double(config_.texture_octaves)) * 2;
}

Image16 Scene::render(int camera, int frame) const {
  const int width = config_.width, height = config_.height;
  const int samples = config_.supersampling;
  double time = frame_time(frame);
  Matrix3 rotation_world = camera_rotation(camera, time);
  Vector3 centre = camera_centre(camera, time);
  Random random(stream_seed(config_.seed, 2, uint64_t(camera), uint64_t(frame)));
  Image16 out(width, height);

  for (int j = 0; j < height; ++j)
    for (int i = 0; i < width; ++i) {
      // box filter over the pixel area
      double sum = 0;
      for (int b = 0; b < samples; ++b)
        for (int a = 0; a < samples; ++a) {
          double x = i - 0.5 + (a + 0.5) / samples;
          double y = j - 0.5 + (b + 0.5) / samples;
          Vector3 ray{(x - (width - 1) / 2.0) / config_.focal,
                      (y - (height - 1) / 2.0) / config_.focal, 1.0};
          Vector3 direction = multiply(rotation_world, ray);
          double distance = (config_.plane_distance - centre[2]) / direction[2];
          sum += radiance(centre[0] + distance * direction[0], centre[1] + distance * direction[1]);
        }
      double value = sum / (samples * samples) + fpn_[camera][i] + config_.noise * random.normal();
      out.at(i, j) = uint16_t(std::clamp<long>(std::lround(value), 0, 1023));
    }
  return out;
}

Image16 Scene::flat_field(int camera, int index) const {
  Random random(stream_seed(config_.seed, 3, uint64_t(camera), uint64_t(index)));
  Image16 out(config_.width, config_.height);
  for (int j = 0; j < config_.height; ++j)
    for (int i = 0; i < config_.width; ++i) {
      double value = config_.brightness + fpn_[camera][i] + config_.noise * random.normal();
      out.at(i, j) = uint16_t(std::clamp<long>(std::lround(value), 0, 1023));
    }
  return out;
}

std::vector<GyroSample> Scene::gyro() const {
  std::vector<GyroSample> out;
  Random random(stream_seed(config_.seed, 4, 0, 0));
  Vector3 imu_angles = config_.imu_rotation;
  for (double &angle : imu_angles)
    angle = radians(angle);
  Matrix3 imu_from_camera = rotation(imu_angles);
  double end = frame_time(config_.frames);
  const double step = 1e-5;

  for (int index = 0;; ++index) {
    double time = index / config_.gyro_rate;
    if (time > end)
      break;

    // body rate of camera 0 from the rotation derivative
    Matrix3 before = rig_rotation(time - step / 2);
    Matrix3 after = rig_rotation(time + step / 2);
    Vector3 rate = rotation_vector(multiply(transpose(before), after));
    for (double &component : rate)
      component = component / step * 180.0 / pi;

    GyroSample sample;
    sample.timestamp = uint32_t(std::llround(time * config_.core_clock));
    sample.rate = multiply(imu_from_camera, rate);
    for (int axis = 0; axis < 3; ++axis) {
      double measured = sample.rate[axis] + config_.gyro_bias[axis] +
                        config_.gyro_noise * random.normal();
      sample.raw[axis] =
          int16_t(std::clamp<long>(std::lround(measured * config_.gyro_scale), -32768, 32767));
    }
    out.push_back(sample);
  }
  return out;
}

// camera rotation from trigger to trigger, R(from)^T R(to), from bias-corrected gyro samples
Matrix3 integrate_gyro(const SceneConfig &config, const std::vector<GyroSample> &gyro, int camera,
                       uint32_t from, uint32_t to) {
  Vector3 imu_angles = config.imu_rotation, relative_angles = config.camera1_rotation;
  for (int axis = 0; axis < 3; ++axis) {
    imu_angles[axis] *= pi / 180.0;
    relative_angles[axis] *= pi / 180.0;
  }
  Matrix3 camera_from_imu = transpose(rotation(imu_angles));
  Matrix3 turn{{{1, 0, 0}, {0, 1, 0}, {0, 0, 1}}};

  // trapezoid between samples, partial weights at both ends
  for (size_t index = 0; index + 1 < gyro.size(); ++index) {
    uint32_t start = std::max(from, gyro[index].timestamp);
    uint32_t end = std::min(to, gyro[index + 1].timestamp);
    if (end <= start)
      continue;
    Vector3 rate{};
    for (int axis = 0; axis < 3; ++axis)
      rate[axis] = ((gyro[index].raw[axis] + gyro[index + 1].raw[axis]) / (2 * config.gyro_scale) -
                    config.gyro_bias[axis]) * pi / 180.0;
    Vector3 body = multiply(camera_from_imu, rate);
    double seconds = (end - start) / config.core_clock;
    turn = multiply(turn, rotation({body[0] * seconds, body[1] * seconds, body[2] * seconds}));
  }
  if (camera == 0)
    return turn;
  Matrix3 relative = rotation(relative_angles);
  return multiply(transpose(relative), multiply(turn, relative));
}

std::vector<float> corner_score(const Image8 &image) {
  const int width = image.width, height = image.height;
  std::vector<double> xx(size_t(width) * height), yy(xx.size()), xy(xx.size());
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x) {
      double gx = image.clamped(x + 1, y) - image.clamped(x - 1, y);
      double gy = image.clamped(x, y + 1) - image.clamped(x, y - 1);
      size_t index = size_t(y) * width + x;
      xx[index] = gx * gx;
      yy[index] = gy * gy;
      xy[index] = gx * gy;
    }

  // 9x9 box sums through integral images
  auto integral = [&](const std::vector<double> &values) {
    std::vector<double> out(size_t(width + 1) * (height + 1), 0.0);
    for (int y = 0; y < height; ++y)
      for (int x = 0; x < width; ++x)
        out[size_t(y + 1) * (width + 1) + x + 1] = values[size_t(y) * width + x] +
                                                  out[size_t(y) * (width + 1) + x + 1] +
                                                  out[size_t(y + 1) * (width + 1) + x] -
                                                  out[size_t(y) * (width + 1) + x];
    return out;
  };
  std::vector<double> sum_xx = integral(xx), sum_yy = integral(yy), sum_xy = integral(xy);
  auto box = [&](const std::vector<double> &sum, int x, int y) {
    int left = std::max(0, x - 4), right = std::min(width, x + 5);
    int top = std::max(0, y - 4), bottom = std::min(height, y + 5);
    return sum[size_t(bottom) * (width + 1) + right] - sum[size_t(top) * (width + 1) + right] -
           sum[size_t(bottom) * (width + 1) + left] + sum[size_t(top) * (width + 1) + left];
  };

  std::vector<float> score(size_t(width) * height);
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x) {
      double a = box(sum_xx, x, y), c = box(sum_yy, x, y), b = box(sum_xy, x, y);
      double trace = a + c;
      double gap = std::sqrt((a - c) * (a - c) + 4 * b * b);
      score[size_t(y) * width + x] = float((trace - gap) / 2);
    }
  return score;
}

}  // namespace vio
