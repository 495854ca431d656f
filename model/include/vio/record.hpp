// 72-bit result queue records
#pragma once

#include <cstdint>
#include <string>

namespace vio {

enum class RecordType : uint8_t {
  header = 1,
  feature = 2,
  dropped = 3,
  build = 4,
  imu = 5,
  read = 6,
};

struct Record {
  uint64_t low = 0;    // bits 63:0
  uint8_t high = 0;    // bits 71:64

  void set(int msb, int lsb, uint64_t value);
  uint64_t get(int msb, int lsb) const;
  RecordType type() const { return RecordType(get(2, 0)); }

  std::string hex() const;                        // 18 digits, bit 71 first
  static bool from_hex(const std::string &text, Record &out);
  void to_words(uint32_t words[3]) const;         // Verilator wide value, word 0 = bits 31:0
  static Record from_words(const uint32_t words[3]);

  bool operator==(const Record &other) const { return low == other.low && high == other.high; }
  bool operator!=(const Record &other) const { return !(*this == other); }
};

struct FrameHeader {
  int camera = 0;
  uint32_t number = 0;
  uint32_t generation = 0;
  uint32_t timestamp = 0;
  bool dropped = false;
  bool overrun = false;
  uint32_t count = 0;
};

// Pending results-dropped marker of one camera: consecutive frames whose reservation failed
struct DroppedMarker {
  int camera = 0;
  uint32_t first = 0;
  uint32_t last = 0;
  uint32_t first_generation = 0;
  uint32_t last_generation = 0;
  uint32_t flagged = 0;       // saturates at 255
  uint32_t records = 0;       // feature records not sent, saturates at 4095
};

Record header_record(const FrameHeader &header);
void add_to_marker(DroppedMarker &marker, bool pending, const FrameHeader &header);
Record marker_record(const DroppedMarker &marker);
Record feature_record(int camera, int slot, int64_t x, int64_t y, const int iterations[4],
                      int status, int tile_exit);
Record build_record(int camera, int slot, uint32_t frame, int status, int failing_level,
                    int64_t m_d, int n_plus_2s);

std::string describe(const Record &record);

}  // namespace vio
