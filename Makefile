# sargasso-vio build, check and implementation targets

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c

# A product whose recipe failed must never pass as up to date
.DELETE_ON_ERROR:

BUILD := build
SEED ?= 1
FREQUENCY ?= 67

# Sources
PACKAGE        := rtl/core/vio_pkg.sv
CORE_SOURCES   := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/core/*.sv)))
ASIC_SOURCES   := $(sort $(wildcard rtl/asic/*.sv))
FPGA_SOURCES   := $(sort $(wildcard rtl/fpga/*.sv))
ECP5_MODELS    := $(sort $(wildcard flow/ecp5/*.sv))
ECP5_BLACKBOX  := $(foreach model,$(ECP5_MODELS),--blackboxed-module $(basename $(notdir $(model))))

# Yosys reads the FPGA hierarchy by module name (one module per file, named
# after it), so a core file that no top uses yet cannot stop synthesis.
FPGA_SEARCH    := -y rtl/fpga -y rtl/core -y flow/ecp5 -Y .sv $(ECP5_BLACKBOX)

VERILATOR      := verilator
YOSYS          := yosys
NEXTPNR        := nextpnr-ecp5
DEVICE         := --85k --package CABGA554 --speed 7

# Unit testbenches and the ASIC top's bridge bench, each run by its own make -C tb/<area> test
UNIT_TESTS := video store sdram builder engine host imu imu_math trace asic

# Checks that CI runs. Every area appends its own targets here.
CI_CHECKS := tools lint cell-inference cell-test cell-mutants pin-check model-test \
             $(addsuffix -test,$(UNIT_TESTS)) synth pack-check io-check constraint-mutants \
             synth-96 floorplan-fit crossing-check asic-synth top-test planted-faults

.PHONY: all ci tools lint lint-fpga lint-asic cell-inference cell-test cell-mutants \
        pins pin-check synth utilization pnr pnr-seeds pack-check io-check constraint-mutants crossing-check \
        floorplan-fit hold-plants \
        ooc asic-synth clean model-test top-test planted-faults model synth-96 $(addsuffix -test,$(UNIT_TESTS))

all: lint synth

# Continuous integration
#
# Checks run side by side, each with its own log in $(CI_LOGS), and the
# summary comes when all have ended. A check that needs another one's product
# runs only after that check has passed.
CI_LOGS          := $(BUILD)/ci/logs
CI_JOBS          ?= 8
CI_CHECK_TIMEOUT ?= 3600
CI_SUMMARY       := ^([0-9]+ passed|[A-Za-z][A-Za-z0-9 _.()/-]*: .*(passed|failed|caught|mismatch|agree))

# The longest checks start first
CI_LONGEST := synth synth-96 asic-synth top-test planted-faults sdram-test engine-test
CI_ORDER    = $(filter $(CI_CHECKS),$(CI_LONGEST)) $(filter-out $(CI_LONGEST),$(CI_CHECKS))

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@started=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-checks CI_GOALS="$(addprefix ci-,$(CI_ORDER))" \
	  || true; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  log=$(CI_LOGS)/$$check.log; \
	  status=$$(cat $(CI_LOGS)/$$check.status 2> /dev/null || echo "failed, did not run"); \
	  echo "=== $$check: $$status"; \
	  if [[ $$status == passed* ]]; then \
	    passed=$$((passed + 1)); \
	    grep -E '$(CI_SUMMARY)' $$log | tail -n 6 || true; \
	  else \
	    failed=$$((failed + 1)); \
	    if [ -f $$log ]; then tail -n 30 $$log; echo "log: $$log"; fi; \
	  fi; \
	done; \
	echo "ci wall time: $$(( $$(date +%s) - started )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every check, listed by ci on the command line
ci-checks: $(CI_GOALS)
	@true

# Shared build products
ci-video-test ci-top-test: | ci-model-test
ci-pack-check: ci-synth ci-io-check
ci-constraint-mutants: ci-synth ci-io-check
ci-floorplan-fit: ci-synth ci-synth-96

# A check runs its own steps one at a time, as it does alone, since the
# testbench makefiles are only tried serially. A timed-out check is killed with
# everything it started.
CI_CHECK_FLAGS = $(filter-out -j% --jobserver-auth=% --jobserver-fds=%,$(MAKEFLAGS))

ci-%:
	@started=$$(date +%s); \
	log=$(CI_LOGS)/$*.log; \
	missing=""; \
	for needed in $(patsubst ci-%,%,$^); do \
	  grep -q '^passed' $(CI_LOGS)/$$needed.status 2> /dev/null || missing="$$missing $$needed"; \
	done; \
	if [ -n "$$missing" ]; then \
	  status="failed, not run since it needs$$missing"; \
	  echo "$$status" > $$log; \
	elif MAKEFLAGS='$(CI_CHECK_FLAGS)' timeout -k 30 $(CI_CHECK_TIMEOUT) \
	       $(MAKE) --no-print-directory $* > $$log 2>&1; then \
	  status=passed; \
	else \
	  code=$$?; \
	  status="failed, exit $$code"; \
	  if [ $$code -eq 124 ] || [ $$code -eq 137 ]; then \
	    status="failed, timed out after $(CI_CHECK_TIMEOUT) s"; \
	  fi; \
	fi; \
	echo "$$status, $$(( $$(date +%s) - started )) s" > $(CI_LOGS)/$*.status; \
	echo "$*: $$status, $$(( $$(date +%s) - started )) s"

tools:
	@for tool in $(VERILATOR) $(YOSYS) $(NEXTPNR) ecppack sta g++ python3 iverilog vvp git timeout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(YOSYS) -p "help read_slang" > /dev/null || { echo "yosys has no read_slang"; exit 1; }

# Lint
#
# Verilator finds the FPGA hierarchy under vio_top by module name, except the
# package, which must be read before its first import. The core and ASIC pass
# has no single top, so every unused module is elaborated as one.
lint: lint-fpga lint-asic

lint-fpga:
	@mkdir -p $(BUILD)/lint
	$(VERILATOR) --lint-only -Wall --top-module vio_top flow/lint.vlt \
	  -y rtl/fpga -y rtl/core -y flow/ecp5 $(PACKAGE) rtl/fpga/vio_top.sv
	$(YOSYS) -q -l $(BUILD)/lint/fpga.log -p "read_slang -Werror $(FPGA_SEARCH) \
	  --top vio_top $(PACKAGE) rtl/fpga/vio_top.sv; \
	  hierarchy -check -top vio_top; proc; check -assert"

lint-asic:
	@mkdir -p $(BUILD)/lint
	$(VERILATOR) --lint-only -Wall -Wno-MULTITOP flow/lint.vlt $(CORE_SOURCES) $(ASIC_SOURCES)
	$(YOSYS) -q -l $(BUILD)/lint/asic.log -p "read_slang -Werror $(CORE_SOURCES) \
	  $(ASIC_SOURCES); hierarchy -check; proc; check -assert"

# Model and testbenches
model-test:
	$(MAKE) -C model test

$(addsuffix -test,$(UNIT_TESTS)): %-test:
	$(MAKE) -C tb/$* test

# The top-level testbench's CI set runs on the whole vio_top
top-test:
	$(MAKE) -C tb/top ci

# Protocol models, outside CI
model:
	$(MAKE) -C murphi model

# Wrapper cells
cell-inference:
	@mkdir -p $(BUILD)/cells
	python3 flow/cell_inference.py --build $(BUILD)/cells

CELL_TEST_FLAGS := --cc --exe --build -O2 -Wall -GBITS=32 -GDEPTH_LOG2=4 \
                   --top-module vio_async_fifo -CFLAGS "-std=c++17 -O2" -MAKEFLAGS -s

cell-test:
	@mkdir -p $(BUILD)/cells
	for set in asic fpga; do \
	  $(VERILATOR) $(CELL_TEST_FLAGS) --Mdir $(BUILD)/cells/fifo_$$set \
	    rtl/core/vio_async_fifo.sv rtl/$$set/vio_sram_2clock.sv rtl/$$set/vio_sync_cell.sv \
	    rtl/$$set/vio_reset_sync.sv tb/cells/async_fifo_test.cpp > $(BUILD)/cells/build_$$set.log; \
	  echo "cells $$set:"; \
	  $(BUILD)/cells/fifo_$$set/Vvio_async_fifo; \
	done
	for set in asic fpga; do \
	  $(VERILATOR) --cc --exe --build -O2 -Wall --top-module clock_cells \
	    -CFLAGS "-std=c++17 -O2 $$([ $$set = fpga ] && echo -DFPGA_CELLS)" -MAKEFLAGS -s \
	    --Mdir $(BUILD)/cells/clock_$$set tb/cells/clock_cells.sv rtl/$$set/vio_clock_divider.sv \
	    rtl/$$set/vio_clock_gate.sv tb/cells/clock_cells_test.cpp > $(BUILD)/cells/clock_build_$$set.log; \
	  $(BUILD)/cells/clock_$$set/Vclock_cells > $(BUILD)/cells/clock_$$set.txt; \
	done
	diff $(BUILD)/cells/clock_asic.txt $(BUILD)/cells/clock_fpga.txt
	@echo "clock cells: ASIC and FPGA load edges agree over $$(grep -c edge $(BUILD)/cells/clock_asic.txt) events"
	for set in asic fpga; do \
	  $(VERILATOR) --cc --exe --build -O2 -Wall --top-module multiplier_cells \
	    -CFLAGS "-std=c++17 -O2" -MAKEFLAGS -s --Mdir $(BUILD)/cells/multiplier_$$set \
	    rtl/$$set/vio_multiplier.sv $$([ $$set = fpga ] && echo flow/ecp5/MULT18X18D.sv) \
	    tb/cells/multiplier_cells.sv tb/cells/multiplier_test.cpp > $(BUILD)/cells/multiplier_build_$$set.log; \
	  echo "multiplier cells $$set:"; \
	  $(BUILD)/cells/multiplier_$$set/Vmultiplier_cells; \
	done

# Planted faults in copies of the FIFO and the FPGA multiplier cell. Each must make its cell
# test fail.
cell-mutants:
	@mkdir -p $(BUILD)/cells/mutants
	python3 flow/cell_mutants.py --build $(BUILD)/cells/mutants

# Pins
pins:
	python3 tools/pinplan.py --lpf flow/vio.lpf --table $(BUILD)/pins.rst --board doc/handoff/pins.rst

pin-check:
	@mkdir -p $(BUILD)/pins
	python3 tools/pinplan.py --lpf $(BUILD)/pins/vio.lpf --table $(BUILD)/pins/pins.rst
	python3 tools/pinplan.py --check-top rtl/fpga/vio_top.sv --check-lpf flow/vio.lpf \
	  --check-document doc/interface.rst --check-board doc/handoff/pins.rst
	diff -u flow/vio.lpf $(BUILD)/pins/vio.lpf

# Synthesis and place and route of the whole design
#
# The product build has 104 slots per engine (208 features per camera).
# TOP_PARAMETERS=SLOTS=96 gives the 192-feature build, in a BUILD folder of its own.
TOP_PARAMETERS ?= SLOTS=104

$(BUILD)/synth/vio_top.json: $(CORE_SOURCES) $(FPGA_SOURCES) $(ECP5_MODELS)
	@mkdir -p $(BUILD)/synth
	@echo "$(TOP_PARAMETERS)" > $(BUILD)/synth/parameters.txt
	@echo "synthesis of vio_top with $(TOP_PARAMETERS)"
	$(YOSYS) -q -l $(BUILD)/synth/yosys.log -p "read_slang $(FPGA_SEARCH) --top vio_top \
	  $(addprefix -G ,$(TOP_PARAMETERS)) $(PACKAGE) rtl/fpga/vio_top.sv; \
	  synth_ecp5 -nowidelut -top vio_top -json $@; \
	  tee -q -o $(BUILD)/synth/utilization.txt stat"
	grep -E '^ +[0-9]+ +[A-Z]' $(BUILD)/synth/utilization.txt | sort -u

synth: $(BUILD)/synth/vio_top.json

# Resource use per unit against the requirements' estimates, by cell name, on the default build.
# The engine's parts come from the engine synthesized alone with its hierarchy kept, since the
# flattened netlist names a cell after the net it drives and so loses the submodule boundaries.
# The flattened whole design given as the engine netlist must be rejected.
ENGINE_HIERARCHY := $(BUILD)/engine_hierarchy/tracking_engine.json

$(ENGINE_HIERARCHY): $(CORE_SOURCES) $(FPGA_SOURCES) $(ECP5_MODELS)
	@mkdir -p $(dir $@)
	$(YOSYS) -q -l $(dir $@)yosys.log -p "read_slang --keep-hierarchy $(FPGA_SEARCH) \
	  --top tracking_engine -G SLOTS=104 $(PACKAGE) rtl/core/tracking_engine.sv; \
	  synth_ecp5 -nowidelut -noflatten -top tracking_engine -json $@"

utilization: $(BUILD)/synth/vio_top.json $(ENGINE_HIERARCHY)
	python3 flow/unit_utilization.py $< --engine $(ENGINE_HIERARCHY)
	@if python3 flow/unit_utilization.py $< --engine $< > $(dir $(ENGINE_HIERARCHY))planted.log 2>&1; then \
	  echo "planted flattened engine netlist: not rejected"; exit 1; \
	fi; \
	echo "planted flattened engine netlist: rejected, $$(tail -n 1 $(dir $(ENGINE_HIERARCHY))planted.log)"

# The 96-slot build synthesized and packed in a folder of its own
synth-96:
	$(MAKE) --no-print-directory synth pack-check TOP_PARAMETERS=SLOTS=96 BUILD=$(BUILD)/slots96

# The ASIC top in Yosys's generic gates, with the memory macros, the pyramid
# macro, the clock gates and the synchronizer cells left as black boxes. ABC is
# left out, since it takes over ten minutes on the template builder alone. The
# clock constraints are checked against the clock cells and the port constraints
# against the registers behind each port, and each planted fault in a copy of
# them must be found.
ASIC_SEARCH := -y rtl/asic -y rtl/core -Y .sv
ASIC_CELLS  := vio_sram_dp\$$* vio_sram_2clock\$$* vio_regfile\$$* pyramid_macro\$$* \
               vio_clock_gate\$$* vio_sync_cell\$$*
ASIC_CHECK   = python3 flow/asic_check.py --elaborated $(BUILD)/asic/elaborated.json

asic-synth:
	@mkdir -p $(BUILD)/asic
	$(YOSYS) -q -l $(BUILD)/asic/yosys.log -p "read_slang -Werror --keep-hierarchy $(ASIC_SEARCH) \
	  --top vio_asic_top $(PACKAGE) rtl/asic/vio_asic_top.sv; hierarchy -check -top vio_asic_top; \
	  write_json $(BUILD)/asic/elaborated.json; blackbox $(ASIC_CELLS); \
	  synth -top vio_asic_top -noabc; check -assert; tee -q -o $(BUILD)/asic/utilization.txt stat; \
	  write_verilog -noattr -noexpr $(BUILD)/asic/vio_asic_top.v"
	awk '/design hierarchy/ { found = 1 } found && $$2 == "vio_asic_top" { print "ASIC top: " $$1 " generic cells"; exit }' \
	  $(BUILD)/asic/utilization.txt | grep .
	$(ASIC_CHECK) --constraints flow/asic/vio_asic_top.sdc --check-macros doc/handoff/macros.rst
	sed 's/-divide_by 125/-divide_by 124/' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/divide.sdc
	sed '/-name engine3_clock/,+1d' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/gate.sdc
	sed '$$a set_max_delay -datapath_only 16.667 -from [get_clocks $$core_group] -to [get_clocks usb_clock]' \
	  flow/asic/vio_asic_top.sdc > $(BUILD)/asic/vendor.sdc
	sed 's/ -allow_paths//' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/cut.sdc
	sed 's/-clock imu_spi_clock/-clock core_clock/' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/clock.sdc
	sed 's/^  usb_send_immediate_n}/}/' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/missing.sdc
	sed 's/camera1_pixel_clock -clock_fall/camera1_pixel_clock/' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/edge.sdc
	sed '/camera0_pixel_clock -clock_fall -min/d' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/minimum.sdc
	for planted in divide gate vendor cut clock missing edge minimum; do \
	  if $(ASIC_CHECK) --constraints $(BUILD)/asic/$$planted.sdc > $(BUILD)/asic/$$planted.log; then \
	    echo "planted $$planted constraint: not caught"; exit 1; \
	  fi; \
	  echo "planted $$planted constraint: caught, $$(grep -m 1 -v '^constraints' $(BUILD)/asic/$$planted.log)"; \
	done
	python3 flow/asic/generic_liberty.py --elaborated $(BUILD)/asic/elaborated.json \
	  --netlist $(BUILD)/asic/vio_asic_top.v --output $(BUILD)/asic/vio_generic.lib
	$(call STA_READ,flow/asic/vio_asic_top.sdc,sta)
	! grep -E '^(Warning|Error)' $(BUILD)/asic/sta.log
	grep -E '\(MET\)$$' $(BUILD)/asic/sta.log
	test $$(grep -cE '\(MET\)$$' $(BUILD)/asic/sta.log) -eq 6
	grep '^constraints read' $(BUILD)/asic/sta.log
	grep '^port paths: 57 ports timed, 12 without a path$$' $(BUILD)/asic/sta.log
	sed 's/ camera1_pixel_clock}/}/; s/ -group camera1_pixel_clock//; /camera1_pixel_clock/d' \
	  flow/asic/vio_asic_top.sdc > $(BUILD)/asic/unclocked.sdc
	sed 's#spi_divider/clock_out#spi_divider/clock_output#' flow/asic/vio_asic_top.sdc > $(BUILD)/asic/pin.sdc
	for planted in vendor unclocked pin clock minimum; do \
	  $(call STA_READ,$(BUILD)/asic/$$planted.sdc,sta_$$planted) || true; \
	  found=$$(grep -m 1 -E '^(Warning|Error)' $(BUILD)/asic/sta_$$planted.log) \
	    || { echo "planted $$planted constraint: not caught by OpenSTA"; exit 1; }; \
	  echo "planted $$planted constraint: caught by OpenSTA, $$found"; \
	done

# OpenSTA reads the constraints against the generic netlist, with a Liberty of its cell
# types. A warning or an error fails the check, and so does a run that stops early.
STA_READ = LIBERTY=$(BUILD)/asic/vio_generic.lib NETLIST=$(BUILD)/asic/vio_asic_top.v CONSTRAINTS=$(1) \
  timeout 900 sta -no_init -no_splash -exit flow/asic/read_constraints.tcl > $(BUILD)/asic/$(2).log 2>&1

# The floorplan's sites against the block RAMs and multipliers of both builds (104 slots, then
# 96), with three planted tables that it must reject
floorplan-fit: $(BUILD)/synth/vio_top.json
	$(MAKE) --no-print-directory $(BUILD)/slots96/synth/vio_top.json TOP_PARAMETERS=SLOTS=96 \
	  BUILD=$(BUILD)/slots96
	python3 flow/floorplan.py fit --plant --table flow/floorplan.tsv $< $(BUILD)/slots96/synth/vio_top.json

# Clock crossings, checked on a flattened generic netlist that takes seconds
$(BUILD)/crossings/vio_top.json: $(CORE_SOURCES) $(FPGA_SOURCES) $(ECP5_MODELS)
	@mkdir -p $(BUILD)/crossings
	$(YOSYS) -q -l $(BUILD)/crossings/yosys.log -p "read_slang $(FPGA_SEARCH) --top vio_top \
	  $(addprefix -G ,$(TOP_PARAMETERS)) $(PACKAGE) rtl/fpga/vio_top.sv; hierarchy -top vio_top; \
	  proc; flatten; opt_clean; write_json $@"

crossing-check: $(BUILD)/crossings/vio_top.json
	python3 flow/crossings.py --netlist $<
	python3 flow/crossing_mutants.py --build $(BUILD)/crossings/mutants --search "$(FPGA_SEARCH)"

PNR_CLOCKS := core_clock sdram_clock_internal usb_clock camera0_pixel_clock camera1_pixel_clock

# The committed seed, whose routed figures the release quotes: the one seed of four that
# router1 finished on the 104-slot netlist, in 92 minutes after its placement
# (runs/pnr-104-slots.md). nextpnr is stopped and the target fails at PNR_TIME_LIMIT,
# since seeds that stall in the router run on for hours.
PNR_SEED       ?= 1
PNR_TIME_LIMIT ?= 150m

# The flow places without the floorplan and routes with router1, as the committed seed
# was routed. FLOORPLAN=flow/floorplan.tsv sets the block RAM and multiplier sites with
# nextpnr's pre-place script and checks them on the placed design, and THREADS=n gives
# nextpnr threads.
FLOORPLAN ?=
ROUTER    ?= router1
THREADS   ?=

PNR := $(BUILD)/pnr/seed$(PNR_SEED)

# SEED is the seed of the out-of-context runs, which make pnr would ignore
ifneq ($(filter pnr pnr-seeds,$(MAKECMDGOALS)),)
ifeq ($(origin SEED),command line)
$(error make pnr takes PNR_SEED, not SEED)
endif
endif

pnr: $(BUILD)/synth/vio_top.json $(BUILD)/crossings/vio_top.json $(BUILD)/pin_shell/report.json \
     flow/floorplan.py $(FLOORPLAN)
	rm -rf $(PNR)
	@mkdir -p $(PNR)
	@parameters=$$(cat $(BUILD)/synth/parameters.txt); echo "place and route of vio_top with $$parameters"
	FLOORPLAN_TABLE=$(FLOORPLAN) timeout $(PNR_TIME_LIMIT) $(NEXTPNR) -q $(DEVICE) --json $< \
	  --lpf flow/vio.lpf $(if $(FLOORPLAN),--pre-place flow/floorplan.py) --placer static \
	  --router $(ROUTER) $(if $(THREADS),--threads $(THREADS)) --seed $(PNR_SEED) \
	  --report $(PNR)/report.json --detailed-timing-report --placed-svg $(PNR)/placed.svg \
	  --write $(PNR)/routed.json --textcfg $(PNR)/vio_top.config -l $(PNR)/nextpnr.log \
	  || { status=$$?; [ $$status -ne 124 ] || echo "pnr: seed $(PNR_SEED) stopped at $(PNR_TIME_LIMIT)"; \
	       exit $$status; }
	python3 flow/seed_table.py --critical-paths $(PNR)/nextpnr.log > $(PNR)/critical_paths.txt
	$(if $(FLOORPLAN),python3 flow/floorplan.py check --plant --table $(FLOORPLAN) \
	  --placed $(PNR)/routed.json)
	ecppack --compress $(PNR)/vio_top.config $(PNR)/vio_top.bit
	python3 flow/placement_png.py $(if $(FLOORPLAN),--floorplan $(FLOORPLAN)) \
	  $(PNR)/placed.svg $(PNR)/routed.json $(PNR)/placement.png
	python3 flow/crossings.py --netlist $(BUILD)/crossings/vio_top.json --report $(PNR)/report.json
	python3 flow/report.py $(PNR)/report.json --specification doc/specification.rst \
	  $(addprefix --clock ,$(PNR_CLOCKS))
	python3 flow/io_budget.py --routed $(PNR)/report.json \
	  --placed $(BUILD)/pin_shell/placed.json --lpf flow/vio.lpf

# nextpnr's hold analysis on planted designs, each against the outcome recorded for it
hold-plants:
	python3 flow/hold_plants.py --build $(BUILD)/hold_plants

# Seeds side by side, since nextpnr places and routes on one thread. The release needs
# every clock met on at least two of them, the committed seed among them.
SEEDS ?= 1 2 3 4
SEED_TABLE = python3 flow/seed_table.py --specification doc/specification.rst \
               $(addprefix --clock ,$(PNR_CLOCKS)) --committed $(PNR_SEED) \
               $(addprefix $(BUILD)/pnr/seed,$(SEEDS))

pnr-seeds: $(BUILD)/synth/vio_top.json $(BUILD)/pin_shell/report.json
	$(MAKE) --no-print-directory -k -j$(words $(SEEDS)) $(addprefix pnr-seed-,$(SEEDS)) \
	  || echo "pnr-seeds: not every seed passed its routed checks"
	$(SEED_TABLE) --need 2

pnr-seed-%: $(BUILD)/synth/vio_top.json $(BUILD)/pin_shell/report.json
	@mkdir -p $(BUILD)/pnr
	$(MAKE) --no-print-directory pnr PNR_SEED=$* > $(BUILD)/pnr/seed$*.out 2>&1 \
	  && echo "seed $*: passed" || { echo "seed $*: failed, see $(BUILD)/pnr/seed$*.out"; exit 1; }

# Fmax and worst path of every clock on every seed, from the reports in the build folder
pnr-table:
	$(SEED_TABLE)

# The routed checks of make pnr and the seed table on planted reports, each of which
# they must reject, built from the specification's lists and the placed pin shell
flow-checks: $(BUILD)/pin_shell/report.json
	python3 flow/flow_plants.py --placed $(BUILD)/pin_shell/placed.json --build $(BUILD)/flow_plants

.PHONY: pnr-table flow-checks
CI_CHECKS += flow-checks
ci-flow-checks: ci-io-check

# The whole design is packed for the device with the project's pins. Placing it
# takes over ten minutes, and nextpnr checks bank voltages only when it writes the
# configuration of a placed design, so the I/O standards are checked on the pin
# shell instead. It has every pin of vio_top with the same I/O cells and clocks,
# and places in seconds.
pack-check: $(BUILD)/synth/vio_top.json $(BUILD)/pin_shell/report.json
	@mkdir -p $(BUILD)/pack
	@parameters=$$(cat $(BUILD)/synth/parameters.txt); echo "pack of vio_top with $$parameters"
	$(NEXTPNR) -q $(DEVICE) --json $< --lpf flow/vio.lpf --pack-only \
	  --report $(BUILD)/pack/report.json -l $(BUILD)/pack/nextpnr.log
	python3 flow/report.py --utilization-only $(BUILD)/pack/report.json
	python3 flow/io_cells.py $(BUILD)/pin_shell/report.json $(BUILD)/pack/report.json

$(BUILD)/pin_shell/vio_pin_shell.json: flow/vio_pin_shell.sv $(FPGA_SOURCES) $(ECP5_MODELS)
	@mkdir -p $(BUILD)/pin_shell
	$(VERILATOR) --lint-only -Wall --top-module vio_pin_shell flow/lint.vlt \
	  -y rtl/fpga -y flow/ecp5 flow/vio_pin_shell.sv
	$(YOSYS) -q -l $(BUILD)/pin_shell/yosys.log -p "read_slang -Werror $(FPGA_SEARCH) \
	  --top vio_pin_shell $(PACKAGE) flow/vio_pin_shell.sv; hierarchy -check -top vio_pin_shell; \
	  synth_ecp5 -nowidelut -top vio_pin_shell -json $@"

$(BUILD)/pin_shell/report.json: $(BUILD)/pin_shell/vio_pin_shell.json flow/vio.lpf
	$(NEXTPNR) -q $(DEVICE) --json $< --lpf flow/vio.lpf --placer static --no-route \
	  --textcfg $(BUILD)/pin_shell/vio_pin_shell.config --write $(BUILD)/pin_shell/placed.json \
	  --report $@ -l $(BUILD)/pin_shell/nextpnr.log

# Every pin of the placed shell on its site and with its I/O standard, as the pin plan has them
io-check: $(BUILD)/pin_shell/report.json
	python3 tools/pinplan.py --check-top flow/vio_pin_shell.sv \
	  --check-placed $(BUILD)/pin_shell/placed.json
	python3 flow/report.py --utilization-only $<
	python3 flow/io_budget.py --document doc/interface.rst --placed $(BUILD)/pin_shell/placed.json \
	  --lpf flow/vio.lpf

# Planted faults in copies of the constraints. nextpnr must reject each.
constraint-mutants: $(BUILD)/synth/vio_top.json $(BUILD)/pin_shell/vio_pin_shell.json
	@mkdir -p $(BUILD)/pin_shell/mutants
	python3 flow/constraint_mutants.py --shell $(BUILD)/pin_shell/vio_pin_shell.json \
	  --design $< --lpf flow/vio.lpf --document doc/interface.rst --build $(BUILD)/pin_shell/mutants

# Planted faults of tests/cases/mutants.tsv, each in a copy of the tree
planted-faults:
	python3 tools/mutate.py run --jobs 2 --workdir $(abspath $(BUILD))/mutants

# One unit out of context, every clock timed at FREQUENCY (MHz), with optional
# parameter overrides such as PARAMETERS="BITS=32 DEPTH_LOG2=4". A unit with
# crossings needs INSTANCE, the path of one of its copies in vio_top (core.host),
# to find its synchronizers in the specification's list.
UNIT_SOURCE = $(firstword $(wildcard rtl/core/$(UNIT).sv rtl/fpga/$(UNIT).sv))

ooc:
	@test -n "$(UNIT_SOURCE)" || { echo "usage: make ooc UNIT=<module> [FREQUENCY=67] [PARAMETERS=...]"; exit 1; }
	@mkdir -p $(BUILD)/ooc/$(UNIT)
	$(YOSYS) -q -l $(BUILD)/ooc/$(UNIT)/yosys.log -p "read_slang $(FPGA_SEARCH) \
	  --top $(UNIT) $(addprefix -G ,$(PARAMETERS)) $(PACKAGE) $(UNIT_SOURCE); \
	  synth_ecp5 -nowidelut -top $(UNIT) -json $(BUILD)/ooc/$(UNIT)/$(UNIT).json"
	$(NEXTPNR) -q $(DEVICE) --json $(BUILD)/ooc/$(UNIT)/$(UNIT).json --out-of-context \
	  --freq $(FREQUENCY) --seed $(SEED) --report $(BUILD)/ooc/$(UNIT)/report.json \
	  --detailed-timing-report --sdf $(BUILD)/ooc/$(UNIT)/routed.sdf -l $(BUILD)/ooc/$(UNIT)/nextpnr.log
	python3 flow/report.py $(BUILD)/ooc/$(UNIT)/report.json
	python3 flow/crossings.py --report $(BUILD)/ooc/$(UNIT)/report.json \
	  $(if $(INSTANCE),--scope $(INSTANCE),--no-crossings)
	python3 flow/multiplier_paths.py $(BUILD)/ooc/$(UNIT)/routed.sdf --netlist \
	  $(BUILD)/ooc/$(UNIT)/$(UNIT).json --top $(UNIT) --frequency $(FREQUENCY)

clean:
	rm -rf $(BUILD)/lint $(BUILD)/cells $(BUILD)/pins $(BUILD)/synth $(BUILD)/pnr \
	  $(BUILD)/pack $(BUILD)/pin_shell $(BUILD)/ooc $(BUILD)/mutants $(BUILD)/slots96 $(BUILD)/crossings \
	  $(BUILD)/engine_hierarchy $(CI_LOGS)

# Release checks, outside CI
#
# The four-state run of vio_top in Icarus and the smoke test of the synthesized netlist.
# Each has its own makefile and build folder, and each must also catch its planted fault.
.PHONY: four-state netlist-smoke

four-state:
	$(MAKE) -j2 -C tb/four_state run

netlist-smoke:
	$(MAKE) -C tb/netlist run
