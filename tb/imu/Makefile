# IMU front end testbench, on the ASIC cells (real divided clock) and on the FPGA cells
REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/imu

PACKAGE := $(REPOSITORY)/rtl/core/vio_pkg.sv
CELL_NAMES := vio_sram_dp vio_clock_divider vio_sync_cell vio_reset_sync
UNIT_SOURCES := $(REPOSITORY)/rtl/core/imu_spi_master.sv $(REPOSITORY)/rtl/core/imu_front_end.sv

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall $(REPOSITORY)/flow/lint.vlt --x-assign unique --x-initial unique \
                   --public-flat-rw --top-module imu_front_end -CFLAGS "-std=c++17 -O2" -MAKEFLAGS -s

.PHONY: all test plant clean
.SECONDARY:

all: $(BUILD)/asic/Vimu_front_end $(BUILD)/fpga/Vimu_front_end

$(BUILD)/%/Vimu_front_end: imu_test.cpp $(PACKAGE) $(UNIT_SOURCES) \
                           $(foreach cell,$(CELL_NAMES),$(REPOSITORY)/rtl/*/$(cell).sv)
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* $(PACKAGE) \
	  $(CELL_NAMES:%=$(REPOSITORY)/rtl/$*/%.sv) $(UNIT_SOURCES) $(abspath imu_test.cpp) \
	  -o Vimu_front_end > $(BUILD)/$*/build.log

test: all
	timeout 120 $(BUILD)/asic/Vimu_front_end --cells asic
	timeout 120 $(BUILD)/fpga/Vimu_front_end --cells fpga
	$(MAKE) --no-print-directory plant

# Planted faults in copies of the unit, each run on the ASIC cells. The testbench must fail
# with the named check.
#   stamp_at_end   the stamp is taken when the burst ends, not at the interrupt edge
#   ungated_window the register window answers while the SPI master is still in reset
#   late_window    an edge in the cycle the pending sample is written starts a second burst
PLANTS := stamp_at_end ungated_window late_window

.PHONY: $(PLANTS:%=plant-%)

plant: $(PLANTS:%=plant-%)

$(BUILD)/plant/stamp_at_end/imu_front_end.sv: $(REPOSITORY)/rtl/core/imu_front_end.sv
	@mkdir -p $(@D)
	sed -e 's/^\(\s*\)latest.timestamp <= stamp;/\1latest.timestamp <= timebase;/' $< > $@
	! cmp -s $< $@

$(BUILD)/plant/ungated_window/imu_front_end.sv: $(REPOSITORY)/rtl/core/imu_front_end.sv
	@mkdir -p $(@D)
	sed -e 's/(ready | (bus_address == ADDRESS_STATUS))/(unit_reset_n | (bus_address == ADDRESS_STATUS))/' $< > $@
	! cmp -s $< $@

$(BUILD)/plant/late_window/imu_front_end.sv: $(REPOSITORY)/rtl/core/imu_front_end.sv
	@mkdir -p $(@D)
	sed -e 's/if (burst_pending || sample_write) begin/if (burst_pending) begin/' $< > $@
	! cmp -s $< $@

CHECK_stamp_at_end   := stamp
CHECK_ungated_window := answered while the SPI master is in reset
CHECK_late_window    := edge in the write cycle: OVERRUNS 0

$(BUILD)/plant/%/obj/Vimu_front_end: $(BUILD)/plant/%/imu_front_end.sv imu_test.cpp $(PACKAGE) \
                                     $(REPOSITORY)/rtl/core/imu_spi_master.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/plant/$*/obj $(PACKAGE) \
	  $(CELL_NAMES:%=$(REPOSITORY)/rtl/asic/%.sv) $(REPOSITORY)/rtl/core/imu_spi_master.sv $< \
	  $(abspath imu_test.cpp) -o Vimu_front_end > $(BUILD)/plant/$*/build.log

$(PLANTS:%=plant-%): plant-%: $(BUILD)/plant/%/obj/Vimu_front_end
	@if timeout 120 $< --cells asic > $(BUILD)/plant/$*/run.log 2>&1; then \
	  echo "plant $*: not caught"; exit 1; \
	fi
	@grep -q '^FAIL .*$(CHECK_$*)' $(BUILD)/plant/$*/run.log \
	  || { echo "plant $*: failed without the check '$(CHECK_$*)', see $(BUILD)/plant/$*/run.log"; exit 1; }
	@echo "plant $*: caught by '$(CHECK_$*)', $$(grep -c '^FAIL' $(BUILD)/plant/$*/run.log) failures, first:"
	@grep -m1 '^FAIL .*$(CHECK_$*)' $(BUILD)/plant/$*/run.log

clean:
	rm -rf $(BUILD)
