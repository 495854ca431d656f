// Pyramid macro against the timing-checking SDRAM model (prototype version) or alone (ASIC model)
#include "Vpyramid_macro.h"
#include "sdram_model.h"
#include "verilated.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr uint64_t kSdramHalf   = 5000;   // ps, 100 MHz
constexpr uint64_t kShiftOffset = 5625;   // sdram_shift at 202.5 degrees
constexpr int kTags             = 64;

#ifdef ASIC_MACRO
constexpr bool kAsic = true;
#else
constexpr bool kAsic = false;
#endif

struct Request {
    bool write = false;
    bool refused = false;
    uint32_t address = 0;
    unsigned length = 0;
    unsigned tag = 0;
    uint64_t sequence = 0;
    std::vector<uint16_t> data;
};

struct Outstanding {
    Request request;
    std::vector<int32_t> expected;
    unsigned entries = 0;
    // when the macro took it, and the SDRAM's counts for its bank and row from a later cycle on
    uint64_t taken_cycle = 0;
    uint64_t counted_cycle = 0;
    SdramModel::BankCounts bank_before;
    uint64_t row_before = 0;
};

struct Beat {
    uint64_t owner;
    uint32_t value;
};

enum class Pattern { Random, Tiles, Segments };

class Bench {
public:
    explicit Bench(uint64_t seed) : rng_(seed), shadow_(1u << 24)
    {
        // The ASIC model starts with unknown contents
        for (uint32_t address = 0; address < shadow_.size(); address++)
            shadow_[address] = kAsic ? -1 : model_.peek(address);
        for (int tag = 0; tag < kTags; tag++)
            free_tags_.push_back(tag);
        // Resets fall after time zero so that every asynchronous reset takes effect before the
        // first clock edge, as the configuration's global reset does on the device
        top_ = new Vpyramid_macro;
        top_->reset_n = 1;
        top_->memory_reset_n = 1;
        top_->eval();
        top_->reset_n = 0;
        top_->memory_reset_n = 0;
        top_->eval();
    }

    ~Bench() { delete top_; }

    int run();

private:
    void step();
    void core_before_edge();
    void core_after_edge();
    void sdram_before_edge();
    void sdram_after_edge();
    void make_offer();
    bool accept(const Request &request);
    void check_response();
    void controller_reset_seen();
    void fail(const std::string &message);
    void run_cycles(uint64_t cycles);
    void drain();
    void count_from_now(Outstanding &entry) const;
    std::string describe_stall(const Outstanding &entry) const;
    bool writes_in_flight() const;
    bool reads_in_flight() const;

    Vpyramid_macro *top_;
    SdramModel model_;
    std::mt19937_64 rng_;
    std::vector<int32_t> shadow_;

    uint64_t now_ = 0;
    uint64_t core_next_ = 3100;
    uint64_t core_half_ = 10000;
    uint64_t sdram_next_ = 0;
    uint64_t shift_next_ = kShiftOffset;
    uint64_t core_cycle_ = 0;
    uint64_t sdram_edge_ = 0;
    bool sdram_level_ = false;
    bool shift_level_ = false;

    Pattern pattern_ = Pattern::Random;
    bool traffic_ = false;
    bool offering_ = false;
    Request offer_;
    uint64_t sequence_ = 0;
    std::deque<Beat> beats_;
    bool beat_offered_ = false;
    std::deque<Outstanding> outstanding_;
    std::deque<unsigned> free_tags_;
    uint32_t tile_base_ = 0;
    unsigned tile_row_ = 0;

    bool reset_active_ = true;
    bool reset_seen_ = false;
    uint64_t reset_assert_time_ = 0;
    uint64_t reset_release_time_ = 0;
    uint64_t reset_assert_cycle_ = 0;
    bool reset_pending_ = false;
    bool global_reset_ = false;
    bool first_cycle_check_ = false;

    uint64_t failures_ = 0;
    uint64_t requests_ = 0, reads_ = 0, writes_ = 0, refusals_ = 0;
    uint64_t words_checked_ = 0, resets_ = 0, first_cycle_accepts_ = 0, dropped_ = 0;
    uint64_t max_reset_latency_ = 0;
    uint64_t resets_in_writes_ = 0;
    uint64_t resets_in_reads_ = 0;
    uint64_t reset_release_cycle_ = 0;
    uint64_t max_recovery_ = 0;
    uint64_t global_recovery_ = 0;
};

void Bench::fail(const std::string &message)
{
    if (failures_ < 20)
        std::printf("FAIL at core cycle %llu: %s\n", static_cast<unsigned long long>(core_cycle_),
                    message.c_str());
    failures_++;
}

// A write counts as in flight from its first beat until its completion entry
bool Bench::writes_in_flight() const
{
    for (const Outstanding &entry : outstanding_)
        if (entry.request.write && !entry.request.refused)
            return true;
    return false;
}

bool Bench::reads_in_flight() const
{
    for (const Outstanding &entry : outstanding_)
        if (!entry.request.write && !entry.request.refused)
            return true;
    return false;
}

void Bench::make_offer()
{
    Request request;
    request.sequence = ++sequence_;
    request.tag = free_tags_.front();
    free_tags_.pop_front();

    std::uniform_int_distribution<unsigned> percent(0, 99);
    unsigned row, bank, column;
    switch (pattern_) {
    case Pattern::Tiles: {
        // 16 rows of a 16x16 tile at odd alignment: 9 words in one page, rows 16 words apart
        request.write = false;
        row = (tile_base_ >> 11) & 0x1fff;
        bank = (tile_base_ >> 9) & 3;
        column = (tile_base_ & 0x1ff) + 16 * tile_row_;
        request.length = 9;
        if (++tile_row_ == 16) {
            tile_row_ = 0;
            tile_base_ = (static_cast<uint32_t>(rng_() % 64) << 11)
                         | (static_cast<uint32_t>(rng_() % 4) << 9) | static_cast<uint32_t>(rng_() % 7);
        }
        break;
    }
    case Pattern::Segments:
        // 32-pixel block row segments, one 16-word write each
        request.write = true;
        row = 100 + static_cast<unsigned>(rng_() % 16);
        bank = static_cast<unsigned>(rng_() % 4);
        column = 16 * static_cast<unsigned>(rng_() % 32);
        request.length = 16;
        break;
    default:
        request.write = percent(rng_) < 40;
        row = static_cast<unsigned>(rng_() % 8) * 997 % 8192;
        bank = static_cast<unsigned>(rng_() % 4);
        column = static_cast<unsigned>(rng_() % 512);
        request.length = 1 + static_cast<unsigned>(rng_() % 16);
        if (column + request.length > 512)
            column = 512 - request.length;
        if (percent(rng_) == 0) {
            // Refused shapes: empty, too long, or crossing the page
            unsigned shape = static_cast<unsigned>(rng_() % 3);
            request.length = shape == 0 ? 0 : shape == 1 ? 17 + static_cast<unsigned>(rng_() % 15) : 16;
            if (shape == 2)
                column = 500;
        }
        break;
    }

    request.address = (row << 11) | (bank << 9) | column;
    request.refused = request.length == 0 || request.length > 16 || column + request.length > 512;
    if (request.write && !request.refused) {
        request.data.resize(request.length);
        for (auto &word : request.data)
            word = static_cast<uint16_t>(rng_());
        for (unsigned i = 0; i < request.length; i += 2) {
            uint32_t value = request.data[i];
            value |= static_cast<uint32_t>(i + 1 < request.length ? request.data[i + 1]
                                                                  : static_cast<uint16_t>(rng_()))
                     << 16;
            beats_.push_back({request.sequence, value});
        }
    }
    offer_ = request;
    offering_ = true;
}

bool Bench::accept(const Request &request)
{
    Outstanding entry;
    entry.request = request;
    entry.taken_cycle = core_cycle_;
    count_from_now(entry);
    requests_++;
    if (request.refused) {
        refusals_++;
    } else if (request.write) {
        writes_++;
        for (unsigned i = 0; i < request.length; i++)
            shadow_[request.address + i] = request.data[i];
    } else {
        reads_++;
        for (unsigned i = 0; i < request.length; i++)
            entry.expected.push_back(shadow_[request.address + i]);
    }
    outstanding_.push_back(entry);
    return true;
}

void Bench::check_response()
{
    if (outstanding_.empty()) {
        fail("response with nothing outstanding");
        return;
    }
    Outstanding &head = outstanding_.front();
    const Request &request = head.request;
    unsigned tag = top_->macro_response_tag;
    bool kind = top_->macro_response_kind;
    bool last = top_->macro_response_last;
    bool error = top_->macro_response_error;
    uint32_t data = top_->macro_response_data;

    if (tag != request.tag) {
        fail("response tag " + std::to_string(tag) + ", expected " + std::to_string(request.tag));
        return;
    }
    if (kind != request.write)
        fail("response kind " + std::to_string(kind) + " for tag " + std::to_string(tag));

    bool done = false;
    if (request.refused) {
        if (!error || !last)
            fail("refused request not answered by one error entry");
        done = true;
    } else if (request.write) {
        if (error || !last)
            fail("write completion without last or with error");
        done = true;
    } else {
        unsigned entries = (request.length + 1) / 2;
        unsigned index = head.entries++;
        if (error)
            fail("read entry with error");
        for (unsigned half = 0; half < 2; half++) {
            unsigned word = 2 * index + half;
            uint16_t value = static_cast<uint16_t>(data >> (16 * half));
            if (word >= request.length) {
                if (value != 0)
                    fail("padding half of the final entry not zero");
                continue;
            }
            int32_t expected = head.expected[word];
            if (expected >= 0) {
                words_checked_++;
                if (value != static_cast<uint16_t>(expected)) {
                    char text[160];
                    std::snprintf(text, sizeof text,
                                  "read tag %u address 0x%06x: 0x%04x, expected 0x%04x", tag,
                                  request.address + word, value, expected);
                    fail(text);
                }
            }
        }
        bool final_entry = index + 1 == entries;
        if (last != final_entry)
            fail("last flag on entry " + std::to_string(index) + " of " + std::to_string(entries));
        done = last;
    }

    if (done) {
        free_tags_.push_back(request.tag);
        outstanding_.pop_front();
    }
}

void Bench::controller_reset_seen()
{
    // Every request not yet answered is ended by the store with an error; writes without a
    // completion leave their words unknown.
    for (const Outstanding &entry : outstanding_) {
        if (entry.request.write && !entry.request.refused)
            for (unsigned i = 0; i < entry.request.length; i++)
                shadow_[entry.request.address + i] = -1;
        free_tags_.push_back(entry.request.tag);
        dropped_++;
    }
    outstanding_.clear();

    // The waiting request starts its beats afresh, since the ASIC model may have taken some
    beats_.clear();
    if (offering_ && offer_.write && !offer_.refused)
        for (unsigned i = 0; i < offer_.length; i += 2) {
            uint32_t value = offer_.data[i];
            if (i + 1 < offer_.length)
                value |= static_cast<uint32_t>(offer_.data[i + 1]) << 16;
            beats_.push_back({offer_.sequence, value});
        }
    beat_offered_ = false;
}

void Bench::core_before_edge()
{
    bool reset_active = top_->macro_reset_active;

    if (reset_active && !reset_active_) {
        uint64_t latency = core_cycle_ - reset_assert_cycle_;
        max_reset_latency_ = std::max(max_reset_latency_, latency);
        if (reset_seen_ && latency > 4)
            fail("macro_reset_active rose " + std::to_string(latency) + " cycles after the reset");
        controller_reset_seen();
    }
    if (!reset_active && reset_active_ && reset_seen_) {
        uint64_t recovery = core_cycle_ - reset_release_cycle_;
        if (global_reset_)
            global_recovery_ = recovery;
        else
            max_recovery_ = std::max(max_recovery_, recovery);
        first_cycle_check_ = offering_;
        if (!offering_)
            std::printf("reset ended at core cycle %llu with no request waiting (%zu tags free)\n",
                        static_cast<unsigned long long>(core_cycle_), free_tags_.size());
        if (offering_ && !top_->macro_request_ready)
            fail("request not taken in the first cycle after the reset ended");
    }

    if (reset_active) {
        if (top_->macro_request_ready || top_->macro_write_ready)
            fail("ready while macro_reset_active");
        if (top_->macro_response_valid)
            fail("response while macro_reset_active");
        if (top_->macro_ready_for_use)
            fail("macro_ready_for_use while macro_reset_active");
    } else if (top_->macro_response_valid) {
        check_response();
    }
    reset_active_ = reset_active;

    if (offering_ && top_->macro_request_valid && top_->macro_request_ready) {
        accept(offer_);
        offering_ = false;
        if (first_cycle_check_)
            first_cycle_accepts_++;
    }
    first_cycle_check_ = false;

    if (beat_offered_ && top_->macro_write_valid && top_->macro_write_ready) {
        uint64_t owner = beats_.front().owner;
        bool accepted_owner = false;
        for (const Outstanding &entry : outstanding_)
            if (entry.request.sequence == owner)
                accepted_owner = true;
        // The prototype takes a write's beats only after the request itself
        if (!accepted_owner && !kAsic)
            fail("write beat taken before its request");
        beats_.pop_front();
    }
}

void Bench::core_after_edge()
{
    core_cycle_++;

    std::uniform_int_distribution<unsigned> percent(0, 99);
    bool busy = pattern_ != Pattern::Random;

    if (!offering_ && traffic_ && !free_tags_.empty() && (busy || percent(rng_) < 45))
        make_offer();
    // Keep a request waiting across every controller reset
    if (!offering_ && reset_pending_ && !free_tags_.empty())
        make_offer();

    top_->macro_request_valid = offering_ && (busy || percent(rng_) < 85 || reset_pending_ || reset_active_);
    top_->macro_request_write = offer_.write;
    top_->macro_request_address = offer_.address;
    top_->macro_request_length = offer_.length & 31;
    top_->macro_request_tag = offer_.tag;

    beat_offered_ = !beats_.empty() && (busy || percent(rng_) < 80);
    top_->macro_write_valid = beat_offered_;
    top_->macro_write_data = beats_.empty() ? static_cast<uint32_t>(rng_()) : beats_.front().value;

    // Core clock drifts within 0.3 percent of 50 MHz
    if (core_cycle_ % 4096 == 0)
        core_half_ = 9970 + rng_() % 60;
}

// The simulation starts with every register at zero, so the pins launched at the first edge
// are not the idle values that the device's global set/reset loads at configuration. The model
// sees the pins from the second edge on, and its cycle numbers lag ours by one.
void Bench::sdram_before_edge()
{
#ifndef ASIC_MACRO
    uint16_t value;
    if (sdram_edge_ == 0 || !model_.read_bus(sdram_edge_ - 1, value))
        value = static_cast<uint16_t>(rng_());
    top_->sdram_dq = value;
#endif
}

void Bench::sdram_after_edge()
{
#ifndef ASIC_MACRO
    SdramPins pins;
    pins.cke = top_->sdram_cke;
    pins.cs_n = top_->sdram_cs_n;
    pins.ras_n = top_->sdram_ras_n;
    pins.cas_n = top_->sdram_cas_n;
    pins.we_n = top_->sdram_we_n;
    pins.bank = top_->sdram_ba;
    pins.address = top_->sdram_a;
    pins.mask = top_->sdram_dqm;
    unsigned enable = top_->sdram_dq__en;
    if (enable != 0 && enable != 0xffff)
        fail("DQ output enables differ between bits");
    pins.dq_driven = enable != 0;
    pins.dq = top_->sdram_dq__out;
    if (sdram_edge_ != 0)
        model_.clock(pins);
#endif
    sdram_edge_++;
}

void Bench::step()
{
    uint64_t next = std::min({core_next_, sdram_next_, shift_next_});
    now_ = next;

    // The reset falls between sdram edges, so no command can leave at the edge it falls on
    bool sdram_fall = sdram_next_ == next && sdram_level_;
    bool asserted = global_reset_ ? !top_->reset_n : !top_->memory_reset_n;
    if (reset_pending_ && now_ >= reset_assert_time_ && !asserted && sdram_fall) {
        if (global_reset_) {
            top_->reset_n = 0;
            model_.restart();
        } else {
            top_->memory_reset_n = 0;
            model_.expect_reinitialization();
        }
        reset_assert_cycle_ = core_cycle_;
        reset_seen_ = true;
        resets_++;
        if (writes_in_flight())
            resets_in_writes_++;
        if (reads_in_flight())
            resets_in_reads_++;
    }
    if (reset_pending_ && now_ >= reset_release_time_ && asserted) {
        top_->reset_n = 1;
        top_->memory_reset_n = 1;
        reset_release_cycle_ = core_cycle_;
        reset_pending_ = false;
    }

    bool core_rise = core_next_ == next && !top_->clock;
    bool sdram_rise = sdram_next_ == next && !sdram_level_;

    if (sdram_rise)
        sdram_before_edge();
    if (core_rise)
        core_before_edge();

    if (core_next_ == next) {
        top_->clock = !top_->clock;
        core_next_ += core_half_;
    }
    if (sdram_next_ == next) {
        sdram_level_ = !sdram_level_;
        sdram_next_ += kSdramHalf;
    }
    if (shift_next_ == next) {
        shift_level_ = !shift_level_;
        shift_next_ += kSdramHalf;
    }
#ifndef ASIC_MACRO
    top_->sdram_clock = sdram_level_;
    top_->sdram_shift_clock = shift_level_;
#endif
    top_->eval();

    if (sdram_rise)
        sdram_after_edge();
    if (core_rise) {
        core_after_edge();
        top_->eval();
    }
}

void Bench::run_cycles(uint64_t cycles)
{
    uint64_t end = core_cycle_ + cycles;
    while (core_cycle_ < end && failures_ < 50)
        step();
}

void Bench::count_from_now(Outstanding &entry) const
{
    unsigned bank = (entry.request.address >> 9) & 3;
    entry.counted_cycle = core_cycle_;
    entry.bank_before = model_.bank_counts(bank);
    entry.row_before = model_.row_activates(bank, entry.request.address >> 11);
}

void Bench::drain()
{
    traffic_ = false;
    for (Outstanding &entry : outstanding_)
        count_from_now(entry);
    uint64_t limit = core_cycle_ + 20000;
    while ((offering_ || !outstanding_.empty() || !beats_.empty()) && core_cycle_ < limit)
        step();
    if (!offering_ && outstanding_.empty())
        return;

    // The oldest requests are named with what their banks did while the drain waited
    size_t named = 0;
    for (const Outstanding &entry : outstanding_)
        if (named++ < 4)
            fail(describe_stall(entry));
    if (outstanding_.size() > 4)
        fail(std::to_string(outstanding_.size() - 4) + " more requests outstanding after draining");
    if (offering_)
        fail("request tag " + std::to_string(offer_.tag) + " not taken after draining");
}

std::string Bench::describe_stall(const Outstanding &entry) const
{
    const Request &request = entry.request;
    unsigned bank = (request.address >> 9) & 3;
    unsigned row = request.address >> 11;
    char text[320];
    int length = std::snprintf(text, sizeof text,
                               "%s tag %u bank %u row %u column %u length %u outstanding for %llu core "
                               "cycles",
                               request.refused ? "refused request" : request.write ? "write" : "read",
                               request.tag, bank, row, request.address & 0x1ff, request.length,
                               static_cast<unsigned long long>(core_cycle_ - entry.taken_cycle));
    if (!request.write && !request.refused)
        length += std::snprintf(text + length, sizeof text - length, ", %u of %u entries answered",
                                entry.entries, (request.length + 1) / 2);
    if (!kAsic) {
        const SdramModel::BankCounts &now = model_.bank_counts(bank);
        uint64_t own = model_.row_activates(bank, row) - entry.row_before;
        uint64_t all = now.activates - entry.bank_before.activates;
        uint64_t columns = now.columns - entry.bank_before.columns;
        std::string access = columns ? std::to_string(columns) + " READ or WRITE commands"
                                     : std::string("no READ or WRITE");
        std::snprintf(text + length, sizeof text - length,
                      ": in the last %llu core cycles its row was activated %llu times and other rows "
                      "%llu times, with %s on the bank",
                      static_cast<unsigned long long>(core_cycle_ - entry.counted_cycle),
                      static_cast<unsigned long long>(own), static_cast<unsigned long long>(all - own),
                      access.c_str());
    }
    return text;
}

int Bench::run()
{
    // Power-up: core and controller reset together
    run_cycles(20);
    top_->reset_n = 1;
    top_->memory_reset_n = 1;
    uint64_t start = core_cycle_;
    while (top_->macro_reset_active && core_cycle_ < start + 20000)
        step();
    std::printf("initialized after %llu core cycles (%llu sdram edges)\n",
                static_cast<unsigned long long>(core_cycle_ - start),
                static_cast<unsigned long long>(sdram_edge_));
    if (top_->macro_reset_active)
        fail("controller never initialized");

    // Random traffic with controller resets in mid-traffic
    traffic_ = true;
    for (int round = 0; round < 8; round++) {
        run_cycles(15000 + rng_() % 20000);
        reset_pending_ = true;
        reset_assert_time_ = now_ + rng_() % 20000;
        reset_release_time_ = reset_assert_time_ + 20000 + rng_() % 300000;
        run_cycles(200);
    }
    run_cycles(20000);

    // A global reset in mid-traffic repeats the power-up wait
    global_reset_ = true;
    reset_pending_ = true;
    reset_assert_time_ = now_ + rng_() % 20000;
    reset_release_time_ = reset_assert_time_ + 20000 + rng_() % 100000;
    run_cycles(200);
    start = core_cycle_;
    while ((reset_pending_ || reset_active_) && core_cycle_ < start + 20000)
        step();
    global_reset_ = false;
    run_cycles(10000);
    drain();

    // Throughput of tile reads and segment writes
    struct Phase {
        Pattern pattern;
        const char *name;
    };
    for (Phase phase : {Phase{Pattern::Tiles, "tile reads, 9 words per row"},
                        Phase{Pattern::Segments, "segment writes, 16 words"}}) {
        if (kAsic)
            break;
        pattern_ = phase.pattern;
        traffic_ = true;
        SdramModel::Counts before = model_.counts();
        uint64_t edges = sdram_edge_;
        run_cycles(20000);
        drain();
        SdramModel::Counts after = model_.counts();
        uint64_t words = (after.reads - before.reads) + (after.writes - before.writes);
        double cycles = static_cast<double>(sdram_edge_ - edges);
        std::printf("%-32s %6.1f MB/s at the pins (%.2f words per sdram cycle, %llu activates)\n",
                    phase.name, 2.0 * words / cycles * 100.0, words / cycles,
                    static_cast<unsigned long long>(after.activates - before.activates));
    }
    pattern_ = Pattern::Random;

    const SdramModel::Counts &counts = model_.counts();
    std::printf("requests %llu (reads %llu, writes %llu, refused %llu), words checked %llu\n",
                static_cast<unsigned long long>(requests_), static_cast<unsigned long long>(reads_),
                static_cast<unsigned long long>(writes_), static_cast<unsigned long long>(refusals_),
                static_cast<unsigned long long>(words_checked_));
    std::printf("resets %llu (the last one global), %llu with writes in flight, %llu with reads "
                "in flight, requests ended by reset %llu, taken in the first cycle after reset %llu\n",
                static_cast<unsigned long long>(resets_),
                static_cast<unsigned long long>(resets_in_writes_),
                static_cast<unsigned long long>(resets_in_reads_),
                static_cast<unsigned long long>(dropped_),
                static_cast<unsigned long long>(first_cycle_accepts_));
    std::printf("macro_reset_active within %llu core cycles of a reset, ready again %llu core "
                "cycles after a controller reset and %llu after the global reset\n",
                static_cast<unsigned long long>(max_reset_latency_),
                static_cast<unsigned long long>(max_recovery_),
                static_cast<unsigned long long>(global_recovery_));
    if (!kAsic)
        std::printf("sdram: %llu cycles, %llu activates, %llu reads, %llu writes, "
                    "%llu precharges, %llu refreshes, %llu mode loads\n",
                    static_cast<unsigned long long>(sdram_edge_),
                    static_cast<unsigned long long>(counts.activates),
                    static_cast<unsigned long long>(counts.reads),
                    static_cast<unsigned long long>(counts.writes),
                    static_cast<unsigned long long>(counts.precharges),
                    static_cast<unsigned long long>(counts.refreshes),
                    static_cast<unsigned long long>(counts.modes));

    for (size_t i = 0; i < model_.errors().size() && i < 20; i++)
        std::printf("SDRAM model: %s\n", model_.errors()[i].c_str());
    if (!model_.errors().empty())
        failures_++;
    if (resets_ == 0 || first_cycle_accepts_ != resets_)
        fail("not every controller reset was followed by an access in its first cycle");
    if (words_checked_ == 0)
        fail("no read data checked");

    std::printf("macro test: %s\n", failures_ ? "FAILED" : "passed");
    return failures_ ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    for (int i = 1; i < argc; i++)
        if (std::string(argv[i]).rfind("+seed=", 0) == 0)
            seed = std::strtoull(argv[i] + 6, nullptr, 10);
    std::printf("seed %llu\n", static_cast<unsigned long long>(seed));
    Bench bench(seed);
    return bench.run();
}
