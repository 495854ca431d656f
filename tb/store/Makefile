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

# Every planted fault must be reported by the failure it plants. A crash or any other
# failure does not count.
plants: $(BUILD)/asic/Vstore_harness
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
	rm -rf $(BUILD)/asic $(BUILD)/fpga $(BUILD)/plant-*.log
