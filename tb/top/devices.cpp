#include "devices.hpp"

#include <algorithm>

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

uint8_t ImuModel::register_value(uint8_t address) const {
  if (address == 0x75)
    return 0x98;
  if (address < 0x43 || address > 0x48 || samples.empty())
    return 0;
  const auto &sample = samples[(sample_ == 0 ? 0 : sample_ - 1) % samples.size()];
  int16_t value = sample[(address - 0x43) / 2];
  return uint8_t(((address - 0x43) & 1) ? (value & 0xff) : ((uint16_t(value) >> 8) & 0xff));
}

void ImuModel::core_edge(uint64_t cycle, bool serial_clock, bool serial_out, bool chip_select_n) {
  if (cycle >= first_interrupt) {
    uint64_t offset = (cycle - first_interrupt) % period_cycles;
    bool level = offset < pulse_cycles;
    if (level && !interrupt_) {
      interrupt_cycles.push_back(cycle);
      sample_++;
    }
    interrupt_ = level;
  }

  if (chip_select_n) {
    if (!last_select_n_)
      transfers++;
    bit_ = 0;
    byte_ = 0;
    miso_ = false;
    last_select_n_ = true;
    last_clock_ = serial_clock;
    return;
  }
  if (last_select_n_) {
    last_select_n_ = false;
    bit_ = 0;
    byte_ = 0;
    shift_out_ = 0;
  }

  // mode 3, sampled on the rising edge and shifted out on the falling edge
  if (serial_clock && !last_clock_) {
    shift_in_ = uint8_t((shift_in_ << 1) | (serial_out ? 1 : 0));
    if (++bit_ == 8) {
      if (byte_ == 0) {
        read_ = shift_in_ & 0x80;
        register_ = shift_in_ & 0x7f;
      }
      byte_++;
      bit_ = 0;
      shift_out_ = read_ ? register_value(uint8_t(register_ + byte_ - 1)) : 0;
    }
  } else if (!serial_clock && last_clock_) {
    miso_ = (shift_out_ >> (7 - bit_)) & 1;
  }
  last_clock_ = serial_clock;
}
