// Runs one test, or the CI set as one child process per test
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>
#include <vector>

#include "scenarios.hpp"
#include "verilated.h"

namespace {

int run_one(const std::string &name, const TestArguments &arguments) {
  for (const TestCase &test : test_cases()) {
    if (name != test.name)
      continue;
    auto start = std::chrono::steady_clock::now();
    TestOutcome outcome;
    try {
      outcome = test.run(arguments);
    } catch (const std::exception &error) {
      outcome.passed = false;
      outcome.failures.push_back(std::string("exception: ") + error.what());
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    for (const std::string &line : outcome.figures)
      std::printf("  %s\n", line.c_str());
    for (const std::string &line : outcome.failures)
      std::printf("  FAIL %s\n", line.c_str());
    std::printf("%s: %s (%.1f s)\n", name.c_str(), outcome.passed ? "passed" : "failed", seconds);
    std::fflush(stdout);
    return outcome.passed ? 0 : 1;
  }
  std::fprintf(stderr, "no test named %s\n", name.c_str());
  return 2;
}

// Each test runs in its own process so that a crash or a hang fails only that test.
int run_ci(const char *self, const TestArguments &arguments, int jobs) {
  std::vector<std::string> names;
  for (const TestCase &test : test_cases())
    if (test.ci)
      names.push_back(test.name);

  std::string directory = arguments.log_directory.empty() ? "." : arguments.log_directory;
  std::system(("mkdir -p " + directory).c_str());

  struct Child {
    pid_t pid;
    std::string name;
  };
  std::vector<Child> running;
  std::vector<std::pair<std::string, int>> results;
  size_t next = 0;
  auto start = std::chrono::steady_clock::now();

  while (next < names.size() || !running.empty()) {
    while (next < names.size() && int(running.size()) < jobs) {
      std::string name = names[next++];
      pid_t pid = fork();
      if (pid == 0) {
        std::string log = directory + "/" + name + ".log";
        FILE *output = std::freopen(log.c_str(), "w", stdout);
        if (!output)
          _exit(3);
        dup2(fileno(stdout), fileno(stderr));
        // a hung test is killed and counts as failed
        alarm(unsigned(arguments.setting("test_timeout", 1200)));
        std::vector<std::string> words = {self, "--test", name, "--seed", std::to_string(arguments.seed),
                                          "--log", directory, "--repository", arguments.repository};
        if (!arguments.coverage_directory.empty()) {
          words.push_back("--coverage");
          words.push_back(arguments.coverage_directory);
        }
        std::vector<char *> argv;
        for (std::string &word : words)
          argv.push_back(word.data());
        argv.push_back(nullptr);
        execv(self, argv.data());
        _exit(3);
      }
      running.push_back({pid, name});
    }
    int status = 0;
    pid_t done = wait(&status);
    for (size_t index = 0; index < running.size(); index++) {
      if (running[index].pid != done)
        continue;
      int code = WIFEXITED(status) ? WEXITSTATUS(status) : 128 + WTERMSIG(status);
      results.push_back({running[index].name, code});
      std::string log = directory + "/" + running[index].name + ".log";
      std::ifstream text(log);
      std::string line;
      while (std::getline(text, line))
        std::printf("%s\n", line.c_str());
      if (!WIFEXITED(status))
        std::printf("%s: failed (killed by signal %d)\n", running[index].name.c_str(), WTERMSIG(status));
      std::fflush(stdout);
      running.erase(running.begin() + long(index));
      break;
    }
  }

  int passed = 0, failed = 0;
  for (const auto &result : results)
    (result.second == 0 ? passed : failed)++;
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("tbtop: %.0f s wall\n", seconds);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  TestArguments arguments;
  std::string test;
  bool ci = false;
  int jobs = 4;
  for (int index = 1; index < argc; index++) {
    std::string word = argv[index];
    auto value = [&]() -> std::string { return index + 1 < argc ? argv[++index] : ""; };
    if (word == "--test")
      test = value();
    else if (word == "--ci")
      ci = true;
    else if (word == "--jobs")
      jobs = std::max(1, std::atoi(value().c_str()));
    else if (word == "--seed")
      arguments.seed = std::strtoull(value().c_str(), nullptr, 10);
    else if (word == "--set") {
      std::string assignment = value();
      size_t equals = assignment.find('=');
      if (equals == std::string::npos) {
        std::fprintf(stderr, "--set needs name=value\n");
        return 2;
      }
      arguments.settings[assignment.substr(0, equals)] = std::atof(assignment.c_str() + equals + 1);
    } else if (word == "--repository")
      arguments.repository = value();
    else if (word == "--log")
      arguments.log_directory = value();
    else if (word == "--figures")
      arguments.figures_path = value();
    else if (word == "--coverage")
      arguments.coverage_directory = value();
    else if (word == "--list") {
      for (const TestCase &entry : test_cases())
        std::printf("%s%s\n", entry.name, entry.ci ? "" : " (outside CI)");
      return 0;
    } else {
      std::fprintf(stderr, "unknown option %s\n", word.c_str());
      return 2;
    }
  }
  if (ci)
    return run_ci(argv[0], arguments, jobs);
  if (test.empty()) {
    std::fprintf(stderr, "usage: Vvio_top --test NAME | --ci [--jobs N] [--list]\n");
    return 2;
  }
  return run_one(test, arguments);
}
