// Bridge testbench of the ASIC top, with the FT232H pin model of the host interface testbench
#include "Vvio_asic_top.h"
#include "Vvio_asic_top___024root.h"
#include "host_bench.hpp"
#include "host_packets.hpp"

#include <algorithm>
#include <cstdio>
#include <map>
#include <random>
#include <string>
#include <vector>

using host::Record;

#define BRIDGE_NET(name) top->rootp->vio_asic_top__DOT__core__DOT__host__DOT__bridge__DOT__##name

namespace {

std::string hex(uint32_t value, int digits = 8) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%0*x", digits, value);
  return text;
}

// One bit as a digit, a byte in hexadecimal
std::string level(unsigned value, bool byte) { return byte ? hex(value, 2) : std::to_string(value); }

struct ReadReply {
  uint16_t address = 0;
  uint32_t data = 0;
};

// Levels of the bridge core's own ports
struct BridgeView {
  uint8_t data_out = 0;
  bool drive = false;
  bool rd_n = true;
  bool wr_n = true;
  bool oe_n = true;
  bool siwu_n = true;
  uint8_t data_in = 0;
  bool rxf_n = true;
  bool txe_n = true;
};

// FT232H outputs as presented for one edge
struct Presented {
  uint8_t data = 0;
  bool rxf_n = true;
  bool txe_n = true;
};

// Pin relation of the interface document's "USB bridge", counted in CLKOUT edges
struct RelationMonitor {
  uint64_t checked_cycles = 0;
  uint64_t reset_mismatches = 0;
  std::map<std::string, uint64_t> mismatches;
  std::map<std::string, std::string> first;
  std::map<std::string, unsigned> events;

  void mismatch(const std::string &signal, const std::string &text) {
    if (mismatches[signal]++ == 0) first[signal] = text;
  }

  uint64_t total() const {
    uint64_t sum = 0;
    for (const auto &[signal, count] : mismatches) sum += count;
    return sum;
  }

  // Strobes and D set by the core in one cycle against the levels at a later point
  void compare(uint64_t edge, const char *where, uint64_t cycle, const BridgeView &set, const Ft232hPins &pins) {
    auto flag = [&](const char *name, unsigned core, unsigned pin, bool byte) {
      if (core != pin)
        mismatch(name, "edge " + std::to_string(edge) + ": " + level(pin, byte) + " " + where + ", " +
                           level(core, byte) + " set by the bridge core in cycle " + std::to_string(cycle));
    };
    flag("RD#", set.rd_n, pins.rd_n, false);
    flag("WR#", set.wr_n, pins.wr_n, false);
    flag("OE#", set.oe_n, pins.oe_n, false);
    flag("SIWU#", set.siwu_n, pins.siwu_n, false);
    flag("D drive", set.drive, pins.data_drive, false);
    if (set.drive && pins.data_drive) flag("D out", set.data_out, pins.data_out, true);
  }

  void compare_inputs(uint64_t cycle, const BridgeView &core, const Presented &presented) {
    auto flag = [&](const char *name, unsigned seen, unsigned pin, bool byte) {
      if (seen != pin)
        mismatch(name, "cycle " + std::to_string(cycle) + ": " + level(seen, byte) + " seen by the bridge core, " +
                           level(pin, byte) + " presented by the FT232H for edge " + std::to_string(cycle));
    };
    flag("RXF#", core.rxf_n, presented.rxf_n, false);
    flag("TXE#", core.txe_n, presented.txe_n, false);
    flag("D in", core.data_in, presented.data, true);
  }

  void count(const BridgeView &before, const BridgeView &after, const Presented &was, const Presented &is) {
    if (before.rd_n && !after.rd_n) events["RD# fall"]++;
    if (before.wr_n && !after.wr_n) events["WR# fall"]++;
    if (before.oe_n && !after.oe_n) events["OE# fall"]++;
    if (!before.drive && after.drive) events["D drive"]++;
    if (before.siwu_n && !after.siwu_n) events["SIWU# pulse"]++;
    if (was.rxf_n != is.rxf_n) events["RXF# change"]++;
    if (was.txe_n != is.txe_n) events["TXE# change"]++;
  }

  std::string report() const {
    std::string text = std::to_string(total()) + " mismatches over " + std::to_string(checked_cycles) + " cycles";
    for (const auto &[signal, count] : mismatches)
      text += "; " + signal + " " + std::to_string(count) + ", first at " + first.at(signal);
    return text;
  }
};

// Records in the host's stream, decoded as the bytes arrive
struct Receiver {
  size_t position = 0;
  size_t frame_start = 0;
  size_t discarded = 0;
  size_t read_count = 0;
  std::vector<Record> records;

  void update(const std::vector<uint8_t> &stream) {
    std::vector<uint8_t> content;
    for (; position < stream.size(); position++) {
      if (stream[position] != 0) continue;
      size_t length = position - frame_start;
      if (length > 0) {
        if (host::cobs_decode(stream.data() + frame_start, length, content) && content.size() == 9) {
          Record record;
          std::copy(content.begin(), content.end(), record.bytes);
          records.push_back(record);
          if (record.type() == host::RECORD_READ) read_count++;
        } else {
          discarded++;
        }
      }
      frame_start = position + 1;
    }
  }

  std::vector<ReadReply> reads() const {
    std::vector<ReadReply> replies;
    for (const Record &record : records)
      if (record.type() == host::RECORD_READ)
        replies.push_back({static_cast<uint16_t>(record.field(19, 4)), static_cast<uint32_t>(record.field(51, 20))});
    return replies;
  }
};

class Bench : public HostBench<Vvio_asic_top> {
public:
  explicit Bench(uint32_t seed) : HostBench(seed, true) {
    // Idle sensors and IMU
    top->core_clock = 0;
    top->usb_clock = 0;
    top->pixel_clock = 0;
    top->camera_data = 0;
    top->camera_line_valid = 0;
    top->camera_frame_valid = 0;
    top->camera_serial_clock_level = 3;
    top->camera_serial_data_level = 3;
    top->imu_serial_in = 0;
    top->imu_interrupt = 0;
    top->usb_receive_full_n = ftdi.rxf_n();
    top->usb_transmit_empty_n = ftdi.txe_n();
    top->usb_data_in = 0;

    // Every clock runs a few cycles before the button is pressed, so that each reset
    // synchronizer leaves its random start value and the press is an edge everywhere.
    top->reset_button_n = 1;
    pulse_pixel_clocks();
    run_cycles(8);
    top->reset_button_n = 0;
    button_pressed_ = true;
    pulse_pixel_clocks();
    run_cycles(20);
    top->reset_button_n = 1;
    run_cycles(1000);

    // The FT232H starts its run once the chip is out of its power-on reset
    ftdi.clear();
    receiver = Receiver();
  }

  ~Bench() override { top->final(); }

  Receiver receiver;
  RelationMonitor relation;
  uint64_t usb_edges = 0;
  bool planted_output_stage = false;  // the FT232H sees every chip output one edge late

  bool await_reads(size_t count, uint64_t limit) {
    bool done = run_until([&] { return receiver.read_count >= count; }, limit);
    run_cycles(2000);
    return done;
  }

  bool protocol_clean(std::string &why) const {
    if (ftdi.contention || ftdi.read_without_oe || ftdi.write_back_to_back || ftdi.undriven_write) {
      why = "FT232H protocol faults: contention " + std::to_string(ftdi.contention) + ", read without OE# " +
            std::to_string(ftdi.read_without_oe) + ", WR# at two edges in a row " +
            std::to_string(ftdi.write_back_to_back) + ", undriven write " + std::to_string(ftdi.undriven_write);
      return false;
    }
    return true;
  }

private:
  // The pixel clocks stay still after these pulses, with each pixel domain in reset
  void pulse_pixel_clocks() {
    for (int pulse = 0; pulse < 4; pulse++) {
      top->pixel_clock = 3;
      top->eval();
      top->pixel_clock = 0;
      top->eval();
    }
  }

  // Pin relation state
  unsigned edges_out_of_reset_ = 0;
  bool button_pressed_ = false;
  BridgeView previous_core_;
  Presented previous_presented_;
  Ft232hPins staged_;

  void set_core_clock(bool level) override {
    top->core_clock = level;
    top->eval();
  }

  Ft232hPins chip_pins() const {
    Ft232hPins pins;
    pins.data_out = top->usb_data_out;
    pins.data_drive = top->usb_data_drive;
    pins.rd_n = top->usb_read_n;
    pins.wr_n = top->usb_write_n;
    pins.oe_n = top->usb_output_enable_n;
    pins.siwu_n = top->usb_send_immediate_n;
    return pins;
  }

  BridgeView bridge_view() const {
    BridgeView view;
    view.data_out = BRIDGE_NET(pin_data_out);
    view.drive = BRIDGE_NET(pin_data_drive);
    view.rd_n = BRIDGE_NET(pin_rd_n);
    view.wr_n = BRIDGE_NET(pin_wr_n);
    view.oe_n = BRIDGE_NET(pin_oe_n);
    view.siwu_n = BRIDGE_NET(pin_siwu_n);
    view.data_in = BRIDGE_NET(pin_data_in);
    view.rxf_n = BRIDGE_NET(pin_rxf_n);
    view.txe_n = BRIDGE_NET(pin_txe_n);
    return view;
  }

  // Edge m: the levels just before it are those of cycle m-1
  void usb_rising() override {
    usb_edges++;
    uint64_t edge = usb_edges;
    Ft232hPins pins = chip_pins();
    BridgeView core = bridge_view();
    Presented presented{top->usb_data_in, static_cast<bool>(top->usb_receive_full_n),
                        static_cast<bool>(top->usb_transmit_empty_n)};
    bool in_reset = !top->rootp->vio_asic_top__DOT__usb_reset_n;

    Ft232hPins seen = pins;
    if (planted_output_stage) {
      seen = staged_;
      staged_ = pins;
    }

    // Idle strobes while the usb domain is in reset
    if (in_reset && button_pressed_ && (!pins.rd_n || !pins.wr_n || !pins.oe_n || !pins.siwu_n || pins.data_drive))
      relation.reset_mismatches++;

    // What the core set in cycle m-2 is sampled at edge m, and what it saw in cycle m-1 was
    // presented for edge m-1
    bool relation_ready = button_pressed_ && !in_reset && edges_out_of_reset_ >= 3;
    if (relation_ready) {
      relation.checked_cycles++;
      relation.compare(edge, "sampled by the FT232H", edge - 2, previous_core_, seen);
      relation.compare_inputs(edge - 1, core, previous_presented_);
      relation.count(previous_core_, core, previous_presented_, presented);
    }

    top->usb_clock = 1;
    top->eval();

    // Set in cycle m-1 and on the pins from edge m
    if (relation_ready) relation.compare(edge, "on the pins", edge - 1, core, chip_pins());

    ftdi.edge(seen);
    Ft232hPins after = planted_output_stage ? staged_ : chip_pins();
    top->usb_transmit_empty_n = ftdi.txe_n();
    top->usb_receive_full_n = ftdi.rxf_n();
    top->usb_data_in = ftdi.data_in(after);
    top->eval();

    receiver.update(ftdi.received);
    previous_core_ = core;
    previous_presented_ = presented;
    edges_out_of_reset_ = in_reset ? 0 : edges_out_of_reset_ + 1;
  }
};

// Writes and reads of registers that keep any value, with a shadow for the expected answers
struct Traffic {
  std::map<uint16_t, uint32_t> mask = {{REG_FRAME_PERIOD, 0xFFFFFFFFu},        {REG_TRACE_TRIGGER_SLOT, 0x37Fu},
                                       {REG_TRACE_TRIGGER_STATUS, 0x7u},      {REG_TRACE_TRIGGER_ITERATION, 0xFu},
                                       {REG_TRACE_TRIGGER_GROWTH, 0xFu},      {REG_TRACE_PRE_DEPTH, 0xFFFu}};
  std::map<uint16_t, uint32_t> shadow = {{REG_FRAME_PERIOD, 833333u},        {REG_TRACE_TRIGGER_SLOT, 0},
                                         {REG_TRACE_TRIGGER_STATUS, 0},      {REG_TRACE_TRIGGER_ITERATION, 0},
                                         {REG_TRACE_TRIGGER_GROWTH, 0},      {REG_TRACE_PRE_DEPTH, 0}};
  std::vector<ReadReply> expected;
  unsigned writes = 0;
  unsigned reads = 0;

  std::vector<uint8_t> batch(std::mt19937 &random, unsigned operations) {
    std::vector<uint8_t> bytes;
    for (unsigned operation = 0; operation < operations; operation++) {
      uint16_t address = REG_FRAME_PERIOD;
      unsigned count = 1;
      if (random() % 3 != 0) {
        address = static_cast<uint16_t>(REG_TRACE_TRIGGER_SLOT + random() % 5);
        count = 1 + random() % std::min(3u, static_cast<unsigned>(REG_TRACE_PRE_DEPTH - address + 1));
      }
      std::vector<uint8_t> packet;
      if (random() % 2) {
        std::vector<uint32_t> words;
        for (unsigned i = 0; i < count; i++) {
          uint32_t word = static_cast<uint32_t>(random());
          words.push_back(word);
          shadow[static_cast<uint16_t>(address + i)] = word & mask[static_cast<uint16_t>(address + i)];
        }
        packet = host::write_packet(address, words);
        writes++;
      } else {
        for (unsigned i = 0; i < count; i++)
          expected.push_back({static_cast<uint16_t>(address + i), shadow[static_cast<uint16_t>(address + i)]});
        packet = host::read_packet(address, count);
        reads++;
      }
      bytes.insert(bytes.end(), packet.begin(), packet.end());
    }
    return bytes;
  }
};

// Sends operations in batches of up to 16 while the FT232H holds fewer than 48 bytes. False when
// the chip stops reading.
bool run_traffic(Bench &bench, Traffic &traffic, std::mt19937 &random, unsigned operations) {
  unsigned sent = 0;
  while (sent < operations) {
    if (!bench.run_until([&] { return bench.ftdi.to_device.size() < 48; }, 50000)) return false;
    unsigned count = std::min(operations - sent, 1 + static_cast<unsigned>(random() % 16));
    bench.send(traffic.batch(random, count));
    sent += count;
    bench.run_cycles(40);
  }
  return bench.run_until([&] { return bench.ftdi.to_device.empty(); }, 50000);
}

bool compare_reads(const std::vector<ReadReply> &got, const std::vector<ReadReply> &expected, std::string &why) {
  for (size_t i = 0; i < std::min(got.size(), expected.size()); i++)
    if (got[i].address != expected[i].address || got[i].data != expected[i].data) {
      why = "reply " + std::to_string(i) + " is " + hex(got[i].data) + " from " + hex(got[i].address, 4) +
            ", expected " + hex(expected[i].data) + " from " + hex(expected[i].address, 4) + " (" +
            std::to_string(got.size()) + " of " + std::to_string(expected.size()) + " replies)";
      return false;
    }
  if (got.size() != expected.size()) {
    why = std::to_string(got.size()) + " replies to " + std::to_string(expected.size()) + " reads";
    return false;
  }
  return true;
}

// RXF# gaps and TXE# rises, both at one chance per edge
void set_flow_control(Ft232hConfig &config, double chance, int rxf_gap_max, int txe_max_high) {
  config.rxf_gap_chance = chance;
  config.rxf_gap_max = rxf_gap_max;
  config.txe_rise_chance = chance;
  config.txe_min_high = 1;
  config.txe_max_high = txe_max_high;
}

// A zero byte and one IDENTITY read in one frame burst after reset
bool test_identity_read(std::string &why) {
  Bench bench(1);
  std::vector<uint8_t> bytes = {0x00};
  std::vector<uint8_t> packet = host::read_packet(REG_IDENTITY, 1);
  bytes.insert(bytes.end(), packet.begin(), packet.end());
  bench.send(bytes);
  bench.await_reads(1, 20000);

  const auto &records = bench.receiver.records;
  std::string traffic = " (" + std::to_string(bench.bytes_read()) + " of " + std::to_string(bytes.size()) +
                        " host bytes read by the chip, " + std::to_string(bench.ftdi.received.size()) +
                        " bytes back)";
  if (records.size() != 1) {
    why = std::to_string(records.size()) + " records back, expected one read record of IDENTITY" + traffic;
    return false;
  }
  const Record &record = records[0];
  if (record.type() != host::RECORD_READ || record.field(19, 4) != REG_IDENTITY || record.field(51, 20) != IDENTITY) {
    why = "record " + record.hex() + " is not the read record of IDENTITY with " + hex(IDENTITY);
    return false;
  }
  if (bench.receiver.discarded) {
    why = std::to_string(bench.receiver.discarded) + " frames back that are not records";
    return false;
  }
  return bench.protocol_clean(why);
}

// Ten reads of registers with known reset values in one burst
bool test_ten_reads(std::string &why, bool planted_lost_byte) {
  Bench bench(2);
  if (!bench.open_session()) {
    why = "the session's zero byte was never read";
    return false;
  }
  const std::vector<ReadReply> expected = {
      {REG_IDENTITY, IDENTITY},      {REG_WIDTH, 752},      {REG_HEIGHT, 480},
      {REG_CAMERA_ENABLE, 0},        {REG_FRAME_PERIOD, 833333}, {REG_EXPOSURE_LENGTH, 500},
      {REG_LED, 0x100},              {REG_COMMIT, 0},       {REG_VERSION, 0x00010000},
      {REG_TRACE_PRE_DEPTH, 0}};
  std::vector<uint8_t> bytes;
  for (const ReadReply &read : expected) {
    std::vector<uint8_t> packet = host::read_packet(read.address, 1);
    bytes.insert(bytes.end(), packet.begin(), packet.end());
  }
  if (planted_lost_byte) bench.ftdi.config.lose_taken_bytes = 1;
  size_t start = bench.receiver.records.size();
  bench.send(bytes);
  bench.await_reads(expected.size(), 40000);

  std::vector<ReadReply> got = bench.receiver.reads();
  got.erase(got.begin(), got.begin() + static_cast<long>(std::min(start, got.size())));
  if (!compare_reads(got, expected, why)) return false;
  if (bench.receiver.discarded) {
    why = std::to_string(bench.receiver.discarded) + " frames back that are not records";
    return false;
  }
  return bench.protocol_clean(why);
}

// A few hundred writes and reads under RXF# gaps and TXE# rises
bool test_mixed_traffic(std::string &why) {
  Bench bench(3);
  set_flow_control(bench.ftdi.config, 0.05, 8, 12);
  if (!bench.open_session()) {
    why = "the session's zero byte was never read";
    return false;
  }

  std::mt19937 random(3);
  Traffic traffic;
  if (!run_traffic(bench, traffic, random, 400)) {
    why = "the chip stopped reading host bytes, " + std::to_string(bench.ftdi.to_device.size()) + " left";
    return false;
  }
  bench.await_reads(traffic.expected.size(), 100000);
  std::vector<ReadReply> got = bench.receiver.reads();
  std::string counts = ", " + std::to_string(traffic.writes) + " writes and " + std::to_string(traffic.reads) + " reads";
  if (!compare_reads(got, traffic.expected, why)) {
    why += counts;
    return false;
  }
  if (bench.receiver.discarded) {
    why = std::to_string(bench.receiver.discarded) + " frames back that are not records" + counts;
    return false;
  }

  // Framing flag
  bench.send(host::read_packet(REG_ERROR_FLAGS, 1));
  bench.await_reads(got.size() + 1, 20000);
  std::vector<ReadReply> all = bench.receiver.reads();
  if (all.size() != got.size() + 1 || all.back().address != REG_ERROR_FLAGS) {
    why = "no answer to the ERROR_FLAGS read" + counts;
    return false;
  }
  if (all.back().data & ERROR_FRAMING) {
    why = "ERROR_FLAGS " + hex(all.back().data) + " has the framing flag set" + counts;
    return false;
  }
  if (!bench.protocol_clean(why)) return false;
  why = std::to_string(got.size()) + " replies" + counts + ", ERROR_FLAGS " + hex(all.back().data);
  return true;
}

// Core strobes and D against the pins, and the pins against what the core sees
bool test_pin_relation(std::string &why, bool planted_output_stage) {
  Bench bench(4);
  bench.planted_output_stage = planted_output_stage;
  set_flow_control(bench.ftdi.config, 0.1, 4, 6);
  if (!bench.open_session()) {
    why = "the session's zero byte was never read";
    return false;
  }

  // Rounds with a quiet spell after each, for the SIWU# pulses
  std::mt19937 random(4);
  Traffic traffic;
  for (int round = 0; round < 5; round++) {
    if (!run_traffic(bench, traffic, random, 10)) {
      why = "the chip stopped reading host bytes";
      return false;
    }
    bench.await_reads(traffic.expected.size(), 20000);
  }

  const RelationMonitor &relation = bench.relation;
  if (relation.reset_mismatches) {
    why = "a strobe or D drive active at " + std::to_string(relation.reset_mismatches) + " edges in the usb reset";
    return false;
  }
  if (relation.total()) {
    why = relation.report();
    return false;
  }
  for (const char *kind : {"RD# fall", "WR# fall", "OE# fall", "D drive", "SIWU# pulse", "RXF# change", "TXE# change"}) {
    auto found = relation.events.find(kind);
    unsigned seen = found == relation.events.end() ? 0 : found->second;
    if (seen < 3) {
      why = std::string("only ") + std::to_string(seen) + " events of " + kind + " checked";
      return false;
    }
  }
  why = std::to_string(relation.checked_cycles) + " cycles checked";
  for (const auto &[kind, count] : relation.events) why += ", " + kind + " " + std::to_string(count);
  return true;
}

} // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::pair<std::string, Test>> tests = {
      {"identity_read", test_identity_read},
      {"ten_reads", [](std::string &why) { return test_ten_reads(why, false); }},
      {"mixed_traffic", test_mixed_traffic},
      {"pin_relation", [](std::string &why) { return test_pin_relation(why, false); }},
  };

  // Planted faults in the bench
  std::vector<Planted> planted = {
      {"planted_lost_byte", "replies", [](std::string &why) { return test_ten_reads(why, true); }},
      {"planted_output_stage", "sampled by the FT232H",
       [](std::string &why) { return test_pin_relation(why, true); }},
  };

  TestCounts counts = run_tests(argc, argv, tests, planted);
  std::printf("asic bridge tests: %d passed, %d failed\n", counts.passed, counts.failed);
  return counts.failed == 0 && counts.passed > 0 ? 0 : 1;
}
