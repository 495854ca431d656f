# Trace capture testbench, once with the ASIC cells and once with the FPGA cells
REPOSITORY := $(abspath ../..)
# SLOTS=104 numbers the ports' camera-wide slots as the 208-feature build does
SLOTS ?= 96
BUILD := $(REPOSITORY)/build/trace$(if $(filter 96,$(SLOTS)),,$(SLOTS))
VERILATOR ?= verilator
SEED ?= 1

CORE := $(REPOSITORY)/rtl/core
SOURCES := $(CORE)/vio_pkg.sv $(CORE)/vio_beat_sender.sv $(CORE)/trace_capture.sv trace_harness.sv
CELL_NAMES := vio_clock_gate vio_regfile vio_sram_dp vio_reset_sync
MODEL_SOURCES := $(addprefix $(REPOSITORY)/model/src/,image.cpp template.cpp track.cpp record.cpp trace.cpp)
MODEL_LIBRARY := $(BUILD)/model/libtracemodel.a
TESTBENCH := trace_test.cpp
# The bench runs in under a second, so its C++ is compiled without optimization to keep the six
# builds short.
VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --x-assign unique --x-initial unique \
	--top-module trace_harness -GSLOTS=$(SLOTS) -CFLAGS "-std=c++17 -O0 -DVIO_SLOTS=$(SLOTS) -I$(REPOSITORY)/model/include" \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

CELLS := asic fpga

# Planted faults in copies of the unit, each with the check that must name it. A plant edits
# trace_capture.sv unless PLANT_FILE_<name> names another file of rtl/core. A check named
# "collision" and a memory instance is met by that memory's read-write assertion.
PLANTS := arbiter_skip trigger_index reset_wait pre_depth early_complete taken_wins buffer_depth ring_hold
PLANT_arbiter_skip   := s/for (int step = ENGINES; step >= 1; step--)/for (int step = ENGINES; step >= 2; step--)/
CHECK_arbiter_skip   := trigger on engine and slot
PLANT_trigger_index  := s/trigger_index <= write_index;/trigger_index <= write_index + 1'b1;/
CHECK_trigger_index  := trigger on finish status
PLANT_reset_wait     := s/(~resetting | (~bus_write \& bus_address == ADDRESS_STATUS))/1'b1/
CHECK_reset_wait     := reset alone in mid-capture
PLANT_pre_depth      := s/? entry_count : {1'b0, pre_depth};/? entry_count : {1'b0, pre_depth} - 1'b1;/
CHECK_pre_depth      := trigger on iteration count
PLANT_early_complete := s/assembling \&\& beat_index == 2'd3;/assembling \&\& beat_index == 2'd2;/
CHECK_early_complete := trigger on engine and slot
PLANT_taken_wins     := s/if (complete)$$/if (complete \&\& !taken[engine])/
CHECK_taken_wins     := worst burst at the event bound
PLANT_buffer_depth   := s/TRACE_BUFFER_WORDS  = 9;/TRACE_BUFFER_WORDS  = 8;/
PLANT_FILE_buffer_depth := vio_pkg.sv
CHECK_buffer_depth   := worst burst at the event bound
PLANT_ring_hold      := s/assign ring_read_held = ring_read /assign ring_read_held = 1'b0 \&\& ring_read /
CHECK_ring_hold      := collision buffer

plant_file = $(or $(PLANT_FILE_$(1)),trace_capture.sv)

.PHONY: all test lint run plants clean

all: $(foreach cells,$(CELLS),$(BUILD)/$(cells)/Vtrace_harness)

# the model is compiled once for all six builds
$(MODEL_LIBRARY): $(MODEL_SOURCES) $(wildcard $(REPOSITORY)/model/include/vio/*.hpp)
	@mkdir -p $(BUILD)/model
	cd $(BUILD)/model && g++ -std=c++17 -O2 -I$(REPOSITORY)/model/include -c $(MODEL_SOURCES)
	ar rcs $@ $(patsubst %.cpp,$(BUILD)/model/%.o,$(notdir $(MODEL_SOURCES)))

$(BUILD)/%/Vtrace_harness: $(SOURCES) $(TESTBENCH) $(MODEL_LIBRARY) \
		$(foreach cell,$(CELL_NAMES),$(REPOSITORY)/rtl/%/$(cell).sv)
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/$* \
		$(foreach cell,$(CELL_NAMES),$(REPOSITORY)/rtl/$*/$(cell).sv) \
		$(SOURCES) $(abspath $(TESTBENCH)) $(MODEL_LIBRARY) > $(BUILD)/$*.log

lint:
	$(VERILATOR) --lint-only -Wall $(REPOSITORY)/flow/lint.vlt $(CORE)/vio_pkg.sv \
		$(REPOSITORY)/rtl/asic/vio_regfile.sv $(REPOSITORY)/rtl/asic/vio_sram_dp.sv \
		$(REPOSITORY)/rtl/asic/vio_reset_sync.sv $(CORE)/trace_capture.sv --top-module trace_capture
	yosys -q -p "read_slang -Werror $(CORE)/vio_pkg.sv $(REPOSITORY)/rtl/fpga/vio_regfile.sv \
		$(REPOSITORY)/rtl/fpga/vio_sram_dp.sv $(REPOSITORY)/rtl/fpga/vio_reset_sync.sv \
		$(CORE)/trace_capture.sv --top trace_capture; hierarchy -check -top trace_capture; proc; \
		check -assert"

run: all
	@for cells in $(CELLS); do \
		echo "cells $$cells:"; \
		timeout 120 $(BUILD)/$$cells/Vtrace_harness --seed $(SEED) || exit 1; \
	done

# Each planted copy must fail, and the check named for it must be among the failures
$(BUILD)/plant-%/Vtrace_harness: $(SOURCES) $(TESTBENCH) $(MODEL_LIBRARY)
	@mkdir -p $(BUILD)/plant-$*
	cp $(SOURCES) $(BUILD)/plant-$*/
	sed "$(PLANT_$*)" $(CORE)/$(call plant_file,$*) > $(BUILD)/plant-$*/$(call plant_file,$*)
	! cmp -s $(CORE)/$(call plant_file,$*) $(BUILD)/plant-$*/$(call plant_file,$*)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/plant-$* \
		$(foreach cell,$(CELL_NAMES),$(REPOSITORY)/rtl/asic/$(cell).sv) \
		$(addprefix $(BUILD)/plant-$*/,$(notdir $(SOURCES))) $(abspath $(TESTBENCH)) \
		$(MODEL_LIBRARY) > $(BUILD)/plant-$*.log

# $(call run_plant,name,check)
run_plant = timeout 120 $(BUILD)/plant-$(1)/Vtrace_harness --seed $(SEED) > $(BUILD)/plant-$(1)/run.log 2>&1; \
	status=$$?; \
	check="$(2)"; \
	case $$check in \
		collision\ *) pattern="Assertion failed in TOP\.trace_harness\.unit\.$${check\#collision }: read and write of word [0-9]+ in one cycle";; \
		*) pattern="^FAIL $$check\$$";; \
	esac; \
	if [ $$status -eq 1 ] && grep -qE "$$pattern" $(BUILD)/plant-$(1)/run.log; then \
		echo "plant $(1): caught by '$(2)'"; \
	else \
		echo "plant $(1): not caught by '$(2)' (exit $$status)"; exit 1; \
	fi

plants: $(foreach plant,$(PLANTS),$(BUILD)/plant-$(plant)/Vtrace_harness)
	@$(foreach plant,$(PLANTS),$(call run_plant,$(plant),$(CHECK_$(plant)));)

test: lint run plants

clean:
	rm -rf $(BUILD)
