// Self-test of the SDRAM model: one legal sequence, then planted violations that must be caught
#include "sdram_model.h"

#include <cstdio>
#include <functional>
#include <string>

namespace {

class Driver {
public:
    SdramModel model;

    void nop(int cycles = 1)
    {
        for (int i = 0; i < cycles; i++)
            model.clock(SdramPins());
    }

    void command(bool ras_n, bool cas_n, bool we_n, unsigned bank, unsigned address,
                 bool drive = false, uint16_t data = 0)
    {
        SdramPins pins;
        pins.cs_n = false;
        pins.ras_n = ras_n;
        pins.cas_n = cas_n;
        pins.we_n = we_n;
        pins.bank = bank;
        pins.address = address;
        pins.dq_driven = drive;
        pins.dq = data;
        model.clock(pins);
    }

    void activate(unsigned bank, unsigned row) { command(false, true, true, bank, row); }
    void read(unsigned bank, unsigned column) { command(true, false, true, bank, column); }
    void write(unsigned bank, unsigned column, uint16_t data)
    {
        command(true, false, false, bank, column, true, data);
    }
    void precharge(unsigned bank) { command(false, true, false, bank, 0); }
    void precharge_all() { command(false, true, false, 0, 0x400); }
    void refresh() { command(false, false, true, 0, 0); }
    void mode(unsigned value) { command(false, false, false, 0, value); }

    void initialize()
    {
        nop(10000);
        precharge_all();
        nop(1);
        mode(0x020);
        nop(1);
        refresh();
        nop(6);
        refresh();
        nop(6);
    }
};

bool contains(const std::vector<std::string> &errors, const char *word)
{
    for (const std::string &text : errors)
        if (text.find(word) != std::string::npos)
            return true;
    return false;
}

}  // namespace

int main()
{
    int failures = 0;

    // Legal traffic, with read data checked at the capture edge
    {
        Driver driver;
        driver.initialize();
        driver.activate(0, 5);
        driver.nop(1);
        driver.write(0, 3, 0xbeef);
        driver.activate(1, 9);
        driver.read(0, 3);
        uint64_t capture = driver.model.cycle() - 1 + 3;
        driver.nop(1);
        driver.read(1, 7);
        driver.nop(2);
        driver.precharge_all();
        uint16_t value = 0;
        bool driven = driver.model.read_bus(capture, value);
        for (int interval = 0; interval < 20; interval++) {
            driver.nop(760);
            driver.refresh();
        }
        driver.nop(6);
        if (!driven || value != 0xbeef || !driver.model.errors().empty()) {
            std::printf("legal sequence: FAILED (read %s 0x%04x)\n", driven ? "0x" : "nothing",
                        value);
            for (const std::string &text : driver.model.errors())
                std::printf("  %s\n", text.c_str());
            failures++;
        } else {
            std::printf("legal sequence: clean, read data 0x%04x at capture edge %llu\n", value,
                        static_cast<unsigned long long>(capture));
        }
    }

    // Planted violations
    struct Planted {
        const char *name;
        const char *expect;
        std::function<void(Driver &)> run;
    };
    const Planted planted[] = {
        {"READ one cycle after ACTIVE", "tRCD",
         [](Driver &d) { d.activate(0, 1); d.read(0, 0); }},
        {"ACTIVE to an open bank", "already has row",
         [](Driver &d) { d.activate(0, 1); d.nop(8); d.activate(0, 2); }},
        {"ACTIVE one cycle after PRECHARGE", "tRP",
         [](Driver &d) { d.activate(0, 1); d.nop(8); d.precharge(0); d.activate(0, 2); }},
        {"PRECHARGE two cycles after ACTIVE", "tRAS",
         [](Driver &d) { d.activate(0, 1); d.nop(1); d.precharge(0); }},
        {"ACTIVE six cycles after ACTIVE of the same bank", "tRC",
         [](Driver &d) { d.activate(0, 1); d.nop(4); d.precharge(0); d.activate(0, 2); }},
        {"ACTIVE of two banks back to back", "tRRD",
         [](Driver &d) { d.activate(0, 1); d.activate(1, 1); }},
        {"PRECHARGE right after WRITE", "tWR",
         [](Driver &d) { d.activate(0, 1); d.nop(5); d.write(0, 0, 1); d.precharge(0); }},
        {"command right after LOAD MODE", "tMRD",
         [](Driver &d) { d.mode(0x020); d.activate(0, 1); }},
        {"ACTIVE three cycles after REFRESH", "tRFC",
         [](Driver &d) { d.refresh(); d.nop(2); d.activate(0, 1); }},
        {"LOAD MODE with a bank open", "not idle",
         [](Driver &d) { d.activate(2, 1); d.nop(8); d.mode(0x020); }},
        {"REFRESH with a bank open", "not idle",
         [](Driver &d) { d.activate(3, 1); d.nop(8); d.refresh(); }},
        {"READ of a closed bank", "no open row",
         [](Driver &d) { d.read(1, 4); }},
        {"WRITE while read data is on DQ", "drives DQ",
         [](Driver &d) { d.activate(0, 1); d.nop(2); d.read(0, 0); d.nop(1); d.write(0, 1, 2); }},
        {"refreshes 1000 cycles apart", "refresh rate",
         [](Driver &d) { for (int i = 0; i < 12; i++) { d.nop(999); d.refresh(); } }},
        {"ACTIVE after a controller reset without reinitialization", "not PRECHARGE ALL",
         [](Driver &d) { d.model.expect_reinitialization(); d.activate(0, 1); }},
        {"burst length 2 in the mode register", "burst length",
         [](Driver &d) { d.mode(0x021); }},
    };

    for (const Planted &test : planted) {
        Driver driver;
        driver.initialize();
        bool clean_before = driver.model.errors().empty();
        test.run(driver);
        driver.nop(4);
        if (clean_before && contains(driver.model.errors(), test.expect)) {
            std::printf("planted %-58s caught: %s\n", test.name,
                        driver.model.errors().front().c_str());
        } else {
            std::printf("planted %-58s NOT CAUGHT\n", test.name);
            failures++;
        }
    }

    // A command inside the power-up wait
    {
        Driver driver;
        driver.nop(500);
        driver.precharge_all();
        if (contains(driver.model.errors(), "power-up")) {
            std::printf("planted %-58s caught: %s\n", "PRECHARGE inside the power-up wait",
                        driver.model.errors().front().c_str());
        } else {
            std::printf("planted %-58s NOT CAUGHT\n", "PRECHARGE inside the power-up wait");
            failures++;
        }
    }

    std::printf("sdram model test: %s\n", failures ? "FAILED" : "passed");
    return failures ? 1 : 0;
}
