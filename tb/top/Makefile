# Top-level testbench of vio_top (run from the repository root with make -C tb/top)

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
MAKEFLAGS   += --no-print-directory

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
# SLOTS=104 builds the 208-feature top level in a folder of its own
SLOTS     ?= 96
BUILD     := $(ROOT)/build/tbtop$(if $(filter 96,$(SLOTS)),,$(SLOTS))
VERILATOR := verilator
JOBS      ?= 8

# Clocks need an evaluation at nearly every nanosecond, and a --threads 4 model ran
# three times slower, so the model is single-threaded.
THREADS   ?= 1

MODEL_LIBRARIES := $(ROOT)/build/model/libvioscene.a $(ROOT)/build/model/libviomodel.a

RTL := $(ROOT)/rtl/core/vio_pkg.sv $(ROOT)/rtl/fpga/vio_top.sv
RTL_DEPENDENCIES := $(wildcard $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/fpga/*.sv $(HERE)/ecp5/*.sv)
TESTBENCH := $(HERE)/main.cpp $(HERE)/harness.cpp $(HERE)/devices.cpp $(HERE)/host.cpp \
             $(HERE)/scenarios.cpp $(ROOT)/tb/sdram/sdram_model.cpp
HEADERS := $(wildcard $(HERE)/*.hpp) $(ROOT)/tb/sdram/sdram_model.h $(ROOT)/tb/host/ft232h_model.hpp \
           $(ROOT)/tb/host/host_packets.hpp

CXXFLAGS := -std=c++17 -O2 -DVIO_SLOTS=$(SLOTS) -I$(HERE) -I$(ROOT)/tb/sdram -I$(ROOT)/tb/host -I$(ROOT)/model/include

# The ECP5 primitives come from ecp5/ here, ahead of everything else, so the PLL's
# outputs are the testbench's clocks.
VERILATOR_FLAGS := --cc --exe --build --top-module vio_top -GSLOTS=$(SLOTS) --pins-inout-enables -Wno-fatal \
                   -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                   -y $(HERE)/ecp5 -y $(ROOT)/rtl/fpga -y $(ROOT)/rtl/core $(HERE)/harness.vlt \
                   --build-jobs $(JOBS) -CFLAGS "$(CXXFLAGS)" -LDFLAGS "$(MODEL_LIBRARIES) -pthread"

CI_TIMEOUT ?= 900

.PHONY: all build model ci fullsize fullsize-208 fullrun coverage smoke clean

all: build

model:
	$(MAKE) -C $(ROOT)/model --no-print-directory all

$(BUILD)/obj/Vvio_top: $(RTL_DEPENDENCIES) $(TESTBENCH) $(HEADERS) $(HERE)/harness.vlt | model
	@mkdir -p $(BUILD)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) --threads $(THREADS) --Mdir $(BUILD)/obj $(RTL) $(TESTBENCH) \
	  > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

$(BUILD)/coverage/Vvio_top: $(RTL_DEPENDENCIES) $(TESTBENCH) $(HEADERS) $(HERE)/harness.vlt | model
	@mkdir -p $(BUILD)/coverage
	$(VERILATOR) $(VERILATOR_FLAGS) --coverage --threads 1 \
	  --Mdir $(BUILD)/coverage $(RTL) $(TESTBENCH) > $(BUILD)/coverage_build.log 2>&1 \
	  || { tail -40 $(BUILD)/coverage_build.log; exit 1; }

build: $(BUILD)/obj/Vvio_top

smoke: build
	timeout $(CI_TIMEOUT) $(BUILD)/obj/Vvio_top --repository $(ROOT) --test smoke

# Every test of the set in its own process, JOBS at a time, ending with the summary line
ci: build
	timeout $(CI_TIMEOUT) $(BUILD)/obj/Vvio_top --repository $(ROOT) --ci --jobs $(JOBS) --log $(BUILD)/ci

fullsize: build
	$(BUILD)/obj/Vvio_top --repository $(ROOT) --test fullsize --log $(BUILD)/fullsize --figures $(BUILD)/fullsize.txt

# the same frame pair at 208 features per camera, on the 104-slot build
fullsize-208:
	$(MAKE) SLOTS=104 build
	$(ROOT)/build/tbtop104/obj/Vvio_top --repository $(ROOT) --test fullsize208 --log $(ROOT)/build/tbtop104/fullsize \
	  --figures $(ROOT)/build/tbtop104/fullsize.txt

# 300 frames per camera at worst-case load, about 1.5 hours
fullrun: build
	$(BUILD)/obj/Vvio_top --repository $(ROOT) --test fullrun --log $(BUILD)/fullrun --figures $(BUILD)/fullrun.txt

coverage: $(BUILD)/coverage/Vvio_top
	rm -f $(BUILD)/coverage/*.dat.part
	timeout 1800 $(BUILD)/coverage/Vvio_top --repository $(ROOT) --ci --jobs $(JOBS) --log $(BUILD)/coverage \
	  --coverage $(BUILD)/coverage
	verilator_coverage --write $(BUILD)/coverage/merged.dat $(BUILD)/coverage/*.dat.part
	verilator_coverage --annotate $(BUILD)/coverage/annotated $(BUILD)/coverage/merged.dat | tail -2
	@for type in line branch toggle; do \
	  echo -n "$$type: "; \
	  verilator_coverage --filter-type $$type --annotate $(BUILD)/coverage/$$type $(BUILD)/coverage/merged.dat \
	    | grep Total; \
	done

clean:
	rm -rf $(BUILD)
