// Synthetic textured scene, camera motion, sensor and gyro generator
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "vio/image.hpp"

namespace vio {

using Vector3 = std::array<double, 3>;
using Matrix3 = std::array<std::array<double, 3>, 3>;

Matrix3 multiply(const Matrix3 &left, const Matrix3 &right);
Vector3 multiply(const Matrix3 &matrix, const Vector3 &vector);
Matrix3 transpose(const Matrix3 &matrix);
Matrix3 rotation(const Vector3 &axis_angle);        // Rodrigues
Vector3 rotation_vector(const Matrix3 &matrix);     // inverse of rotation()

// scene description: "key = value" lines, # comments
struct SceneConfig {
  uint64_t seed = 1;
  int width = 752;
  int height = 480;
  int frames = 300;
  int slots_per_engine = 96;
  int features = 192;                  // per camera
  double frame_rate = 60.0;
  double core_clock = 50e6;
  double focal = 400.0;

  // textured plane facing the rig
  double plane_distance = 4.0;         // metres
  double texture_scale = 0.01;         // metres per texture unit
  int texture_octaves = 6;
  int supersampling = 4;

  // rig motion: sinusoidal rotation (degrees, hertz) and translation (metres)
  Vector3 rotation_amplitude{20.0, 12.0, 4.0};
  Vector3 rotation_frequency{0.31, 0.43, 0.23};
  Vector3 translation_amplitude{0.004, 0.003, 0.004};
  Vector3 translation_frequency{0.7, 0.9, 0.5};

  // second camera relative to the first
  Vector3 baseline{0.10, 0.0, 0.0};
  Vector3 camera1_rotation{0.0, 2.0, 0.5};   // degrees

  // sensor
  double brightness = 512.0;           // 10-bit mean
  double contrast = 260.0;
  double noise = 2.0;                  // 10-bit LSB
  double fpn_sigma = 8.0;
  int flat_rows_log2 = 8;

  // gyro, camera-to-IMU rotation in degrees
  double gyro_rate = 1000.0;
  double gyro_scale = 16.4;            // LSB per degree per second
  double gyro_noise = 0.05;            // degrees per second
  Vector3 gyro_bias{0.3, -0.2, 0.1};   // degrees per second
  Vector3 imu_rotation{180.0, 0.0, 90.0};

  // tracking parameters
  int conv_threshold = 8;
  int resid_threshold = 40000;
  int diverge_limit = 0;
  int det_log2_threshold = 20;
  int eig_threshold = 600;
  double retemplate_distortion = 0.05; // pixels at the template corner, 0 never rebuilds
  int border_margin = 12;              // pixels kept free of new features
  int feature_spacing = 24;            // pixels between features

  std::map<std::string, std::string> extra;

  static SceneConfig load(const std::string &path);
  std::string text() const;
};

struct GyroSample {
  uint32_t timestamp = 0;              // core cycles
  std::array<int16_t, 3> raw{};
  Vector3 rate{};                      // true rate in the IMU frame, degrees per second
};

class Scene {
 public:
  explicit Scene(const SceneConfig &config);

  const SceneConfig &config() const { return config_; }
  double frame_time(int frame) const;     // seconds, trigger of the frame
  uint32_t frame_timestamp(int frame) const;

  // poses: camera to world rotation and centre in world coordinates
  Matrix3 camera_rotation(int camera, double time) const;
  Vector3 camera_centre(int camera, double time) const;

  // pixel coordinates in level-0 pixels with pixel (i, j) centred on (i, j)
  bool project(int camera, double time, const Vector3 &point, double &x, double &y) const;
  Vector3 back_project(int camera, double time, double x, double y) const;
  // rotation-only mapping of a pixel from one time to another
  void rotate_pixel(int camera, double from, double to, double x, double y, double &out_x,
                    double &out_y) const;

  // sensor output
  Image16 render(int camera, int frame) const;
  Image16 flat_field(int camera, int index) const;
  const std::vector<int> &fpn(int camera) const { return fpn_[camera]; }
  double radiance(double plane_x, double plane_y) const;

  std::vector<GyroSample> gyro() const;

 private:
  SceneConfig config_;
  std::array<std::vector<int>, 2> fpn_;
  std::vector<uint32_t> permutation_;
  std::vector<std::array<double, 2>> gradients_;
  double gradient_noise(double x, double y, int octave) const;
  Vector3 rig_angles(double time) const;
  Matrix3 rig_rotation(double time) const;
  Vector3 rig_centre(double time) const;
};

// camera rotation R(from)^T R(to) between two timestamps from bias-corrected gyro samples
Matrix3 integrate_gyro(const SceneConfig &config, const std::vector<GyroSample> &gyro, int camera,
                       uint32_t from, uint32_t to);

// Shi-Tomasi score on a level-0 image, 9x9 window
std::vector<float> corner_score(const Image8 &image);

}  // namespace vio
