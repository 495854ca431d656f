#include <algorithm>
#include "vio/record.hpp"

#include <cctype>
#include <cstdio>
#include <stdexcept>

#include "vio/image.hpp"

namespace vio {

void Record::set(int msb, int lsb, uint64_t value) {
  for (int bit = lsb; bit <= msb; ++bit) {
    uint64_t one = (value >> (bit - lsb)) & 1;
    if (bit < 64)
      low = (low & ~(uint64_t(1) << bit)) | (one << bit);
    else
      high = uint8_t((high & ~(1u << (bit - 64))) | (one << (bit - 64)));
  }
}

uint64_t Record::get(int msb, int lsb) const {
  uint64_t value = 0;
  for (int bit = msb; bit >= lsb; --bit) {
    uint64_t one = bit < 64 ? (low >> bit) & 1 : (high >> (bit - 64)) & 1;
    value = (value << 1) | one;
  }
  return value;
}

std::string Record::hex() const {
  char text[24];
  std::snprintf(text, sizeof text, "%02x%016llx", unsigned(high), (unsigned long long)low);
  return text;
}

bool Record::from_hex(const std::string &text, Record &out) {
  if (text.size() != 18)
    return false;
  for (char digit : text)
    if (!std::isxdigit(static_cast<unsigned char>(digit)))
      return false;
  out.high = uint8_t(std::stoul(text.substr(0, 2), nullptr, 16));
  out.low = std::stoull(text.substr(2), nullptr, 16);
  return true;
}

void Record::to_words(uint32_t words[3]) const {
  words[0] = uint32_t(low);
  words[1] = uint32_t(low >> 32);
  words[2] = high;
}

Record Record::from_words(const uint32_t words[3]) {
  Record out;
  out.low = uint64_t(words[0]) | (uint64_t(words[1]) << 32);
  out.high = uint8_t(words[2]);
  return out;
}

namespace {

Record frame_record(RecordType type, const FrameHeader &header) {
  Record out;
  out.set(2, 0, uint64_t(type));
  out.set(3, 3, header.camera);
  out.set(19, 4, header.number);
  out.set(27, 20, header.generation);
  out.set(59, 28, header.timestamp);
  out.set(60, 60, header.dropped);
  out.set(61, 61, header.overrun);
  out.set(69, 62, header.count);
  return out;
}

}  // namespace

Record header_record(const FrameHeader &header) {
  return frame_record(RecordType::header, header);
}

void add_to_marker(DroppedMarker &marker, bool pending, const FrameHeader &header) {
  if (!pending) {
    marker = DroppedMarker{};
    marker.camera = header.camera;
    marker.first = header.number & 0xffff;
    marker.first_generation = header.generation & 0xff;
  }
  marker.last = header.number & 0xffff;
  marker.last_generation = header.generation & 0xff;
  if ((header.dropped || header.overrun) && marker.flagged < 255)
    marker.flagged++;
  marker.records = std::min<uint32_t>(marker.records + header.count, 4095);
}

Record marker_record(const DroppedMarker &marker) {
  Record out;
  out.set(2, 0, uint64_t(RecordType::dropped));
  out.set(3, 3, uint64_t(marker.camera));
  out.set(19, 4, marker.first);
  out.set(35, 20, marker.last);
  out.set(43, 36, marker.first_generation);
  out.set(51, 44, marker.last_generation);
  out.set(59, 52, marker.flagged);
  out.set(71, 60, marker.records);
  return out;
}

Record feature_record(int camera, int slot, int64_t x, int64_t y, const int iterations[4],
                      int status, int tile_exit) {
  Record out;
  out.set(2, 0, uint64_t(RecordType::feature));
  out.set(3, 3, camera);
  out.set(11, 4, slot);
  out.set(29, 12, clamp(x, 0, (1 << 18) - 1));
  out.set(46, 30, clamp(y, 0, (1 << 17) - 1));
  for (int level = 0; level < 4; ++level)
    out.set(50 + 4 * level, 47 + 4 * level, iterations[level]);
  out.set(65, 63, status);
  out.set(69, 66, tile_exit);
  return out;
}

Record build_record(int camera, int slot, uint32_t frame, int status, int failing_level,
                    int64_t m_d, int n_plus_2s) {
  Record out;
  out.set(2, 0, uint64_t(RecordType::build));
  out.set(3, 3, camera);
  out.set(11, 4, slot);
  out.set(27, 12, frame);
  out.set(30, 28, status);
  out.set(32, 31, failing_level);
  out.set(50, 33, uint64_t(m_d));
  out.set(56, 51, n_plus_2s);
  return out;
}

std::string describe(const Record &record) {
  char text[160];
  switch (record.type()) {
    case RecordType::header:
    case RecordType::dropped:
      std::snprintf(text, sizeof text,
                    "%s camera %d frame %u generation %u timestamp %u dropped %d overrun %d count %u",
                    record.type() == RecordType::header ? "header" : "results-dropped",
                    int(record.get(3, 3)), unsigned(record.get(19, 4)), unsigned(record.get(27, 20)),
                    unsigned(record.get(59, 28)), int(record.get(60, 60)), int(record.get(61, 61)),
                    unsigned(record.get(69, 62)));
      break;
    case RecordType::feature:
      std::snprintf(text, sizeof text,
                    "feature camera %d slot %u x %.4f y %.4f iterations %u/%u/%u/%u status %u exit %x",
                    int(record.get(3, 3)), unsigned(record.get(11, 4)), record.get(29, 12) / 256.0,
                    record.get(46, 30) / 256.0, unsigned(record.get(62, 59)),
                    unsigned(record.get(58, 55)), unsigned(record.get(54, 51)),
                    unsigned(record.get(50, 47)), unsigned(record.get(65, 63)),
                    unsigned(record.get(69, 66)));
      break;
    case RecordType::build:
      std::snprintf(text, sizeof text,
                    "build camera %d slot %u frame %u status %u level %u m_d %llu n+2s %u",
                    int(record.get(3, 3)), unsigned(record.get(11, 4)), unsigned(record.get(27, 12)),
                    unsigned(record.get(30, 28)), unsigned(record.get(32, 31)),
                    (unsigned long long)record.get(50, 33), unsigned(record.get(56, 51)));
      break;
    default:
      std::snprintf(text, sizeof text, "type %u", unsigned(record.type()));
  }
  return text;
}

}  // namespace vio
