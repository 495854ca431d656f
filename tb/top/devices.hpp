// Sensor, I2C slave and IMU models at the pins of the top level
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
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

// IMU with a data-ready interrupt at a fixed rate and an SPI slave (mode 3) that
// returns the gyro registers 0x43 to 0x48. The interrupt stays high for 50 us.
class ImuModel {
public:
  uint64_t period_cycles = 50000;          // core cycles, 1 kHz
  uint64_t pulse_cycles = 2500;
  uint64_t first_interrupt = 20000;
  std::vector<std::array<int16_t, 3>> samples;
  std::vector<uint64_t> interrupt_cycles;  // core cycle of every rising INT

  void core_edge(uint64_t cycle, bool serial_clock, bool serial_out, bool chip_select_n);
  bool interrupt() const { return interrupt_; }
  bool serial_in() const { return miso_; }
  uint64_t transfers = 0;

private:
  bool interrupt_ = false;
  bool miso_ = false;
  bool last_clock_ = true;
  bool last_select_n_ = true;
  int bit_ = 0;
  uint8_t shift_in_ = 0;
  uint8_t register_ = 0;
  bool read_ = false;
  int byte_ = 0;
  uint8_t shift_out_ = 0;
  size_t sample_ = 0;
  uint8_t register_value(uint8_t address) const;
};
