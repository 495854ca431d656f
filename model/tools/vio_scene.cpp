// Renders a scene description into a scenario directory for vio_model and the testbenches
#include <cstdio>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <string>

#include "vio/scenario.hpp"

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: vio_scene --case FILE --output DIRECTORY [--frames N] [--threads N]\n");
}

}  // namespace

int main(int argc, char **argv) {
  std::string case_path, directory;
  int frames = -1, threads = 8;
  for (int index = 1; index < argc; ++index) {
    if (!std::strcmp(argv[index], "--case") && index + 1 < argc)
      case_path = argv[++index];
    else if (!std::strcmp(argv[index], "--output") && index + 1 < argc)
      directory = argv[++index];
    else if (!std::strcmp(argv[index], "--frames") && index + 1 < argc)
      frames = std::atoi(argv[++index]);
    else if (!std::strcmp(argv[index], "--threads") && index + 1 < argc)
      threads = std::atoi(argv[++index]);
    else {
      usage();
      return 2;
    }
  }
  if (case_path.empty() || directory.empty()) {
    usage();
    return 2;
  }

  try {
    vio::SceneConfig config = vio::SceneConfig::load(case_path);
    if (frames > 0)
      config.frames = frames;
    vio::Scene scene(config);
    namespace fs = std::filesystem;
    fs::create_directories(directory + "/camera0");
    fs::create_directories(directory + "/camera1");
    std::ofstream(directory + "/scene.txt") << config.text();

    // sensor truth and calibration frames
    std::ofstream fpn(directory + "/fpn_truth.txt");
    for (int camera = 0; camera < 2; ++camera) {
      fpn << camera;
      for (int offset : scene.fpn(camera))
        fpn << ' ' << offset;
      fpn << '\n';
      vio::write_pgm(directory + "/camera" + std::to_string(camera) + "/flat.pgm",
                     scene.flat_field(camera, 0));
    }
    std::ofstream gyro(directory + "/gyro.csv");
    gyro << "timestamp,raw_x,raw_y,raw_z,rate_x,rate_y,rate_z\n";
    for (const vio::GyroSample &sample : scene.gyro()) {
      char line[160];
      std::snprintf(line, sizeof line, "%u,%d,%d,%d,%.6f,%.6f,%.6f\n", sample.timestamp,
                    sample.raw[0], sample.raw[1], sample.raw[2], sample.rate[0], sample.rate[1],
                    sample.rate[2]);
      gyro << line;
    }

    // host loop writes the script and the frames
    std::ofstream script(directory + "/script.txt");
    script << "# scenario from " << fs::path(case_path).filename().string() << '\n';
    vio::HostLoopOptions options;
    options.script = &script;
    options.frame_directory = directory;
    vio::HostLoop host(scene, options);
    host.calibrate_fpn();
    const int batch = 16;
    for (int first = 0; first < config.frames; first += batch) {
      int count = std::min(batch, config.frames - first);
      auto rendered = vio::render_frames(scene, first, count, threads);
      for (int index = 0; index < count; ++index)
        host.step(first + index, {&rendered[index][0], &rendered[index][1]});
    }

    // expected records and ground truth
    std::ofstream expected(directory + "/expected.hex");
    for (const vio::Record &record : host.stream())
      expected << record.hex() << '\n';
    std::ofstream truth(directory + "/truth.txt");
    truth << "# frame camera slot status x y truth_x truth_y error\n";
    for (const vio::Observation &observation : host.observations()) {
      char line[200];
      std::snprintf(line, sizeof line, "%d %d %d %d %.4f %.4f %.4f %.4f %.4f\n", observation.frame,
                    observation.camera, observation.slot, int(observation.status), observation.x,
                    observation.y, observation.truth_x, observation.truth_y, observation.error);
      truth << line;
    }
    std::printf("vio_scene: %d frames, %zu records, %d builds (%d rejected)\n", config.frames,
                host.stream().size(), host.builds(), host.rejected_builds());
  } catch (const std::exception &error) {
    std::fprintf(stderr, "vio_scene: %s\n", error.what());
    return 1;
  }
  return 0;
}
