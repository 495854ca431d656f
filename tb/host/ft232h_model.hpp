// FT232H synchronous FIFO model, evaluated once per CLKOUT rising edge
#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <vector>

struct Ft232hPins {
  uint8_t data_out = 0;    // D as driven by the FPGA
  bool data_drive = false; // FPGA drives D
  bool rd_n = true;
  bool wr_n = true;
  bool oe_n = true;
  bool siwu_n = true;
};

struct Ft232hConfig {
  double txe_rise_chance = 0.0;  // per edge, while TXE# is low
  int txe_min_high = 1;          // edges
  int txe_max_high = 12;
  double rxf_gap_chance = 0.0;   // per edge, while data is waiting
  int rxf_gap_max = 8;
  size_t transmit_capacity = 1024;
  double drain_per_edge = 1.0;   // bytes the host reads per edge, 0 stalls it

  // Planted faults, for showing that the checks catch them
  bool take_while_txe_high = false;
  int lose_taken_bytes = 0;      // the next bytes taken vanish
};

class Ft232hModel {
public:
  explicit Ft232hModel(uint32_t seed = 1) : random_(seed) {}

  Ft232hConfig config;

  // Host side
  std::deque<uint8_t> to_device;     // bytes the host has written, not yet read by the FPGA
  std::vector<uint8_t> taken;        // every byte the FPGA wrote, in order
  std::vector<uint64_t> taken_edges; // edge of each byte in taken
  uint64_t edges = 0;
  std::vector<uint8_t> received;     // bytes the host has drained from the transmit buffer

  // Protocol faults
  uint64_t contention = 0;           // FPGA and FT232H both driving D at an edge
  uint64_t undriven_write = 0;       // WR# low with D not driven
  uint64_t read_without_oe = 0;      // RD# low with OE# high
  uint64_t write_back_to_back = 0;   // WR# low at two edges in a row
  uint64_t send_immediate = 0;

  bool txe_n() const { return txe_n_; }
  bool rxf_n() const { return rxf_n_; }

  // Level on D that the FPGA input register will sample at the next edge
  uint8_t data_in(const Ft232hPins &pins) {
    if (!pins.oe_n && !to_device.empty()) return to_device.front();
    if (pins.data_drive) return pins.data_out;
    return static_cast<uint8_t>(random_());
  }

  // Pins are the levels just before the edge; the outputs change after it.
  void edge(const Ft232hPins &pins) {
    if (pins.data_drive && !pins.oe_n) contention++;

    edges++;
    if (!pins.wr_n && !last_wr_n_) write_back_to_back++;
    last_wr_n_ = pins.wr_n;

    if (!pins.wr_n && (!txe_n_ || config.take_while_txe_high)) {
      if (!pins.data_drive) undriven_write++;
      if (config.lose_taken_bytes > 0) {
        config.lose_taken_bytes--;
      } else {
        taken.push_back(pins.data_out);
        taken_edges.push_back(edges);
        buffer_.push_back(pins.data_out);
      }
    }

    if (!pins.rd_n && pins.oe_n) read_without_oe++;
    if (!pins.rd_n && !pins.oe_n && !rxf_n_ && !to_device.empty())
      to_device.pop_front();

    if (!pins.siwu_n) send_immediate++;

    // Host drain
    drain_credit_ += config.drain_per_edge;
    while (drain_credit_ >= 1.0 && !buffer_.empty()) {
      received.push_back(buffer_.front());
      buffer_.pop_front();
      drain_credit_ -= 1.0;
    }
    if (buffer_.empty() && drain_credit_ > 1.0) drain_credit_ = 1.0;

    // TXE#
    if (txe_high_left_ > 0) txe_high_left_--;
    if (txe_high_left_ == 0 && !txe_n_ && chance(config.txe_rise_chance))
      txe_high_left_ = config.txe_min_high +
                       static_cast<int>(random_() % (config.txe_max_high - config.txe_min_high + 1));
    txe_n_ = txe_high_left_ > 0 || buffer_.size() >= config.transmit_capacity;

    // RXF#
    if (rxf_gap_left_ > 0) rxf_gap_left_--;
    if (rxf_gap_left_ == 0 && !rxf_n_ && chance(config.rxf_gap_chance))
      rxf_gap_left_ = 1 + static_cast<int>(random_() % config.rxf_gap_max);
    rxf_n_ = rxf_gap_left_ > 0 || to_device.empty();
  }

  // The FT232H keeps its buffers across an FPGA reset; only the levels restart.
  void host_purge() {
    buffer_.clear();
    received.clear();
    taken.clear();
    taken_edges.clear();
  }

  // Start of a run, after the FPGA has come out of its power-on reset
  void clear() {
    host_purge();
    contention = undriven_write = read_without_oe = write_back_to_back = send_immediate = 0;
  }

  size_t buffered() const { return buffer_.size(); }

private:
  bool chance(double probability) {
    return probability > 0.0 && std::uniform_real_distribution<double>(0.0, 1.0)(random_) < probability;
  }

  std::mt19937 random_;
  std::deque<uint8_t> buffer_;
  double drain_credit_ = 0.0;
  int txe_high_left_ = 0;
  int rxf_gap_left_ = 0;
  bool txe_n_ = false;
  bool rxf_n_ = true;
  bool last_wr_n_ = true;
};
