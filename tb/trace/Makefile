# Trace capture testbench, once with the ASIC cells and once with the FPGA cells
REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/trace
VERILATOR ?= verilator
SEED ?= 1

CORE := $(REPOSITORY)/rtl/core
SOURCES := $(CORE)/vio_pkg.sv $(CORE)/trace_capture.sv trace_harness.sv
CELL_NAMES := vio_clock_gate vio_regfile vio_sram_dp vio_reset_sync
MODEL_SOURCES := $(addprefix $(REPOSITORY)/model/src/,image.cpp template.cpp track.cpp record.cpp trace.cpp)
MODEL_LIBRARY := $(BUILD)/model/libtracemodel.a
TESTBENCH := trace_test.cpp
# The bench runs in under a second, so its C++ is compiled without optimization to keep the six
# builds short.
VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --x-assign unique --x-initial unique \
	--top-module trace_harness -CFLAGS "-std=c++17 -O0 -I$(REPOSITORY)/model/include" \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

CELLS := asic fpga

# Planted faults in copies of the unit, each with the check that must name it
# A check named "collision" and a memory instance is met by that memory's read-write assertion.
PLANTS := arbiter_skip trigger_index reset_wait pre_depth read_latency same_cycle_read ring_hold
PLANT_arbiter_skip   := s/for (int step = ENGINES; step >= 1; step--)/for (int step = ENGINES; step >= 2; step--)/
CHECK_arbiter_skip   := trigger on engine and slot
PLANT_trigger_index  := s/trigger_index <= write_index;/trigger_index <= write_index + 1'b1;/
CHECK_trigger_index  := trigger on finish status
PLANT_reset_wait     := s/(~resetting | (~bus_write \& bus_address == ADDRESS_STATUS))/1'b1/
CHECK_reset_wait     := reset alone in mid-capture
PLANT_pre_depth      := s/? entry_count : {1'b0, pre_depth};/? entry_count : {1'b0, pre_depth} - 1'b1;/
CHECK_pre_depth      := trigger on iteration count
PLANT_read_latency   := s/assign write_payload = fifo_data_out\[write_engine\];/assign write_payload = fifo_data_out[chosen];/
CHECK_read_latency   := trigger on engine and slot
PLANT_same_cycle_read := s/assign fifo_empty\[engine\]   = count == '0;/assign fifo_empty[engine]   = count == '0 \&\& !fifo_push[engine];/
CHECK_same_cycle_read := collision engines\[[0-3]\]\.fifo
PLANT_ring_hold      := s/assign ring_read_held = ring_read /assign ring_read_held = 1'b0 \&\& ring_read /
CHECK_ring_hold      := collision buffer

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
	sed "$(PLANT_$*)" $(CORE)/trace_capture.sv > $(BUILD)/plant-$*/trace_capture.sv
	! cmp -s $(CORE)/trace_capture.sv $(BUILD)/plant-$*/trace_capture.sv
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/plant-$* \
		$(foreach cell,$(CELL_NAMES),$(REPOSITORY)/rtl/asic/$(cell).sv) $(CORE)/vio_pkg.sv \
		$(BUILD)/plant-$*/trace_capture.sv trace_harness.sv $(abspath $(TESTBENCH)) \
		$(MODEL_LIBRARY) > $(BUILD)/plant-$*.log

plants: $(foreach plant,$(PLANTS),$(BUILD)/plant-$(plant)/Vtrace_harness)
	@for plant in $(PLANTS); do \
		timeout 120 $(BUILD)/plant-$$plant/Vtrace_harness --seed $(SEED) \
			> $(BUILD)/plant-$$plant/run.log 2>&1 && status=0 || status=$$?; \
		case $$plant in \
			arbiter_skip) check="$(CHECK_arbiter_skip)";; \
			trigger_index) check="$(CHECK_trigger_index)";; \
			reset_wait) check="$(CHECK_reset_wait)";; \
			pre_depth) check="$(CHECK_pre_depth)";; \
			read_latency) check="$(CHECK_read_latency)";; \
			same_cycle_read) check="$(CHECK_same_cycle_read)";; \
			ring_hold) check="$(CHECK_ring_hold)";; \
		esac; \
		case $$check in \
			collision\ *) pattern="Assertion failed in TOP\.trace_harness\.unit\.$${check#collision }: read and write of word [0-9]+ in one cycle";; \
			*) pattern="^FAIL $$check\$$";; \
		esac; \
		if [ $$status -eq 1 ] && grep -qE "$$pattern" $(BUILD)/plant-$$plant/run.log; then \
			echo "plant $$plant: caught by '$$check'"; \
		else \
			echo "plant $$plant: not caught by '$$check' (exit $$status)"; exit 1; \
		fi; \
	done

test: lint run plants

clean:
	rm -rf $(BUILD)
