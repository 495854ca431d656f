// Tracking engine testbench against the bit-exact model
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <tuple>
#include <vector>

#include "Vtracking_engine.h"
#include "Vtracking_engine___024root.h"
#include "verilated.h"
#include "vio/chip.hpp"

namespace {

#ifndef ENGINE
#define ENGINE 0
#endif

constexpr int camera = ENGINE / 2;
constexpr int first_slot = (ENGINE % 2) * SLOTS;

struct Options {
  int width = 288;
  int height = 320;
  int frames = 6;
  int seed = 1;
  bool full_load = false;
  bool planted = false;
  bool planted_live = false;   // one tracked slot missing from the expected live set
  int disable_percent = 0;
  int tile_latency = 60;
  int minimum_occupancy = 0;
  int reset_frame = 0;
  bool rebuild_idle = false;   // frame 2 tracks one slot, then every other slot is rebuilt
  int gyro_latency = -1;       // full load in gyro mode, predictions this many cycles after the request
  int record_delay = 3;        // most cycles a record waits in the queue's holding register
  bool hold_tiles = false;     // tiles held back per context and served in the order they fall due
};

// smooth texture from random sinusoids, level-0 coordinates in pixels
struct Texture {
  struct Wave {
    double kx, ky, phase, amplitude;
  };
  std::vector<Wave> waves;

  explicit Texture(std::mt19937 &random) {
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    for (int i = 0; i < 40; ++i) {
      double period = 6.0 + 60.0 * unit(random);
      double angle = 2.0 * M_PI * unit(random);
      waves.push_back({std::cos(angle) * 2.0 * M_PI / period, std::sin(angle) * 2.0 * M_PI / period,
                       2.0 * M_PI * unit(random), 0.5 + unit(random)});
    }
  }

  double at(double x, double y) const {
    double sum = 0.0;
    double norm = 0.0;
    for (const Wave &wave : waves) {
      sum += wave.amplitude * std::sin(wave.kx * x + wave.ky * y + wave.phase);
      norm += wave.amplitude;
    }
    return 128.0 + 110.0 * sum / std::sqrt(norm * 4.0);
  }
};

vio::Image16 render(const Texture &texture, int width, int height, double shift_x, double shift_y) {
  vio::Image16 raw(width, height);
  for (int y = 0; y < height; ++y)
    for (int x = 0; x < width; ++x) {
      long value = std::lround(texture.at(x - shift_x, y - shift_y));
      value = value < 0 ? 0 : (value > 255 ? 255 : value);
      // 10-bit raw that corrects to exactly this 8-bit value with a zero offset
      raw.at(x, y) = uint16_t(4 * value);
    }
  return raw;
}

void set_field(uint32_t *words, int lsb, int bits, uint64_t value) {
  for (int i = 0; i < bits; ++i) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      words[bit / 32] |= mask;
    else
      words[bit / 32] &= ~mask;
  }
}

uint64_t get_field(const uint32_t *words, int lsb, int bits) {
  uint64_t value = 0;
  for (int i = 0; i < bits; ++i)
    value |= uint64_t((words[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) << i;
  return value;
}

// a record assembled at the queue's end of the link
struct LinkRecord {
  vio::Record record;
  int rank = 0;
  int delay = 0;
  uint64_t due = 0;
};

struct TileJob {
  int context = 0;
  int level = 0;
  int x = 0;
  int y = 0;
  bool error = false;
  uint64_t due = 0;
  int row = 0;
};

class Bench {
 public:
  Bench(const Options &options)
      : options_(options), random_(options.seed), link_random_(options.seed + 1000), chip_(options.width, options.height, slots_),
        texture_(random_) {
    dut_ = std::make_unique<Vtracking_engine>();
    dut_->reset_n = 0;
    dut_->clock = 0;
    dut_->clock_enable = 1;
    dut_->trace_enable = 1;
    dut_->record_taken_count = 0;
    dut_->width = options.width;
    dut_->height = options.height;
    for (int i = 0; i < 4; ++i)
      tick();
    dut_->reset_n = 1;
    tick();
  }

  int run();

 private:
  static constexpr int slots_ = SLOTS;

  Options options_;
  std::mt19937 random_;
  std::mt19937 link_random_;
  vio::Chip chip_;
  Texture texture_;
  std::unique_ptr<Vtracking_engine> dut_;
  uint64_t cycle_ = 0;
  int failures_ = 0;
  int checked_ = 0;
  double shift_x_ = 0.0;
  double shift_y_ = 0.0;
  uint32_t frame_number_ = 0;
  std::vector<vio::Point> truth_;

  // per pass
  std::deque<TileJob> tile_jobs_;
  std::map<std::tuple<int, int, int>, bool> error_tiles_;
  std::map<int, vio::Record> records_;
  std::map<int, vio::FeatureTrace> traces_;
  uint64_t trace_events_ = 0;
  bool prediction_pending_ = false;
  uint64_t prediction_due_ = 0;
  int prediction_slot_ = 0;
  std::vector<vio::Point> pass_predictions_;
  std::vector<vio::Point> pass_positions_;      // stored slot positions at publish
  bool pass_no_prediction_ = false;
  uint64_t iterations_ = 0;
  uint64_t first_request_ = 0;
  uint64_t last_record_ = 0;
  int junk_writes_ = 0;

  // the far ends of the record and trace links
  uint32_t trace_words_[3] = {0, 0, 0};
  int trace_beat_ = -1;
  uint32_t record_words_[3] = {0, 0, 0};
  int record_beat_ = -1;
  std::deque<LinkRecord> receiver_;
  uint32_t taken_count_ = 0;
  bool queue_free_ = true;
  uint64_t blocked_cycles_ = 0;
  int trace_peak_ = 0;
  int record_peak_ = 0;

  // tile writes against idle turns, over the whole run
  uint64_t idle_writes_ = 0;          // a tile row written while the lanes have no valid turn
  uint64_t idle_context_writes_ = 0;  // ... into the context that the idle turn names
  uint64_t word_meets_ = 0;           // ... into the word the lanes read in that cycle
  uint64_t tile_writes_ = 0;
  int pending_write_word_ = -1;

  bool enabled() const { return dut_->clock_enable; }

  void tick() {
    dut_->clock = 0;
    dut_->eval();
    dut_->clock = 1;
    dut_->eval();
    ++cycle_;
  }

  void idle_inputs() {
    dut_->pass_start = 0;
    dut_->pass_go = 0;
    dut_->template_write_valid = 0;
    dut_->inverse_write_valid = 0;
    dut_->slot_ready_set = 0;
    dut_->slot_ready_clear = 0;
    dut_->tile_row_valid = 0;
    dut_->prediction_response_valid = 0;
  }

  void fail(const std::string &text) {
    if (failures_ < 20)
      std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    ++failures_;
  }

  // builder side, one write per enabled cycle
  void write_template(int slot, const vio::Template &feature_template, int64_t x0, int64_t y0);
  void clear_slot(int slot);
  void builder_cycle();

  void pass(const vio::FrameInput &input, const vio::FrameOutput &expected, bool junk,
            bool reset_during = false);
  void compare_trace(const vio::FeatureOutput &feature);
  void reset_midway();
  void rebuild_left_out(int live_slot, int features);
  void store_cycle();
  int held_latency(int context);
  void watch_tile_writes(bool after_edge);
  void prediction_cycle();
  void link_cycle();
  bool drain_links();
};

// The receivers beside trace capture and the result queue, sampled before the edge. A record
// waits up to record_delay cycles for the queue and then for a cycle in which the queue is free
// of other work, and its taken count reaches the engine a cycle after the take, as from the
// receiver's register. Every event must arrive whole and none may be dropped, and the manager
// must never wait for room in the record buffer.
void Bench::link_cycle() {
  auto &root = *dut_->rootp;
  trace_peak_ = std::max(trace_peak_, int(root.tracking_engine__DOT__trace_sender__DOT__count));
  record_peak_ = std::max(record_peak_, int(root.tracking_engine__DOT__record_sender__DOT__count));
  if (enabled() && root.tracking_engine__DOT__record_push && root.tracking_engine__DOT__record_full) {
    ++blocked_cycles_;
    fail("the manager waits for room in the record buffer");
  }
  if (dut_->trace_dropped)
    fail("trace event dropped at the engine's buffer");

  if (dut_->trace_beat_valid) {
    if (dut_->trace_beat_first)
      trace_beat_ = 0;
    if (trace_beat_ < 0) {
      fail("trace beat without a first beat");
    } else {
      set_field(trace_words_, 18 * trace_beat_, 18, dut_->trace_beat_data);
      if (++trace_beat_ == 4) {
        trace_beat_ = -1;
        vio::TraceEvent event;
        int kind = int(get_field(trace_words_, 0, 2));
        int slot = first_slot + int(get_field(trace_words_, 2, 7));
        event.kind = kind == 0 ? vio::TraceKind::level_start
                     : kind == 2 ? vio::TraceKind::finish
                                 : vio::TraceKind::iteration;
        if (kind == 3)
          fail("trace event of kind 3");
        event.level = int(get_field(trace_words_, 9, 2));
        event.iteration = int(get_field(trace_words_, 11, 4));
        int info = int(get_field(trace_words_, 15, 4));
        event.growth = kind == 1 ? info : 0;
        event.status = vio::Status(kind == 2 ? info : 0);
        event.x = int64_t(get_field(trace_words_, 19, 18));
        event.y = int64_t(get_field(trace_words_, 37, 17));
        event.rho = int64_t(get_field(trace_words_, 54, 16));
        traces_[slot].push_back(event);
        iterations_ += event.kind == vio::TraceKind::iteration;
      }
    }
  }

  if (dut_->record_beat_valid) {
    if (dut_->record_beat_first)
      record_beat_ = 0;
    if (record_beat_ < 0) {
      fail("record beat without a first beat");
    } else {
      set_field(record_words_, 19 * record_beat_, 19, dut_->record_beat_data);
      if (++record_beat_ == 4) {
        record_beat_ = -1;
        if (receiver_.size() >= 2)
          fail("record sent while the receiver holds two");
        uint32_t words[3] = {0, 0, 0};
        set_field(words, 0, 3, 2);
        set_field(words, 3, 1, camera);
        set_field(words, 4, 8, uint64_t(first_slot) + get_field(record_words_, 0, 7));
        set_field(words, 12, 58, get_field(record_words_, 7, 58));
        LinkRecord record;
        record.record = vio::Record::from_words(words);
        record.rank = int(get_field(record_words_, 65, 8));
        record.delay = std::uniform_int_distribution<int>(0, options_.record_delay)(link_random_);
        record.due = cycle_ + 2 + uint64_t(record.delay);
        receiver_.push_back(record);
      }
    }
  }

  // the holding register takes the next record a cycle after the previous one leaves
  if (!receiver_.empty() && cycle_ >= receiver_.front().due && queue_free_) {
    const LinkRecord &record = receiver_.front();
    if (records_.count(record.rank))
      fail("rank " + std::to_string(record.rank) + " sent twice");
    records_[record.rank] = record.record;
    last_record_ = cycle_;
    ++taken_count_;
    receiver_.pop_front();
    if (!receiver_.empty())
      receiver_.front().due = std::max(receiver_.front().due, cycle_ + 1 + uint64_t(receiver_.front().delay));
  }
}

// After pass_done the trace buffer may still hold events, and the engine keeps its clock
// running through link_busy until they have left.
bool Bench::drain_links() {
  for (int wait = 0; wait < 200; ++wait) {
    if (!dut_->link_busy && receiver_.empty())
      return true;
    dut_->clock_enable = 1;
    idle_inputs();
    queue_free_ = true;
    dut_->clock = 0;
    dut_->eval();
    link_cycle();
    dut_->clock = 1;
    dut_->eval();
    dut_->record_taken_count = taken_count_ & 3;
    ++cycle_;
  }
  fail("the link buffers did not drain");
  return false;
}

void Bench::builder_cycle() {
  do {
    dut_->clock_enable = (std::uniform_int_distribution<int>(0, 99)(random_) >= options_.disable_percent);
    if (!enabled())
      tick();
  } while (!enabled());
}

void Bench::write_template(int slot, const vio::Template &feature_template, int64_t x0, int64_t y0) {
  for (int level = 0; level < vio::levels; ++level) {
    const vio::LevelTemplate &level_template = feature_template.level[level];
    for (int row = 0; row < 10; ++row) {
      builder_cycle();
      idle_inputs();
      uint8_t bytes[10];
      level_template.row_bytes(row, bytes);
      uint32_t words[3] = {0, 0, 0};
      for (int i = 0; i < 10; ++i)
        set_field(words, 8 * i, 8, bytes[i]);
      dut_->template_write_valid = 1;
      dut_->template_write_slot = slot;
      dut_->template_write_level = level;
      dut_->template_write_row = row;
      for (int i = 0; i < 3; ++i)
        dut_->template_write_pixels[i] = words[i];
      tick();
    }
    builder_cycle();
    idle_inputs();
    const vio::Inverse &inverse = level_template.inverse;
    uint32_t words[3] = {0, 0, 0};
    set_field(words, 60, 18, uint64_t(int64_t(inverse.m_xx)) & 0x3ffff);
    set_field(words, 42, 18, uint64_t(int64_t(inverse.m_xy)) & 0x3ffff);
    set_field(words, 24, 18, uint64_t(int64_t(inverse.m_yy)) & 0x3ffff);
    set_field(words, 18, 6, uint64_t(inverse.k0) & 63);
    set_field(words, 9, 9, uint64_t(int64_t(inverse.r_x)) & 511);
    set_field(words, 0, 9, uint64_t(int64_t(inverse.r_y)) & 511);
    dut_->inverse_write_valid = 1;
    dut_->inverse_write_slot = slot;
    dut_->inverse_write_level = level;
    for (int i = 0; i < 3; ++i)
      dut_->inverse_write[i] = words[i];
    tick();
  }
  builder_cycle();
  idle_inputs();
  dut_->slot_ready_set = 1;
  dut_->slot_ready_slot = slot;
  dut_->slot_ready_x = uint32_t(x0) & 0xfffff;
  dut_->slot_ready_y = uint32_t(y0) & 0xfffff;
  tick();
  idle_inputs();
}

void Bench::clear_slot(int slot) {
  builder_cycle();
  idle_inputs();
  dut_->slot_ready_clear = 1;
  dut_->slot_ready_slot = slot;
  tick();
  idle_inputs();
}

// tile source: rows of one request at a time after a latency, with gaps
void Bench::store_cycle() {
  dut_->tile_request_ready = std::uniform_int_distribution<int>(0, 3)(random_) != 0;
  if (tile_jobs_.empty() || !enabled())
    return;

  // A held-back tile lets later ones pass it, so the other contexts run while it waits. Rows of
  // one tile stay together.
  if (options_.hold_tiles && tile_jobs_.front().row == 0 && cycle_ < tile_jobs_.front().due) {
    auto due = std::min_element(tile_jobs_.begin(), tile_jobs_.end(),
                                [](const TileJob &a, const TileJob &b) { return a.due < b.due; });
    TileJob chosen = *due;
    tile_jobs_.erase(due);
    tile_jobs_.push_front(chosen);
  }
  TileJob &job = tile_jobs_.front();
  if (cycle_ < job.due || std::uniform_int_distribution<int>(0, 4)(random_) == 0)
    return;

  const vio::Image8 &level = chip_.pyramid(camera)[job.level];
  std::vector<uint8_t> tile = vio::fetch_window(level, job.x, job.y, 16);
  uint32_t words[5] = {0, 0, 0, 0, 0};
  for (int i = 0; i < 16; ++i)
    set_field(words, 8 * i, 8, tile[size_t(job.row) * 16 + i]);
  set_field(words, 128, 1, job.error && job.row >= 9);
  set_field(words, 129, 1, job.row == 15);
  set_field(words, 130, 4, uint64_t(job.row));
  set_field(words, 134, 4, uint64_t(job.context));
  for (int i = 0; i < 5; ++i)
    dut_->tile_row[i] = words[i];
  dut_->tile_row_valid = 1;
  if (++job.row == 16)
    tile_jobs_.pop_front();
}

// Each context has its own latency band, rotated every frame, from about a turn to several
// thousand cycles.
int Bench::held_latency(int context) {
  static const int bands[4] = {20, 250, 900, 3000};
  int band = bands[(context + int(frame_number_)) % 4];
  return band + std::uniform_int_distribution<int>(0, band)(random_);
}

// Before the edge, note a tile row write and the turn it meets. After the edge the lanes hold
// the word they read in the cycle of the write, which a block RAM without old data would see
// collide.
void Bench::watch_tile_writes(bool after_edge) {
  auto &root = *dut_->rootp;
  if (after_edge) {
    if (pending_write_word_ >= 0 && int(root.tracking_engine__DOT__tile_read_address) == pending_write_word_)
      ++word_meets_;
    pending_write_word_ = -1;
    return;
  }
  if (!enabled() || !dut_->tile_row_valid)
    return;
  ++tile_writes_;
  int context = int((dut_->tile_row[4] >> 6) & 3);
  int row = int((dut_->tile_row[4] >> 2) & 15);
  if (root.tracking_engine__DOT__turn_valid)
    return;
  ++idle_writes_;
  if (!root.tracking_engine__DOT__next_valid &&
      (context == int(root.tracking_engine__DOT__next_context) ||
       context == int(root.tracking_engine__DOT__turn_context)))
    ++idle_context_writes_;
  pending_write_word_ = context * 16 + row;
}

void Bench::prediction_cycle() {
  dut_->prediction_request_ready = std::uniform_int_distribution<int>(0, 1)(random_);
  if (prediction_pending_ && cycle_ >= prediction_due_ && enabled()) {
    dut_->prediction_response_valid = 1;
    dut_->prediction_response_missing = pass_no_prediction_;
    const vio::Point &point = pass_predictions_[size_t(prediction_slot_)];
    dut_->prediction_response_x = uint32_t(point.x) & 0xfffff;
    dut_->prediction_response_y = uint32_t(point.y) & 0xfffff;
    prediction_pending_ = false;
  }
}

// A reset in the middle of a pass, with rows of the old requests still arriving afterwards
// and a builder write in the first cycle after the reset ends.
void Bench::reset_midway() {
  dut_->clock_enable = 1;
  idle_inputs();
  dut_->reset_n = 0;
  for (int i = 0; i < 3; ++i) {
    store_cycle();
    tick();
    idle_inputs();
  }
  dut_->reset_n = 1;
  dut_->template_write_valid = 1;
  dut_->template_write_slot = first_slot;
  dut_->template_write_level = 0;
  dut_->template_write_row = 0;
  dut_->slot_ready_set = 1;
  dut_->slot_ready_slot = first_slot;
  tick();
  for (int i = 0; i < 2000; ++i) {
    idle_inputs();
    store_cycle();
    dut_->clock = 0;
    dut_->eval();
    if (dut_->record_beat_valid || dut_->trace_beat_valid || dut_->tile_request_valid || dut_->pass_done)
      fail("engine active after a reset without a pass");
    dut_->clock = 1;
    dut_->eval();
    ++cycle_;
  }
  idle_inputs();
  if (!tile_jobs_.empty())
    fail("old tile rows not drained");
  receiver_.clear();
  trace_beat_ = -1;
  record_beat_ = -1;
  taken_count_ = 0;
  dut_->record_taken_count = 0;
}

// A rebuild after a pass of every built slot that the pass left out, among them the slots that
// the idle contexts still name. The builder may write them while the engine's clock runs, so the
// rows are written in sixteen rounds, each starting one cycle later in the 16-cycle turn, and
// every row meets every phase of the lanes' template reads.
void Bench::rebuild_left_out(int live_slot, int features) {
  std::vector<std::pair<int, vio::BuildOutput>> builds;
  int enabled_cycles = 0;
  int rejected = 0;
  for (int slot = first_slot; slot < first_slot + features; ++slot) {
    if (slot == live_slot)
      continue;
    vio::BuildCommand command;
    command.camera = camera;
    command.slot = slot;
    command.x0 = truth_[size_t(slot)].x;
    command.y0 = truth_[size_t(slot)].y;
    command.frame = frame_number_;
    builds.push_back({slot, chip_.build(command)});
    bool ok = builds.back().second.status == vio::BuildStatus::ok;
    enabled_cycles += ok ? 45 : 1;
    rejected += !ok;
  }
  int padding = (17 - enabled_cycles % 16) % 16;

  for (int round = 0; round < 16; ++round) {
    for (const auto &entry : builds) {
      int slot = entry.first;
      if (entry.second.status == vio::BuildStatus::ok)
        write_template(slot, entry.second.feature_template, truth_[size_t(slot)].x, truth_[size_t(slot)].y);
      else
        clear_slot(slot);
    }
    for (int i = 0; i < padding; ++i) {
      builder_cycle();
      idle_inputs();
      tick();
    }
  }
  std::printf("frame %u: %zu slots left out of the pass rebuilt in 16 rounds, %d rejected\n", frame_number_,
              builds.size(), rejected);
}

// Every trace event of the feature's slot against the model's, with points clamped and the
// residual saturated as the link carries them, and the fields that the event kind leaves zero
void Bench::compare_trace(const vio::FeatureOutput &feature) {
  const vio::FeatureTrace &got = traces_[feature.slot];
  const vio::FeatureTrace &want = feature.trace;
  if (got.size() != want.size())
    fail("slot " + std::to_string(feature.slot) + ": " + std::to_string(got.size()) +
         " trace events, model " + std::to_string(want.size()));
  for (size_t i = 0; i < got.size() && i < want.size(); ++i) {
    const vio::TraceEvent &a = got[i];
    const vio::TraceEvent &b = want[i];
    bool iteration = b.kind == vio::TraceKind::iteration;
    bool finish = b.kind == vio::TraceKind::finish;
    bool same = a.kind == b.kind && a.level == b.level && a.iteration == b.iteration &&
                a.x == vio::clamp(b.x, 0, (1 << 18) - 1) && a.y == vio::clamp(b.y, 0, (1 << 17) - 1) &&
                a.rho == std::min<int64_t>(b.rho, 65535) && a.growth == (iteration ? b.growth : 0) &&
                a.status == (finish ? b.status : vio::Status::tracked);
    ++trace_events_;
    if (!same) {
      fail("slot " + std::to_string(feature.slot) + " trace event " + std::to_string(i) +
           ": kind " + std::to_string(int(a.kind)) + " level " + std::to_string(a.level) +
           " iteration " + std::to_string(a.iteration) + " x " + std::to_string(a.x) + " rho " +
           std::to_string(a.rho) + ", model kind " + std::to_string(int(b.kind)) + " level " +
           std::to_string(b.level) + " iteration " + std::to_string(b.iteration) + " x " +
           std::to_string(b.x) + " rho " + std::to_string(b.rho));
      return;
    }
  }
}

void Bench::pass(const vio::FrameInput &input, const vio::FrameOutput &expected, bool junk,
                 bool reset_during) {
  const vio::CameraSet &set = chip_.committed(camera, expected.generation);
  records_.clear();
  traces_.clear();
  tile_jobs_.clear();
  iterations_ = 0;
  first_request_ = 0;
  last_record_ = 0;
  pass_no_prediction_ = input.no_prediction;
  pass_predictions_ = set.params.prediction_mode == vio::PredictionMode::gyro ? input.gyro_prediction
                                                                            : set.prediction;
  if (pass_predictions_.size() < size_t(2 * slots_))
    pass_predictions_.resize(size_t(2 * slots_));

  // start
  builder_cycle();
  idle_inputs();
  dut_->pass_start = 1;
  dut_->pass_buffer = frame_number_ & 1;
  uint32_t mask[4] = {0, 0, 0, 0};
  for (int slot = 0; slot < slots_; ++slot)
    set_field(mask, slot, 1, set.valid[size_t(first_slot + slot)]);
  for (int i = 0; i < (slots_ + 31) / 32; ++i)
    dut_->pass_valid_mask[i] = mask[i];
  dut_->pass_prediction_mode = uint32_t(set.params.prediction_mode);
  // the planted fault hands the engine a threshold the model did not use
  dut_->pass_conv_threshold = set.params.conv_threshold + (options_.planted ? 64 : 0);
  dut_->pass_resid_threshold = set.params.resid_threshold;
  dut_->pass_diverge_limit = set.params.diverge_limit;
  tick();
  idle_inputs();

  // live count
  uint64_t limit = cycle_ + 10 * slots_ + 100;
  while (!dut_->pass_count_valid) {
    builder_cycle();
    tick();
    if (cycle_ > limit) {
      fail("no live count");
      return;
    }
  }
  if (int(dut_->pass_count) != int(expected.header.count))
    fail("live count " + std::to_string(dut_->pass_count) + " expected " +
         std::to_string(expected.header.count));

  for (int wait = std::uniform_int_distribution<int>(0, 20)(random_); wait > 0; --wait)
    tick();
  builder_cycle();
  dut_->pass_go = 1;
  dut_->pass_rank_base = 0;
  tick();
  idle_inputs();

  // run
  uint64_t start = cycle_;
  limit = cycle_ + 4000000;
  bool done = false;
  // one unused slot of this engine, and one of the other engine that would alias a live slot
  // here if the ownership decode were wrong
  int junk_slot = first_slot + slots_ - 1;
  int foreign_slot = (first_slot + slots_ + 40) % (2 * slots_);
  uint64_t reset_at = start + 3000;

  // A slot stays live from the pass start until its record has been taken and written back.
  std::vector<bool> pass_live(size_t(slots_), false), recorded(size_t(slots_), false);
  for (const vio::FeatureOutput &feature : expected.features)
    pass_live[size_t(feature.slot - first_slot)] = true;
  if (options_.planted_live && !expected.features.empty())
    pass_live[size_t(expected.features.back().slot - first_slot)] = false;
  auto live_bit = [&](int slot) { return (dut_->slot_live[slot / 32] >> (slot % 32)) & 1; };
  while (!done) {
    if (reset_during && cycle_ >= reset_at) {
      reset_midway();
      std::printf("frame %u: reset after %zu records\n", frame_number_, records_.size());
      return;
    }
    if (cycle_ > limit) {
      fail("pass did not finish");
      break;
    }
    dut_->clock_enable = (std::uniform_int_distribution<int>(0, 99)(random_) >= options_.disable_percent);
    idle_inputs();
    store_cycle();
    prediction_cycle();
    queue_free_ = std::uniform_int_distribution<int>(0, 9)(random_) < 7;

    // builder writes to slots outside the pass, colliding with write-backs
    if (junk && enabled() && std::uniform_int_distribution<int>(0, 40)(random_) == 0) {
      dut_->slot_ready_set = 1;
      bool foreign = random_() & 1;
      dut_->slot_ready_slot = foreign ? foreign_slot : junk_slot;
      dut_->slot_ready_x = 0x12345;
      dut_->slot_ready_y = 0x0abcd;
      dut_->template_write_valid = 1;
      dut_->template_write_slot = foreign ? foreign_slot : junk_slot;
      dut_->inverse_write_valid = foreign;
      dut_->inverse_write_slot = foreign_slot;
      dut_->inverse_write_level = std::uniform_int_distribution<int>(0, 3)(random_);
      for (int i = 0; i < 3; ++i)
        dut_->inverse_write[i] = random_();
      dut_->template_write_level = std::uniform_int_distribution<int>(0, 3)(random_);
      dut_->template_write_row = std::uniform_int_distribution<int>(0, 9)(random_);
      for (int i = 0; i < 3; ++i)
        dut_->template_write_pixels[i] = random_();
      ++junk_writes_;
    }

    dut_->clock = 0;
    dut_->eval();

    if (enabled()) {
      if (dut_->tile_request_valid && dut_->tile_request_ready) {
        uint32_t request = dut_->tile_request;
        TileJob job;
        job.context = int(request & 15);
        if ((request >> 4) & 1)
          fail("tile request asks for a template window");
        job.y = int(int32_t(request << 16) >> 21);
        job.x = int(int32_t(request << 4) >> 20);
        job.level = int((request >> 28) & 3);
        if (int((request >> 30) & 1) != int(frame_number_ & 1))
          fail("tile request names the wrong buffer");
        auto key = std::make_tuple(job.level, job.x, job.y);
        job.error = error_tiles_.count(key) != 0;
        job.due = cycle_ + uint64_t(options_.tile_latency) +
                  std::uniform_int_distribution<int>(0, options_.tile_latency)(random_);
        if (options_.hold_tiles)
          job.due = cycle_ + uint64_t(held_latency(job.context));
        tile_jobs_.push_back(job);
        if (!first_request_)
          first_request_ = cycle_;
      }
      if (dut_->prediction_request_valid && dut_->prediction_request_ready) {
        if (prediction_pending_)
          fail("second prediction request outstanding");
        prediction_pending_ = true;
        prediction_due_ = cycle_ + 1 + (options_.gyro_latency >= 0
                                            ? options_.gyro_latency
                                            : std::uniform_int_distribution<int>(0, 6)(random_));
        prediction_slot_ = dut_->prediction_request_slot;
        const vio::Point &stored = pass_positions_[size_t(prediction_slot_)];
        if (dut_->prediction_request_x != (uint32_t(stored.x) & 0xfffff) ||
            dut_->prediction_request_y != (uint32_t(stored.y) & 0xfffff))
          fail("prediction request position of slot " + std::to_string(prediction_slot_));
      }
      for (int slot = 0; slot < slots_; ++slot) {
        bool live = live_bit(slot);
        if (live && !pass_live[size_t(slot)])
          fail("slot " + std::to_string(first_slot + slot) + " live but not tracked in this pass");
        else if (!live && pass_live[size_t(slot)] && !recorded[size_t(slot)])
          fail("slot " + std::to_string(first_slot + slot) + " no longer live before its record");
      }
      if (enabled() && dut_->rootp->tracking_engine__DOT__record_push &&
          !dut_->rootp->tracking_engine__DOT__record_full) {
        int slot = int(dut_->rootp->tracking_engine__DOT__manager_slot);
        if (slot < slots_)
          recorded[size_t(slot)] = true;
      }
      if (dut_->pass_done)
        done = true;
    }
    link_cycle();
    watch_tile_writes(false);

    dut_->clock = 1;
    dut_->eval();
    dut_->record_taken_count = taken_count_ & 3;
    ++cycle_;
    watch_tile_writes(true);
  }
  idle_inputs();
  drain_links();
  if (!receiver_.empty())
    fail("records left at the queue's end after pass_done");
  for (int slot = 0; slot < slots_; ++slot)
    if (live_bit(slot))
      fail("slot " + std::to_string(first_slot + slot) + " still live after the pass");

  // compare
  size_t count = expected.features.size();
  if (records_.size() != count)
    fail("records " + std::to_string(records_.size()) + " expected " + std::to_string(count));
  for (size_t rank = 0; rank < count; ++rank) {
    const vio::FeatureOutput &feature = expected.features[rank];
    auto found = records_.find(int(rank));
    ++checked_;
    if (found == records_.end()) {
      fail("no record for rank " + std::to_string(rank));
      continue;
    }
    if (found->second != feature.record)
      fail("rank " + std::to_string(rank) + "\n   rtl   " + vio::describe(found->second) +
           "\n   model " + vio::describe(feature.record));
    compare_trace(feature);
  }

  // summary
  int statuses[6] = {0, 0, 0, 0, 0, 0};
  int exits = 0;
  int within = 0;
  int tracked = 0;
  for (const vio::FeatureOutput &feature : expected.features) {
    statuses[int(feature.result.status) % 6]++;
    exits += feature.result.tile_exit != 0;
    if (feature.result.status == vio::Status::tracked) {
      ++tracked;
      const vio::Point &truth = truth_[size_t(feature.slot)];
      double error = std::hypot((feature.result.x - truth.x) / 256.0, (feature.result.y - truth.y) / 256.0);
      within += error <= 0.1;
    }
  }
  uint64_t span = last_record_ > first_request_ ? last_record_ - first_request_ : 1;
  double occupancy = 100.0 * 16.0 * double(iterations_) / double(span);
  std::printf("frame %u: %zu records, status %d/%d/%d/%d/%d/%d, %d with tile exits, %d of %d tracked "
              "within 0.1 px, %llu iterations in %llu cycles, lane occupancy %.1f%%\n",
              frame_number_, count, statuses[0], statuses[1], statuses[2], statuses[3], statuses[4],
              statuses[5], exits, within, tracked, (unsigned long long)iterations_,
              (unsigned long long)(cycle_ - start), occupancy);
  if (occupancy < options_.minimum_occupancy)
    fail("lane occupancy below " + std::to_string(options_.minimum_occupancy) + "%");
  std::printf("frame %u: link buffers at most %d trace events and %d records, manager waited %llu cycles for "
              "the record buffer\n", frame_number_, trace_peak_, record_peak_, (unsigned long long)blocked_cycles_);
}

int Bench::run() {
  const int width = options_.width;
  const int height = options_.height;
  std::uniform_real_distribution<double> unit(0.0, 1.0);

  for (int epoch = 0; epoch < (options_.reset_frame ? 2 : 1) && !failures_; ++epoch) {
  if (epoch == 1) {
    // a fresh model after the reset, the engine keeps only its memories
    chip_ = vio::Chip(width, height, slots_);
    shift_x_ = 0.0;
    shift_y_ = 0.0;
  }
  chip_.set_tracing(true);

  // frame 0, nothing live
  frame_number_ = 0;
  vio::Image16 raw = render(texture_, width, height, shift_x_, shift_y_);
  {
    vio::TrackParams params;
    chip_.stage_params(camera, params);
    chip_.commit();
    vio::FrameInput input;
    input.raw = &raw;
    input.number = frame_number_;
    chip_.process_frame(camera, input);
  }

  // builds on frame 0, positions spread over the image with a band near every border
  int features = options_.full_load ? slots_ : slots_ - 4;
  truth_.assign(size_t(2 * slots_), vio::Point{});
  std::vector<vio::Point> built(size_t(2 * slots_));
  int rejected = 0;
  int first_built = -1;
  for (int slot = first_slot; slot < first_slot + features; ++slot) {
    double x, y;
    if ((slot - first_slot) % 4 == 0) {
      // within 64 pixels of a border or corner
      x = unit(random_) < 0.5 ? 2.0 + 62.0 * unit(random_) : width - 3.0 - 62.0 * unit(random_);
      y = unit(random_) < 0.5 ? 2.0 + 62.0 * unit(random_) : height - 3.0 - 62.0 * unit(random_);
      if ((slot - first_slot) % 8 == 0)
        x = 10.0 + (width - 20.0) * unit(random_);
    } else {
      x = 24.0 + (width - 48.0) * unit(random_);
      y = 24.0 + (height - 48.0) * unit(random_);
    }
    vio::BuildCommand command;
    command.camera = camera;
    command.slot = slot;
    command.x0 = std::llround(x * 256.0);
    command.y0 = std::llround(y * 256.0);
    command.frame = frame_number_;
    vio::BuildOutput build = chip_.build(command);
    built[size_t(slot)] = vio::Point{command.x0, command.y0};
    truth_[size_t(slot)] = built[size_t(slot)];
    if (build.status == vio::BuildStatus::ok) {
      write_template(slot, build.feature_template, command.x0, command.y0);
      if (first_built < 0)
        first_built = slot;
    } else {
      clear_slot(slot);
      ++rejected;
    }
  }
  std::printf("%d templates built, %d rejected\n", features - rejected, rejected);

  for (int frame = 1; frame <= options_.frames; ++frame) {
    frame_number_ = uint32_t(frame);
    double step_x = (unit(random_) - 0.5) * 6.0;
    double step_y = (unit(random_) - 0.5) * 6.0;
    shift_x_ += step_x;
    shift_y_ += step_y;
    raw = render(texture_, width, height, shift_x_, shift_y_);
    for (int slot = 0; slot < 2 * slots_; ++slot) {
      truth_[size_t(slot)].x = built[size_t(slot)].x + std::llround(shift_x_ * 256.0);
      truth_[size_t(slot)].y = built[size_t(slot)].y + std::llround(shift_y_ * 256.0);
    }

    // modes and thresholds by frame
    vio::TrackParams params;
    vio::FrameInput input;
    int mode = options_.full_load ? (options_.gyro_latency >= 0 ? 2 : 1) : (frame - 1) % 3;
    params.prediction_mode = vio::PredictionMode(mode);
    params.conv_threshold = options_.full_load ? 0 : uint32_t(frame % 2 ? 8 : 24);
    params.resid_threshold = frame == 4 ? 700 : 200000;
    params.diverge_limit = frame == 2 ? 2 : (frame == 5 ? 1 : 0);
    if (options_.full_load) {
      params.resid_threshold = (1 << 18) - 1;
      params.diverge_limit = 0;
    }
    chip_.stage_params(camera, params);
    for (int slot = 0; slot < 2 * slots_; ++slot) {
      bool valid = slot >= first_slot && slot < first_slot + features &&
                   (options_.full_load || unit(random_) < 0.92);
      if (options_.rebuild_idle && frame == 2)
        valid = slot == first_built;
      chip_.stage_valid(camera, slot, valid);
      // predictions near the truth, a few far off
      double noise = slot % 13 == 0 ? 40.0 : 3.0;
      int64_t x = truth_[size_t(slot)].x + std::llround((unit(random_) - 0.5) * noise * 256.0);
      int64_t y = truth_[size_t(slot)].y + std::llround((unit(random_) - 0.5) * noise * 256.0);
      if (slot % 11 == 3) {
        x += (slot % 2 ? 1 : -1) * 256 * std::uniform_int_distribution<int>(44, 64)(random_);
        y += (frame % 2 ? 1 : -1) * 256 * std::uniform_int_distribution<int>(0, 30)(random_);
      }
      if (slot % 17 == 5 && frame % 2 == 1)
        x = -256 * std::uniform_int_distribution<int>(1, 40)(random_);
      if (options_.full_load) {
        x = truth_[size_t(slot)].x + std::llround((unit(random_) - 0.5) * 2.0 * 256.0);
        y = truth_[size_t(slot)].y + std::llround((unit(random_) - 0.5) * 2.0 * 256.0);
      }
      chip_.stage_prediction(camera, slot, x, y);
      input.gyro_prediction.push_back(vio::Point{x, y});
    }
    chip_.commit();

    input.raw = &raw;
    input.number = frame_number_;
    input.no_prediction = mode == 2 && frame == 6;

    // store errors on tiles that no other request shares
    error_tiles_.clear();
    if (!options_.full_load && frame >= 3) {
      vio::Chip dry = chip_;
      vio::FrameOutput trial = dry.process_frame(camera, input);
      std::map<std::tuple<int, int, int>, int> uses;
      for (const vio::FeatureOutput &feature : trial.features)
        for (int level = 0; level < vio::levels; ++level)
          if (feature.result.level_runs[level].ran)
            ++uses[std::make_tuple(level, feature.result.level_runs[level].tile_x,
                                   feature.result.level_runs[level].tile_y)];
      for (const vio::FeatureOutput &feature : trial.features) {
        if (feature.slot % 9 != frame % 9)
          continue;
        int level = std::uniform_int_distribution<int>(0, 3)(random_);
        const vio::LevelRun &run = feature.result.level_runs[level];
        if (!run.ran)
          continue;
        auto key = std::make_tuple(level, run.tile_x, run.tile_y);
        if (uses[key] != 1)
          continue;
        error_tiles_[key] = true;
        input.store_errors.push_back(vio::StoreErrorInjection{feature.slot, level});
      }
    }

    pass_positions_.assign(size_t(2 * slots_), vio::Point{});
    for (int slot = 0; slot < 2 * slots_; ++slot)
      pass_positions_[size_t(slot)] = chip_.slot(camera, slot).position;
    vio::FrameOutput expected = chip_.process_frame(camera, input);
    bool reset_here = epoch == 0 && frame == options_.reset_frame;
    pass(input, expected, !options_.full_load, reset_here);
    if (options_.rebuild_idle && frame == 2 && !failures_)
      rebuild_left_out(first_built, features);
    if (failures_ || reset_here)
      break;
  }
  }

  if (options_.hold_tiles) {
    std::printf("tile rows written: %llu, %llu while no turn was valid, %llu of them into the context the idle "
                "turn named, %llu into the word the lanes read in that cycle\n",
                (unsigned long long)tile_writes_, (unsigned long long)idle_writes_,
                (unsigned long long)idle_context_writes_, (unsigned long long)word_meets_);
    if (idle_writes_ == 0)
      fail("no tile row was written during an idle turn, the held tiles did not reach the case");
  }
  std::printf("%d records and %llu trace events compared, %d junk builder writes, %d failures\n",
              checked_, (unsigned long long)trace_events_, junk_writes_, failures_);
  return failures_ ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    auto value = [&](int &target) {
      if (i + 1 < argc)
        target = std::atoi(argv[++i]);
    };
    if (argument == "--width")
      value(options.width);
    else if (argument == "--height")
      value(options.height);
    else if (argument == "--frames")
      value(options.frames);
    else if (argument == "--seed")
      value(options.seed);
    else if (argument == "--disable")
      value(options.disable_percent);
    else if (argument == "--latency")
      value(options.tile_latency);
    else if (argument == "--reset-frame")
      value(options.reset_frame);
    else if (argument == "--minimum-occupancy")
      value(options.minimum_occupancy);
    else if (argument == "--gyro-latency")
      value(options.gyro_latency);
    else if (argument == "--rebuild-idle")
      options.rebuild_idle = true;
    else if (argument == "--record-delay")
      value(options.record_delay);
    else if (argument == "--hold-tiles")
      options.hold_tiles = true;
    else if (argument == "--full-load")
      options.full_load = true;
    else if (argument == "--planted")
      options.planted = true;
    else if (argument == "--planted-live")
      options.planted_live = true;
  }
  Bench bench(options);
  int result = bench.run();
  std::printf("%s\n", result ? "TEST FAILED" : "TEST PASSED");
  return result;
}
