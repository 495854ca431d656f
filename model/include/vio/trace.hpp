// Trace capture entries and the updates rebuilt from them
#pragma once

#include <cstdint>
#include <vector>

#include "vio/record.hpp"
#include "vio/track.hpp"

namespace vio {

constexpr int trace_depth = 4096;

// A trace entry has the 72 bits of a record, word 0 is bits 31:0 (DATA0 of the readout)
using TraceEntry = Record;

struct TraceFields {
  TraceKind kind = TraceKind::level_start;
  int engine = 0;
  int slot = 0;                // the engine's own slot, 0 .. SLOTS-1
  int level = 0;
  int iteration = 0;
  int info = 0;                // growth of an iteration, status of a finish
  uint32_t x = 0;              // level-0 point clamped to 18 and 17 bits, as in a feature record
  uint32_t y = 0;
  uint32_t residual = 0;       // rho, saturated to 16 bits
};

TraceEntry pack_trace_entry(const TraceFields &fields);
TraceFields unpack_trace_entry(const TraceEntry &entry);

// the entries that capture writes for one feature of one engine, in order
std::vector<TraceEntry> trace_entries(int engine, int slot, const FeatureTrace &trace);

// Each iteration's update D, rebuilt as (previous point - point) >> level from one slot's entries
// in capture order. An update next to a clamped point cannot be rebuilt and is marked inexact.
struct RebuiltUpdate {
  int level = 0;
  int iteration = 0;
  int64_t d_x = 0;
  int64_t d_y = 0;
  bool exact = true;
};

std::vector<RebuiltUpdate> rebuild_updates(const std::vector<TraceFields> &slot_entries);

}  // namespace vio
