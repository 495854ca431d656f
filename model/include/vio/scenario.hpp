// Command scripts, frame files and the host loop that drives the chip model over a scene
#pragma once

#include <array>
#include <functional>
#include <istream>
#include <memory>
#include <ostream>
#include <string>
#include <vector>

#include "vio/chip.hpp"
#include "vio/scene.hpp"

namespace vio {

// inverse-compositional tracking in double precision on the model's pyramid and template windows,
// optionally leaving out the pixels replicated from outside the level
void reference_track(const Pyramid &pyramid, const Template &feature_template, double prediction_x,
                     double prediction_y, bool mask_replicated, double &x, double &y);

// frames first to first+count-1 of both cameras, rendered on threads
std::vector<std::array<Image16, 2>> render_frames(const Scene &scene, int first, int count,
                                                 int threads);

// 16-bit binary PGM, maxval 1023
void write_pgm(const std::string &path, const Image16 &image);
Image16 read_pgm(const std::string &path);

// the host's gyro registers for a scene
GyroParams gyro_params(const SceneConfig &config, int camera);

// Largest corner shift in pixels, beyond a translation, of an 8x8 template cut at (x, y) on
// build_frame once the camera has turned to `rotation` (camera to world)
double template_wear(const Scene &scene, int camera, int build_frame, double x, double y,
                     const Matrix3 &rotation);

// the camera's rotation at the frame after `frame`, at the rate of the interval before it
Matrix3 next_rotation(const Scene &scene, int camera, int frame);

// Rebuild policy of the host loops. Once a feature's record of `frame` is in, it is rebuilt on
// that frame at its tracked position when its template would wear beyond `limit` by the next
// frame, so no template is used beyond the limit and no frame is lost to the rebuild.
bool rebuild_due(const Scene &scene, int camera, int build_frame, double build_x, double build_y,
                 int frame, double limit);

// runs a script against a chip, frames relative to directory
class ScriptRunner {
 public:
  explicit ScriptRunner(std::string directory) : directory_(std::move(directory)) {}
  // calls emit for every record in stream order
  void run(std::istream &script, const std::function<void(const Record &)> &emit);
  Chip *chip() { return chip_.get(); }

 private:
  std::string directory_;
  std::unique_ptr<Chip> chip_;
  void execute(const std::vector<std::string> &words, const std::function<void(const Record &)> &emit);
};

struct Observation {
  int frame = 0;
  int camera = 0;
  int slot = 0;
  int age = 0;                       // frames since the build
  Status status = Status::tracked;
  double x = 0;                      // model result, pixels
  double y = 0;
  double truth_x = 0;
  double truth_y = 0;
  double error = 0;                  // Euclidean, pixels
  double prediction_error = 0;
  std::array<int, levels> iterations{};
  int tile_exit = 0;
  double distortion = 0;             // template corner displacement since the build, pixels
  double roll = 0;                   // rotation about the optical axis since the build, degrees
  double tilt = 0;                   // rotation of the optical axis since the build, degrees
  double score = 0;                  // corner score at the build
  bool referenced = false;
  double reference_x = 0;            // double-precision tracker on the same pyramid and template
  double reference_y = 0;
  double masked_x = 0;               // the same without replicated pixels
  double masked_y = 0;
  double build_x = 0;
  double build_y = 0;
};

struct HostLoopOptions {
  int conv_threshold = -1;           // overrides the scene when >= 0
  double retemplate_distortion = -1; // overrides the scene when >= 0
  bool gyro_prediction = false;      // previous result moved by the integrated gyro samples
  bool reference = false;            // also run the double-precision tracker
  std::ostream *script = nullptr;    // the command script the host issues
  std::string frame_directory;       // where the script's frames are written, empty for none
};

class HostLoop {
 public:
  HostLoop(const Scene &scene, const HostLoopOptions &options);

  // flat-field calibration through the model's accumulator
  void calibrate_fpn();
  // frame index f, raw images of both cameras
  void step(int frame, const std::array<const Image16 *, 2> &raw);

  Chip &chip() { return chip_; }
  const std::vector<Observation> &observations() const { return observations_; }
  const std::array<std::vector<Record>, 2> &records() const { return records_; }
  const std::vector<Record> &stream() const { return stream_; }   // in command order
  int builds() const { return builds_; }
  int retemplates() const { return retemplates_; }
  int rejected_builds() const { return rejected_builds_; }
  const std::array<std::vector<int>, 2> &fpn_table() const { return fpn_table_; }

 private:
  struct Feature {
    bool active = false;
    Vector3 point{};
    int build_frame = 0;
    double score = 0;
    double build_x = 0;
    double build_y = 0;
    double predicted_x = 0;
    double predicted_y = 0;
    bool retemplate = false;         // rebuild on this frame at its tracked position
    double rebuild_x = 0;
    double rebuild_y = 0;
  };

  const Scene &scene_;
  HostLoopOptions options_;
  Chip chip_;
  TrackParams params_;
  double retemplate_distortion_ = 0;
  std::array<std::vector<Feature>, 2> features_;
  std::array<std::vector<int>, 2> fpn_table_;
  std::vector<Observation> observations_;
  std::array<std::vector<Record>, 2> records_;
  std::vector<Record> stream_;
  int builds_ = 0;
  int rejected_builds_ = 0;
  int retemplates_ = 0;

  void command(const std::string &line);
  void collect(int camera);
  double distortion(int camera, const Feature &feature, double time) const;
  std::vector<GyroSample> gyro_;
  size_t next_sample_ = 0;
  void seed_features(int camera, int frame);
  bool build(int camera, int slot, int frame, double x, double y, double score);
};

}  // namespace vio
