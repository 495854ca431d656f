// Trace capture testbench: engine events, triggers, pre-trigger depth, readout and its own reset
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtrace_harness.h"
#include "verilated.h"
#include "vio/image.hpp"
#include "vio/template.hpp"
#include "vio/trace.hpp"
#include "vio/track.hpp"

#ifndef VIO_SLOTS
#define VIO_SLOTS 96
#endif

namespace {

constexpr int engines = 4;
constexpr int slots = VIO_SLOTS;
constexpr int depth = vio::trace_depth;

// window 0x9
constexpr int address_control = 0x000;
constexpr int address_status = 0x001;
constexpr int address_trigger_enable = 0x002;
constexpr int address_trigger_slot = 0x003;
constexpr int address_trigger_status = 0x004;
constexpr int address_trigger_iteration = 0x005;
constexpr int address_trigger_growth = 0x006;
constexpr int address_pre_depth = 0x007;
constexpr int address_write_index = 0x008;
constexpr int address_trigger_index = 0x009;
constexpr int address_entry_count = 0x00A;
constexpr int address_pre_count = 0x00B;
constexpr int address_first_index = 0x00C;
constexpr int address_lost = 0x00D;
constexpr int address_read_index = 0x010;
constexpr int address_data0 = 0x011;

constexpr uint32_t control_arm = 1, control_stop = 2, control_force = 4;
constexpr uint32_t status_armed = 1, status_triggered = 2, status_full = 4, status_resetting = 8;
constexpr uint32_t enable_slot = 1, enable_status = 2, enable_iteration = 4, enable_growth = 8,
                   enable_all = 0x100;

void put(uint32_t *words, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      words[bit / 32] |= mask;
    else
      words[bit / 32] &= ~mask;
  }
}

template <typename Port>
void put(Port &port, int lsb, int width, uint64_t value) {
  uint64_t mask = ((uint64_t(1) << width) - 1) << lsb;
  port = Port((uint64_t(port) & ~mask) | ((value << lsb) & mask));
}

// one event on an engine's trace port, slot camera-wide as the port carries it
struct PortEvent {
  vio::TraceKind kind = vio::TraceKind::level_start;
  int slot = 0;
  int level = 0;
  int iteration = 0;
  uint32_t x = 0;
  uint32_t y = 0;
  uint32_t rho = 0;
  int growth = 0;
  int status = 0;
};

PortEvent port_event(int slot, const vio::TraceEvent &event) {
  PortEvent out;
  out.kind = event.kind;
  out.slot = slot;
  out.level = event.level;
  out.iteration = event.iteration;
  out.x = uint32_t(vio::clamp(event.x, 0, (1 << 18) - 1));
  out.y = uint32_t(vio::clamp(event.y, 0, (1 << 17) - 1));
  out.rho = uint32_t(event.rho);
  out.growth = event.kind == vio::TraceKind::iteration ? event.growth : 0;
  out.status = event.kind == vio::TraceKind::finish ? int(event.status) : 0;
  return out;
}

// the entry capture must write for an event of an engine
vio::TraceEntry expected_entry(int engine, const PortEvent &event) {
  vio::TraceFields fields;
  fields.kind = event.kind;
  fields.engine = engine;
  fields.slot = event.slot - (engine % 2) * slots;
  fields.level = event.level;
  fields.iteration = event.iteration;
  fields.info = event.kind == vio::TraceKind::iteration ? event.growth
                : event.kind == vio::TraceKind::finish  ? event.status
                                                        : 0;
  fields.x = event.x;
  fields.y = event.y;
  fields.residual = std::min<uint32_t>(event.rho, 65535);
  return vio::pack_trace_entry(fields);
}

// A feature as one engine runs it: the events of its trace in order
struct Feature {
  int engine = 0;
  int slot = 0;
  std::vector<vio::TraceEvent> script;
  std::vector<vio::Iteration> iterations;    // model updates, for the rebuilt-update check
};

// Event timing of one engine, from its manager, contexts, tile port and lanes. Manager steps take
// the engine's cycles (dispatch 6, later level start 5, level-0 end 2, finish 4, a dispatch
// answered no_prediction 5), tiles come one row per cycle after a latency, an iteration leaves
// at a fixed phase of every 16-cycle turn, and a manager event that meets an iteration waits one
// cycle. Turns come faster than the engine's loop allows (result 26 cycles after selection), so
// the stream is at least as dense as the engine's.
class EngineModel {
 public:
  EngineModel(int engine, int tile_latency) : engine_(engine), tile_latency_(tile_latency) {}

  void add(const Feature &feature) { features_.push_back(feature); }
  bool done() const {
    if (next_feature_ < features_.size() || held_ || manager_until_ > now_)
      return false;
    for (const Context &context : contexts_)
      if (context.state != State::idle)
        return false;
    return true;
  }

  // the event on the port in this cycle, if any
  bool step(uint64_t cycle, PortEvent &out);

 private:
  enum class State { idle, tile_wait, ready, busy, level_end, finish };
  struct Context {
    State state = State::idle;
    size_t feature = 0;
    size_t next = 0;
    uint64_t due = 0;
  };

  const vio::TraceEvent &upcoming(const Context &context) const {
    return features_[context.feature].script[context.next];
  }
  PortEvent take(Context &context) {
    const Feature &feature = features_[context.feature];
    return port_event(feature.slot, feature.script[context.next++]);
  }
  void after_event(Context &context);

  int engine_;
  int tile_latency_;
  uint64_t now_ = 0;
  std::vector<Feature> features_;
  size_t next_feature_ = 0;
  Context contexts_[4];

  uint64_t manager_until_ = 0;
  uint64_t manager_event_at_ = 0;
  int manager_context_ = -1;
  bool manager_has_event_ = false;
  uint64_t manager_action_at_ = 0;
  std::function<void()> manager_action_;

  uint64_t tile_port_free_ = 0;
  int last_selected_ = 3;
  int turn_context_ = -1;
  uint64_t turn_result_ = 0;

  bool held_ = false;
  PortEvent held_event_;
};

// what a context does once its next event is known
void EngineModel::after_event(Context &context) {
  if (context.next >= features_[context.feature].script.size()) {
    context.state = State::idle;
    return;
  }
  const vio::TraceEvent &event = upcoming(context);
  if (event.kind == vio::TraceKind::iteration)
    context.state = State::ready;
  else if (event.kind == vio::TraceKind::level_start)
    context.state = State::level_end;
  else if (event.status == vio::Status::tracked || event.status == vio::Status::lost_residual)
    context.state = State::level_end;
  else
    context.state = State::finish;
}

bool EngineModel::step(uint64_t cycle, PortEvent &out) {
  now_ = cycle;
  bool have_result = false;
  PortEvent result;
  bool have_manager = false;
  PortEvent manager;

  // lanes: selection at phase 8, result a fixed time later
  if (turn_context_ >= 0 && cycle == turn_result_) {
    Context &context = contexts_[turn_context_];
    result = take(context);
    have_result = true;
    after_event(context);
    turn_context_ = -1;
  }
  if (cycle % 16 == 8 && turn_context_ < 0) {
    for (int step = 1; step <= 4; ++step) {
      int index = (last_selected_ + step) % 4;
      if (contexts_[index].state == State::ready) {
        contexts_[index].state = State::busy;
        turn_context_ = index;
        turn_result_ = cycle + 26;
        last_selected_ = index;
        break;
      }
    }
  }

  // tiles
  for (Context &context : contexts_)
    if (context.state == State::tile_wait && cycle >= context.due) {
      if (upcoming(context).kind == vio::TraceKind::iteration)
        context.state = State::ready;
      else
        context.state = State::finish;
    }

  // manager
  if (manager_has_event_ && cycle == manager_event_at_) {
    manager = take(contexts_[manager_context_]);
    have_manager = true;
    manager_has_event_ = false;
  }
  if (manager_action_ && cycle == manager_action_at_) {
    auto action = manager_action_;
    manager_action_ = nullptr;
    action();
  }
  if (cycle >= manager_until_) {
    int level_end = -1, finish = -1, idle = -1;
    for (int index = 3; index >= 0; --index) {
      if (contexts_[index].state == State::level_end) level_end = index;
      if (contexts_[index].state == State::finish) finish = index;
      if (contexts_[index].state == State::idle) idle = index;
    }
    auto request_tile = [this](int index) {
      Context &context = contexts_[index];
      context.state = State::tile_wait;
      uint64_t start = std::max(now_ + uint64_t(tile_latency_), tile_port_free_);
      tile_port_free_ = start + 16;
      context.due = tile_port_free_;
    };
    if (level_end >= 0) {
      Context &context = contexts_[level_end];
      context.state = State::busy;
      manager_context_ = level_end;
      if (upcoming(context).kind == vio::TraceKind::level_start) {
        manager_until_ = cycle + 5;
        manager_event_at_ = cycle + 3;
        manager_has_event_ = true;
        manager_action_at_ = cycle + 4;
        manager_action_ = [request_tile, level_end] { request_tile(level_end); };
      } else {
        manager_until_ = cycle + 2;
        manager_action_at_ = cycle + 1;
        manager_action_ = [this, level_end] { contexts_[level_end].state = State::finish; };
      }
    } else if (finish >= 0) {
      contexts_[finish].state = State::busy;
      manager_context_ = finish;
      manager_until_ = cycle + 4;
      manager_event_at_ = cycle + 1;
      manager_has_event_ = true;
      manager_action_at_ = cycle + 3;
      manager_action_ = [this, finish] { contexts_[finish].state = State::idle; };
    } else if (idle >= 0 && next_feature_ < features_.size()) {
      Context &context = contexts_[idle];
      context.feature = next_feature_++;
      context.next = 0;
      context.state = State::busy;
      manager_context_ = idle;
      if (upcoming(context).kind == vio::TraceKind::finish) {
        manager_until_ = cycle + 5;
        manager_action_at_ = cycle + 4;
        manager_action_ = [this, idle] { contexts_[idle].state = State::finish; };
      } else {
        manager_until_ = cycle + 6;
        manager_event_at_ = cycle + 4;
        manager_has_event_ = true;
        manager_action_at_ = cycle + 5;
        manager_action_ = [request_tile, idle] { request_tile(idle); };
      }
    }
  }

  // one event per cycle, a manager event behind an iteration waits one cycle
  if (have_result) {
    out = result;
    if (have_manager) {
      if (held_)
        std::printf("model error: two manager events held\n");
      held_ = true;
      held_event_ = manager;
    }
    return true;
  }
  if (held_) {
    out = held_event_;
    held_ = false;
    if (have_manager)
      std::printf("model error: manager event behind a held one\n");
    return true;
  }
  if (have_manager) {
    out = manager;
    return true;
  }
  return false;
}

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed), top_(new Vtrace_harness) {
    top_->clock = 0;
    top_->reset_n = 0;
    top_->reset_request = 0;
    top_->bus_select = 0;
    clear_ports();
    top_->eval();
    for (int i = 0; i < 4; ++i)
      tick();
    top_->reset_n = 1;
    for (int i = 0; i < 4; ++i)
      tick();
  }

  int run();

 private:
  std::mt19937 random_;
  std::unique_ptr<Vtrace_harness> top_;
  uint64_t cycle_ = 0;
  int failures_ = 0;
  std::string test_;
  int test_failures_ = 0;

  // engine stimulus
  std::vector<std::unique_ptr<EngineModel>> models_;
  std::deque<std::pair<int, PortEvent>> injected_[engines];   // (cycles to wait, event)
  std::vector<vio::TraceEntry> emitted_[engines];
  bool allow_loss_ = false;
  int peak_total_ = 0;
  int peak_engine_ = 0;
  uint64_t drops_seen_ = 0;

  void fail(const std::string &what) {
    ++failures_;
    ++test_failures_;
    if (test_failures_ <= 5)
      std::printf("FAIL %s: %s (cycle %llu)\n", test_.c_str(), what.c_str(),
                  (unsigned long long)cycle_);
  }
  void expect(bool condition, const std::string &what) {
    if (!condition)
      fail(what);
  }
  void expect_equal(uint64_t got, uint64_t want, const std::string &what) {
    if (got != want)
      fail(what + ": got " + std::to_string(got) + ", expected " + std::to_string(want));
  }

  void clear_ports() {
    top_->trace_valid = 0;
    top_->trace_level_start = 0;
    top_->trace_finish = 0;
  }

  void drive(int engine, const PortEvent &event) {
    top_->trace_valid |= 1u << engine;
    if (event.kind == vio::TraceKind::level_start)
      top_->trace_level_start |= 1u << engine;
    if (event.kind == vio::TraceKind::finish)
      top_->trace_finish |= 1u << engine;
    put(top_->trace_slot, 8 * engine, 8, uint64_t(event.slot));
    put(top_->trace_level, 2 * engine, 2, uint64_t(event.level));
    put(top_->trace_iteration, 4 * engine, 4, uint64_t(event.iteration));
    put(top_->trace_x.data(), 18 * engine, 18, event.x);
    put(top_->trace_y.data(), 17 * engine, 17, event.y);
    put(top_->trace_rho.data(), 18 * engine, 18, event.rho);
    put(top_->trace_growth, 4 * engine, 4, uint64_t(event.growth));
    put(top_->trace_status, 3 * engine, 3, uint64_t(event.status));
    emitted_[engine].push_back(expected_entry(engine, event));
  }

  // One core cycle. Engines put their events on the ports, then the lost-event assertion looks
  // at the engines' buffers before the edge.
  void tick() {
    clear_ports();
    for (int engine = 0; engine < engines; ++engine) {
      PortEvent event;
      if (engine < int(models_.size()) && models_[size_t(engine)] &&
          models_[size_t(engine)]->step(cycle_, event))
        drive(engine, event);
      else if (!injected_[engine].empty()) {
        auto &front = injected_[engine].front();
        if (front.first == 0) {
          drive(engine, front.second);
          injected_[engine].pop_front();
        } else {
          --front.first;
        }
      }
    }
    top_->clock = 0;
    top_->eval();
    if (top_->fifo_dropped) {
      drops_seen_ += __builtin_popcount(top_->fifo_dropped);
      if (!allow_loss_)
        fail("an engine event was lost at a full buffer");
    }
    int total = 0;
    for (int engine = 0; engine < engines; ++engine) {
      int count = int((top_->fifo_count >> (7 * engine)) & 127);
      total += count;
      peak_engine_ = std::max(peak_engine_, count);
    }
    peak_total_ = std::max(peak_total_, total);
    top_->clock = 1;
    top_->eval();
    ++cycle_;
  }

  void run_cycles(int count) {
    for (int i = 0; i < count; ++i)
      tick();
  }

  bool stimulus_done() const {
    for (int engine = 0; engine < engines; ++engine) {
      if (!injected_[engine].empty())
        return false;
      if (engine < int(models_.size()) && models_[size_t(engine)] && !models_[size_t(engine)]->done())
        return false;
    }
    return true;
  }

  // register access, select held until ready
  bool access(bool write, int address, uint32_t data, uint32_t *read = nullptr, bool *error = nullptr,
              int limit = 2000) {
    top_->bus_select = 1;
    top_->bus_write = write;
    top_->bus_address = uint32_t(address);
    top_->bus_write_data = data;
    bool answered = false;
    for (int wait = 0; wait < limit && !answered; ++wait) {
      tick();
      answered = top_->bus_ready;
    }
    if (answered) {
      if (read)
        *read = top_->bus_read_data;
      if (error)
        *error = top_->bus_error;
    } else {
      fail("no answer from address " + std::to_string(address));
    }
    top_->bus_select = 0;
    tick();
    return answered;
  }
  uint32_t read(int address) {
    uint32_t value = 0;
    access(false, address, 0, &value);
    return value;
  }
  void write(int address, uint32_t value) { access(true, address, value); }

  std::vector<vio::TraceEntry> read_entries(uint32_t first, uint32_t count) {
    std::vector<vio::TraceEntry> out;
    write(address_read_index, first);
    for (uint32_t i = 0; i < count; ++i) {
      uint32_t words[3];
      for (int word = 0; word < 3; ++word)
        words[word] = read(address_data0 + word);
      out.push_back(vio::TraceEntry::from_words(words));
    }
    return out;
  }

  std::vector<vio::TraceEntry> read_capture() {
    uint32_t count = read(address_entry_count);
    uint32_t first = read(address_first_index);
    uint32_t written = read(address_write_index);
    expect_equal(first, (written - count) & (depth - 1), "FIRST_INDEX");
    return read_entries(first, count);
  }

  void start_stimulus() {
    models_.clear();
    for (int engine = 0; engine < engines; ++engine)
      emitted_[engine].clear();
  }

  // every engine's captured entries must be one unbroken run of what it emitted
  void check_runs(const std::vector<vio::TraceEntry> &captured, bool from_first) {
    for (int engine = 0; engine < engines; ++engine) {
      std::vector<vio::TraceEntry> run;
      for (const vio::TraceEntry &entry : captured)
        if (int(entry.get(3, 2)) == engine)
          run.push_back(entry);
      if (run.empty())
        continue;
      const std::vector<vio::TraceEntry> &sent = emitted_[engine];
      bool found = false;
      for (size_t offset = 0; offset + run.size() <= sent.size() && !found; ++offset) {
        if (from_first && offset > 0)
          break;
        found = std::equal(run.begin(), run.end(), sent.begin() + long(offset));
      }
      if (!found)
        fail("engine " + std::to_string(engine) + ": " + std::to_string(run.size()) +
             " captured entries are not an unbroken run of its " + std::to_string(sent.size()) +
             " events");
    }
  }

  // tests
  void test_registers();
  void test_max_rate();
  void test_worst_burst();
  void test_lost_count();
  void test_trigger(const std::string &name, uint32_t enables, int before, int pre_depth);
  void test_force_and_rearm();
  void test_readout_while_armed();
  void test_model_features();
  void test_reset_alone();
};

PortEvent filler(int engine, uint32_t id) {
  PortEvent event;
  event.kind = vio::TraceKind::iteration;
  event.slot = (engine % 2) * slots + int(id % 90);
  event.level = int(id % 4);
  event.iteration = 1 + int(id % 3);
  event.x = id & 0x3ffff;
  event.y = (id * 7) & 0x1ffff;
  event.rho = id % 1000;
  event.growth = 0;
  return event;
}

void Bench::test_registers() {
  struct Register {
    int address;
    uint32_t written;
    uint32_t read_back;
  };
  const Register registers[] = {
      {address_trigger_enable, 0xFFFFFFFF, 0x10F},
      {address_trigger_slot, 0xFFFFFFFF, 0x37F},
      {address_trigger_status, 0xFFFFFFFF, 0x7},
      {address_trigger_iteration, 0xFFFFFFFF, 0xF},
      {address_trigger_growth, 0xFFFFFFFF, 0xF},
      {address_pre_depth, 0xFFFFFFFF, 0xFFF},
      {address_read_index, 0xFFFFFFFF, 0xFFF},
  };
  for (const Register &entry : registers) {
    expect_equal(read(entry.address), 0, "reset value of " + std::to_string(entry.address));
    write(entry.address, entry.written);
    expect_equal(read(entry.address), entry.read_back, "register " + std::to_string(entry.address));
    write(entry.address, 0);
  }
  expect_equal(read(address_status), 0, "STATUS after reset");
  expect_equal(read(address_control), 0, "CONTROL reads zero");
  uint32_t value = 1;
  bool error = false;
  access(false, 0x0FF, 0, &value, &error);
  expect(error && value == 0, "unknown address answers zero with the error flag");
  access(true, address_write_index, 5, nullptr, &error);
  expect(!error && read(address_write_index) == 0, "WRITE_INDEX is read-only");
}

// Four engines at the highest event rate, armed for long enough to wrap the ring many times
void Bench::test_max_rate() {
  start_stimulus();
  std::uniform_int_distribution<int> pick(0, 99);
  uint32_t id = 1;
  for (int engine = 0; engine < engines; ++engine) {
    models_.push_back(std::make_unique<EngineModel>(engine, 0));
    for (int number = 0; number < 2600; ++number) {
      Feature feature;
      feature.slot = (engine % 2) * slots + number % slots;
      auto event = [&](vio::TraceKind kind, int level, int iteration, vio::Status status) {
        vio::TraceEvent out;
        out.kind = kind;
        out.level = level;
        out.iteration = iteration;
        out.x = id & 0x3ffff;
        out.y = (id >> 18) & 0x1ffff;
        out.rho = pick(random_) * 2600;
        out.growth = iteration > 1 ? 1 : 0;
        out.status = status;
        ++id;
        feature.script.push_back(out);
      };
      // fastest features: no prediction, lost at the start border, or one iteration per level
      int shape = pick(random_);
      if (shape < 35) {
        event(vio::TraceKind::finish, 0, 0, vio::Status::no_prediction);
      } else if (shape < 80) {
        event(vio::TraceKind::level_start, 3, 0, vio::Status::tracked);
        event(vio::TraceKind::finish, 3, 0, shape < 60 ? vio::Status::lost_border : vio::Status::store_error);
      } else {
        for (int level = 3; level >= 0; --level) {
          event(vio::TraceKind::level_start, level, 0, vio::Status::tracked);
          event(vio::TraceKind::iteration, level, 1, vio::Status::tracked);
        }
        event(vio::TraceKind::finish, 0, 1, vio::Status::tracked);
      }
      models_.back()->add(feature);
    }
  }

  write(address_trigger_enable, 0);
  write(address_control, control_arm);
  uint64_t start = cycle_;
  uint64_t events = 0;
  for (int engine = 0; engine < engines; ++engine)
    emitted_[engine].clear();
  while (!stimulus_done() && cycle_ - start < 400000)
    tick();
  for (int engine = 0; engine < engines; ++engine)
    events += emitted_[engine].size();
  run_cycles(100);
  uint64_t span = cycle_ - start;
  write(address_control, control_stop);
  uint32_t status = read(address_status);
  expect_equal(status & (status_armed | status_triggered | status_full), 0, "STATUS after STOP");
  expect_equal(read(address_lost), 0, "LOST");
  expect_equal(read(address_entry_count), depth, "ENTRY_COUNT after wrapping");
  std::vector<vio::TraceEntry> captured = read_capture();
  check_runs(captured, false);
  // the last entry is the last event of some engine
  bool last_found = false;
  for (int engine = 0; engine < engines; ++engine)
    last_found |= !emitted_[engine].empty() && emitted_[engine].back() == captured.back();
  expect(last_found, "newest entry is an engine's last event");
  std::printf("    %llu events in %llu cycles (%.3f per cycle), peak buffer %d, peak of all four %d\n",
              (unsigned long long)events, (unsigned long long)span, double(events) / double(span),
              peak_engine_, peak_total_);
  models_.clear();
}

// The earliest event times that the specification's burst bound allows: no window of W cycles
// holds more than min(19W/48 + 2, 11W/48 + 9) events. For a buffer drained at a steady rate this
// stream gives the largest backlog of any stream within the bound.
std::vector<uint64_t> bound_times(uint64_t span) {
  std::vector<uint64_t> times;
  for (uint64_t cycle = 0; cycle < span; ++cycle) {
    bool allowed = true;
    for (size_t first = 0; first <= times.size() && allowed; ++first) {
      uint64_t window = cycle - (first < times.size() ? times[first] : cycle) + 1;
      uint64_t events = times.size() - first + 1;
      allowed = 48 * events <= std::min(19 * window + 96, 11 * window + 432);
    }
    if (allowed)
      times.push_back(cycle);
  }
  return times;
}

// Four engines at the burst bound together, every event kept
void Bench::test_worst_burst() {
  start_stimulus();
  peak_engine_ = 0;
  const std::vector<uint64_t> times = bound_times(2000);
  write(address_trigger_enable, 0);
  write(address_control, control_arm);
  for (int engine = 0; engine < engines; ++engine) {
    uint64_t previous = 0;
    for (size_t index = 0; index < times.size(); ++index) {
      int wait = int(index == 0 ? times[0] : times[index] - previous - 1);
      injected_[engine].push_back({wait, filler(engine, uint32_t(60000 + 1000 * engine + index))});
      previous = times[index];
    }
  }
  while (!stimulus_done())
    tick();
  run_cycles(100);
  write(address_control, control_stop);
  expect_equal(read(address_lost), 0, "LOST");
  expect_equal(read(address_entry_count), uint32_t(engines * times.size()), "ENTRY_COUNT");
  check_runs(read_capture(), true);
  std::printf("    %zu events an engine in %llu cycles, %d in the first 42, peak buffer %d\n", times.size(),
              (unsigned long long)(times.back() + 1),
              int(std::count_if(times.begin(), times.end(), [](uint64_t t) { return t < 42; })), peak_engine_);
}

// Four engines at one event every cycle, above any engine's rate, must lose events and count them
void Bench::test_lost_count() {
  start_stimulus();
  allow_loss_ = true;
  drops_seen_ = 0;
  write(address_control, control_arm);
  for (int engine = 0; engine < engines; ++engine)
    for (uint32_t i = 0; i < 300; ++i)
      injected_[engine].push_back({0, filler(engine, i + 1000 * uint32_t(engine))});
  while (!stimulus_done())
    tick();
  // four full buffers drain in 36 cycles
  run_cycles(400);
  uint32_t lost = read(address_lost);
  uint32_t count = read(address_entry_count);
  expect_equal(lost, drops_seen_, "LOST against the events dropped");
  expect_equal(uint64_t(lost) + count, 4 * 300, "LOST plus ENTRY_COUNT");
  expect(lost > 0, "overload loses events");
  write(address_control, control_stop);
  write(address_control, control_arm);
  expect_equal(read(address_lost), 0, "LOST cleared by ARM");
  write(address_control, control_stop);
  allow_loss_ = false;
}

// A trigger event after `before` entries and a quiet gap, with near misses before it
void Bench::test_trigger(const std::string &name, uint32_t enables, int before, int pre_depth) {
  test_ = name;
  test_failures_ = 0;
  start_stimulus();
  const int trigger_engine = 3;
  const int trigger_local = 77;
  write(address_trigger_enable, enables);
  write(address_trigger_slot, (uint32_t(trigger_engine) << 8) | trigger_local);
  write(address_trigger_status, uint32_t(vio::Status::lost_diverged));
  write(address_trigger_iteration, 7);
  write(address_trigger_growth, 3);
  write(address_pre_depth, uint32_t(pre_depth));
  write(address_control, control_arm);

  PortEvent target;
  target.slot = slots + trigger_local;
  target.level = 1;
  target.x = 0x2aaaa;
  target.y = 0x15555;
  target.rho = 70000;
  if (enables & enable_status) {
    target.kind = vio::TraceKind::finish;
    target.status = int(vio::Status::lost_diverged);
    target.iteration = 7;
  } else {
    target.kind = vio::TraceKind::iteration;
    target.iteration = 7;
    target.growth = 3;
  }

  // near misses, each failing one enabled condition: the same slot on the other engine of the
  // camera, a status, iteration count or growth short of its register
  std::vector<std::pair<int, PortEvent>> misses;
  PortEvent miss = target;
  if (enables & enable_slot) {
    miss.slot = trigger_local;
    misses.push_back({2, miss});
  }
  miss = target;
  if (enables & enable_status) {
    miss.status = int(vio::Status::lost_border);
    misses.push_back({trigger_engine, miss});
  }
  miss = target;
  if (enables & enable_iteration) {
    miss.iteration = 6;
    misses.push_back({trigger_engine, miss});
  }
  miss = target;
  if (enables & enable_growth) {
    miss.growth = 2;
    misses.push_back({trigger_engine, miss});
  }
  // with all conditions required, one met alone on another slot
  if (enables & enable_all) {
    miss = target;
    miss.slot = slots + 3;
    misses.push_back({trigger_engine, miss});
  }

  // fillers one engine after the other, four cycles apart on each
  for (int i = 0; i < before; ++i)
    injected_[i % 3].push_back({i < 3 ? i : 3, filler(i % 3, uint32_t(5000 + i))});
  while (!stimulus_done())
    tick();
  for (auto &entry : misses)
    injected_[entry.first].push_back({3, entry.second});
  while (!stimulus_done())
    tick();
  run_cycles(20);
  int written_before = before + int(misses.size());
  expect_equal(read(address_status) & status_triggered, 0, "no trigger on the near misses");
  injected_[trigger_engine].push_back({0, target});
  run_cycles(20);
  uint32_t status = read(address_status);
  expect(status & status_triggered, "triggered");
  int after = depth;
  for (int i = 0; i < after; ++i)
    injected_[i % 4].push_back({i < 4 ? i : 3, filler(i % 4, uint32_t(90000 + i))});
  while (!stimulus_done())
    tick();
  run_cycles(20);

  int kept = std::min(pre_depth, std::min(written_before, depth));
  status = read(address_status);
  expect_equal(status & (status_armed | status_triggered | status_full),
               status_triggered | status_full, "STATUS when full");
  expect_equal(read(address_pre_count), uint32_t(kept), "PRE_COUNT");
  expect_equal(read(address_entry_count), depth, "ENTRY_COUNT");
  uint32_t trigger_index = read(address_trigger_index);
  expect_equal(trigger_index, uint32_t(written_before % depth), "TRIGGER_INDEX");
  uint32_t first = read(address_first_index);
  expect_equal(first, (trigger_index - uint32_t(kept)) & (depth - 1), "FIRST_INDEX");
  std::vector<vio::TraceEntry> captured = read_capture();
  if (captured.size() == size_t(depth)) {
    expect(captured[size_t(kept)] == expected_entry(trigger_engine, target),
           "trigger entry is the matching event");
    uint32_t words[3];
    vio::TraceEntry direct = read_entries(trigger_index, 1)[0];
    direct.to_words(words);
    expect(direct == captured[size_t(kept)], "entry at TRIGGER_INDEX");
  }
  check_runs(captured, false);
  // every event after the trigger up to the end of the ring, and nothing later
  uint64_t post = 0;
  for (const vio::TraceEntry &entry : captured)
    post += entry.get(38, 21) >= 90000 && entry.get(38, 21) < 90000 + uint64_t(depth);
  expect_equal(post, uint64_t(depth - kept - 1), "entries after the trigger");
  write(address_control, control_arm);
  expect_equal(read(address_status) & (status_triggered | status_full), 0, "rearm clears STATUS");
  write(address_control, control_stop);
  std::printf("%s %s\n", test_failures_ ? "FAIL" : "PASS", name.c_str());
}

// A forced trigger, STOP before the ring is full, and a rearm in the middle of a capture
void Bench::test_force_and_rearm() {
  test_ = "force, stop and rearm";
  test_failures_ = 0;
  start_stimulus();
  write(address_trigger_enable, 0);
  write(address_pre_depth, 10);
  write(address_control, control_arm);
  for (int i = 0; i < 30; ++i)
    injected_[i % 4].push_back({0, filler(i % 4, uint32_t(200 + i))});
  while (!stimulus_done())
    tick();
  // the buffers drain at one event per four cycles before the force
  run_cycles(60);
  write(address_control, control_force);
  expect_equal(read(address_status) & (status_armed | status_triggered), status_armed | status_triggered,
               "forced trigger");
  expect_equal(read(address_trigger_index), 30, "forced TRIGGER_INDEX is the next entry");
  expect_equal(read(address_pre_count), 10, "PRE_COUNT of a forced trigger");
  for (int i = 0; i < 25; ++i)
    injected_[i % 4].push_back({0, filler(i % 4, uint32_t(300 + i))});
  while (!stimulus_done())
    tick();
  run_cycles(60);
  write(address_control, control_stop);
  expect_equal(read(address_status) & 7, status_triggered, "STOP keeps the trigger");
  expect_equal(read(address_entry_count), 35, "ENTRY_COUNT after STOP");
  std::vector<vio::TraceEntry> captured = read_capture();
  // the four engines' first events after the force arrive together, in arbiter order
  if (captured.size() == 35)
    expect(captured[10].get(38, 21) >= 300 && captured[10].get(38, 21) < 304,
           "first entry after a forced trigger");
  check_runs(captured, false);

  // rearm while events flow, the new capture starts clean at index 0
  start_stimulus();
  write(address_control, control_arm);
  for (int i = 0; i < 400; ++i)
    injected_[i % 4].push_back({i < 4 ? i : 3, filler(i % 4, uint32_t(400 + i))});
  run_cycles(150);
  for (int engine = 0; engine < engines; ++engine)
    emitted_[engine].clear();
  write(address_control, control_arm);
  while (!stimulus_done())
    tick();
  run_cycles(10);
  write(address_control, control_stop);
  uint32_t count = read(address_entry_count);
  expect_equal(read(address_first_index), 0, "rearmed capture starts at 0");
  uint64_t sent = 0;
  for (int engine = 0; engine < engines; ++engine)
    sent += emitted_[engine].size();
  // the events of the ARM cycle and the one before it are not captured
  expect(count + 8 >= sent && count <= sent, "rearmed capture holds the events after ARM");
  check_runs(read_capture(), false);
  std::printf("%s %s\n", test_failures_ ? "FAIL" : "PASS", test_.c_str());
}

// Reads while capture writes one engine's events: a READ_INDEX write and a DATA2 read, each in
// the cycle in which the entry it reads is written. Each waits one cycle and returns the new entry.
void Bench::test_readout_while_armed() {
  test_ = "readout while armed on the entry being written";
  test_failures_ = 0;
  start_stimulus();
  write(address_trigger_enable, 0);
  write(address_control, control_arm);
  for (int i = 0; i < 300; ++i)
    injected_[0].push_back({i == 0 ? 0 : 3, filler(0, uint32_t(70000 + i))});
  run_cycles(20);

  auto entry_at = [this](uint32_t index) {
    uint32_t words[3];
    for (int word = 0; word < 3; ++word)
      words[word] = read(address_data0 + word);
    vio::TraceEntry entry = vio::TraceEntry::from_words(words);
    if (index >= emitted_[0].size())
      fail("entry " + std::to_string(index) + " was never sent");
    else if (!(entry == emitted_[0][index]))
      fail("entry " + std::to_string(index) + " read while it was written is not the new entry");
  };

  // READ_INDEX names the entry written in the cycle of the write. One engine's link delivers an
  // entry every fourth cycle, so the write waits for such a cycle.
  int before = 0;
  while (!top_->ring_write_pending && before++ < 8)
    tick();
  uint32_t target = top_->ring_write_index;
  expect(top_->ring_write_pending, "capture writes an entry in the cycle of the READ_INDEX write");
  top_->bus_select = 1;
  top_->bus_write = 1;
  top_->bus_address = address_read_index;
  top_->bus_write_data = target;
  tick();
  expect(!top_->bus_ready, "READ_INDEX write on the entry being written is held");
  tick();
  expect(top_->bus_ready, "READ_INDEX write answered one cycle late");
  top_->bus_select = 0;
  tick();
  entry_at(target);

  // the DATA2 read whose pre-read of the next entry meets the writer
  uint32_t ahead = (uint32_t(top_->ring_write_index) + 40) & (depth - 1);
  write(address_read_index, ahead);
  read(address_data0);
  read(address_data0 + 1);
  int waited = 0;
  while (!(top_->ring_write_index == ((ahead + 1) & (depth - 1)) && top_->ring_write_pending) && waited++ < 200)
    tick();
  expect(waited < 200, "capture reaches the entry after READ_INDEX");
  read(address_data0 + 2);
  entry_at(ahead + 1);

  while (!stimulus_done())
    tick();
  run_cycles(20);
  write(address_control, control_stop);
  expect_equal(read(address_entry_count), 300, "every event captured");
  std::printf("%s %s\n", test_failures_ ? "FAIL" : "PASS", test_.c_str());
}

// Model features on all four engines, triggered by a diverging feature, with every update
// rebuilt from the captured entries against the model's
void Bench::test_model_features() {
  test_ = "model features, diverging trigger, rebuilt updates";
  test_failures_ = 0;
  start_stimulus();
  vio::Pyramid reference = vio::build_pyramid(vio::textured(288, 320, 0, 0));
  vio::Pyramid moved = vio::build_pyramid(vio::textured(288, 320, 0.37, -0.61));
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  std::vector<Feature> all;
  std::vector<Feature> pending[engines];
  for (int engine = 0; engine < engines; ++engine) {
    for (int local = 0; local < 24; ++local) {
      double x = 30 + 228 * unit(random_), y = 30 + 260 * unit(random_);
      vio::Template feature_template =
          vio::build_template(reference, std::llround(x * 256), std::llround(y * 256), vio::BuilderThresholds{});
      if (feature_template.status != vio::BuildStatus::ok)
        continue;
      vio::TrackParams params;
      params.conv_threshold = 8;
      params.resid_threshold = 40000;
      params.diverge_limit = 3;
      double error = local % 5 == 0 ? 6.0 : 1.5;
      int64_t prediction_x = std::llround((x + 0.37 + (unit(random_) - 0.5) * error) * 256);
      int64_t prediction_y = std::llround((y - 0.61 + (unit(random_) - 0.5) * error) * 256);
      if (local % 11 == 4)
        prediction_x = -5 * 256;
      Feature feature;
      feature.engine = engine;
      feature.slot = (engine % 2) * slots + local;
      vio::TrackResult result = vio::track_feature(moved, feature_template, prediction_x, prediction_y,
                                                   params, local % 13 == 6 ? 1 : -1, &feature.script);
      feature.iterations = result.trace;
      pending[engine].push_back(feature);
      all.push_back(feature);
    }
  }

  write(address_trigger_enable, enable_growth);
  write(address_trigger_growth, 2);
  write(address_pre_depth, 4095);
  write(address_control, control_arm);
  for (int engine = 0; engine < engines; ++engine) {
    models_.push_back(std::make_unique<EngineModel>(engine, 60));
    for (const Feature &feature : pending[engine])
      models_.back()->add(feature);
  }
  while (!stimulus_done())
    tick();
  run_cycles(50);
  uint32_t status = read(address_status);
  write(address_control, control_stop);
  expect(status & status_triggered, "a diverging feature triggered");
  expect_equal(read(address_lost), 0, "LOST");
  std::vector<vio::TraceEntry> captured = read_capture();
  check_runs(captured, true);

  uint32_t pre_count = read(address_pre_count);
  if (pre_count < captured.size()) {
    vio::TraceFields trigger = vio::unpack_trace_entry(captured[pre_count]);
    expect(trigger.kind == vio::TraceKind::iteration && trigger.info >= 2, "trigger entry grows twice");
    for (uint32_t i = 0; i < pre_count; ++i) {
      vio::TraceFields fields = vio::unpack_trace_entry(captured[i]);
      expect(!(fields.kind == vio::TraceKind::iteration && fields.info >= 2), "no earlier match");
    }
  }

  // each update of every feature captured whole, rebuilt and compared with the model
  int compared = 0, inexact = 0, whole = 0;
  for (const Feature &feature : all) {
    std::vector<vio::TraceFields> entries;
    for (const vio::TraceEntry &entry : captured) {
      vio::TraceFields fields = vio::unpack_trace_entry(entry);
      if (fields.engine == feature.engine && fields.slot == feature.slot % slots)
        entries.push_back(fields);
    }
    if (entries.size() != feature.script.size())
      continue;
    ++whole;
    std::vector<vio::RebuiltUpdate> updates = vio::rebuild_updates(entries);
    expect_equal(updates.size(), feature.iterations.size(), "rebuilt update count");
    for (size_t i = 0; i < updates.size() && i < feature.iterations.size(); ++i) {
      if (!updates[i].exact) {
        ++inexact;
        continue;
      }
      ++compared;
      if (updates[i].d_x != feature.iterations[i].d_x || updates[i].d_y != feature.iterations[i].d_y)
        fail("engine " + std::to_string(feature.engine) + " slot " + std::to_string(feature.slot) +
             " update " + std::to_string(i) + " rebuilt as " + std::to_string(updates[i].d_x) + ", " +
             std::to_string(updates[i].d_y) + ", model " + std::to_string(feature.iterations[i].d_x) +
             ", " + std::to_string(feature.iterations[i].d_y));
    }
  }
  expect(whole >= 20 && compared >= 200, "enough features captured whole");
  std::printf("    %d features captured whole, %d updates rebuilt and equal to the model, %d next to a "
              "clamped point\n", whole, compared, inexact);
  std::printf("%s %s\n", test_failures_ ? "FAIL" : "PASS", test_.c_str());
}

// RESET bit 7 alone in mid-capture, an access waiting through it, and accesses in the first
// cycle after it ends
void Bench::test_reset_alone() {
  test_ = "reset alone in mid-capture";
  test_failures_ = 0;
  start_stimulus();
  write(address_trigger_enable, enable_slot);
  write(address_pre_depth, 99);
  write(address_control, control_arm);
  // bursts of six events on all four engines at once, 30 cycles apart
  for (int i = 0; i < 3000; ++i)
    injected_[i % 4].push_back({(i / 4) % 6 == 0 && i >= 24 ? 30 : 0, filler(i % 4, uint32_t(20000 + i))});
  run_cycles(401);
  int pending = 0;
  for (int engine = 0; engine < engines; ++engine)
    pending += int((top_->fifo_count >> (7 * engine)) & 127);
  expect(pending > 0, "buffers hold events when the reset comes");

  // a 64-cycle request, as global control gives it
  top_->reset_request = 1;
  run_cycles(2);
  uint32_t status = 0;
  access(false, address_status, 0, &status);
  expect_equal(status, status_resetting, "STATUS during the reset");
  uint64_t request_end = cycle_ + 60;
  bool release_seen = false;
  uint64_t release_cycle = 0;

  // a write issued during the reset waits and completes after it
  top_->bus_select = 1;
  top_->bus_write = 1;
  top_->bus_address = address_pre_depth;
  top_->bus_write_data = 1234;
  uint64_t answered_at = 0;
  for (int wait = 0; wait < 400 && !answered_at; ++wait) {
    if (cycle_ >= request_end)
      top_->reset_request = 0;
    bool in_reset = top_->unit_in_reset;
    tick();
    if (in_reset && !top_->unit_in_reset && !release_seen) {
      release_seen = true;
      release_cycle = cycle_;
    }
    if (top_->bus_ready)
      answered_at = cycle_;
  }
  top_->bus_select = 0;
  tick();
  expect(release_seen, "the unit leaves reset");
  // the access was answered at the first edge after the release, so it was taken in the first
  // cycle out of reset
  expect_equal(answered_at, release_cycle + 1, "write taken in the first cycle after the reset");
  expect_equal(read(address_pre_depth), 1234, "write that waited through the reset");

  status = read(address_status);
  expect_equal(status, 0, "STATUS after the reset");
  expect_equal(read(address_entry_count), 0, "ENTRY_COUNT after the reset");
  expect_equal(read(address_write_index), 0, "WRITE_INDEX after the reset");
  expect_equal(read(address_trigger_enable), 0, "TRIGGER_ENABLE after the reset");
  expect_equal(read(address_lost), 0, "LOST after the reset");

  // a capture after the reset sees no event from before it
  while (!stimulus_done())
    tick();
  start_stimulus();
  top_->reset_request = 1;
  run_cycles(64);
  top_->reset_request = 0;
  // ARM issued while the release is still in the synchronizer, taken in its first cycle
  write(address_control, control_arm);
  for (int i = 0; i < 200; ++i)
    injected_[i % 4].push_back({i < 4 ? i : 3, filler(i % 4, uint32_t(40000 + i))});
  while (!stimulus_done())
    tick();
  run_cycles(20);
  write(address_control, control_stop);
  expect_equal(read(address_entry_count), 200, "capture after the reset");
  check_runs(read_capture(), true);
  std::printf("%s %s\n", test_failures_ ? "FAIL" : "PASS", test_.c_str());
}

int Bench::run() {
  auto section = [this](const std::string &name, const std::function<void()> &body) {
    test_ = name;
    test_failures_ = 0;
    body();
    std::printf("%s %s\n", test_failures_ ? "FAIL" : "PASS", name.c_str());
  };
  section("registers", [this] { test_registers(); });
  section("four engines at the highest rate, no event lost", [this] { test_max_rate(); });
  section("worst burst at the event bound", [this] { test_worst_burst(); });
  section("lost events counted", [this] { test_lost_count(); });
  test_trigger("trigger on engine and slot", enable_slot, 700, 300);
  test_trigger("trigger on finish status", enable_status, 40, 100);
  test_trigger("trigger on iteration count", enable_iteration, 5000, 4095);
  test_trigger("trigger on growth", enable_growth, 20, 0);
  test_trigger("trigger on slot and growth together", enable_all | enable_slot | enable_growth, 2000, 2000);
  test_force_and_rearm();
  test_readout_while_armed();
  test_model_features();
  test_reset_alone();
  std::printf("%d failures, %llu cycles\n", failures_, (unsigned long long)cycle_);
  return failures_ ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  for (int i = 1; i < argc; ++i)
    if (!std::strcmp(argv[i], "--seed") && i + 1 < argc)
      seed = uint32_t(std::atoi(argv[++i]));
  Bench bench(seed);
  int result = bench.run();
  std::printf("%s\n", result ? "TEST FAILED" : "TEST PASSED");
  return result;
}
