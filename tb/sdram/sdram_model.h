// Cycle-level model of a 256 Mbit x16 SDR SDRAM at its pins, with timing checks
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <unordered_map>
#include <vector>

struct SdramPins {
    bool     cke       = true;
    bool     cs_n      = true;
    bool     ras_n     = true;
    bool     cas_n     = true;
    bool     we_n      = true;
    unsigned bank      = 0;
    unsigned address   = 0;
    unsigned mask      = 0;
    bool     dq_driven = false;
    uint16_t dq        = 0;
};

struct SdramTiming {
    // Clock cycles at 100 MHz for an MT48LC16M16A2-75 class part (assumed figures)
    int      t_rcd            = 2;   // 20 ns
    int      t_rp             = 2;   // 20 ns
    int      t_ras            = 5;   // 44 ns
    int      t_rc             = 7;   // 66 ns
    int      t_rrd            = 2;   // 15 ns
    int      t_wr             = 2;   // 15 ns
    int      t_mrd            = 2;
    int      t_rfc            = 7;   // 66 ns
    double   refresh_interval = 781.25;   // 64 ms / 8192
    int      refresh_postpone = 1;
    uint64_t retention        = 6400000;  // 64 ms
    uint64_t power_up         = 10000;    // 100 us
    // Board and phase: a READ sampled at edge n is captured by the FPGA at n + CL + this
    int      capture_delay    = 1;
    // The part drives DQ for a READ at n until just after the FPGA edge n + CL + 1
    int      bus_release      = 3;
};

class SdramModel {
public:
    explicit SdramModel(const SdramTiming &timing = SdramTiming());

    // Pins launched by the FPGA at one rising edge, seen by the part at its next edge
    void clock(const SdramPins &pins);

    // Value on DQ at the FPGA capture edge `edge`; false when the part is not driving
    bool read_bus(uint64_t edge, uint16_t &value) const;

    // The controller was reset: the next commands must be PRECHARGE ALL, then LOAD MODE
    void expect_reinitialization();

    // A global reset restarts the controller with its power-up wait. The part keeps power, so
    // only the refresh rate count starts again at the next REFRESH; every row must still be
    // refreshed within 64 ms.
    void restart();

    uint64_t cycle() const { return cycle_; }
    const std::vector<std::string> &errors() const { return errors_; }
    uint16_t peek(uint32_t word_address) const { return memory_[word_address & 0xffffff]; }

    struct Counts {
        uint64_t activates = 0, reads = 0, writes = 0, precharges = 0, refreshes = 0, modes = 0;
    };
    const Counts &counts() const { return counts_; }

    // Commands per bank and ACTIVEs per row since power-up, for naming a stalled request
    struct BankCounts {
        uint64_t activates = 0, columns = 0;
    };
    const BankCounts &bank_counts(unsigned bank) const { return bank_counts_[bank & 3]; }
    uint64_t row_activates(unsigned bank, unsigned row) const;

private:
    void error(const char *command, const std::string &message);
    bool since(int64_t last, int cycles) const;
    void check_refresh_rate();

    SdramTiming timing_;
    std::vector<uint16_t> memory_;
    std::vector<uint64_t> row_refreshed_;
    std::vector<std::string> errors_;
    Counts counts_;
    BankCounts bank_counts_[4];
    std::unordered_map<uint32_t, uint64_t> row_activates_;

    uint64_t cycle_ = 0;
    bool bank_active_[4] = {false, false, false, false};
    unsigned bank_row_[4] = {0, 0, 0, 0};
    int64_t last_activate_[4] = {-1000, -1000, -1000, -1000};
    int64_t last_precharge_[4] = {-1000, -1000, -1000, -1000};
    int64_t last_write_[4] = {-1000, -1000, -1000, -1000};
    int64_t last_activate_any_ = -1000;
    int64_t last_refresh_ = -1000;
    int64_t last_mode_ = -1000;
    int64_t last_read_ = -1000;
    int cas_latency_ = 0;
    int refreshes_since_power_up_ = 0;
    unsigned refresh_row_ = 0;
    bool refresh_started_ = false;
    uint64_t refresh_base_ = 0;
    uint64_t refreshes_counted_ = 0;
    int reinitialization_step_ = 0;

    struct Pending {
        uint64_t edge;
        uint16_t value;
        uint64_t mask_edge;
    };
    std::deque<Pending> read_data_;
    std::deque<std::pair<uint64_t, unsigned>> masks_;
};
