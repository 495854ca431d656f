// Clock divider and clock gate testbench, built once per cell set
#include <cstdio>
#include <memory>
#include <random>

#include "Vclock_cells.h"
#include "verilated.h"

// Each build prints the input edges at which a load on the divided or gated clock advances.
// The ASIC and FPGA lists must be identical, which the Makefile checks with diff.
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  auto cells = std::make_unique<Vclock_cells>();
  std::mt19937 random(11);
  const int ratios[5] = {2, 3, 4, 5, 8};
  int errors = 0;

  cells->clock = 0;
  cells->reset_n = 0;
  cells->gate_enable = 0;
  cells->test_enable = 0;
  cells->eval();

  int previous_divided = cells->divided_clock;
  int previous_gated = cells->gated_clock;
  int last_divided_edge[5] = {-1, -1, -1, -1, -1};

  for (int edge = -3; edge < 400; ++edge) {
    // low phase: enables change here, as a flip-flop output would
    if (edge == 0) cells->reset_n = 1;
    cells->gate_enable = (random() % 3) != 0;
    cells->test_enable = (edge > 300) && (edge % 7 == 0);
    cells->eval();

#ifdef FPGA_CELLS
    int divided_load = cells->divided_enable;
    int gated_load = cells->gated_enable;
#endif

    cells->clock = 1;
    cells->eval();

#ifndef FPGA_CELLS
    int divided_load = cells->divided_clock & ~previous_divided;
    int gated_load = cells->gated_clock & !previous_gated;
#endif

    if (edge >= 0) {
      for (int i = 0; i < 5; ++i) {
        if (!((divided_load >> i) & 1)) continue;
        std::printf("divide %d edge %d\n", ratios[i], edge);
        if (last_divided_edge[i] >= 0 && edge - last_divided_edge[i] != ratios[i]) {
          std::printf("divide %d: loads %d edges apart\n", ratios[i], edge - last_divided_edge[i]);
          ++errors;
        }
        last_divided_edge[i] = edge;
      }
      if (gated_load) std::printf("gate edge %d\n", edge);
    }

    // high phase: a change of enable must not reach the gated clock
#ifndef FPGA_CELLS
    int gated_high = cells->gated_clock;
    cells->gate_enable = !cells->gate_enable;
    cells->eval();
    if (cells->gated_clock != gated_high) {
      std::printf("gated clock changed while the clock was high at edge %d\n", edge);
      ++errors;
    }
#endif

    previous_divided = cells->divided_clock;
    previous_gated = cells->gated_clock;
    cells->clock = 0;
    cells->eval();
    previous_divided = cells->divided_clock;
    previous_gated = cells->gated_clock;
  }

  cells->final();
  std::printf("clock cells: %d errors\n", errors);
  return errors ? 1 : 0;
}
