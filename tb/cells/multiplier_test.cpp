// Multiplier cell testbench against a reference product, built once per cell set
#include <cstdint>
#include <cstdio>
#include <memory>
#include <random>

#include "Vmultiplier_cells.h"
#include "verilated.h"

namespace {

struct Form {
  int a_bits, b_bits;
  bool a_signed, b_signed, product_register;
};

// the forms of multiplier_cells.sv, in its order
constexpr Form forms[7] = {
    {18, 18, true, true, true},   {9, 9, true, true, false},    {9, 17, true, true, false},
    {9, 13, true, true, true},    {18, 18, false, true, true},  {17, 18, false, false, false},
    {18, 18, false, false, true},
};

int64_t value_of(uint32_t bits, int width, bool is_signed) {
  uint32_t mask = (1u << width) - 1;
  int64_t value = bits & mask;
  if (is_signed && (value >> (width - 1)) & 1)
    value -= int64_t(1) << width;
  return value;
}

uint64_t bits_of(int64_t value, int width) {
  return uint64_t(value) & ((uint64_t(1) << width) - 1);
}

// An operand: uniform, or one of the corner values of its width
uint32_t operand(std::mt19937 &random) {
  static const uint32_t corners[] = {0x00000, 0x00001, 0x3ffff, 0x3fffe, 0x20000, 0x1ffff,
                                     0x10000, 0x0ffff, 0x00100, 0x000ff, 0x00080, 0x0007f,
                                     0x01000, 0x00fff, 0x00800, 0x007ff};
  if (random() % 3 == 0)
    return corners[random() % (sizeof corners / sizeof corners[0])];
  return random() & 0x3ffff;
}

struct Reference {
  int64_t a = 0, b = 0, product = 0;
  bool a_loaded = false, b_loaded = false, product_loaded = false;
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  auto cells = std::make_unique<Vmultiplier_cells>();
  std::mt19937 random(23);
  Reference reference[7];
  long checked = 0;
  int failures = 0;

  cells->clock = 0;
  cells->a = 0;
  cells->b = 0;
  cells->a_enable = 0;
  cells->b_enable = 0;
  cells->product_enable = 0;
  cells->eval();

  for (long cycle = 0; cycle < 200000; ++cycle) {
    // inputs change while the clock is low
    uint32_t a = operand(random), b = operand(random);
    uint32_t a_enable = 0, b_enable = 0, product_enable = 0;
    for (int i = 0; i < 7; ++i) {
      a_enable |= uint32_t(random() % 5 != 0) << i;
      b_enable |= uint32_t(random() % 5 != 0) << i;
      product_enable |= uint32_t(random() % 5 != 0) << i;
    }
    cells->a = a;
    cells->b = b;
    cells->a_enable = a_enable;
    cells->b_enable = b_enable;
    cells->product_enable = product_enable;
    cells->eval();

    // the reference takes the same edge
    for (int i = 0; i < 7; ++i) {
      const Form &form = forms[i];
      Reference &r = reference[i];
      if (form.product_register && (product_enable >> i & 1)) {
        r.product = r.a * r.b;
        r.product_loaded = r.a_loaded && r.b_loaded;
      }
      if (a_enable >> i & 1) {
        r.a = value_of(a, form.a_bits, form.a_signed);
        r.a_loaded = true;
      }
      if (b_enable >> i & 1) {
        r.b = value_of(b, form.b_bits, form.b_signed);
        r.b_loaded = true;
      }
      if (!form.product_register) {
        r.product = r.a * r.b;
        r.product_loaded = r.a_loaded && r.b_loaded;
      }
    }

    cells->clock = 1;
    cells->eval();
    cells->clock = 0;
    cells->eval();

    const uint64_t got[7] = {cells->product_0, cells->product_1, cells->product_2,
                             cells->product_3, cells->product_4, cells->product_5,
                             cells->product_6};
    for (int i = 0; i < 7; ++i) {
      const Form &form = forms[i];
      const Reference &r = reference[i];
      if (!r.product_loaded)
        continue;
      int width = form.a_bits + form.b_bits;
      uint64_t want = bits_of(r.product, width);
      ++checked;
      if (got[i] != want) {
        if (failures < 10)
          std::printf("FAIL cycle %ld: cell %d (%d x %d bits) %lld x %lld gave %llx, "
                      "expected %llx\n", cycle, i, form.a_bits, form.b_bits, (long long)r.a,
                      (long long)r.b, (unsigned long long)got[i], (unsigned long long)want);
        ++failures;
      }
    }
  }

  cells->final();
  std::printf("multiplier cells: %ld products checked in 7 forms, %d mismatches\n", checked,
              failures);
  return failures ? 1 : 0;
}
