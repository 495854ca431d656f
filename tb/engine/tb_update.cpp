// 2x2 update and level tests against the specification's arithmetic, over the full input ranges
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>

#include "Vengine_update.h"
#include "verilated.h"

namespace {

int bitlen(uint64_t value) {
  int length = 0;
  while (value) {
    ++length;
    value >>= 1;
  }
  return length;
}

int64_t round_shift(int64_t value, int k) {
  if (k > 0)
    return int64_t((__int128(value) + (__int128(1) << (k - 1))) >> k);
  return value * (int64_t(1) << -k);
}

int64_t sign_extend(uint64_t value, int bits) {
  uint64_t mask = uint64_t(1) << (bits - 1);
  value &= (uint64_t(1) << bits) - 1;
  return int64_t(value ^ mask) - int64_t(mask);
}

// a value of the given signed width with a random bit length, so every shift amount occurs
int64_t random_signed(std::mt19937_64 &random, int bits) {
  int length = int(random() % uint64_t(bits));
  int64_t magnitude = length ? int64_t(random() & ((uint64_t(1) << length) - 1)) : 0;
  if (random() % 50 == 0)
    magnitude = (int64_t(1) << (bits - 1)) - 1;
  int64_t value = (random() & 1) ? -magnitude : magnitude;
  if (random() % 60 == 0)
    value = -(int64_t(1) << (bits - 1));
  return value;
}

struct Case {
  int64_t b_x, b_y, rho;
  int64_t m_xx, m_xy, m_yy;
  int k0, r_x, r_y;
  int64_t q_x, q_y;
  int level, tile_x, tile_y, iteration, previous_rho, growth;
  int width, height, conv, diverge;
};

struct Expected {
  int64_t next_x, next_y;
  int iteration, growth, outcome;
};

Expected reference(const Case &c) {
  Expected out;
  int s_b = std::max(0, bitlen(uint64_t(std::max(std::llabs(c.b_x), std::llabs(c.b_y)))) - 17);
  int64_t reduced_x = c.b_x >> s_b;
  int64_t reduced_y = c.b_y >> s_b;
  int64_t u_x = c.m_xx * reduced_x + c.m_xy * reduced_y;
  int64_t u_y = c.m_xy * reduced_x + c.m_yy * reduced_y;
  int k = c.k0 - s_b;
  int64_t d_x = std::clamp<int64_t>(round_shift(u_x, k), -32768, 32767);
  int64_t d_y = std::clamp<int64_t>(round_shift(u_y, k), -32768, 32767);
  out.next_x = c.q_x - d_x;
  out.next_y = c.q_y - d_y;
  out.iteration = c.iteration + 1;

  int64_t point_x = (out.next_x + c.r_x) * (int64_t(1) << c.level);
  int64_t point_y = (out.next_y + c.r_y) * (int64_t(1) << c.level);
  bool border = point_x < 0 || point_y < 0 || point_x > 256 * int64_t(c.width - 1) ||
                point_y > 256 * int64_t(c.height - 1);
  out.growth = (c.iteration != 0 && c.rho > c.previous_rho) ? c.growth + 1 : 0;
  bool diverged = c.diverge != 0 && out.growth >= c.diverge;
  bool converged = std::max(std::llabs(d_x), std::llabs(d_y)) < c.conv;
  int64_t inside_x = (out.next_x >> 8) - c.tile_x;
  int64_t inside_y = (out.next_y >> 8) - c.tile_y;
  bool inside = inside_x >= 4 && inside_x <= 11 && inside_y >= 4 && inside_y <= 11;
  if (border)
    out.outcome = 3;
  else if (diverged)
    out.outcome = 4;
  else if (converged || out.iteration == 10)
    out.outcome = 1;
  else if (!inside)
    out.outcome = 2;
  else
    out.outcome = 0;
  return out;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  bool planted = argc > 1 && std::string(argv[1]) == "--planted";
  std::mt19937_64 random(11);
  auto dut = std::make_unique<Vengine_update>();
  auto tick = [&]() {
    dut->clock = 0;
    dut->eval();
    dut->clock = 1;
    dut->eval();
  };

  dut->clock_enable = 1;
  dut->reset_n = 0;
  dut->sum_valid = 0;
  tick();
  dut->reset_n = 1;

  int failures = 0;
  int saturated = 0;
  int negative_k = 0;
  const int cases = 200000;
  for (int index = 0; index < cases; ++index) {
    Case c;
    c.b_x = random_signed(random, 28);
    c.b_y = random_signed(random, 28);
    c.rho = int64_t(random() % (1 << 18));
    c.m_xx = random_signed(random, 18);
    c.m_xy = random_signed(random, 18);
    c.m_yy = random_signed(random, 18);
    c.k0 = int(random() % 64);
    c.r_x = int(random() % 512) - 256;
    c.r_y = int(random() % 512) - 256;
    c.level = int(random() % 4);
    c.width = 16 * int(1 + random() % 63);
    c.height = 16 * int(1 + random() % 32);
    c.q_x = int64_t(random() % uint64_t(256 * c.width >> c.level)) + int64_t(random() % 4096) - 2048;
    c.q_y = int64_t(random() % uint64_t(256 * c.height >> c.level)) + int64_t(random() % 4096) - 2048;
    c.tile_x = int((c.q_x >> 8) - 8);
    c.tile_y = int((c.q_y >> 8) - 8);
    c.iteration = int(random() % 10);
    c.previous_rho = int(random() % (1 << 18));
    c.growth = int(random() % 8);
    c.conv = int(random() % 3 == 0 ? random() % 65536 : random() % 64);
    c.diverge = int(random() % 16);
    Expected expected = reference(c);

    // inputs held over the flight
    dut->sum_context = index & 3;
    dut->sum_bx = uint32_t(c.b_x) & 0xfffffff;
    dut->sum_by = uint32_t(c.b_y) & 0xfffffff;
    dut->sum_rho = uint32_t(c.rho);
    uint32_t inverse[3] = {0, 0, 0};
    auto put = [&](int lsb, int bits, int64_t value) {
      for (int bit = 0; bit < bits; ++bit)
        if ((uint64_t(value) >> bit) & 1)
          inverse[(lsb + bit) / 32] |= 1u << ((lsb + bit) % 32);
    };
    put(60, 18, c.m_xx);
    put(42, 18, c.m_xy);
    put(24, 18, c.m_yy);
    put(18, 6, c.k0);
    put(9, 9, c.r_x);
    put(0, 9, c.r_y);
    for (int i = 0; i < 3; ++i)
      dut->inverse[i] = inverse[i];
    dut->check_q_x = uint32_t(c.q_x) & 0xfffff;
    dut->check_q_y = uint32_t(c.q_y) & 0xfffff;
    dut->check_level = c.level;
    dut->check_tile_x = uint32_t(c.tile_x) & 0xfff;
    dut->check_tile_y = uint32_t(c.tile_y) & 0x7ff;
    dut->check_iteration = c.iteration;
    dut->check_previous_rho = c.previous_rho;
    dut->check_growth = c.growth;
    dut->width = c.width;
    dut->height = c.height;
    dut->conv_threshold = c.conv + (planted ? 1 : 0);
    dut->diverge_limit = c.diverge;

    dut->sum_valid = 1;
    tick();
    dut->sum_valid = 0;
    bool seen = false;
    for (int wait = 0; wait < 15 && !seen; ++wait) {
      dut->clock = 0;
      dut->eval();
      if (dut->result_valid) {
        seen = true;
        int64_t next_x = sign_extend(dut->result_q_x, 20);
        int64_t next_y = sign_extend(dut->result_q_y, 20);
        bool match = next_x == expected.next_x && next_y == expected.next_y &&
                     int(dut->result_iteration) == expected.iteration &&
                     int(dut->result_growth) == expected.growth &&
                     int(dut->result_outcome) == expected.outcome &&
                     int(dut->result_context) == (index & 3);
        if (!match && failures++ < 10)
          std::printf("FAIL case %d: b %lld %lld m %lld %lld %lld k0 %d: q %lld %lld outcome %d, "
                      "expected %lld %lld outcome %d\n",
                      index, (long long)c.b_x, (long long)c.b_y, (long long)c.m_xx, (long long)c.m_xy,
                      (long long)c.m_yy, c.k0, (long long)next_x, (long long)next_y,
                      int(dut->result_outcome), (long long)expected.next_x, (long long)expected.next_y,
                      expected.outcome);
      }
      tick();
    }
    if (!seen && failures++ < 10)
      std::printf("FAIL case %d: no result\n", index);
    int64_t d_x = c.q_x - expected.next_x;
    saturated += d_x == 32767 || d_x == -32768;
    negative_k += c.k0 < 11;
  }
  std::printf("%d cases, %d saturated, %d with k0 below 11, %d failures\n", cases, saturated,
              negative_k, failures);
  std::printf("%s\n", failures ? "TEST FAILED" : "TEST PASSED");
  return failures ? 1 : 0;
}
