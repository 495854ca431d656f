# Smoke test of the synthesized netlist (run from the repository root with make netlist-smoke)

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
MAKEFLAGS   += --no-print-directory

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)

# Slots per engine, 104 (the product build) or 96, each in a folder of its own. A BUILD given to
# the root makefile is relative to the root, so this one is fixed.
SLOTS ?= 104
override BUILD := $(ROOT)/build/netlist-$(SLOTS)

YOSYS     := yosys
VERILATOR := verilator
JOBS      ?= 3
TIMEOUT   ?= 3600

.DELETE_ON_ERROR:
.PHONY: all netlist build run clean

all: run

# Synthesis as the synth target runs it, written as a Verilog netlist
ECP5_CELLS := $(sort $(wildcard $(ROOT)/flow/ecp5/*.sv))
BLACKBOXES := $(foreach cell,$(ECP5_CELLS),--blackboxed-module $(basename $(notdir $(cell))))
SOURCES    := $(wildcard $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/fpga/*.sv) $(ECP5_CELLS)

$(BUILD)/vio_top.v: $(SOURCES)
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(YOSYS) -q -l $(BUILD)/yosys.log -p "read_slang -y rtl/fpga -y rtl/core \
	  -y flow/ecp5 -Y .sv $(BLACKBOXES) --top vio_top -G SLOTS=$(SLOTS) rtl/core/vio_pkg.sv \
	  rtl/fpga/vio_top.sv; \
	  synth_ecp5 -nowidelut -top vio_top; tee -q -o $(BUILD)/utilization.txt stat; \
	  write_verilog -noattr $@"

netlist: $(BUILD)/vio_top.v

# Cell models
#
# LUT4, CCU2C, TRELLIS_FF and TRELLIS_DPR16X4 come from the installed library. Its
# TRELLIS_IO compares T with Z, which Verilator rejects at the pins, so ours is read first
# and the installed one is dropped as a duplicate. The library has DP16KD as a black box, so
# it is modelled here, and MULT18X18D, which it lacks, is the flow's model. The PLL and DDR
# output cells are those of the top-level testbench, whose PLL outputs are driven from C++.
CELL_LIBRARY := $(shell $(YOSYS)-config --datdir)/ecp5
CELLS := $(HERE)/TRELLIS_IO.sv $(CELL_LIBRARY)/common_sim.vh $(CELL_LIBRARY)/ccu2c_sim.vh \
         $(HERE)/DP16KD.sv $(ROOT)/flow/ecp5/MULT18X18D.sv $(ROOT)/tb/top/ecp5/EHXPLLL.sv \
         $(ROOT)/tb/top/ecp5/ODDRX1F.sv

# The IMU and sensor models are the top-level testbench's, and the bit-exact model gives the
# expected build replies, feature records and trace entries.
MODEL_SOURCES := $(addprefix $(ROOT)/model/src/,image.cpp template.cpp track.cpp record.cpp gyro.cpp \
                   chip.cpp trace.cpp)
TESTBENCH := $(HERE)/netlist_smoke.cpp $(ROOT)/tb/sdram/sdram_model.cpp $(ROOT)/tb/top/devices.cpp \
             $(MODEL_SOURCES)
HEADERS   := $(ROOT)/tb/sdram/sdram_model.h $(ROOT)/tb/host/ft232h_model.hpp \
             $(ROOT)/tb/host/host_packets.hpp $(ROOT)/tb/top/devices.hpp \
             $(wildcard $(ROOT)/model/include/vio/*.hpp)
CXXFLAGS  := -std=c++17 -O2 -DVIO_SLOTS=$(SLOTS) -I$(ROOT)/tb/sdram -I$(ROOT)/tb/host -I$(ROOT)/tb/top \
             -I$(ROOT)/model/include

# The netlist has false combinational loops through LUTs, which Verilator settles by
# iteration, and its cells carry specify blocks, which it ignores.
VERILATOR_FLAGS := --cc --exe --build --top-module vio_top --pins-inout-enables -DNO_INCLUDES \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
                   --threads 1 --build-jobs $(JOBS) -CFLAGS "$(CXXFLAGS)"

$(BUILD)/obj/Vvio_top: $(BUILD)/vio_top.v $(CELLS) $(TESTBENCH) $(HEADERS)
	@mkdir -p $(BUILD)/obj
	@started=$$(date +%s); \
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(CELLS) $(BUILD)/vio_top.v $(TESTBENCH) \
	  > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }; \
	echo "netlist model built in $$(( $$(date +%s) - started )) s"

build: $(BUILD)/obj/Vvio_top

# The smoke test must pass, and each planted fault must fail it on the check that names the fault
PLANTS := lost-byte imu-miso trace-readout

run: $(BUILD)/obj/Vvio_top
	@echo "netlist smoke test of vio_top with SLOTS=$(SLOTS)"
	@printf '%s\n' smoke $(PLANTS) | xargs -P $(JOBS) -I {} bash -c \
	  'option=$$( [ {} = smoke ] || echo --plant-{} ); \
	   timeout $(TIMEOUT) $< $$option > $(BUILD)/{}.log 2>&1 || true'
	@status=0; \
	cat $(BUILD)/smoke.log; \
	grep -q '^netlist smoke: passed' $(BUILD)/smoke.log || status=1; \
	caught() { \
	  if grep -q "^netlist smoke $$2: failed" $(BUILD)/$$1.log && grep -q "^FAIL .*$$3" $(BUILD)/$$1.log; then \
	    echo "planted $$1: caught"; \
	  else \
	    echo "planted $$1: missed, see $(BUILD)/$$1.log"; \
	    status=1; \
	  fi; \
	}; \
	caught lost-byte "with a byte lost at the bridge" "did not decode to a record"; \
	caught imu-miso "with IMU MISO inverted" "IMU sample [0-9]*: the part sent"; \
	caught trace-readout "with the trace read one entry late" "trace engine [0-3] slot"; \
	exit $$status

clean:
	rm -rf $(BUILD)
