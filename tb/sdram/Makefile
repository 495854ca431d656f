# Pyramid macro and SDRAM model tests (run from the repository root or here)

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     := $(ROOT)/build/sdram
VERILATOR := verilator
CXXFLAGS  := -std=c++17 -O2 -Wall -Wextra
SEEDS     ?= 1 2 3

SOURCES := $(ROOT)/rtl/fpga/pyramid_macro.sv
SEARCH  := -y $(ROOT)/rtl/fpga -y $(ROOT)/rtl/core -y $(ROOT)/flow/ecp5
HERE    := $(ROOT)/tb/sdram

.PHONY: test model-test macro-test asic-test planted clean

test: model-test macro-test asic-test planted

$(BUILD)/sdram_model_test: $(HERE)/sdram_model_test.cpp $(HERE)/sdram_model.cpp $(HERE)/sdram_model.h
	@mkdir -p $(BUILD)
	g++ $(CXXFLAGS) -o $@ $(HERE)/sdram_model_test.cpp $(HERE)/sdram_model.cpp

model-test: $(BUILD)/sdram_model_test
	$(BUILD)/sdram_model_test | tee $(BUILD)/model_test.log

# $(1) build folder, $(2) folder searched first for RTL
define build_macro
	@mkdir -p $(1)
	$(VERILATOR) --cc --exe --build -O2 -Wall --pins-inout-enables --top-module pyramid_macro \
	  $(2) $(SEARCH) $(SOURCES) $(HERE)/macro_test.cpp $(HERE)/sdram_model.cpp \
	  -CFLAGS "$(CXXFLAGS) -I$(HERE)" --Mdir $(1) -MAKEFLAGS -s > $(1)/build.log
endef

$(BUILD)/macro/Vpyramid_macro: $(wildcard $(ROOT)/rtl/fpga/*.sv $(ROOT)/rtl/core/*.sv) \
                               $(HERE)/macro_test.cpp $(HERE)/sdram_model.cpp $(HERE)/sdram_model.h
	$(call build_macro,$(BUILD)/macro,)

macro-test: $(BUILD)/macro/Vpyramid_macro
	@for seed in $(SEEDS); do \
	  $(BUILD)/macro/Vpyramid_macro +seed=$$seed | tee $(BUILD)/macro_test_$$seed.log; \
	  grep -q "macro test: passed" $(BUILD)/macro_test_$$seed.log || exit 1; \
	done

# The ASIC behavioural macro under the same scoreboard, without the SDRAM
$(BUILD)/asic/Vpyramid_macro: $(ROOT)/rtl/asic/pyramid_macro.sv $(ROOT)/rtl/asic/vio_reset_sync.sv \
                              $(HERE)/macro_test.cpp $(HERE)/sdram_model.cpp $(HERE)/sdram_model.h
	@mkdir -p $(BUILD)/asic
	$(VERILATOR) --cc --exe --build -O2 -Wall --top-module pyramid_macro \
	  $(ROOT)/rtl/asic/vio_reset_sync.sv $(ROOT)/rtl/asic/pyramid_macro.sv \
	  $(HERE)/macro_test.cpp $(HERE)/sdram_model.cpp \
	  -CFLAGS "$(CXXFLAGS) -I$(HERE) -DASIC_MACRO" --Mdir $(BUILD)/asic -MAKEFLAGS -s \
	  > $(BUILD)/asic/build.log

asic-test: $(BUILD)/asic/Vpyramid_macro
	$(BUILD)/asic/Vpyramid_macro +seed=1 | tee $(BUILD)/asic_test.log
	grep -q "macro test: passed" $(BUILD)/asic_test.log

# Controller copies with one planted fault each; every one must make the macro test fail
planted:
	$(HERE)/planted.sh $(ROOT) $(BUILD) | tee $(BUILD)/planted.log

# Out-of-context timing, a third above 100 MHz: the controller alone, then the whole macro with
# the pin registers as ordinary flip-flops, since out of context there are no I/O cells
DEVICE      := --85k --package CABGA554 --speed 7
TIMING      := $(BUILD)/timing
ECP5_MODELS := $(sort $(wildcard $(ROOT)/flow/ecp5/*.sv))
BLACKBOXES  := $(foreach model,$(ECP5_MODELS),--blackboxed-module $(basename $(notdir $(model))))
MACRO_RTL   := $(addprefix $(ROOT)/rtl/fpga/,vio_io_clock_output.sv vio_io_output.sv vio_io_inout.sv vio_io_falling_input.sv \
                 vio_reset_sync.sv vio_sync_cell.sv vio_sram_2clock.sv sdram_phy.sv \
                 sdram_controller.sv pyramid_macro.sv) $(ROOT)/rtl/core/vio_async_fifo.sv
TIMING_SEEDS ?= 1 2 3

.PHONY: timing

timing:
	@mkdir -p $(TIMING)
	yosys -q -l $(TIMING)/controller_yosys.log -p "read_slang --top sdram_controller \
	  $(ROOT)/rtl/fpga/sdram_controller.sv; synth_ecp5 -nowidelut -top sdram_controller \
	  -json $(TIMING)/controller.json"
	yosys -q -l $(TIMING)/macro_yosys.log -p "read_slang $(BLACKBOXES) --top pyramid_macro \
	  $(ECP5_MODELS) $(MACRO_RTL); synth_ecp5 -nowidelut -top pyramid_macro; \
	  setattr -unset syn_useioff t:TRELLIS_FF; delete t:ODDRX1F; write_json $(TIMING)/macro.json"
	for seed in $(TIMING_SEEDS); do \
	  nextpnr-ecp5 $(DEVICE) --json $(TIMING)/controller.json --out-of-context --freq 133 \
	    --seed $$seed -l $(TIMING)/controller_$$seed.log > /dev/null 2>&1 & \
	  nextpnr-ecp5 $(DEVICE) --json $(TIMING)/macro.json --out-of-context \
	    --pre-pack $(HERE)/ooc_clocks.py --seed $$seed -l $(TIMING)/macro_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@failed=0; for seed in $(TIMING_SEEDS); do for unit in controller macro; do \
	  clocks=$$([ $$unit = macro ] && echo 2 || echo 1); \
	  grep -q "Program finished normally\|Max frequency" $(TIMING)/$${unit}_$$seed.log || failed=1; \
	  grep "Max frequency" $(TIMING)/$${unit}_$$seed.log | tail -n $$clocks \
	    | sed "s/^[A-Za-z]*: /$$unit seed $$seed, routed: /"; \
	  if grep -q "^ERROR" $(TIMING)/$${unit}_$$seed.log; then failed=1; fi; \
	done; done; exit $$failed

clean:
	rm -rf $(BUILD)/macro $(BUILD)/asic $(BUILD)/planted $(BUILD)/timing $(BUILD)/sdram_model_test
