#include "vio/trace.hpp"

#include <stdexcept>

#include "vio/image.hpp"

namespace vio {

namespace {

constexpr uint32_t x_limit = (1u << 18) - 1;
constexpr uint32_t y_limit = (1u << 17) - 1;

}  // namespace

TraceEntry pack_trace_entry(const TraceFields &fields) {
  TraceEntry entry;
  entry.set(1, 0, uint64_t(fields.kind));
  entry.set(3, 2, uint64_t(fields.engine));
  entry.set(10, 4, uint64_t(fields.slot));
  entry.set(12, 11, uint64_t(fields.level));
  entry.set(16, 13, uint64_t(fields.iteration));
  entry.set(20, 17, uint64_t(fields.info));
  entry.set(38, 21, fields.x);
  entry.set(55, 39, fields.y);
  entry.set(71, 56, fields.residual);
  return entry;
}

TraceFields unpack_trace_entry(const TraceEntry &entry) {
  TraceFields fields;
  fields.kind = TraceKind(entry.get(1, 0));
  fields.engine = int(entry.get(3, 2));
  fields.slot = int(entry.get(10, 4));
  fields.level = int(entry.get(12, 11));
  fields.iteration = int(entry.get(16, 13));
  fields.info = int(entry.get(20, 17));
  fields.x = uint32_t(entry.get(38, 21));
  fields.y = uint32_t(entry.get(55, 39));
  fields.residual = uint32_t(entry.get(71, 56));
  return fields;
}

std::vector<TraceEntry> trace_entries(int engine, int slot, const FeatureTrace &trace) {
  if (engine < 0 || engine > 3 || slot < 0 || slot > 127)
    throw std::invalid_argument("trace entry names no engine slot");
  std::vector<TraceEntry> out;
  for (const TraceEvent &event : trace) {
    TraceFields fields;
    fields.kind = event.kind;
    fields.engine = engine;
    fields.slot = slot;
    fields.level = event.level;
    fields.iteration = event.iteration;
    if (event.kind == TraceKind::iteration)
      fields.info = event.growth;
    else if (event.kind == TraceKind::finish)
      fields.info = int(event.status);
    fields.x = uint32_t(clamp(event.x, 0, x_limit));
    fields.y = uint32_t(clamp(event.y, 0, y_limit));
    fields.residual = uint32_t(clamp(event.rho, 0, 65535));
    out.push_back(pack_trace_entry(fields));
  }
  return out;
}

std::vector<RebuiltUpdate> rebuild_updates(const std::vector<TraceFields> &slot_entries) {
  std::vector<RebuiltUpdate> out;
  const TraceFields *previous = nullptr;
  auto clamped = [](const TraceFields &fields) {
    return fields.x == 0 || fields.x == x_limit || fields.y == 0 || fields.y == y_limit;
  };
  for (const TraceFields &fields : slot_entries) {
    if (fields.kind == TraceKind::iteration && previous && previous->level == fields.level) {
      RebuiltUpdate update;
      update.level = fields.level;
      update.iteration = fields.iteration;
      update.d_x = (int64_t(previous->x) - int64_t(fields.x)) >> fields.level;
      update.d_y = (int64_t(previous->y) - int64_t(fields.y)) >> fields.level;
      update.exact = !clamped(*previous) && !clamped(fields);
      out.push_back(update);
    }
    previous = fields.kind == TraceKind::finish ? nullptr : &fields;
  }
  return out;
}

}  // namespace vio
