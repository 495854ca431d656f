# Bridge testbench of the ASIC top

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c

HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT  := $(abspath $(HERE)/../..)
SLOTS ?= 104
BUILD ?= $(ROOT)/build/tbasic$(SLOTS)
JOBS  ?= 3

RTL_ROOT ?= $(ROOT)/rtl
RTL := $(RTL_ROOT)/core/vio_pkg.sv $(RTL_ROOT)/asic/vio_asic_top.sv
RTL_DEPENDENCIES := $(wildcard $(RTL_ROOT)/core/*.sv $(RTL_ROOT)/asic/*.sv)
TESTBENCH := $(HERE)/asic_tb.cpp
HEADERS   := $(ROOT)/tb/host/ft232h_model.hpp $(ROOT)/tb/host/host_packets.hpp $(ROOT)/tb/host/host_bench.hpp

VERILATOR_FLAGS := --cc --exe --build --top-module vio_asic_top -GSLOTS=$(SLOTS) \
                   -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                   -y $(RTL_ROOT)/asic -y $(RTL_ROOT)/core $(HERE)/asic_tb.vlt \
                   --build-jobs $(JOBS) -CFLAGS "-std=c++17 -O2 -I$(ROOT)/tb/host"

.PHONY: all build test clean

all: build

$(BUILD)/obj/Vvio_asic_top: $(RTL_DEPENDENCIES) $(TESTBENCH) $(HEADERS) $(HERE)/asic_tb.vlt
	@mkdir -p $(BUILD)/obj
	@echo "bridge testbench of vio_asic_top with SLOTS=$(SLOTS) in $(BUILD)"
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(RTL) $(TESTBENCH) \
	  > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

build: $(BUILD)/obj/Vvio_asic_top

test: build
	timeout 600 $(BUILD)/obj/Vvio_asic_top

clean:
	rm -rf $(BUILD)
