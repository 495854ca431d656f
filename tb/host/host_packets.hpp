// Host packet encoder and device record decoder
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace host {

constexpr uint8_t OPCODE_WRITE = 0x01;
constexpr uint8_t OPCODE_READ = 0x02;

// COBS encoding of one frame, with its zero delimiter
inline std::vector<uint8_t> cobs_encode(const std::vector<uint8_t> &content) {
  std::vector<uint8_t> out;
  out.reserve(content.size() + content.size() / 254 + 2);
  size_t code_at = out.size();
  out.push_back(0);
  uint8_t code = 1;
  for (uint8_t byte : content) {
    if (byte == 0) {
      out[code_at] = code;
      code_at = out.size();
      out.push_back(0);
      code = 1;
      continue;
    }
    out.push_back(byte);
    if (++code == 0xFF) {
      out[code_at] = code;
      code_at = out.size();
      out.push_back(0);
      code = 1;
    }
  }
  out[code_at] = code;
  out.push_back(0);
  return out;
}

// Decodes one frame given without its delimiter, false when the codes overrun it
inline bool cobs_decode(const uint8_t *frame, size_t length, std::vector<uint8_t> &content) {
  content.clear();
  size_t position = 0;
  while (position < length) {
    uint8_t code = frame[position++];
    if (code == 0 || position + code - 1 > length)
      return false;
    for (int i = 1; i < code; i++)
      content.push_back(frame[position++]);
    if (code != 0xFF && position < length)
      content.push_back(0);
  }
  return true;
}

inline std::vector<uint8_t> write_content(uint16_t address, const std::vector<uint32_t> &words) {
  std::vector<uint8_t> bytes = {OPCODE_WRITE, static_cast<uint8_t>(address),
                                static_cast<uint8_t>(address >> 8),
                                static_cast<uint8_t>(words.size() - 1)};
  for (uint32_t word : words)
    for (int i = 0; i < 4; i++) bytes.push_back(static_cast<uint8_t>(word >> (8 * i)));
  return bytes;
}

inline std::vector<uint8_t> read_content(uint16_t address, unsigned count) {
  return {OPCODE_READ, static_cast<uint8_t>(address), static_cast<uint8_t>(address >> 8),
          static_cast<uint8_t>(count - 1)};
}

inline std::vector<uint8_t> write_packet(uint16_t address, const std::vector<uint32_t> &words) {
  return cobs_encode(write_content(address, words));
}

inline std::vector<uint8_t> read_packet(uint16_t address, unsigned count) {
  return cobs_encode(read_content(address, count));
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

// Splits a device stream at its zero bytes. Frames that do not decode to nine bytes are
// discarded and counted, empty frames ignored, and the bytes after the last delimiter are left.
inline std::vector<Record> decode_records(const std::vector<uint8_t> &stream, size_t *leftover = nullptr,
                                          size_t *discarded = nullptr) {
  std::vector<Record> records;
  std::vector<uint8_t> content;
  size_t start = 0;
  size_t bad = 0;
  for (size_t position = 0; position < stream.size(); position++) {
    if (stream[position] != 0)
      continue;
    size_t length = position - start;
    if (length > 0) {
      if (cobs_decode(stream.data() + start, length, content) && content.size() == 9) {
        Record record;
        for (int i = 0; i < 9; i++) record.bytes[i] = content[size_t(i)];
        records.push_back(record);
      } else {
        bad++;
      }
    }
    start = position + 1;
  }
  if (leftover) *leftover = stream.size() - start;
  if (discarded) *discarded = bad;
  return records;
}

} // namespace host
