// Host packet encoder and device record decoder
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace host {

constexpr uint8_t SYNC_BYTE = 0xA5;
constexpr uint8_t OPCODE_WRITE = 0x01;
constexpr uint8_t OPCODE_READ = 0x02;

inline std::vector<uint8_t> write_packet(uint16_t address, const std::vector<uint32_t> &words) {
  std::vector<uint8_t> bytes = {SYNC_BYTE, OPCODE_WRITE, static_cast<uint8_t>(address),
                                static_cast<uint8_t>(address >> 8),
                                static_cast<uint8_t>(words.size() - 1)};
  for (uint32_t word : words)
    for (int i = 0; i < 4; i++) bytes.push_back(static_cast<uint8_t>(word >> (8 * i)));
  return bytes;
}

inline std::vector<uint8_t> read_packet(uint16_t address, unsigned count) {
  return {SYNC_BYTE, OPCODE_READ, static_cast<uint8_t>(address), static_cast<uint8_t>(address >> 8),
          static_cast<uint8_t>(count - 1)};
}

// 72-bit record, bit i of the record is bit i % 8 of byte i / 8
struct Record {
  uint8_t bytes[9] = {};

  uint64_t field(int high, int low) const {
    uint64_t value = 0;
    for (int bit = high; bit >= low; bit--)
      value = (value << 1) | ((bytes[bit / 8] >> (bit % 8)) & 1u);
    return value;
  }

  void set(int high, int low, uint64_t value) {
    for (int bit = low; bit <= high; bit++) {
      uint8_t mask = static_cast<uint8_t>(1u << (bit % 8));
      if ((value >> (bit - low)) & 1u)
        bytes[bit / 8] |= mask;
      else
        bytes[bit / 8] &= static_cast<uint8_t>(~mask);
    }
  }

  unsigned type() const { return static_cast<unsigned>(field(2, 0)); }
  bool operator==(const Record &other) const {
    for (int i = 0; i < 9; i++)
      if (bytes[i] != other.bytes[i]) return false;
    return true;
  }

  std::string hex() const {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    for (int i = 8; i >= 0; i--) {
      text += digits[bytes[i] >> 4];
      text += digits[bytes[i] & 15];
    }
    return text;
  }
};

enum RecordType : unsigned {
  RECORD_HEADER = 1,
  RECORD_FEATURE = 2,
  RECORD_DROPPED = 3,
  RECORD_BUILD = 4,
  RECORD_IMU = 5,
  RECORD_READ = 6
};

inline std::vector<Record> decode_records(const std::vector<uint8_t> &stream, size_t *leftover = nullptr) {
  std::vector<Record> records;
  size_t position = 0;
  for (; position + 9 <= stream.size(); position += 9) {
    Record record;
    for (int i = 0; i < 9; i++) record.bytes[i] = stream[position + i];
    records.push_back(record);
  }
  if (leftover) *leftover = stream.size() - position;
  return records;
}

} // namespace host
