// Runs a scenario script through the chip model and writes the record stream
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <string>

#include "vio/scenario.hpp"

int main(int argc, char **argv) {
  std::string directory;
  std::string script_name = "script.txt";
  std::string output_name;
  bool annotate = false;
  for (int index = 1; index < argc; ++index) {
    if (!std::strcmp(argv[index], "--script") && index + 1 < argc)
      script_name = argv[++index];
    else if (!std::strcmp(argv[index], "--output") && index + 1 < argc)
      output_name = argv[++index];
    else if (!std::strcmp(argv[index], "--describe"))
      annotate = true;
    else if (argv[index][0] != '-' && directory.empty())
      directory = argv[index];
    else {
      std::fprintf(stderr, "usage: vio_model DIRECTORY [--script FILE] [--output FILE] [--describe]\n");
      return 2;
    }
  }
  if (directory.empty()) {
    std::fprintf(stderr, "usage: vio_model DIRECTORY [--script FILE] [--output FILE] [--describe]\n");
    return 2;
  }

  std::string script_path = script_name[0] == '/' ? script_name : directory + "/" + script_name;
  std::ifstream script(script_path);
  if (!script) {
    std::fprintf(stderr, "vio_model: cannot read %s\n", script_path.c_str());
    return 1;
  }
  std::ofstream file;
  if (!output_name.empty()) {
    file.open(output_name);
    if (!file) {
      std::fprintf(stderr, "vio_model: cannot write %s\n", output_name.c_str());
      return 1;
    }
  }
  std::ostream &output = output_name.empty() ? std::cout : file;

  try {
    vio::ScriptRunner runner(directory);
    runner.run(script, [&](const vio::Record &record) {
      output << record.hex();
      if (annotate)
        output << "  # " << vio::describe(record);
      output << '\n';
    });
  } catch (const std::exception &error) {
    std::fprintf(stderr, "vio_model: %s\n", error.what());
    return 1;
  }
  return output.good() ? 0 : 1;
}
