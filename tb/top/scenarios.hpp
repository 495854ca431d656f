// Test scenarios of the top-level testbench
#pragma once

#include <functional>
#include <map>
#include <string>
#include <vector>

struct TestArguments {
  uint64_t seed = 1;
  std::string repository = ".";
  std::string log_directory;
  std::string figures_path;
  std::string coverage_directory;
  std::map<std::string, double> settings;   // --set name=value, overrides of a plan

  double setting(const std::string &name, double fallback) const {
    auto found = settings.find(name);
    return found == settings.end() ? fallback : found->second;
  }
};

struct TestOutcome {
  bool passed = false;
  std::vector<std::string> failures;
  std::vector<std::string> figures;
};

struct TestCase {
  const char *name;
  bool ci;
  std::function<TestOutcome(const TestArguments &)> run;
};

const std::vector<TestCase> &test_cases();
