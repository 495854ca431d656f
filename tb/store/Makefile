# Pyramid store testbench on the behavioural pyramid macro, with the ASIC and the FPGA cells
REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/store
VERILATOR ?= verilator
SEED ?= 1

CORE := $(REPOSITORY)/rtl/core
SOURCES := $(CORE)/vio_pkg.sv $(CORE)/store_frame_control.sv $(CORE)/pyramid_store.sv \
           $(REPOSITORY)/rtl/asic/pyramid_macro.sv $(REPOSITORY)/rtl/asic/vio_reset_sync.sv \
           store_harness.sv
TESTBENCH := store_test.cpp
CELLS := asic fpga
PLANTS := pixel overrun error

.PHONY: all test full lint plants clean

all: $(foreach cells,$(CELLS),$(BUILD)/$(cells)/Vstore_harness)

$(BUILD)/%/Vstore_harness: $(SOURCES) $(TESTBENCH) $(REPOSITORY)/rtl/%/vio_sram_dp.sv
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --x-assign unique \
		--x-initial unique --top-module store_harness -Mdir $(BUILD)/$* \
		-CFLAGS "-std=c++17 -O2" \
		$(REPOSITORY)/rtl/$*/vio_sram_dp.sv $(SOURCES) $(abspath $(TESTBENCH))

lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM $(CORE)/vio_pkg.sv \
		$(REPOSITORY)/rtl/asic/vio_sram_dp.sv $(CORE)/store_frame_control.sv \
		$(CORE)/pyramid_store.sv --top-module pyramid_store
	yosys -q -p "read_slang $(CORE)/vio_pkg.sv $(REPOSITORY)/rtl/fpga/vio_sram_dp.sv \
		$(CORE)/store_frame_control.sv $(CORE)/pyramid_store.sv; hierarchy -check -top pyramid_store"

# Planted RTL fault: pixel reads no longer wait for the write of their row, as before the host
# rows lost their old-data emulation. host_collision must end on the row memory's collision check.
HOLD_PLANT := $(BUILD)/plant_hold

$(HOLD_PLANT)/Vstore_harness: $(SOURCES) $(TESTBENCH) $(REPOSITORY)/rtl/fpga/vio_sram_dp.sv
	@mkdir -p $(HOLD_PLANT)
	sed 's/ \&\& !pixel_read_held;$$/;/' $(CORE)/pyramid_store.sv > $(HOLD_PLANT)/pyramid_store.sv
	grep -q 'assign bus_access *= bus_select && !bus_ready;' $(HOLD_PLANT)/pyramid_store.sv \
		|| { echo "plant hold: the line to patch is gone"; exit 1; }
	$(VERILATOR) --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --x-assign unique \
		--x-initial unique --top-module store_harness -Mdir $(HOLD_PLANT) \
		-CFLAGS "-std=c++17 -O2" $(REPOSITORY)/rtl/fpga/vio_sram_dp.sv \
		$(subst $(CORE)/pyramid_store.sv,$(HOLD_PLANT)/pyramid_store.sv,$(SOURCES)) $(abspath $(TESTBENCH)) \
		> $(HOLD_PLANT)/build.log 2>&1 || { tail -20 $(HOLD_PLANT)/build.log; exit 1; }

# Every planted fault must be reported by the failure it plants. A crash or any other
# failure does not count.
plants: $(BUILD)/asic/Vstore_harness $(HOLD_PLANT)/Vstore_harness
	@for plant in $(PLANTS); do \
		case $$plant in \
			pixel) test=drop; expected='tile pixel wrong';; \
			overrun) test=overrun; expected='publish sequence got 1 2 3o 4';; \
			error) test=split_reset; expected='tile row ended with an error';; \
			*) echo "plant $$plant: no expected failure"; exit 1;; \
		esac; \
		$(BUILD)/asic/Vstore_harness --geometry 288x320 --seed $(SEED) --plant $$plant --test $$test \
			> $(BUILD)/plant-$$plant.log 2>&1 && status=0 || status=$$?; \
		if [ $$status -eq 1 ] && grep -q "^cycle [0-9]*: $$expected" $(BUILD)/plant-$$plant.log; then \
			echo "plant $$plant: caught, $$(grep -m1 "^cycle [0-9]*: $$expected" $(BUILD)/plant-$$plant.log)"; \
		else \
			echo "plant $$plant: not caught (exit $$status), see $(BUILD)/plant-$$plant.log"; exit 1; \
		fi; \
	done
	@$(HOLD_PLANT)/Vstore_harness --geometry 288x320 --seed $(SEED) --test host_collision \
		> $(BUILD)/plant-hold.log 2>&1 && status=0 || status=$$?; \
	expected='host_rows: read and write of word [0-9]* in one cycle'; \
	if [ $$status -ne 0 ] && grep -q "$$expected" $(BUILD)/plant-hold.log; then \
		echo "plant hold: caught, $$(grep -m1 -o "store_harness[^ ]*$$expected" $(BUILD)/plant-hold.log)"; \
	else \
		echo "plant hold: not caught (exit $$status), see $(BUILD)/plant-hold.log"; exit 1; \
	fi

# CI geometry with both cell sets
test: all lint
	@for cells in $(CELLS); do \
		echo "cells $$cells:"; \
		$(BUILD)/$$cells/Vstore_harness --geometry 288x320 --seed $(SEED) \
			+verilator+rand+reset+2 +verilator+seed+$(SEED) || exit 1; \
	done
	@$(MAKE) --no-print-directory plants

# full sensor geometry
full: $(BUILD)/asic/Vstore_harness
	$(BUILD)/asic/Vstore_harness --geometry 752x480 --seed $(SEED)

clean:
	rm -rf $(BUILD)/asic $(BUILD)/fpga $(HOLD_PLANT) $(BUILD)/plant-*.log
