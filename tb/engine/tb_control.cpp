// Tracking control testbench: staging, commit copy, publish latching and the pass handshakes
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtracking_control.h"
#include "Vtracking_control___024root.h"
#include "verilated.h"

namespace {

constexpr int slots = 96;
constexpr int camera_slots = 2 * slots;
constexpr int camera = 1;

struct Staged {
  int mode = 0;
  int conv = 0;
  int resid = 0;
  int diverge = 0;
  int det = 0;
  int eig = 0;
  std::vector<bool> valid = std::vector<bool>(camera_slots, false);
  std::vector<int> x = std::vector<int>(camera_slots, 0);
  std::vector<int> y = std::vector<int>(camera_slots, 0);
  // gyro settings in register order from 0x020: bias x, y, z, rotation by rows, scale, focal x,
  // focal y, centre x, centre y
  std::vector<int> gyro = {0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1024, 1024, 0, 0};
};

constexpr int gyro_registers = 17;

// value a gyro register holds after a write, as its read returns it
int gyro_held(int index, uint32_t data) {
  if (index < 12)
    return int16_t(data);
  if (index < 15)
    return int(data & 0xffff);
  return int(data & 0x3fff);
}

class Bench {
 public:
  explicit Bench(bool planted) : planted_(planted), random_(7) {
    dut_ = std::make_unique<Vtracking_control>();
    idle();
    dut_->reset_n = 0;
    for (int i = 0; i < 3; ++i)
      tick();
    dut_->reset_n = 1;
    tick();
  }

  int run();

 private:
  bool planted_;
  std::mt19937 random_;
  std::unique_ptr<Vtracking_control> dut_;
  uint64_t cycle_ = 0;
  int failures_ = 0;
  int checks_ = 0;
  Staged staged_;
  Staged committed_;
  int generation_ = 0;

  // fake engines
  int engine_count_[2] = {0, 0};
  int count_delay_[2] = {0, 0};
  int done_delay_[2] = {-1, -1};
  int rank_base_[2] = {-1, -1};
  bool started_ = false;
  bool stall_engines_ = false;   // engines never report, so the pass stays open
  bool released_ = false;
  bool reserved_ = false;
  uint64_t header_low_ = 0;
  uint32_t header_high_ = 0;
  int reserve_count_ = -1;
  int predictions_answered_ = 0;
  int pass_eig_ = -1;

  // gyro outputs at the last frame start, and the interval the unit should report
  int gyro_starts_ = 0;
  uint32_t gyro_from_ = 0;
  uint32_t gyro_to_ = 0;
  bool gyro_has_origin_ = false;
  std::vector<int> gyro_params_;
  bool origin_valid_ = false;
  uint32_t origin_ = 0;

  // fields of gyro_frame_params in register order
  std::vector<int> gyro_outputs() {
    std::vector<int> out(gyro_registers, 0);
    auto bits = [&](int lsb, int width) {
      uint32_t value = 0;
      for (int bit = 0; bit < width; ++bit)
        value |= ((dut_->gyro_frame_params[(lsb + bit) / 32] >> ((lsb + bit) % 32)) & 1u) << bit;
      return value;
    };
    out[16] = int(bits(0, 14));
    out[15] = int(bits(14, 14));
    out[14] = int(bits(28, 16));
    out[13] = int(bits(44, 16));
    out[12] = int(bits(60, 16));
    for (int index = 0; index < 9; ++index)
      out[size_t(3 + index)] = int16_t(bits(76 + 16 * index, 16));
    for (int axis = 0; axis < 3; ++axis)
      out[size_t(axis)] = int16_t(bits(220 + 16 * axis, 16));
    return out;
  }

  void check(bool condition, const std::string &text) {
    ++checks_;
    if (!condition) {
      if (failures_ < 20)
        std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
      ++failures_;
    }
  }

  void idle() {
    dut_->bus_select = 0;
    dut_->commit = 0;
    dut_->publish_valid = 0;
    dut_->pass_count_valid = 0;
    dut_->pass_done = 0;
    dut_->prediction_request_valid = 0;
    dut_->gyro_response_valid = 0;
  }

  // one clock with the fake engines and queue around the unit
  void tick() {
    dut_->clock = 0;
    dut_->eval();

    dut_->pass_count_valid = 0;
    dut_->pass_done = 0;
    for (int engine = 0; engine < 2; ++engine) {
      if (count_delay_[engine] > 0 && --count_delay_[engine] == 0)
        dut_->pass_count_valid |= 1 << engine;
      if (done_delay_[engine] > 0 && --done_delay_[engine] == 0)
        dut_->pass_done |= 1 << engine;
    }
    dut_->pass_count[0] = engine_count_[0];
    dut_->pass_count[1] = engine_count_[1];
    dut_->reserve_ready = (random_() % 3) == 0;
    dut_->reserve_dropped = 0;
    // camera 1 heads the chain to the predictor and never passes on what reaches it
    dut_->gyro_frame_select = random_() & 1;
    dut_->gyro_upstream_has_origin = random_() & 1;
    dut_->gyro_upstream_from = uint32_t(random_());
    dut_->gyro_upstream_to = uint32_t(random_());
    for (int word = 0; word < 9; ++word)
      dut_->gyro_upstream_params[word] = uint32_t(random_()) & (word == 8 ? 0xfffu : ~0u);
    dut_->eval();

    if (dut_->pass_start && !stall_engines_) {
      started_ = true;
      count_delay_[0] = 3 + int(random_() % 100);
      count_delay_[1] = 3 + int(random_() % 100);
    }
    if (dut_->reserve_valid && dut_->reserve_ready) {
      reserved_ = true;
      header_low_ = uint64_t(dut_->reserve_header[0]) | (uint64_t(dut_->reserve_header[1]) << 32);
      header_high_ = dut_->reserve_header[2];
      reserve_count_ = dut_->reserve_count;
    }
    if (dut_->pass_go) {
      rank_base_[0] = dut_->pass_rank_base[0];
      rank_base_[1] = dut_->pass_rank_base[1];
      done_delay_[0] = 5 + int(random_() % 200);
      done_delay_[1] = 5 + int(random_() % 200);
    }
    if (dut_->pass_release)
      released_ = true;
    if (dut_->gyro_frame_start) {
      ++gyro_starts_;
      gyro_from_ = dut_->gyro_frame_from;
      gyro_to_ = dut_->gyro_frame_to;
      gyro_has_origin_ = dut_->gyro_frame_has_origin;
      gyro_params_ = gyro_outputs();
    }

    dut_->clock = 1;
    dut_->eval();
    ++cycle_;
  }

  uint32_t access(bool write, int address, uint32_t data, int *latency = nullptr) {
    dut_->bus_select = 1;
    dut_->bus_write = write;
    dut_->bus_address = address;
    dut_->bus_write_data = data;
    int waited = 0;
    for (;;) {
      dut_->clock = 0;
      dut_->eval();
      bool ready = dut_->bus_ready;
      uint32_t value = dut_->bus_read_data;
      if (ready) {
        dut_->bus_select = 0;
        if (latency)
          *latency = waited;
        tick();
        return value;
      }
      tick();
      if (++waited > 10000) {
        check(false, "bus access never completed");
        dut_->bus_select = 0;
        return 0;
      }
    }
  }

  void write(int address, uint32_t data, int *latency = nullptr) { access(true, address, data, latency); }
  uint32_t read(int address) { return access(false, address, 0); }

  void stage_everything();
  void commit(bool wait);
  void publish(int number, uint32_t timestamp, bool dropped, bool overrun, int buffer);
  void run_pass(int number, uint32_t timestamp, bool flagged);
  void predictions(int count);
  void overflow_against_clear();

 public:
  int clear_meets_set();
};

void Bench::stage_everything() {
  staged_.mode = 1;
  staged_.conv = int(random_() & 0xffff);
  staged_.resid = int(random_() & 0x3ffff);
  staged_.diverge = int(random_() & 15);
  staged_.det = int(random_() & 63);
  staged_.eig = int(random_() & 0xffff);
  write(0x001, staged_.mode);
  write(0x002, staged_.conv);
  write(0x003, staged_.resid);
  write(0x004, staged_.diverge);
  write(0x005, staged_.det);
  write(0x006, staged_.eig);
  for (int word = 0; word < (camera_slots + 31) / 32; ++word) {
    uint32_t bits = random_();
    for (int bit = 0; bit < 32 && word * 32 + bit < camera_slots; ++bit)
      staged_.valid[size_t(word * 32 + bit)] = (bits >> bit) & 1;
    write(0x010 + word, bits);
  }
  for (int slot = 0; slot < camera_slots; ++slot) {
    staged_.x[size_t(slot)] = int(random_() % 600000) - 300000;
    staged_.y[size_t(slot)] = int(random_() % 600000) - 300000;
    write(0x400 + 2 * slot, uint32_t(staged_.x[size_t(slot)]));
    write(0x401 + 2 * slot, uint32_t(staged_.y[size_t(slot)]));
  }

  // gyro settings, signed ones over their whole range and every field beyond its width
  for (int index = 0; index < gyro_registers; ++index) {
    uint32_t data = random_();
    staged_.gyro[size_t(index)] = gyro_held(index, data);
    write(0x020 + index, data);
  }

  // read back
  for (int index = 0; index < gyro_registers; ++index)
    check(int32_t(read(0x020 + index)) == staged_.gyro[size_t(index)] + (planted_ && index == 13),
          "gyro register " + std::to_string(index) + " read back");
  check(int(read(0x002)) == staged_.conv, "conv_threshold read back");
  check(int(read(0x003)) == staged_.resid, "resid_threshold read back");
  for (int slot = 0; slot < camera_slots; slot += 7) {
    check(int32_t(read(0x400 + 2 * slot)) == staged_.x[size_t(slot)], "prediction x read back");
    check(int32_t(read(0x401 + 2 * slot)) == staged_.y[size_t(slot)], "prediction y read back");
  }
  uint32_t word0 = read(0x010);
  bool match = true;
  for (int bit = 0; bit < 32; ++bit)
    match &= bool((word0 >> bit) & 1) == staged_.valid[size_t(bit)];
  check(match, "valid word read back");
}

void Bench::commit(bool wait) {
  generation_ = (generation_ + 1) & 255;
  dut_->commit = 1;
  dut_->generation = generation_;
  tick();
  dut_->commit = 0;
  committed_ = staged_;
  if (wait) {
    int guard = 0;
    while (read(0x000) & 2)
      if (++guard > 1000)
        break;
    check(guard < 1000, "commit copy never finished");
  }
}

void Bench::publish(int number, uint32_t timestamp, bool dropped, bool overrun, int buffer) {
  dut_->publish_valid = 1;
  dut_->publish_buffer = buffer;
  dut_->publish_tag = (uint64_t(number & 0xffff) << 32) | timestamp;
  dut_->publish_dropped = dropped;
  dut_->publish_overrun = overrun;
  tick();
  dut_->publish_valid = 0;
}

void Bench::predictions(int count) {
  // each engine asks for some of its slots, answered from the committed table
  for (int request = 0; request < count; ++request) {
    int engine = int(random_() & 1);
    int slot = engine * slots + int(random_() % slots);
    dut_->prediction_request_valid = 1 << engine;
    dut_->prediction_request_slot[engine] = slot;
    const int request_x = int(random_() % (1 << 20)), request_y = int(random_() % (1 << 20));
    dut_->prediction_request_x[engine] = uint32_t(request_x);
    dut_->prediction_request_y[engine] = uint32_t(request_y);
    dut_->prediction_request_x[1 - engine] = uint32_t(random_() % (1 << 20));
    dut_->prediction_request_y[1 - engine] = uint32_t(random_() % (1 << 20));
    int guard = 0;
    for (;;) {
      dut_->clock = 0;
      dut_->eval();
      bool taken = (dut_->prediction_request_ready >> engine) & 1;
      tick();
      if (taken || ++guard > 100)
        break;
    }
    dut_->prediction_request_valid = 0;
    bool gyro = committed_.mode == 2;
    int gyro_x = int(random_() % 1000), gyro_y = int(random_() % 1000);
    bool missing = random_() & 1;
    bool answered = false;
    for (guard = 0; guard < 100 && !answered; ++guard) {
      if (gyro) {
        dut_->gyro_request_ready = random_() & 1;
        dut_->clock = 0;
        dut_->eval();
        if (dut_->gyro_request_valid && dut_->gyro_request_ready) {
          check(int(dut_->gyro_request_slot) == slot, "gyro request slot");
          check(int(dut_->gyro_request_x) == request_x && int(dut_->gyro_request_y) == request_y,
                "gyro request position of the asking engine");
          tick();
          dut_->gyro_response_valid = 1;
          dut_->gyro_response_missing = missing;
          dut_->gyro_response_x = gyro_x;
          dut_->gyro_response_y = gyro_y;
          tick();
          dut_->gyro_response_valid = 0;
          continue;
        }
      }
      dut_->clock = 0;
      dut_->eval();
      if (dut_->prediction_response_valid) {
        answered = true;
        check(dut_->prediction_response_valid == (1u << engine), "response to the asking engine");
        int32_t x = int32_t(dut_->prediction_response_x << 12) >> 12;
        int32_t y = int32_t(dut_->prediction_response_y << 12) >> 12;
        if (gyro) {
          check(x == gyro_x && y == gyro_y && dut_->prediction_response_missing == missing,
                "gyro prediction passed through");
        } else {
          int expected_x = committed_.x[size_t(slot)] + (planted_ ? 1 : 0);
          check(x == expected_x && y == committed_.y[size_t(slot)] && !dut_->prediction_response_missing,
                "host prediction of slot " + std::to_string(slot) + " from the committed table");
        }
        ++predictions_answered_;
      }
      tick();
    }
    check(answered, "prediction answered");
  }
}

void Bench::run_pass(int number, uint32_t timestamp, bool flagged) {
  const int starts_before = gyro_starts_;
  started_ = false;
  released_ = false;
  reserved_ = false;
  rank_base_[0] = rank_base_[1] = -1;
  engine_count_[0] = int(random_() % (slots + 1));
  engine_count_[1] = int(random_() % (slots + 1));

  for (int guard = 0; guard < 5000 && !released_; ++guard) {
    if (started_ && rank_base_[0] >= 0 && done_delay_[0] > 20 && done_delay_[1] > 20 &&
        predictions_answered_ < 1000)
      predictions(4);
    tick();
  }
  check(released_, "pass released");
  check(started_ == !flagged, "engines started only for a complete frame");
  check(reserved_, "queue reserved");

  int expected_count = flagged ? 0 : engine_count_[0] + engine_count_[1];
  check(reserve_count_ == expected_count, "reserve count");
  auto field = [&](int msb, int lsb) {
    uint64_t value = 0;
    for (int bit = lsb; bit <= msb; ++bit) {
      uint64_t b = bit < 64 ? (header_low_ >> bit) & 1 : (header_high_ >> (bit - 64)) & 1;
      value |= b << (bit - lsb);
    }
    return value;
  };
  check(field(2, 0) == 1 && field(3, 3) == uint64_t(camera), "header type and camera");
  check(field(19, 4) == uint64_t(number), "header frame number");
  check(field(27, 20) == uint64_t(generation_), "header generation");
  check(field(59, 28) == timestamp, "header timestamp");
  check(field(69, 62) == uint64_t(expected_count), "header count");
  check(field(60, 60) == (flagged ? 1u : 0u), "header dropped flag");
  if (!flagged) {
    check(rank_base_[0] == 0 && rank_base_[1] == engine_count_[0], "rank bases");
    check(int(dut_->pass_conv_threshold) == committed_.conv, "latched conv_threshold");
    check(int(dut_->builder_eig_threshold) == committed_.eig, "latched eig_threshold");
    pass_eig_ = committed_.eig;
    bool mask = true;
    for (int slot = 0; slot < slots; ++slot) {
      mask &= bool((dut_->pass_valid_mask[0][slot / 32] >> (slot % 32)) & 1) == committed_.valid[size_t(slot)];
      mask &= bool((dut_->pass_valid_mask[1][slot / 32] >> (slot % 32)) & 1) ==
              committed_.valid[size_t(slot + slots)];
    }
    check(mask, "valid masks of both engines");

    // gyro frame start in gyro mode, with T0 from the last published frame
    const bool gyro = committed_.mode == 2;
    check(gyro_starts_ - starts_before == (gyro ? 1 : 0), "gyro frame start only in gyro mode");
    if (gyro) {
      check(gyro_has_origin_ == origin_valid_, "gyro frame has T0");
      if (origin_valid_)
        check(gyro_from_ == origin_, "gyro frame T0");
      check(gyro_to_ == timestamp, "gyro frame T1");
      check(gyro_params_ == committed_.gyro, "gyro settings latched at publish");
    }
    origin_valid_ = true;
    origin_ = timestamp;
  } else {
    check(gyro_starts_ == starts_before, "no gyro frame start for a flagged frame");
    check(int(dut_->builder_eig_threshold) == pass_eig_, "builder keeps the set of the last pass");
  }
}

// A publish overflow raised in the cycle of a STATUS clear stays set
void Bench::overflow_against_clear() {
  stall_engines_ = true;
  publish(18, 0x100, false, false, 1);
  for (int i = 0; i < 4; ++i)
    tick();
  publish(19, 0x200, false, false, 0);
  check(!(read(0x000) & 4), "no overflow with one publish waiting");
  publish(20, 0x300, false, false, 1);
  check(read(0x000) & 4, "overflow from a second waiting publish");
  write(0x000, 0x4);
  check(!(read(0x000) & 4), "overflow cleared");

  dut_->publish_valid = 1;
  dut_->publish_buffer = 0;
  dut_->publish_tag = (uint64_t(21) << 32) | 0x400;
  dut_->bus_select = 1;
  dut_->bus_write = 1;
  dut_->bus_address = 0x000;
  dut_->bus_write_data = 0x4;
  tick();
  dut_->publish_valid = 0;
  dut_->clock = 0;
  dut_->eval();
  check(dut_->bus_ready, "STATUS write taken in the cycle of its select");
  dut_->bus_select = 0;
  tick();
  check(read(0x000) & 4, "publish overflow kept against a clear in its cycle");
  write(0x000, 0x4);
  check(!(read(0x000) & 4), "overflow cleared after the meeting");
}

int Bench::run() {
  // gyro settings after reset
  check(read(0x02d) == 1024 && read(0x02e) == 1024 && read(0x020) == 0, "gyro settings after reset");

  // the first publish after reset has no T0
  write(0x001, 2);
  staged_.mode = 2;
  commit(true);
  publish(9, 1000, false, false, 1);
  run_pass(9, 1000, false);

  stage_everything();
  commit(true);
  publish(10, 0x1234567u, false, false, 0);
  run_pass(10, 0x1234567u, false);

  // staging writes stall behind a commit copy and stay out of the committed set
  Staged before = staged_;
  commit(false);
  int latency = 0;
  write(0x002, 0x4321, &latency);
  check(latency >= 2 * camera_slots, "staging write waited for the copy (" + std::to_string(latency) + ")");
  staged_.conv = 0x4321;
  committed_ = before;
  publish(11, 0x89abcdefu, false, false, 1);
  run_pass(11, 0x89abcdefu, false);

  // a publish during a copy waits and takes the new set
  stage_everything();
  commit(false);
  for (int i = 0; i < 5; ++i)
    tick();
  publish(12, 77, false, false, 0);
  check(!(read(0x000) & 1) || !(read(0x000) & 2), "no pass while the copy runs");
  run_pass(12, 77, false);

  // flagged frame, header only, after a commit that the builder must not see yet
  write(0x006, 0x1357);
  staged_.eig = 0x1357;
  commit(true);
  publish(13, 99, true, false, 1);
  run_pass(13, 99, true);

  // gyro mode, T0 from frame 12 across the flagged frame 13, then new settings each frame
  write(0x001, 2);
  staged_.mode = 2;
  commit(true);
  publish(14, 5, false, false, 0);
  run_pass(14, 5, false);
  stage_everything();
  write(0x001, 2);
  staged_.mode = 2;
  commit(true);
  publish(15, 0xfffffff0u, false, false, 1);
  run_pass(15, 0xfffffff0u, false);
  publish(16, 0x20, true, false, 0);
  run_pass(16, 0x20, true);
  publish(17, 0x40, false, false, 0);
  run_pass(17, 0x40, false);

  // liveness answers for the builder
  dut_->slot_live_engine[0][0] = 0x5;
  dut_->slot_live_engine[1][2] = 0x80000000u;
  for (int slot : {0, 1, 2, slots + 95, slots + 94, 2 * slots + 3}) {
    dut_->slot_live_query = slot;
    tick();
    dut_->clock = 0;
    dut_->eval();
    bool expected = slot == 0 || slot == 2 || slot == slots + 95;
    check(bool(dut_->slot_live) == expected, "slot_live of slot " + std::to_string(slot));
  }

  // leaves a pass open, so it comes last
  overflow_against_clear();

  std::printf("%d checks, %d predictions, %d failures\n", checks_, predictions_answered_, failures_);
  return failures_ ? 1 : 0;
}

// A second publish of frame 20 in the cycle after the first raises the publish overflow, and the
// host's clear of STATUS bit 2 is taken in that same cycle. The flag is set-wins, so it must read
// set afterwards, and the repeated frame is passed twice.
int Bench::clear_meets_set() {
  commit(true);
  publish(20, 300, false, false, 1);
  dut_->publish_valid = 1;
  dut_->bus_select = 1;
  dut_->bus_write = 1;
  dut_->bus_address = 0x000;
  dut_->bus_write_data = 4;
  dut_->clock = 0;
  dut_->eval();
  check(dut_->rootp->tracking_control__DOT__clear_overflow && dut_->rootp->tracking_control__DOT__publish_pending,
        "the clear and the second publish meet in one cycle");
  tick();
  dut_->publish_valid = 0;
  dut_->bus_select = 0;

  // both passes of the frame, with the fake engines answering
  int passes = 0;
  for (int guard = 0; guard < 10000 && passes < 2; ++guard) {
    released_ = false;
    tick();
    passes += released_;
  }
  check(passes == 2, "the repeated frame passed twice (" + std::to_string(passes) + ")");
  check((read(0x000) & 4) != 0, "STATUS bit 2 set after a publish overflow in the cycle of the host's clear");
  write(0x000, 4);
  check((read(0x000) & 4) == 0, "STATUS bit 2 clear after a clear alone");
  std::printf("%d checks, %d failures\n", checks_, failures_);
  return failures_ ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  bool planted = argc > 1 && std::string(argv[1]) == "--planted";
  Bench bench(planted);
  if (argc > 1 && std::string(argv[1]) == "--clear-meets-set") {
    int result = bench.clear_meets_set();
    std::printf("%s\n", result ? "TEST FAILED" : "TEST PASSED");
    return result;
  }
  int result = bench.run();
  std::printf("%s\n", result ? "TEST FAILED" : "TEST PASSED");
  return result;
}
