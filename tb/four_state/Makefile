# Four-state run of vio_top in Icarus (run from the repository root with make four-state)

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
MAKEFLAGS   += --no-print-directory

HERE     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(HERE)/../..)

# Slots per engine, 104 (the product build) or 96, each in a folder of its own. A BUILD given to
# the root makefile is relative to the root, so this one is fixed.
SLOTS ?= 104
override BUILD := $(ROOT)/build/four-state-$(SLOTS)

YOSYS    := yosys
IVERILOG := iverilog
VVP      := vvp
TIMEOUT  ?= 900

.DELETE_ON_ERROR:
.PHONY: all run clean

all: run

# Icarus cannot parse the RTL (named struct patterns, genvar-indexed port connections), so
# Yosys reads it as the synth target does and writes it back as plain Verilog without any
# optimization. proc turns every process into registers, multiplexers and memories, which
# keep their unknown values, bwmuxmap turns the bitwise multiplexers that write_verilog
# cannot print into gates, and only unused wires are removed. The ECP5 primitives stay
# instances for the models below.
ECP5_CELLS := $(sort $(wildcard $(ROOT)/flow/ecp5/*.sv))
BLACKBOXES := $(foreach cell,$(ECP5_CELLS),--blackboxed-module $(basename $(notdir $(cell))))
SOURCES    := $(wildcard $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/fpga/*.sv) $(ECP5_CELLS)

# $(call convert,tree,netlist)
define convert
cd $(1) && $(YOSYS) -q -l $(2:.v=.log) -p "read_slang -y rtl/fpga -y rtl/core -y $(ROOT)/flow/ecp5 \
  -Y .sv $(BLACKBOXES) --top vio_top -G SLOTS=$(SLOTS) rtl/core/vio_pkg.sv rtl/fpga/vio_top.sv; \
  hierarchy -check -top vio_top; proc; bwmuxmap; opt_clean -purge; write_verilog -noattr $(2)"
endef

# The PLL and flip-flop models of tb/top/ecp5 compare string parameters, which aborts
# Icarus, so those two come from here and the rest from there. The multiplier block has only
# the flow's model.
BENCH  := $(HERE)/four_state_bench.sv $(HERE)/EHXPLLL.sv $(HERE)/TRELLIS_FF.sv
MODELS := -y $(ROOT)/tb/top/ecp5 -y $(ROOT)/flow/ecp5 -Y .sv
MODEL_FILES := $(wildcard $(ROOT)/tb/top/ecp5/*.sv) $(ROOT)/flow/ecp5/MULT18X18D.sv

$(BUILD)/vio_top.v: $(SOURCES)
	@mkdir -p $(BUILD)
	$(call convert,$(ROOT),$@)

$(BUILD)/bench.vvp: $(BUILD)/vio_top.v $(BENCH) $(MODEL_FILES)
	$(IVERILOG) -g2012 -s four_state_bench -o $@ $(BENCH) $(MODELS) $<

# Planted unknown
#
# A copy of the RTL resets the exposure register to X, as if it had no reset. Both EXPOSURE
# pins must then be reported.
PLANTED := $(BUILD)/planted

$(PLANTED)/rtl/core/global_control.sv: $(SOURCES)
	rm -rf $(PLANTED)
	mkdir -p $(PLANTED)
	cp -r $(ROOT)/rtl $(PLANTED)/
	sed -i "s/^      exposure_register <= 1'b0;$$/      exposure_register <= 1'bx;/" $@
	[ "$$(grep -c "exposure_register <= 1'bx;" $@)" = 1 ] \
	  || { echo "planted line not found in global_control.sv"; exit 1; }

$(PLANTED)/vio_top.v: $(PLANTED)/rtl/core/global_control.sv
	$(call convert,$(PLANTED),$@)

$(PLANTED)/bench.vvp: $(PLANTED)/vio_top.v $(BENCH) $(MODEL_FILES)
	$(IVERILOG) -g2012 -s four_state_bench -o $@ $(BENCH) $(MODELS) $<

# Both runs, each with a time limit. A run that does not end in its summary line fails.
run: $(BUILD)/bench.vvp $(PLANTED)/bench.vvp
	@echo "four-state run of vio_top with SLOTS=$(SLOTS)"
	@status=0; \
	started=$$(date +%s); \
	timeout $(TIMEOUT) $(VVP) -n $(BUILD)/bench.vvp > $(BUILD)/run.log 2>&1 || true; \
	grep -v '^\*\*\*\|\$$finish' $(BUILD)/run.log || true; \
	echo "four-state run: $$(( $$(date +%s) - started )) s"; \
	grep -q '^four-state: passed' $(BUILD)/run.log || status=1; \
	timeout $(TIMEOUT) $(VVP) -n $(PLANTED)/bench.vvp > $(PLANTED)/run.log 2>&1 || true; \
	if grep -q '^four-state: failed' $(PLANTED)/run.log \
	   && grep -q '^FAIL camera0_exposure unknown' $(PLANTED)/run.log \
	   && grep -q '^FAIL camera1_exposure unknown' $(PLANTED)/run.log; then \
	  echo "planted unknown exposure register: caught"; \
	else \
	  echo "planted unknown exposure register: missed, see $(PLANTED)/run.log"; \
	  status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD)
