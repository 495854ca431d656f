// Accuracy runs of the chip model on a rendered scene
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <thread>

#include "vio/scenario.hpp"

namespace {

struct Summary {
  std::string name;
  int conv_threshold = 0;
  size_t tracked = 0;
  size_t within = 0;
  size_t lost[6] = {};
  double mean = 0;
  double median = 0;
  double p90 = 0;
  double p99 = 0;
  double worst = 0;
  double mean_iterations[4] = {};
  size_t capped_level0 = 0;
  int builds = 0;
  int rejected = 0;
  std::map<std::string, size_t> causes;
  bool referenced = false;
  size_t reference_within = 0;
  size_t reference_locks = 0;
  size_t masked_within = 0;
  size_t masked_locks = 0;
  size_t model_locks = 0;
  double difference_median = 0;
  double difference_p99 = 0;
  double difference_worst = 0;
  std::vector<std::pair<const vio::Observation *, std::string>> misses;
};

std::string cause_of(const vio::Observation &observation, const vio::SceneConfig &config) {
  double edge = std::min({observation.truth_x, observation.truth_y,
                          config.width - 1 - observation.truth_x,
                          config.height - 1 - observation.truth_y});
  if (observation.error > 1.0)
    return edge < 64 ? "false lock, coarse tile reaches the border" : "false lock";
  if (edge < 8)
    return "patch crosses the border";
  if (observation.distortion > 0.1)
    return "template distortion over 0.1 px";
  return "noise and interpolation";
}

Summary summarize(const std::string &name, int conv_threshold, const vio::HostLoop &host,
                  const vio::SceneConfig &config) {
  Summary summary;
  summary.name = name;
  summary.conv_threshold = conv_threshold;
  summary.builds = host.builds();
  summary.rejected = host.rejected_builds();
  std::vector<double> errors, differences;
  for (const vio::Observation &observation : host.observations()) {
    summary.lost[int(observation.status)]++;
    if (observation.status != vio::Status::tracked)
      continue;
    errors.push_back(observation.error);
    if (observation.referenced) {
      differences.push_back(std::hypot(observation.x - observation.reference_x,
                                       observation.y - observation.reference_y));
      double reference_error = std::hypot(observation.reference_x - observation.truth_x,
                                          observation.reference_y - observation.truth_y);
      double masked_error = std::hypot(observation.masked_x - observation.truth_x,
                                       observation.masked_y - observation.truth_y);
      summary.reference_within += reference_error <= 0.1;
      summary.reference_locks += reference_error > 1.0;
      summary.masked_within += masked_error <= 0.1;
      summary.masked_locks += masked_error > 1.0;
      summary.model_locks += observation.error > 1.0;
    }
    for (int level = 0; level < 4; ++level)
      summary.mean_iterations[level] += observation.iterations[level];
    summary.capped_level0 += observation.iterations[0] == vio::max_iterations;
    if (observation.error <= 0.1) {
      summary.within++;
    } else {
      std::string cause = cause_of(observation, config);
      summary.causes[cause]++;
      summary.misses.push_back({&observation, cause});
    }
  }
  summary.tracked = errors.size();
  if (!differences.empty()) {
    std::sort(differences.begin(), differences.end());
    summary.referenced = true;
    summary.difference_median = differences[differences.size() / 2];
    summary.difference_p99 = differences[size_t(0.99 * double(differences.size() - 1))];
    summary.difference_worst = differences.back();
  }
  if (!errors.empty()) {
    for (double error : errors)
      summary.mean += error;
    summary.mean /= double(errors.size());
    for (double &iterations : summary.mean_iterations)
      iterations /= double(errors.size());
    std::sort(errors.begin(), errors.end());
    summary.median = errors[errors.size() / 2];
    summary.p90 = errors[size_t(0.9 * double(errors.size() - 1))];
    summary.p99 = errors[size_t(0.99 * double(errors.size() - 1))];
    summary.worst = errors.back();
  }
  return summary;
}

void write_misses(const std::string &path, const Summary &summary) {
  std::ofstream file(path);
  file << "# frame camera slot age error x y truth_x truth_y prediction_error roll tilt "
          "iterations(3..0) exit cause\n";
  for (const auto &miss : summary.misses) {
    const vio::Observation &o = *miss.first;
    char line[320];
    std::snprintf(line, sizeof line,
                  "%d %d %d %d %.4f %.4f %.4f %.4f %.4f %.3f %.2f %.2f %d/%d/%d/%d %x %s\n", o.frame,
                  o.camera, o.slot, o.age, o.error, o.x, o.y, o.truth_x, o.truth_y,
                  o.prediction_error, o.roll, o.tilt, o.iterations[3], o.iterations[2],
                  o.iterations[1], o.iterations[0], o.tile_exit, miss.second.c_str());
    file << line;
  }
}

std::string percent(size_t part, size_t whole) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f%%", whole ? 100.0 * double(part) / double(whole) : 0.0);
  return text;
}

}  // namespace

int main(int argc, char **argv) {
  std::string case_path, directory, record_path;
  int threads = 8, frames = -1;
  for (int index = 1; index < argc; ++index) {
    if (!std::strcmp(argv[index], "--case") && index + 1 < argc)
      case_path = argv[++index];
    else if (!std::strcmp(argv[index], "--output") && index + 1 < argc)
      directory = argv[++index];
    else if (!std::strcmp(argv[index], "--record") && index + 1 < argc)
      record_path = argv[++index];
    else if (!std::strcmp(argv[index], "--threads") && index + 1 < argc)
      threads = std::atoi(argv[++index]);
    else if (!std::strcmp(argv[index], "--frames") && index + 1 < argc)
      frames = std::atoi(argv[++index]);
    else {
      std::fprintf(stderr, "usage: vio_accuracy --case FILE --output DIRECTORY [--record FILE] "
                           "[--threads N] [--frames N]\n");
      return 2;
    }
  }
  if (case_path.empty() || directory.empty()) {
    std::fprintf(stderr, "vio_accuracy: --case and --output are required\n");
    return 2;
  }

  auto started = std::chrono::steady_clock::now();
  vio::SceneConfig config = vio::SceneConfig::load(case_path);
  if (frames > 0)
    config.frames = frames;
  vio::Scene scene(config);
  std::filesystem::create_directories(directory);

  // same frames through every run
  struct Run {
    const char *name;
    int conv_threshold;
    double retemplate;
    bool gyro;
    bool reference;
  };
  const Run runs[] = {{"converging", -1, -1, false, true},
                      {"capped", 0, -1, false, false},
                      {"gyro prediction", -1, -1, true, false},
                      {"no retemplating", -1, 0, false, false}};
  const int run_count = 4;
  std::vector<std::unique_ptr<vio::HostLoop>> hosts;
  for (const Run &run : runs) {
    vio::HostLoopOptions options;
    options.conv_threshold = run.conv_threshold;
    options.retemplate_distortion = run.retemplate;
    options.gyro_prediction = run.gyro;
    options.reference = run.reference;
    hosts.push_back(std::make_unique<vio::HostLoop>(scene, options));
    hosts.back()->calibrate_fpn();
  }
  const int batch = 2 * threads;
  for (int start = 0; start < config.frames; start += batch) {
    int count = std::min(batch, config.frames - start);
    auto rendered = vio::render_frames(scene, start, count, threads);
    std::vector<std::thread> workers;
    for (auto &host : hosts)
      workers.emplace_back([&, host = host.get()]() {
        for (int index = 0; index < count; ++index)
          host->step(start + index, {&rendered[index][0], &rendered[index][1]});
      });
    for (std::thread &worker : workers)
      worker.join();
  }
  double seconds =
      std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

  std::vector<Summary> results;
  for (int index = 0; index < run_count; ++index)
    results.push_back(summarize(runs[index].name,
                                runs[index].conv_threshold >= 0 ? runs[index].conv_threshold
                                                                : config.conv_threshold,
                                *hosts[index], config));
  vio::HostLoop &first = *hosts[0];
  int fpn_error = 0;
  for (int camera = 0; camera < 2; ++camera)
    for (int column = 0; column < config.width; ++column)
      fpn_error = std::max(fpn_error, std::abs(first.fpn_table()[camera][column] -
                                               scene.fpn(camera)[column]));

  bool pass = true;
  for (int index = 0; index < run_count; ++index) {
    const Summary &summary = results[index];
    std::string file_name = summary.name;
    std::replace(file_name.begin(), file_name.end(), ' ', '_');
    write_misses(directory + "/misses_" + file_name + ".txt", summary);
    std::ofstream stream(directory + "/records_" + file_name + ".hex");
    for (const vio::Record &record : hosts[index]->stream())
      stream << record.hex() << '\n';
    bool met = summary.tracked > 0 && 10 * summary.within >= 9 * summary.tracked;
    if (runs[index].retemplate != 0)
      pass = pass && met;
    std::printf("%s (conv_threshold %d): %zu tracked, %zu within 0.1 px (%s), median %.4f px, "
                "p90 %.4f px, worst %.3f px, lost %zu/%zu/%zu, %s\n",
                summary.name.c_str(), summary.conv_threshold, summary.tracked, summary.within,
                percent(summary.within, summary.tracked).c_str(), summary.median, summary.p90,
                summary.worst, summary.lost[1], summary.lost[2], summary.lost[3],
                met ? "met" : "MISSED");
    for (const auto &cause : summary.causes)
      std::printf("  miss cause %-36s %zu\n", cause.first.c_str(), cause.second);
    if (runs[index].gyro) {
      std::vector<double> errors;
      for (const vio::Observation &observation : hosts[index]->observations())
        if (observation.status == vio::Status::tracked)
          errors.push_back(observation.prediction_error);
      std::sort(errors.begin(), errors.end());
      if (!errors.empty())
        std::printf("  fixed-point gyro projection: %zu no_prediction, prediction error median "
                    "%.4f px, p99 %.4f px, worst %.3f px\n",
                    summary.lost[int(vio::Status::no_prediction)], errors[errors.size() / 2],
                    errors[errors.size() * 99 / 100], errors.back());
    }
    if (summary.referenced)
      std::printf("  double-precision reference: %s within 0.1 px, model minus reference median "
                  "%.4f px, p99 %.4f px, worst %.3f px\n",
                  percent(summary.reference_within, summary.tracked).c_str(),
                  summary.difference_median, summary.difference_p99, summary.difference_worst);
    if (summary.referenced)
      std::printf("  errors over 1 px: model %zu, reference %zu, reference without replicated "
                  "pixels %zu (%s within 0.1 px)\n",
                  summary.model_locks, summary.reference_locks, summary.masked_locks,
                  percent(summary.masked_within, summary.tracked).c_str());
  }
  std::printf("largest FPN table error %d LSB, %.1f s\n", fpn_error, seconds);

  if (!record_path.empty()) {
    std::ofstream md(record_path);
    md << "Scene " << std::filesystem::path(case_path).filename().string() << ", seed " << config.seed
       << ", " << config.width << "x" << config.height << ", " << config.frames
       << " frames, both cameras, " << config.features << " features per camera, largest FPN "
       << "table error " << fpn_error << " LSB, " << int(seconds) << " s on " << threads
       << " threads.\n\n";
    md << "| run | conv_threshold | retemplate at | records | within 0.1 px | share | median | p90 "
          "| p99 | worst | lost border/diverged/residual | mean iterations L3/L2/L1/L0 | "
          "level 0 at cap | builds (rejected) |\n";
    md << "|---|---|---|---|---|---|---|---|---|---|---|---|---|---|\n";
    for (int index = 0; index < run_count; ++index) {
      const Summary &summary = results[index];
      double retemplate = runs[index].retemplate >= 0 ? runs[index].retemplate
                                                       : config.retemplate_distortion;
      char line[600];
      std::snprintf(line, sizeof line,
                    "| %s | %d | %s | %zu | %zu | %s | %.4f | %.4f | %.4f | %.3f | %zu/%zu/%zu | "
                    "%.2f/%.2f/%.2f/%.2f | %zu | %d (%d) |\n",
                    summary.name.c_str(), summary.conv_threshold,
                    retemplate > 0 ? (std::to_string(retemplate).substr(0, 4) + " px").c_str() : "never",
                    summary.tracked, summary.within,
                    percent(summary.within, summary.tracked).c_str(), summary.median, summary.p90,
                    summary.p99, summary.worst, summary.lost[1], summary.lost[2], summary.lost[3],
                    summary.mean_iterations[3], summary.mean_iterations[2],
                    summary.mean_iterations[1], summary.mean_iterations[0], summary.capped_level0,
                    summary.builds, summary.rejected);
      md << line;
    }

    for (const Summary &summary : results)
      if (summary.referenced) {
        char line[400];
        std::snprintf(line, sizeof line,
                      "\nA double-precision inverse-compositional tracker on the same pyramids and "
                      "template windows (%s run) places %s of the same features within 0.1 px. "
                      "The model differs from it by %.4f px at the median, %.4f px at the 99th "
                      "percentile and %.3f px at worst.\n",
                      summary.name.c_str(), percent(summary.reference_within, summary.tracked).c_str(),
                      summary.difference_median, summary.difference_p99, summary.difference_worst);
        md << line;
        std::snprintf(line, sizeof line,
                      "Errors over 1 px: %zu from the model, %zu from the reference and %zu from "
                      "the reference with replicated pixels left out of its sums (%s within 0.1 px).\n",
                      summary.model_locks, summary.reference_locks, summary.masked_locks,
                      percent(summary.masked_within, summary.tracked).c_str());
        md << line;
      }

    md << "\n| miss cause |";
    for (const Summary &summary : results)
      md << ' ' << summary.name << " |";
    md << "\n|---|---|---|---|---|\n";
    std::map<std::string, std::vector<size_t>> table;
    for (int index = 0; index < run_count; ++index)
      for (const auto &cause : results[index].causes) {
        table[cause.first].resize(run_count, 0);
        table[cause.first][index] = cause.second;
      }
    for (auto &row : table) {
      row.second.resize(run_count, 0);
      md << "| " << row.first << " |";
      for (size_t count : row.second)
        md << ' ' << count << " |";
      md << '\n';
    }

    for (int index = 0; index < 2; ++index) {
      md << "\nMisses over 0.2 px, " << results[index].name << " run:\n\n"
         << "| frame | camera | slot | age | error px | truth | prediction error px | "
            "iterations L3/L2/L1/L0 | tile exit | cause |\n|---|---|---|---|---|---|---|---|---|---|\n";
      for (const auto &miss : results[index].misses) {
        const vio::Observation &o = *miss.first;
        if (o.error <= 0.2)
          continue;
        char line[300];
        std::snprintf(line, sizeof line,
                      "| %d | %d | %d | %d | %.2f | %.1f, %.1f | %.3f | %d/%d/%d/%d | %x | %s |\n",
                      o.frame, o.camera, o.slot, o.age, o.error, o.truth_x, o.truth_y,
                      o.prediction_error, o.iterations[3], o.iterations[2], o.iterations[1],
                      o.iterations[0], o.tile_exit, miss.second.c_str());
        md << line;
      }
    }
  }
  return pass ? 0 : 1;
}
