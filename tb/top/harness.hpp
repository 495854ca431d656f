// Verilated vio_top with its clocks, the board's devices and the pin-level checks
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "clock_source.hpp"
#include "devices.hpp"
#include "ft232h_model.hpp"
#include "sdram_model.h"

// printf into a string, for check messages
inline std::string format(const char *pattern, ...) __attribute__((format(printf, 1, 2)));
inline std::string format(const char *pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

class Vvio_top;
class VerilatedContext;
class VerilatedCovContext;

struct HarnessOptions {
  uint64_t seed = 1;
  int width = 288;
  int height = 320;

  // oscillator error walk in ppm
  double drift_start_ppm = 40;
  double drift_limit_ppm = 100;
  double drift_step_ppm = 2;

  // planted fault, camera 1's EXPOSURE reaching its sensor one core cycle late
  bool exposure_skew = false;

  Ft232hConfig bridge;
  uint64_t lock_delay_ps = 2000000;       // 2 us after the reference starts
  uint64_t button_release_ps = 5000000;
};

// Counts and times at one clock pin
enum class Clock { reference, core, sdram, shift, usb, pixel0, pixel1 };

class Harness {
public:
  explicit Harness(const HarnessOptions &options);
  ~Harness();

  HarnessOptions options;
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vvio_top> top;

  SdramModel sdram;
  Ft232hModel bridge;
  SensorModel sensor[2];
  I2cSlave i2c[2];
  ImuModel imu;

  // time
  double now_ps() const { return now_ps_; }
  double now_us() const { return now_ps_ * 1e-6; }
  uint64_t core_cycle() const { return core_cycle_; }
  uint64_t usb_cycle() const { return usb_.rising_edges; }
  uint64_t sdram_cycle() const { return sdram_edges_; }
  uint64_t pixel_cycle(int camera) const { return pixel_[camera].rising_edges; }

  // advance the simulation
  void step();
  void run_for_us(double microseconds);
  // false on time-out
  bool run_until(const std::function<bool()> &done, double timeout_us);

  // hooks called after every rising core edge and every rising usb edge
  std::function<void()> on_core_edge;
  std::function<void()> on_usb_edge;
  std::function<void(int camera)> on_pixel_edge;
  // called in the first core cycle that sees the bridge's reset asserted, or at the first usb
  // edge while the PLL is out of lock
  std::function<void()> on_usb_reset;

  // clock control
  void stop_pixel_clock(int camera);
  void start_pixel_clock(int camera, bool abandon_frame);
  void stop_usb_clock();
  void start_usb_clock();
  bool pixel_clock_running(int camera) const { return pixel_[camera].running; }
  void press_button(double microseconds);
  // the PLL loses lock, its outputs stop low, and it locks again after the given time
  void drop_lock(double microseconds);
  bool pll_locked() const { return locked_; }
  // called at the first evaluation that sees the core reset asserted after power-up
  std::function<void()> on_core_reset;
  // A core reset restarts the trigger count, so the sensors' trigger indices start again at 0.
  // Their earlier frames move to earlier_frames.
  void restart_trigger_numbering();
  std::vector<SensorFrame> earlier_frames[2];

  // domain resets seen inside the top
  bool core_reset_n() const;
  bool sdram_reset_n() const;
  bool usb_reset_n() const;
  bool pixel_reset_n(int camera) const;
  bool camera_core_reset_n(int camera) const;
  bool capture_front_reset_n(int camera) const;   // the reset of the capture's pixel-clock side

  // Where the start-of-frame pixel of a camera is in its capture channel, after the latest edge
  struct CaptureProbe {
    bool front_in_frame = false;      // the front end has seen FRAME_VALID rise
    bool front = false;               // in the front end's one-pixel hold or FIFO write register
    bool front_write = false;         // in the FIFO write register, written at the next edge
    bool pipeline = false;            // in the core side's beat register or first stage
    bool frame_start = false;         // frame_start to the pyramid builder in this cycle
  };
  CaptureProbe capture_probe(int camera) const;

  // pyramid macro port, in the cycle after the latest core edge
  bool macro_reset_active() const;
  bool macro_request_valid() const;
  bool macro_request_ready() const;
  // store tile ports, bit per port (engines 0 to 3, builders 0 and 1)
  unsigned tile_request_valid() const;
  unsigned tile_request_ready() const;
  unsigned pass_open() const;
  // a host byte taken from the usb-to-core crossing in this cycle, and its value
  bool host_byte_taken() const;
  uint8_t host_byte() const;

  // Bridge handovers at the next usb edge, as the bridge's ports stand after the latest one:
  // a host byte from the receive skid into the crossing, and a device byte from the crossing
  // into the transmit buffer
  bool bridge_receive_handover() const;
  bool bridge_transmit_handover() const;
  uint8_t bridge_receive_byte() const;
  uint8_t bridge_transmit_byte() const;
  // Outcomes of a handover that a reset edge splits between the flip-flops taking it, forced
  // after the edge: the skid head moved and the count not, or the count and not the head; the
  // fill pointer moved and the buffer entry not written, or the entry written with the byte
  void split_receive_handover(bool head_moved);
  void split_transmit_handover(bool pointer_moved, uint8_t byte);

  // IMU reset requests and the predictor's frame jobs, as the core saw them
  struct ImuReset {
    uint64_t start_cycle = 0;           // first cycle of the request
    uint64_t end_cycle = 0;             // first cycle without it, 0 while it lasts
    double start_ps = 0;
  };
  std::vector<ImuReset> imu_resets;
  struct PredictorJob {
    uint64_t cycle = 0;                 // the cycle the job takes the ring
    int camera = 0;
    uint32_t frame_to = 0;              // trigger timestamp of the frame
    uint64_t walk_end = 0;              // first cycle after its ring walk, 0 while it lasts
    unsigned ring_count = 0;            // ring_count in its start cycle, before a write in it
  };
  std::vector<PredictorJob> predictor_jobs;
  // Each engine's prediction requests from their first cycle to the answer, and the cycles at
  // which a camera's terms became ready in the predictor, recorded when asked for
  struct PredictionAnswer {
    int engine = 0;
    uint64_t request_cycle = 0;
    uint64_t answer_cycle = 0;
  };
  bool record_predictions = false;
  std::vector<PredictionAnswer> prediction_answers;
  std::vector<uint64_t> terms_ready[2];
  std::vector<uint64_t> imu_ring_writes;  // cycles in which a sample is written to the ring
  bool imu_ready() const;
  bool imu_bus_select() const;
  bool imu_bus_ready() const;

  // Result-queue reservations and the write-one-to-clear flags, in the cycle after the latest
  // core edge
  unsigned frame_reserve_requests() const;      // bit per camera
  unsigned reply_reserve_requests() const;      // bit per builder
  bool publish_pending(int camera) const;
  bool publish_overflow(int camera) const;
  bool overflow_clear(int camera) const;        // tracking control clears STATUS bit 2 in this cycle
  bool status_clear_offered(int camera) const;  // a host write of STATUS bit 2 at the window, taken or held
  bool commit_copy_busy(int camera) const;
  // The store's last publish of a camera seen again by tracking control in this cycle, as from
  // a store that publishes twice. The publish-overflow flag marks exactly that fault, and no
  // correct store can raise it.
  void repeat_publish(int camera);
  uint32_t error_set() const;                   // global control's set events in this cycle
  uint32_t error_flags() const;
  bool error_flags_written(uint32_t &data) const;   // a host write of ERROR_FLAGS in this cycle

  // checks at the pins
  struct ExposureEdge {
    uint64_t core_cycle = 0;
    double time_ps = 0;
  };
  std::vector<ExposureEdge> exposure_rises[2];   // as each sensor sees EXPOSURE
  std::vector<std::string> failures;
  void fail(const std::string &message);
  void check_exposure_alignment();               // both rises in one core cycle
  void finish_checks();

  // drive the sensor pins now, after a change made outside a pixel edge
  void refresh_sensor_pins(int camera) { pixel_after_edge(camera); }

  // writes refused at the bridge pins (WR# low at an edge with TXE# high), and those inside
  // a TXE# pulse of exactly one edge
  uint64_t refused_writes = 0;
  uint64_t single_edge_refusals = 0;

  // publishes and holds at the store, recorded when asked for
  enum class StoreEventKind { publish, flagged_publish, grant, release };
  struct StoreEvent {
    uint64_t core_cycle = 0;
    double time_us = 0;
    int camera = 0;
    StoreEventKind kind = StoreEventKind::publish;
  };
  bool record_store_events = false;
  std::vector<StoreEvent> store_events;

  // Tile reads at the store's ports (engines 0 to 3, then the builders of cameras 0 and 1), each
  // with the slot of the engine context that asked and the frame in its pass, for the
  // store-error expectations. A row with an error must follow a controller reset that began
  // after the read was accepted.
  struct TileRead {
    int port = 0;
    int slot = -1;
    int level = 0;
    uint32_t frame = 0;
    uint64_t accepted_cycle = 0;
    bool error = false;
    int rows = 0;
  };
  std::vector<TileRead> tile_errors;          // reads that ended with an error row
  // Rows that the store had not yet issued to the macro when a controller reset began, so they
  // must leave with an error, and how many were delivered so
  uint64_t unfetched_rows = 0;
  bool plant_unfetched_clean = false;         // such rows are seen without their error bit
  bool plant_unseen_controller_reset = false; // the tile checks miss every controller reset
  uint64_t tile_reads = 0;

  // One line for every engine whose pass is open and not done, with what its ports did in the
  // pass, and one for a camera whose pass is open with neither engine running
  std::vector<std::string> open_passes() const;

  // register read data taken by the record serializer, by address and time
  std::vector<std::pair<uint16_t, double>> read_handovers;
  bool read_reply_waiting(uint16_t &address) const;   // read data the serializer has not taken yet

  // unflagged and flagged publishes, and builder holds with any read error inside them
  struct Publish {
    int camera = 0;
    uint32_t frame = 0;
    bool flagged = false;
    double time_us = 0;
  };
  std::vector<Publish> publishes;
  struct Hold {
    double grant_us = 0;
    double release_us = -1;
    bool error = false;
    bool taken = false;
    uint64_t live_cycles = 0;           // the held slot still live, so the build waits
  };
  std::vector<Hold> holds[2];

  // Reset windows of the domains that can damage a frame, in core time. A window still open
  // ends at infinity.
  enum class ResetKind { core, sdram, camera_core, pixel };
  struct ResetWindow {
    ResetKind kind = ResetKind::core;
    int camera = -1;
    double start_us = 0;
    double end_us = 1e30;
  };
  std::vector<ResetWindow> reset_windows;

  // figures
  double ppm(Clock clock) const;
  uint64_t evaluations() const { return evaluations_; }
  uint64_t sdram_resets() const { return sdram_resets_; }

  // coverage
  void write_coverage(const std::string &path);

private:
  void setup_pll();
  void evaluate();
  void core_rising();
  void sdram_before_edge();
  void sdram_after_edge();
  void usb_before_edge();
  void usb_after_edge();
  void pixel_after_edge(int camera);
  void drive_serial_lines();
  void watch_resets();
  void watch_usb_reset();
  void watch_tiles();
  void watch_passes();
  void watch_predictions();

  double now_ps_ = 0;
  uint64_t core_cycle_ = 0;
  uint64_t sdram_edges_ = 0;
  uint64_t evaluations_ = 0;

  // PLL group, stepped in eighths of a VCO cycle from the reference oscillator
  DriftingOscillator reference_;
  bool locked_ = false;
  double pll_start_ps_ = 0;
  double step_ps_ = 0;
  int64_t pll_step_ = 0;
  double pll_step_time_ps_ = 0;
  PllOutput reference_pin_;
  PllOutput core_;
  PllOutput sdram_clock_;
  PllOutput shift_;

  DriftingOscillator usb_oscillator_;
  DriftingOscillator pixel_oscillator_[2];
  ClockPin usb_;
  ClockPin pixel_[2];
  bool fall_pending_ = false;
  double button_release_ps_ = 0;

  Ft232hPins usb_pins_before_;
  bool exposure_last_[2] = {false, false};
  bool exposure_delayed_ = false;
  bool sensor_exposure_[2] = {false, false};
  bool sdram_reset_seen_ = false;
  uint64_t sdram_resets_ = 0;
  bool usb_reset_seen_ = false;
  bool core_reset_seen_ = true;
  double relock_ps_ = 0;
  int transmit_high_edges_ = 0;
  bool transmit_high_before_[2] = {false, false};   // TXE# one and two edges ago
  bool refused_in_pulse_ = false;
  size_t exposure_checked_ = 0;
  std::mt19937 random_;

  int open_reset_[6] = {-1, -1, -1, -1, -1, -1};
  uint64_t last_controller_reset_cycle_ = 0;
  bool controller_reset_seen_ = false;
  struct OpenTile {
    bool open = false;
    TileRead read;
    int unfetched_from = 16;            // first row not issued when a controller reset began
  };
  bool macro_reset_seen_ = false;
  OpenTile open_tiles_[6][16];
  uint32_t latest_publish_[2] = {0, 0};

  // each engine's pass at its ports and at the ports of its lanes
  struct EnginePass {
    bool started = false;
    bool done = false;
    double start_us = 0;
    uint32_t frame = 0;
    int live = -1;
    uint64_t reads = 0, answered = 0, turns = 0, sums = 0;
    uint64_t iterations = 0, finishes = 0, records = 0;
  };
  EnginePass engine_pass_[4];
  bool prediction_waiting_[4] = {false, false, false, false};
  uint64_t prediction_start_[4] = {0, 0, 0, 0};
  unsigned frame_ready_last_ = 0;
};
