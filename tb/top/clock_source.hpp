// Free-running oscillators with slowly wandering drift, and the ideal PLL behind them
#pragma once

#include <cmath>
#include <cstdint>
#include <random>

// Nominal period in picoseconds. The frequency error walks inside +-limit ppm,
// changing by at most step ppm every update interval.
class DriftingOscillator {
public:
  DriftingOscillator(double frequency_hz, uint64_t seed) : random_(seed) {
    nominal_ps_ = 1e12 / frequency_hz;
  }

  void set_drift(double start_ppm, double limit_ppm, double step_ppm) {
    ppm_ = start_ppm;
    limit_ppm_ = limit_ppm;
    step_ppm_ = step_ppm;
  }

  double ppm() const { return ppm_; }
  double period_ps() const { return nominal_ps_ * (1.0 + ppm_ * 1e-6); }

  // called once per period
  void wander() {
    if (step_ppm_ <= 0.0 || ++count_ < kUpdatePeriods)
      return;
    count_ = 0;
    std::uniform_real_distribution<double> step(-step_ppm_, step_ppm_);
    ppm_ += step(random_);
    if (ppm_ > limit_ppm_)
      ppm_ = 2 * limit_ppm_ - ppm_;
    if (ppm_ < -limit_ppm_)
      ppm_ = -2 * limit_ppm_ - ppm_;
  }

private:
  static constexpr int kUpdatePeriods = 1000;
  std::mt19937_64 random_;
  double nominal_ps_ = 0;
  double ppm_ = 0;
  double limit_ppm_ = 0;
  double step_ppm_ = 0;
  int count_ = 0;
};

// Level, next toggle and run state of one clock pin
struct ClockPin {
  bool level = false;
  bool running = true;
  double next_ps = 0;
  uint64_t rising_edges = 0;
};

// Ideal locked PLL outputs in steps of an eighth of a VCO cycle (the fine phase step)
struct PllOutput {
  bool enabled = false;
  int64_t period_steps = 0;     // 8 x divider
  int64_t phase_steps = 0;
  bool level = false;
  int64_t next_step = 0;

  void start(int64_t divider, int64_t phase_eighths) {
    period_steps = 8 * divider;
    phase_steps = ((phase_eighths % period_steps) + period_steps) % period_steps;
    level = false;
    next_step = phase_steps;
  }

  // toggles at phase and at phase + half a period
  void advance() {
    level = !level;
    next_step += period_steps / 2;
  }
};
