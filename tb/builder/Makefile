# Template builder testbench, once with the ASIC cells and once with the FPGA cells
REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/builder
VERILATOR ?= verilator
SEED ?= 1
BUILDS ?= 300

CORE := $(REPOSITORY)/rtl/core
SOURCES := $(CORE)/vio_pkg.sv $(CORE)/builder_registers.sv $(CORE)/template_builder.sv \
           builder_harness.sv
MODEL_SOURCES := $(addprefix $(REPOSITORY)/model/src/,image.cpp template.cpp record.cpp)
TESTBENCH := builder_test.cpp

CELLS := asic fpga
PLANTS := wrong_buffer pixel live_answer reference_k0

.PHONY: all test lint plants planted-grant coverage clean

all: $(foreach cells,$(CELLS),$(BUILD)/$(cells)/Vbuilder_harness)

# Gated clocks come from the latch cell in the ASIC build, and the FPGA multiplier cell runs on
# the project's MULT18X18D model
MULTIPLIER_MODEL := $(REPOSITORY)/flow/ecp5/MULT18X18D.sv

$(BUILD)/%/Vbuilder_harness: $(SOURCES) $(TESTBENCH) $(MODEL_SOURCES) $(MULTIPLIER_MODEL) \
		$(REPOSITORY)/rtl/%/vio_clock_gate.sv $(REPOSITORY)/rtl/%/vio_regfile.sv \
		$(REPOSITORY)/rtl/%/vio_multiplier.sv
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --x-assign unique \
		--x-initial unique --top-module builder_harness -Mdir $(BUILD)/$* \
		-CFLAGS "-std=c++17 -O2 -I$(REPOSITORY)/model/include" \
		$(REPOSITORY)/rtl/$*/vio_clock_gate.sv $(REPOSITORY)/rtl/$*/vio_regfile.sv \
		$(REPOSITORY)/rtl/$*/vio_multiplier.sv $(MULTIPLIER_MODEL) \
		$(SOURCES) $(abspath $(TESTBENCH)) $(MODEL_SOURCES)

lint:
	$(VERILATOR) --lint-only -Wall $(CORE)/vio_pkg.sv $(REPOSITORY)/rtl/asic/vio_regfile.sv \
		$(REPOSITORY)/rtl/asic/vio_multiplier.sv $(CORE)/template_builder.sv \
		--top-module template_builder -Wno-UNUSEDPARAM
	$(VERILATOR) --lint-only -Wall $(CORE)/builder_registers.sv --top-module builder_registers
	yosys -q -p "read_slang -Werror $(CORE)/vio_pkg.sv $(REPOSITORY)/rtl/fpga/vio_regfile.sv \
		$(REPOSITORY)/rtl/fpga/vio_multiplier.sv --blackboxed-module MULT18X18D $(MULTIPLIER_MODEL) \
		$(CORE)/template_builder.sv $(CORE)/builder_registers.sv; \
		hierarchy -check -top template_builder"

# Every planted fault must be reported as a mismatch, a crash does not count
plants: $(BUILD)/asic/Vbuilder_harness
	@for plant in $(PLANTS); do \
		$(BUILD)/asic/Vbuilder_harness --seed $(SEED) --builds 60 --plant $$plant \
			> $(BUILD)/plant-$$plant.log 2>&1 && status=0 || status=$$?; \
		if [ $$status -eq 1 ] && grep -q '^FAIL$$' $(BUILD)/plant-$$plant.log; then \
			echo "plant $$plant: caught, $$(grep -c '^cycle' $(BUILD)/plant-$$plant.log) mismatches shown"; \
		else \
			echo "plant $$plant: not caught (exit $$status)"; exit 1; \
		fi; \
	done

test: all lint
	@for cells in $(CELLS); do \
		echo "cells $$cells:"; \
		$(BUILD)/$$cells/Vbuilder_harness --seed $(SEED) --builds $(BUILDS) \
			+verilator+rand+reset+2 +verilator+seed+$(SEED) || exit 1; \
	done
	@$(MAKE) --no-print-directory plants
	@$(MAKE) --no-print-directory planted-grant

# A builder copy that leaves the reserve state on the queue's grant itself, unregistered
PLANTED := $(BUILD)/planted-grant

planted-grant:
	@mkdir -p $(PLANTED)
	sed 's/if (reply_reserved) state <= STATE_HOLD;/if (reply_reserve_ready || reply_reserved) state <= STATE_HOLD;/' \
		$(CORE)/template_builder.sv > $(PLANTED)/template_builder.sv
	@if cmp -s $(PLANTED)/template_builder.sv $(CORE)/template_builder.sv; then \
		echo "plant grant: edit did not apply"; exit 1; fi
	$(VERILATOR) --cc --exe --build -j 3 -Wall -Wno-UNUSEDPARAM --top-module builder_harness \
		-Mdir $(PLANTED)/obj -CFLAGS "-std=c++17 -O2 -I$(REPOSITORY)/model/include" \
		$(REPOSITORY)/rtl/asic/vio_clock_gate.sv $(REPOSITORY)/rtl/asic/vio_regfile.sv \
		$(REPOSITORY)/rtl/asic/vio_multiplier.sv $(CORE)/vio_pkg.sv $(CORE)/builder_registers.sv \
		$(PLANTED)/template_builder.sv builder_harness.sv $(abspath $(TESTBENCH)) \
		$(MODEL_SOURCES) > $(PLANTED)/build.log 2>&1
	@$(PLANTED)/obj/Vbuilder_harness --seed $(SEED) --builds 20 > $(PLANTED)/run.log 2>&1 \
		&& status=0 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'before a registered grant' $(PLANTED)/run.log; then \
		echo "plant grant: caught, $$(grep -c 'before a registered grant' $(PLANTED)/run.log) reports"; \
	else \
		echo "plant grant: not caught (exit $$status)"; exit 1; \
	fi

# Line and branch coverage of both modules, FPGA cells so that clock_enable goes low
coverage: $(SOURCES) $(TESTBENCH) $(MODEL_SOURCES)
	@mkdir -p $(BUILD)/coverage
	$(VERILATOR) --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --coverage-line \
		--top-module builder_harness -Mdir $(BUILD)/coverage \
		-CFLAGS "-std=c++17 -O2 -I$(REPOSITORY)/model/include" \
		$(REPOSITORY)/rtl/fpga/vio_clock_gate.sv $(REPOSITORY)/rtl/fpga/vio_regfile.sv \
		$(REPOSITORY)/rtl/fpga/vio_multiplier.sv $(MULTIPLIER_MODEL) \
		$(SOURCES) $(abspath $(TESTBENCH)) $(MODEL_SOURCES) > $(BUILD)/coverage/build.log
	cd $(BUILD)/coverage && rm -rf coverage.dat annotated && \
		./Vbuilder_harness --seed $(SEED) --builds $(BUILDS) && \
		verilator_coverage --annotate-min 1 --annotate annotated coverage.dat

clean:
	rm -rf $(BUILD)/asic $(BUILD)/fpga $(BUILD)/coverage $(BUILD)/plant-*.log $(PLANTED)
