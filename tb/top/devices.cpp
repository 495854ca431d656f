#include "devices.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>

// I2C slave

void I2cSlave::update(bool scl, bool sda, uint64_t now_core_cycle) {
  now_ = now_core_cycle;

  // START, repeated START and STOP
  if (scl && last_scl_ && sda != last_sda_) {
    if (!sda) {
      phase_ = Phase::address;
      sending_ = false;
      waiting_master_ack_ = false;
      bit_ = 0;
      shift_ = 0;
      byte_in_word_ = 0;
    } else {
      if (phase_ == Phase::write_data && byte_in_word_ != 0)
        errors.push_back("STOP inside a 16-bit register write");
      phase_ = Phase::idle;
      sending_ = false;
    }
    pull_sda_ = false;
    last_sda_ = sda;
    last_scl_ = scl;
    return;
  }

  bool rising = scl && !last_scl_;
  bool falling = !scl && last_scl_;
  last_scl_ = scl;
  last_sda_ = sda;
  if (phase_ == Phase::idle)
    return;

  if (rising) {
    if (bit_ < 8) {
      if (!sending_)
        shift_ = uint8_t((shift_ << 1) | (sda ? 1 : 0));
      bit_++;
    } else {
      if (sending_)
        waiting_master_ack_ = !sda;
      bit_ = 9;
    }
    return;
  }
  if (!falling)
    return;

  if (!sending_) {
    if (bit_ == 8) {
      bool acknowledge = byte_received(shift_);
      pull_sda_ = acknowledge;
      if (acknowledge && stretch_cycles != 0)
        stretch_until_ = now_ + stretch_cycles;
      if (!acknowledge)
        phase_ = Phase::idle;
    } else if (bit_ == 9) {
      pull_sda_ = false;
      bit_ = 0;
      shift_ = 0;
      if (phase_ == Phase::read_data) {
        sending_ = true;
        send_byte_ = next_read_byte();
        pull_sda_ = !(send_byte_ & 0x80);
      }
    }
    return;
  }

  if (bit_ >= 1 && bit_ <= 7) {
    pull_sda_ = !((send_byte_ >> (7 - bit_)) & 1);
  } else if (bit_ == 8) {
    pull_sda_ = false;
  } else if (bit_ == 9) {
    bit_ = 0;
    if (waiting_master_ack_) {
      send_byte_ = next_read_byte();
      pull_sda_ = !(send_byte_ & 0x80);
    } else {
      pull_sda_ = false;
      sending_ = false;
      phase_ = Phase::idle;
    }
  }
}

bool I2cSlave::byte_received(uint8_t value) {
  switch (phase_) {
  case Phase::address:
    if ((value >> 1) != address_)
      return false;
    phase_ = (value & 1) ? Phase::read_data : Phase::register_pointer;
    byte_in_word_ = 0;
    return true;
  case Phase::register_pointer:
    pointer_ = value;
    byte_in_word_ = 0;
    phase_ = Phase::write_data;
    return true;
  case Phase::write_data:
    if (byte_in_word_ == 0) {
      word_ = uint16_t(value << 8);
      byte_in_word_ = 1;
    } else {
      word_ = uint16_t(word_ | value);
      registers[pointer_++] = word_;
      writes++;
      byte_in_word_ = 0;
    }
    return true;
  default:
    return false;
  }
}

uint8_t I2cSlave::next_read_byte() {
  if (byte_in_word_ == 0) {
    auto found = registers.find(pointer_);
    word_ = found == registers.end() ? 0 : found->second;
    byte_in_word_ = 1;
    return uint8_t(word_ >> 8);
  }
  byte_in_word_ = 0;
  pointer_++;
  reads++;
  return uint8_t(word_ & 0xff);
}

// Sensor

SensorModel::SensorModel(int camera_index, int frame_width, int frame_height)
    : camera(camera_index), width(frame_width), height(frame_height) {}

void SensorModel::abandon_frame() {
  if (state_ != State::readout)
    return;
  frames.back().abandoned = true;
  state_ = State::idle;
  frame_valid_ = false;
  line_valid_ = false;
  data_ = 0;
}

bool SensorModel::start_readout_now() {
  if (state_ != State::exposing)
    return false;
  state_ = State::readout;
  line_ = 0;
  column_ = -frame_valid_lead;
  frame_valid_ = true;
  long_line_ = next_long_line;
  line_count_ = next_line_count > 0 ? next_line_count : height;
  next_long_line = -1;
  next_line_count = 0;
  if (!frames.empty())
    frames.back().malformed = long_line_ >= 0 || line_count_ != height;
  return true;
}

void SensorModel::rising_edge(bool exposure, bool reset_bar, bool standby) {
  edge_++;

  bool rise = exposure && !last_exposure_;
  last_exposure_ = exposure;
  if (rise) {
    uint32_t trigger = triggers_seen++;
    const vio::Image16 *image = nullptr;
    if (state_ == State::idle && reset_bar && !standby && image_source)
      image = image_source(camera, trigger);
    if (image) {
      image_ = image;
      state_ = State::exposing;
      countdown_ = exposure_delay;
      SensorFrame frame;
      frame.trigger = trigger;
      frames.push_back(frame);
    }
  }

  if (!reset_bar) {
    if (state_ == State::readout)
      frames.back().abandoned = true;
    if (state_ == State::exposing)
      frames.pop_back();
    state_ = State::idle;
    frame_valid_ = false;
    line_valid_ = false;
    data_ = 0;
    return;
  }

  switch (state_) {
  case State::idle:
    break;

  case State::exposing:
    if (--countdown_ <= 0)
      start_readout_now();
    break;

  case State::readout: {
    int line_width = width + (line_ == long_line_ ? 1 : 0);
    line_valid_ = column_ >= 0 && column_ < line_width;
    data_ = line_valid_ ? uint16_t(image_->at(std::min(column_, width - 1), line_ % height) & 0x3ff) : 0;
    if (line_valid_ && line_ == 0 && column_ == 0)
      frames.back().first_pixel_edge = edge_;
    if (line_valid_ && line_ == line_count_ - 1 && column_ == line_width - 1) {
      frames.back().last_pixel_edge = edge_;
      frames.back().complete = true;
    }
    column_++;
    if (line_ == line_count_ - 1 && column_ == line_width + frame_valid_trail) {
      state_ = State::idle;
      frame_valid_ = false;
      break;
    }
    if (column_ == line_width + line_blanking) {
      column_ = 0;
      line_++;
    }
    break;
  }
  }
}

// IMU

namespace {
constexpr uint8_t kWhoAmI = 0x75;
constexpr uint8_t kPowerManagement1 = 0x6b;
constexpr uint8_t kIntStatus = 0x3a;
constexpr uint8_t kFirstSensor = 0x3b;
constexpr uint8_t kFirstGyro = 0x43;
constexpr uint8_t kLastSensor = 0x48;

std::string format_register(uint8_t address, uint8_t value) {
  char text[40];
  std::snprintf(text, sizeof text, "register 0x%02x = 0x%02x", address, value);
  return text;
}
}  // namespace

ImuModel::ImuModel(uint64_t seed) : random_(seed) {
  registers[kPowerManagement1] = 0x01;
  registers[kWhoAmI] = 0x70;
  next_event_ps_ = first_event_ps;
}

const std::vector<ImuModel::Requirement> &ImuModel::required_setup() {
  static const std::vector<Requirement> setup = {
      {0x19, 0xff, 0x00, 0x00, "SMPLRT_DIV 0"},
      {0x1a, 0x07, 0x01, 0x06, "CONFIG DLPF_CFG 1 to 6 (1 kHz internal rate)"},
      {0x1b, 0x1b, 0x18, 0x18, "GYRO_CONFIG FS_SEL 3 (+-2000 deg/s), FCHOICE_B 0"},
      {0x37, 0xe0, 0x00, 0x00, "INT_PIN_CFG active high, push-pull, 50 us pulse"},
      {0x38, 0x01, 0x01, 0x01, "INT_ENABLE RAW_RDY_EN"},
      {0x6a, 0x10, 0x10, 0x10, "USER_CTRL I2C_IF_DIS"},
      {0x6b, 0x47, 0x01, 0x05, "PWR_MGMT_1 awake with CLKSEL 1 to 5"},
      {0x6c, 0x07, 0x00, 0x00, "PWR_MGMT_2 gyro axes enabled"},
  };
  return setup;
}

std::vector<std::string> ImuModel::setup_errors() const {
  std::vector<std::string> out;
  for (const Requirement &requirement : required_setup()) {
    auto found = registers.find(requirement.address);
    uint8_t value = uint8_t((found == registers.end() ? 0 : found->second) & requirement.mask);
    if (value < requirement.low || value > requirement.high)
      out.push_back(format_register(requirement.address, value) + " does not give " + requirement.name);
  }
  return out;
}

bool ImuModel::configured() const { return setup_errors().empty(); }

void ImuModel::fail(double now_ps, const std::string &message) {
  char text[48];
  std::snprintf(text, sizeof text, "IMU at %.3f us: ", now_ps * 1e-6);
  if (errors.size() < 50)
    errors.push_back(text + message);
}

void ImuModel::anchor(double now_ps, double scene_seconds, double sample_rate_hz) {
  double event_seconds = scene_seconds + (next_event_ps_ - now_ps) * 1e-12;
  int64_t wanted = std::llround(event_seconds * sample_rate_hz);
  sample_offset_ = wanted - int64_t(events);
  anchored_ = true;
}

void ImuModel::data_ready(double time_ps, uint64_t core_cycle) {
  // the next sample in order, or the one the anchor names
  int64_t index = int64_t(events) + (anchored_ ? sample_offset_ : 0);
  if (events > 0 && index <= int64_t(last_sample_))
    index = int64_t(last_sample_) + 1;
  events++;
  last_sample_ = size_t(std::max<int64_t>(index, 0));
  if (last_sample_ < samples.size()) {
    gyro_ = samples[last_sample_];
  } else {
    if (!samples.empty() && last_sample_ == samples.size())
      fail(time_ps, "ran out of scene gyro samples");
    gyro_ = {0, 0, 0};
  }
  data_ready_flag_ = true;

  bool stopped = false;
  for (const auto &stop : stops_)
    stopped = stopped || (time_ps >= stop.first && time_ps < stop.second);
  if (stopped)
    suppressed++;
  if (configured() && !stopped) {
    ImuInterrupt raised;
    raised.time_ps = time_ps;
    raised.core_cycle = core_cycle;
    raised.sample = last_sample_;
    raised.rates = gyro_;
    auto planted = planted_delays_.find(interrupts.size());
    if (planted != planted_delays_.end())
      raised.pin_delay_ps = planted->second;
    interrupts.push_back(raised);
    pin_rises_.push_back(time_ps + raised.pin_delay_ps);
  }

  std::uniform_real_distribution<double> jitter(-jitter_ps, jitter_ps);
  next_event_ps_ += period_ps * (1.0 + ppm * 1e-6) + jitter(random_);
}

void ImuModel::write_register(uint8_t address, uint8_t value) {
  writes[address]++;
  if ((address >= kIntStatus && address <= kLastSensor) || address == kWhoAmI) {
    fail(transfer_.start_ps, format_register(address, value) + " written, a read-only register");
    return;
  }
  if (address == kPowerManagement1 && (value & 0x80)) {
    registers.clear();
    registers[kPowerManagement1] = 0x01;
    registers[kWhoAmI] = 0x70;
  } else {
    registers[address] = value;
  }
  bool now = configured();
  if (now && !was_configured_)
    configurations++;
  was_configured_ = now;
}

uint8_t ImuModel::read_register(uint8_t address) {
  if (address == kIntStatus) {
    uint8_t status = data_ready_flag_ ? 1 : 0;
    data_ready_flag_ = false;
    return status;
  }
  if (address >= kFirstSensor && address <= kLastSensor)
    return shadow_[address - kFirstSensor];
  auto found = registers.find(address);
  return found == registers.end() ? 0 : found->second;
}

void ImuModel::end_transfer(double now_ps, uint64_t core_cycle) {
  transfer_.end_ps = now_ps;
  transfer_.end_cycle = core_cycle;
  transfer_.cut = bit_ != 0;
  if (transfer_.cut)
    cut_transfers++;

  // clock limits of the transfer's kind, judged on whole transfers only
  bool any_clock = transfer_.shortest_period_ps > 0;
  size_t last = transfer_.address + (transfer_.data.empty() ? 0 : transfer_.data.size() - 1);
  bool fast = transfer_.read && fast_register(transfer_.address) && fast_register(uint8_t(std::min<size_t>(last, 0x7f)));
  if (!transfer_.cut && any_clock) {
    double phase = fast ? fast_phase_ps : slow_phase_ps;
    double period = fast ? fast_period_ps : slow_period_ps;
    char text[200];
    if (transfer_.shortest_low_ps < phase || transfer_.shortest_high_ps < phase
        || transfer_.shortest_period_ps < period) {
      std::snprintf(text, sizeof text,
                    "%s of 0x%02x with SCLK low %.0f ns, high %.0f ns, period %.0f ns (limits %.0f, %.0f ns)",
                    transfer_.read ? "read" : "write", transfer_.address, transfer_.shortest_low_ps * 1e-3,
                    transfer_.shortest_high_ps * 1e-3, transfer_.shortest_period_ps * 1e-3, phase * 1e-3,
                    period * 1e-3);
      fail(now_ps, text);
    }
    if (!fast && now_ps - last_rise_ps_ < chip_select_hold_ps) {
      std::snprintf(text, sizeof text, "CS# rose %.0f ns after the last SCLK rise of a 1 MHz transfer", (now_ps - last_rise_ps_) * 1e-3);
      fail(now_ps, text);
    }
  }
  if (!transfer_.cut && byte_ < 2 && any_clock)
    fail(now_ps, "transfer of fewer than two bytes");
  transfers.push_back(transfer_);
}

void ImuModel::core_edge(double now_ps, double core_period_ps, uint64_t next_core_cycle, bool serial_clock,
                         bool serial_out, bool chip_select_n) {
  // data-ready events up to the next core edge, and the INT level that edge samples
  double horizon = now_ps + core_period_ps;
  while (next_event_ps_ <= horizon)
    data_ready(next_event_ps_, next_core_cycle);
  while (!pin_rises_.empty() && pin_rises_.front() <= horizon) {
    pin_high_until_ = pin_rises_.front() + pulse_ps;
    pin_rises_.pop_front();
  }
  interrupt_ = horizon < pin_high_until_;
  if (horizon - input_setup_ps >= miso_valid_ps_)
    miso_ = next_miso_;

  // chip select
  if (chip_select_n) {
    if (!last_select_n_) {
      if (!serial_clock && bit_ == 0)
        fail(now_ps, "CS# rose with SCLK low, not SPI mode 3");
      end_transfer(now_ps, next_core_cycle - 1);
    }
    bit_ = 0;
    byte_ = 0;
    miso_ = false;
    next_miso_ = false;
    last_select_n_ = true;
    last_clock_ = serial_clock;
    last_mosi_ = serial_out;
    return;
  }
  if (last_select_n_) {
    if (!serial_clock)
      fail(now_ps, "CS# fell with SCLK low, not SPI mode 3");
    last_select_n_ = false;
    transfer_ = ImuTransfer();
    transfer_.start_ps = now_ps;
    bit_ = 0;
    byte_ = 0;
    shift_out_ = 0;
    last_clock_change_ps_ = now_ps;
    last_rise_ps_ = -1;
    last_clock_ = serial_clock;
    last_mosi_ = serial_out;
    return;
  }

  // SCLK phases; the high phase before the first fall is CS# setup, not a clock phase
  if (serial_clock != last_clock_) {
    double phase = now_ps - last_clock_change_ps_;
    auto shortest = [](double &kept, double value) { kept = kept == 0 ? value : std::min(kept, value); };
    if (serial_clock)
      shortest(transfer_.shortest_low_ps, phase);
    else if (byte_ > 0 || bit_ > 0)
      shortest(transfer_.shortest_high_ps, phase);
    last_clock_change_ps_ = now_ps;
  }

  // mode 3: sampled on the rising edge, shifted out on the falling edge
  if (serial_clock && !last_clock_) {
    if (serial_out != last_mosi_)
      fail(now_ps, "MOSI changed at the SCLK rise that samples it");
    if (last_rise_ps_ >= 0) {
      double period = now_ps - last_rise_ps_;
      transfer_.shortest_period_ps = transfer_.shortest_period_ps == 0 ? period : std::min(transfer_.shortest_period_ps, period);
    }
    last_rise_ps_ = now_ps;
    shift_in_ = uint8_t((shift_in_ << 1) | (serial_out ? 1 : 0));
    if (++bit_ == 8) {
      bit_ = 0;
      if (byte_ == 0) {
        transfer_.read = shift_in_ & 0x80;
        transfer_.address = shift_in_ & 0x7f;
        if (transfer_.read) {
          // a burst read sees one consistent set of sensor registers
          shadow_.fill(0);
          for (int axis = 0; axis < 3; axis++) {
            shadow_[size_t(kFirstGyro - kFirstSensor + 2 * axis)] = uint8_t(uint16_t(gyro_[size_t(axis)]) >> 8);
            shadow_[size_t(kFirstGyro - kFirstSensor + 2 * axis + 1)] = uint8_t(gyro_[size_t(axis)] & 0xff);
          }
          shift_out_ = read_register(transfer_.address);
        }
      } else if (transfer_.read) {
        transfer_.data.push_back(shift_out_);
        shift_out_ = read_register(uint8_t((transfer_.address + byte_) & 0x7f));
      } else {
        transfer_.data.push_back(shift_in_);
        write_register(uint8_t((transfer_.address + byte_ - 1) & 0x7f), shift_in_);
      }
      byte_++;
    }
  } else if (!serial_clock && last_clock_) {
    next_miso_ = byte_ > 0 && transfer_.read && ((shift_out_ >> (7 - bit_)) & 1);
    miso_valid_ps_ = now_ps + pad_delay_ps + data_valid_ps;
  }
  last_clock_ = serial_clock;
  last_mosi_ = serial_out;
}
