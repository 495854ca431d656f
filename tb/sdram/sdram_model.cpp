#include "sdram_model.h"

#include <cmath>
#include <cstdio>

namespace {

// {RAS#, CAS#, WE#} with CS# low
constexpr int kMode      = 0;
constexpr int kRefresh   = 1;
constexpr int kPrecharge = 2;
constexpr int kActive    = 3;
constexpr int kWrite     = 4;
constexpr int kRead      = 5;
constexpr int kNop       = 7;

const char *command_name(int code)
{
    static const char *names[] = {"LOAD MODE", "REFRESH", "PRECHARGE", "ACTIVE",
                                  "WRITE", "READ", "BURST TERMINATE", "NOP"};
    return names[code & 7];
}

}  // namespace

SdramModel::SdramModel(const SdramTiming &timing)
    : timing_(timing), memory_(1u << 24), row_refreshed_(8192, 0)
{
    // Unwritten words read back as a hash of their address
    for (uint32_t address = 0; address < memory_.size(); address++)
        memory_[address] = static_cast<uint16_t>((address * 2654435761u) >> 13);
}

void SdramModel::error(const char *command, const std::string &message)
{
    char text[256];
    std::snprintf(text, sizeof text, "cycle %llu: %s: %s",
                  static_cast<unsigned long long>(cycle_), command, message.c_str());
    errors_.push_back(text);
}

bool SdramModel::since(int64_t last, int cycles) const
{
    return static_cast<int64_t>(cycle_) - last >= cycles;
}

void SdramModel::expect_reinitialization()
{
    reinitialization_step_ = 1;
}

void SdramModel::restart()
{
    reinitialization_step_ = 1;
    refresh_started_ = false;
}

void SdramModel::check_refresh_rate()
{
    if (!refresh_started_)
        return;

    // At most refresh_postpone intervals may pass without their refresh
    uint64_t allowed = refreshes_counted_ + static_cast<uint64_t>(timing_.refresh_postpone) + 1;
    double deadline = static_cast<double>(refresh_base_) + allowed * timing_.refresh_interval;
    if (static_cast<double>(cycle_) >= deadline) {
        error("REFRESH", "refresh rate below 8192 per 64 ms (more than "
                             + std::to_string(timing_.refresh_postpone) + " postponed)");
        refresh_base_ = cycle_;
        refreshes_counted_ = 0;
    }
}

uint64_t SdramModel::row_activates(unsigned bank, unsigned row) const
{
    auto found = row_activates_.find(((bank & 3) << 13) | (row & 0x1fff));
    return found == row_activates_.end() ? 0 : found->second;
}

bool SdramModel::read_bus(uint64_t edge, uint16_t &value) const
{
    for (const Pending &pending : read_data_) {
        if (pending.edge != edge)
            continue;
        // DQM two edges before the data masks it
        for (const auto &mask : masks_)
            if (mask.first == pending.mask_edge && mask.second != 0)
                return false;
        value = pending.value;
        return true;
    }
    return false;
}

void SdramModel::clock(const SdramPins &pins)
{
    while (!read_data_.empty() && read_data_.front().edge + 4 < cycle_)
        read_data_.pop_front();
    masks_.push_back({cycle_, pins.mask});
    while (masks_.size() > 8)
        masks_.pop_front();

    check_refresh_rate();

    if (!pins.cke)
        error("CKE", "CKE low: power-down and self refresh are not used");

    int code = pins.cs_n ? 7 : ((pins.ras_n ? 4 : 0) | (pins.cas_n ? 2 : 0) | (pins.we_n ? 1 : 0));
    const char *name = command_name(code);
    unsigned bank = pins.bank & 3;
    unsigned row = pins.address & 0x1fff;
    unsigned column = pins.address & 0x1ff;
    bool all_banks = (pins.address >> 10) & 1;

    if (pins.dq_driven && static_cast<int64_t>(cycle_) - last_read_ >= 1
        && static_cast<int64_t>(cycle_) - last_read_ <= timing_.bus_release)
        error("DQ", "FPGA drives DQ while read data of the READ at cycle "
                        + std::to_string(last_read_) + " is on the bus");

    if (code == kNop) {
        cycle_++;
        return;
    }

    // Command checks common to every command
    if (cycle_ < timing_.power_up)
        error(name, "command during the 100 us power-up wait");
    if (!since(last_refresh_, timing_.t_rfc))
        error(name, "command within tRFC of REFRESH");
    if (!since(last_mode_, timing_.t_mrd))
        error(name, "command within tMRD of LOAD MODE");

    if (reinitialization_step_ == 1) {
        if (code == kPrecharge && all_banks)
            reinitialization_step_ = 2;
        else {
            error(name, "first command after a controller reset is not PRECHARGE ALL");
            reinitialization_step_ = 0;
        }
    } else if (reinitialization_step_ == 2) {
        if (code != kMode)
            error(name, "second command after a controller reset is not LOAD MODE");
        reinitialization_step_ = 0;
    }

    bool ready = cas_latency_ != 0 && refreshes_since_power_up_ >= 2;

    switch (code) {
    case kActive:
        counts_.activates++;
        bank_counts_[bank].activates++;
        row_activates_[(bank << 13) | row]++;
        if (!ready)
            error(name, "before initialization (mode register and two refreshes)");
        if (bank_active_[bank])
            error(name, "bank " + std::to_string(bank) + " already has row "
                            + std::to_string(bank_row_[bank]) + " open");
        if (!since(last_precharge_[bank], timing_.t_rp))
            error(name, "tRP violated on bank " + std::to_string(bank));
        if (!since(last_activate_[bank], timing_.t_rc))
            error(name, "tRC violated on bank " + std::to_string(bank));
        if (!since(last_activate_any_, timing_.t_rrd))
            error(name, "tRRD violated");
        bank_active_[bank] = true;
        bank_row_[bank] = row;
        last_activate_[bank] = static_cast<int64_t>(cycle_);
        last_activate_any_ = static_cast<int64_t>(cycle_);
        break;

    case kRead:
    case kWrite: {
        bool write = code == kWrite;
        if (write)
            counts_.writes++;
        else
            counts_.reads++;
        bank_counts_[bank].columns++;
        if (!bank_active_[bank]) {
            error(name, "bank " + std::to_string(bank) + " has no open row");
            break;
        }
        if (!since(last_activate_[bank], timing_.t_rcd))
            error(name, "tRCD violated on bank " + std::to_string(bank));
        if (all_banks)
            error(name, "auto precharge is not used");
        uint32_t address = (bank_row_[bank] << 11) | (bank << 9) | column;
        if (write) {
            if (!pins.dq_driven)
                error(name, "DQ not driven by the FPGA");
            uint16_t keep = static_cast<uint16_t>(((pins.mask & 1) ? 0x00ff : 0)
                                                  | ((pins.mask & 2) ? 0xff00 : 0));
            memory_[address] = static_cast<uint16_t>((memory_[address] & keep) | (pins.dq & ~keep));
            last_write_[bank] = static_cast<int64_t>(cycle_);
        } else {
            if (cas_latency_ == 0)
                break;
            Pending pending;
            pending.edge = cycle_ + cas_latency_ + timing_.capture_delay;
            pending.value = memory_[address];
            pending.mask_edge = cycle_ + cas_latency_ - 2;
            read_data_.push_back(pending);
            last_read_ = static_cast<int64_t>(cycle_);
        }
        break;
    }

    case kPrecharge:
        counts_.precharges++;
        for (unsigned b = 0; b < 4; b++) {
            if (!(all_banks || b == bank) || !bank_active_[b])
                continue;
            if (!since(last_activate_[b], timing_.t_ras))
                error(name, "tRAS violated on bank " + std::to_string(b));
            if (!since(last_write_[b], timing_.t_wr))
                error(name, "tWR violated on bank " + std::to_string(b));
            bank_active_[b] = false;
            last_precharge_[b] = static_cast<int64_t>(cycle_);
        }
        break;

    case kRefresh:
        counts_.refreshes++;
        for (unsigned b = 0; b < 4; b++) {
            if (bank_active_[b])
                error(name, "bank " + std::to_string(b) + " not idle");
            if (!since(last_precharge_[b], timing_.t_rp))
                error(name, "tRP violated on bank " + std::to_string(b));
        }
        if (cycle_ - row_refreshed_[refresh_row_] > timing_.retention)
            error(name, "row " + std::to_string(refresh_row_) + " not refreshed within 64 ms");
        row_refreshed_[refresh_row_] = cycle_;
        refresh_row_ = (refresh_row_ + 1) & 8191;
        refreshes_since_power_up_++;
        if (!refresh_started_) {
            refresh_started_ = true;
            refresh_base_ = cycle_;
            refreshes_counted_ = 0;
        } else {
            refreshes_counted_++;
        }
        last_refresh_ = static_cast<int64_t>(cycle_);
        break;

    case kMode: {
        counts_.modes++;
        for (unsigned b = 0; b < 4; b++) {
            if (bank_active_[b])
                error(name, "bank " + std::to_string(b) + " not idle");
            if (!since(last_precharge_[b], timing_.t_rp))
                error(name, "tRP violated on bank " + std::to_string(b));
        }
        if (pins.bank != 0 || (pins.address >> 10) != 0)
            error(name, "reserved bits set");
        unsigned burst = pins.address & 7;
        unsigned latency = (pins.address >> 4) & 7;
        unsigned operating = (pins.address >> 7) & 3;
        if (burst != 0)
            error(name, "burst length other than 1");
        if (operating != 0)
            error(name, "operating mode other than standard");
        if (latency != 2 && latency != 3)
            error(name, "CAS latency " + std::to_string(latency) + " not supported");
        cas_latency_ = (latency == 2 || latency == 3) ? static_cast<int>(latency) : 0;
        last_mode_ = static_cast<int64_t>(cycle_);
        break;
    }

    default:
        error(name, "command not supported");
        break;
    }

    cycle_++;
}
