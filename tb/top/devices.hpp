// Sensor, I2C slave and IMU models at the pins of the top level
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "vio/image.hpp"

// Sensor registers over I2C, with a 7-bit address, an 8-bit register pointer and 16-bit
// registers sent most significant byte first. The slave may stretch SCL after every acknowledge.
class I2cSlave {
public:
  explicit I2cSlave(uint8_t address) : address_(address) {}

  // bus levels after every core edge, the slave's own pulls included
  void update(bool scl, bool sda, uint64_t now_core_cycle);
  bool pull_sda() const { return pull_sda_; }
  bool pull_scl() const { return stretch_until_ > now_; }

  uint64_t stretch_cycles = 0;
  std::map<uint8_t, uint16_t> registers;
  uint64_t writes = 0;
  uint64_t reads = 0;
  std::vector<std::string> errors;

private:
  enum class Phase { idle, address, register_pointer, write_data, read_data };

  bool byte_received(uint8_t value);
  uint8_t next_read_byte();

  uint8_t address_;
  Phase phase_ = Phase::idle;
  bool last_scl_ = true;
  bool last_sda_ = true;
  int bit_ = 0;
  uint8_t shift_ = 0;
  bool sending_ = false;
  bool waiting_master_ack_ = false;
  uint8_t send_byte_ = 0;
  bool pull_sda_ = false;
  uint8_t pointer_ = 0;
  int byte_in_word_ = 0;
  uint16_t word_ = 0;
  uint64_t now_ = 0;
  uint64_t stretch_until_ = 0;
};

struct SensorFrame {
  uint32_t trigger = 0;        // index of the EXPOSURE rise, counted from power-up
  double frame_valid_us = 0;   // FRAME_VALID first seen high after a pixel-clock edge
  uint64_t first_pixel_edge = 0;
  uint64_t last_pixel_edge = 0;
  double first_pixel_us = 0;   // when the pixel left the sensor
  double last_pixel_us = 0;
  bool complete = false;       // every pixel sent
  bool abandoned = false;      // pixel clock stopped inside it
  bool malformed = false;      // sent with a fault armed: a long line or a wrong line count
};

// Global-shutter sensor in snapshot mode. EXPOSURE rising starts an exposure,
// the readout follows after exposure_delay pixel clocks. Outputs change right after
// a rising pixel-clock edge, so the FPGA samples them at the next one.
class SensorModel {
public:
  SensorModel(int camera, int width, int height);

  int camera;
  int width;
  int height;
  int line_blanking = 94;
  int exposure_delay = 600;        // pixel clocks from the EXPOSURE rise to FRAME_VALID
  int frame_valid_lead = 6;        // FRAME_VALID high before the first LINE_VALID
  int frame_valid_trail = 6;

  // faults for the next frame that starts, cleared when it does
  int next_long_line = -1;         // this line carries one pixel more
  int next_line_count = 0;         // lines sent instead of height, 0 for height

  // image for a trigger index, or null for a sensor that ignores the trigger
  std::function<const vio::Image16 *(int camera, uint32_t trigger)> image_source;

  // one rising pixel-clock edge with the sampled EXPOSURE, RESET_BAR and STANDBY
  void rising_edge(bool exposure, bool reset_bar, bool standby);
  // drop the frame in progress when a stopped pixel clock starts again
  void abandon_frame();
  // end the exposure now, so FRAME_VALID rises before the next pixel-clock edge
  bool start_readout_now();
  bool exposing() const { return state_ == State::exposing; }

  bool frame_valid() const { return frame_valid_; }
  bool line_valid() const { return line_valid_; }
  uint16_t data() const { return data_; }
  bool in_frame() const { return state_ == State::readout; }
  uint64_t edges() const { return edge_; }

  std::vector<SensorFrame> frames;
  uint32_t triggers_seen = 0;

private:
  enum class State { idle, exposing, readout };

  State state_ = State::idle;
  bool last_exposure_ = false;
  uint64_t edge_ = 0;
  int countdown_ = 0;
  int line_ = 0;
  int column_ = 0;                 // position within the line period
  int long_line_ = -1;
  int line_count_ = 0;
  const vio::Image16 *image_ = nullptr;
  bool frame_valid_ = false;
  bool line_valid_ = false;
  uint16_t data_ = 0;
};

// MPU-6500-class IMU on SPI mode 3 (read = address | 0x80, registers auto-increment) with a
// data-ready interrupt from its own oscillator. Every data-ready event loads the next sample into
// the gyro registers 0x43 to 0x48 (big-endian x, y, z), and the part raises INT for 50 us once it
// is configured. Interrupt times are kept in picoseconds on the testbench's time base.
struct ImuInterrupt {
  double time_ps = 0;                      // INT rises at the pin
  uint64_t core_cycle = 0;                 // first core edge at or after the rise
  size_t sample = 0;                       // index into samples
  std::array<int16_t, 3> rates{};          // gyro registers from this interrupt on
  double pin_delay_ps = 0;                 // planted delay of the pin behind time_ps
};

// one SPI transfer, from CS# low to CS# high
struct ImuTransfer {
  double start_ps = 0;
  double end_ps = 0;
  uint64_t end_cycle = 0;                  // core edge that raised CS#
  bool read = false;
  uint8_t address = 0;
  std::vector<uint8_t> data;               // bytes after the address byte
  bool cut = false;                        // CS# rose inside a byte
  double shortest_low_ps = 0;              // shortest SCLK phases inside the transfer
  double shortest_high_ps = 0;
  double shortest_period_ps = 0;
};

class ImuModel {
public:
  // the seed draws the jitter of the data-ready events
  explicit ImuModel(uint64_t seed);

  // data-ready oscillator (assumed part figures)
  double period_ps = 1e9;                  // 1 kHz
  double ppm = 180;                        // frequency error, positive is slow
  double jitter_ps = 250e3;                // cycle-to-cycle, uniform within +-
  double pulse_ps = 50e6;                  // INT pulse width
  double first_event_ps = 30e6;

  // SPI limits (assumed part figures)
  double slow_phase_ps = 400e3;            // SCLK low and high at 1 MHz
  double slow_period_ps = 1e6;
  double fast_period_ps = 50e3;            // sensor and interrupt registers at 20 MHz
  double fast_phase_ps = 20e3;
  double chip_select_hold_ps = 500e3;      // last SCLK rise to CS# high, 1 MHz transfers
  // MISO is valid this long after SCLK falls at the pad, and the FPGA's output register puts
  // SCLK there pad_delay_ps after its core edge; its input register needs input_setup_ps
  double data_valid_ps = 100e3;
  double pad_delay_ps = 4.5e3;
  double input_setup_ps = 0.5e3;

  // scene samples in raw units, taken in order, one per data-ready event
  std::vector<std::array<int16_t, 3>> samples;
  // from the next data-ready event on, the sample at scene time scene_seconds + (event - now)
  void anchor(double now_ps, double scene_seconds, double sample_rate_hz);
  bool anchored() const { return anchored_; }

  // no interrupt for events inside [start, start + duration)
  void stop_interrupts(double start_ps, double duration_ps) { stops_.push_back({start_ps, start_ps + duration_ps}); }
  // planted fault: the pin of interrupt index rises late, its recorded time unchanged
  void delay_interrupt(size_t index, double delay_ps) { planted_delays_[index] = delay_ps; }
  // the next data-ready event at a chosen time, the later ones a period apart from it
  void move_next_event(double time_ps) { next_event_ps_ = time_ps; }
  double next_event_ps() const { return next_event_ps_; }

  // pins after every rising core edge; the interrupt level is the one the next core edge samples
  void core_edge(double now_ps, double core_period_ps, uint64_t next_core_cycle, bool serial_clock,
                 bool serial_out, bool chip_select_n);
  bool interrupt() const { return interrupt_; }
  bool selected() const { return !last_select_n_; }
  bool serial_in() const { return miso_; }

  std::vector<ImuInterrupt> interrupts;    // every INT rise
  std::vector<ImuTransfer> transfers;      // every transfer, in order
  uint64_t events = 0;                     // data-ready events, raised or not
  uint64_t suppressed = 0;                 // events inside a stop
  uint64_t cut_transfers = 0;
  uint64_t configurations = 0;             // times the required setup was completed
  std::vector<std::string> errors;
  std::map<uint8_t, uint8_t> registers;
  std::map<uint8_t, int> writes;           // writes per register

  // required setup of the part, register and value under mask
  struct Requirement {
    uint8_t address;
    uint8_t mask;
    uint8_t low;                           // accepted range of the bits under mask
    uint8_t high;
    const char *name;
  };
  static const std::vector<Requirement> &required_setup();
  std::vector<std::string> setup_errors() const;
  bool configured() const;

private:
  void data_ready(double time_ps, uint64_t core_cycle);
  void write_register(uint8_t address, uint8_t value);
  uint8_t read_register(uint8_t address);
  void end_transfer(double now_ps, uint64_t core_cycle);
  void fail(double now_ps, const std::string &message);
  bool fast_register(uint8_t address) const { return address >= 0x3a && address <= 0x48; }

  std::mt19937_64 random_;
  double next_event_ps_ = 0;
  bool anchored_ = false;
  int64_t sample_offset_ = 0;
  size_t last_sample_ = 0;
  std::vector<std::pair<double, double>> stops_;
  std::map<size_t, double> planted_delays_;
  std::deque<double> pin_rises_;           // pending pin rise times
  double pin_high_until_ = -1;
  bool interrupt_ = false;
  bool data_ready_flag_ = false;
  std::array<uint8_t, 14> shadow_{};       // 0x3b..0x48 latched for a burst read
  std::array<int16_t, 3> gyro_{};

  // SPI
  bool miso_ = false;
  bool next_miso_ = false;
  double miso_valid_ps_ = 0;
  bool last_clock_ = true;
  bool last_select_n_ = true;
  bool last_mosi_ = false;
  double last_clock_change_ps_ = 0;
  double last_rise_ps_ = -1;
  int bit_ = 0;
  int byte_ = 0;
  uint8_t shift_in_ = 0;
  uint8_t shift_out_ = 0;
  bool was_configured_ = false;
  ImuTransfer transfer_;
};
