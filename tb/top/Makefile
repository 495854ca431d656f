# Top-level testbench of vio_top (run from the repository root with make -C tb/top)

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
MAKEFLAGS   += --no-print-directory

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
# Slots per engine: 104 is the product build (208 features per camera), SLOTS=96 gives the
# 192-feature build. Each has a build folder of its own.
SLOTS     ?= 104
BUILD     := $(ROOT)/build/tbtop$(SLOTS)
VERILATOR := verilator
JOBS      ?= 8

# Clocks need an evaluation at nearly every nanosecond, and a --threads 4 model ran
# three times slower, so the model is single-threaded.
THREADS   ?= 1

MODEL_LIBRARIES := $(ROOT)/build/model/libvioscene.a $(ROOT)/build/model/libviomodel.a

RTL := $(ROOT)/rtl/core/vio_pkg.sv $(ROOT)/rtl/fpga/vio_top.sv
RTL_DEPENDENCIES := $(wildcard $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/fpga/*.sv $(HERE)/ecp5/*.sv) \
                    $(ROOT)/flow/ecp5/MULT18X18D.sv
TESTBENCH := $(HERE)/main.cpp $(HERE)/harness.cpp $(HERE)/devices.cpp $(HERE)/host.cpp \
             $(HERE)/scenarios.cpp $(ROOT)/tb/sdram/sdram_model.cpp
HEADERS := $(wildcard $(HERE)/*.hpp) $(ROOT)/tb/sdram/sdram_model.h $(ROOT)/tb/host/ft232h_model.hpp \
           $(ROOT)/tb/host/host_packets.hpp

CXXFLAGS := -std=c++17 -O2 -DVIO_SLOTS=$(SLOTS) -I$(HERE) -I$(ROOT)/tb/sdram -I$(ROOT)/tb/host -I$(ROOT)/model/include

# The ECP5 primitives come from ecp5/ here, ahead of everything else, so the PLL's
# outputs are the testbench's clocks. The multiplier block has only the flow's model.
VERILATOR_FLAGS := --cc --exe --build --top-module vio_top -GSLOTS=$(SLOTS) --pins-inout-enables -Wno-fatal \
                   -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                   -y $(HERE)/ecp5 -y $(ROOT)/rtl/fpga -y $(ROOT)/rtl/core -y $(ROOT)/flow/ecp5 \
                   $(HERE)/harness.vlt \
                   --build-jobs $(JOBS) -CFLAGS "$(CXXFLAGS)" -LDFLAGS "$(MODEL_LIBRARIES) -pthread"

CI_TIMEOUT ?= 1800

.PHONY: all build model ci plant-build plant-store-error collision-build plant-collision fullsize \
        fullsize-208 fullsize-192 projection-time fullrun fullrun-208 fullrun-192 coverage smoke run-test clean

all: build

model:
	$(MAKE) -C $(ROOT)/model --no-print-directory all

$(BUILD)/obj/Vvio_top: $(RTL_DEPENDENCIES) $(TESTBENCH) $(HEADERS) $(HERE)/harness.vlt | model
	@mkdir -p $(BUILD)/obj
	@echo "top-level testbench of vio_top with SLOTS=$(SLOTS) in $(BUILD)"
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

# one named test, as in make -C tb/top run-test TEST=tracking
run-test: build
	@test -n "$(TEST)" || { echo "usage: make -C tb/top run-test TEST=<name>"; exit 1; }
	timeout $(CI_TIMEOUT) $(BUILD)/obj/Vvio_top --repository $(ROOT) --test $(TEST)

# Every test of the set in its own process, JOBS at a time, ending with the summary line, then
# the planted RTL faults
ci: build plant-build collision-build
	@echo "CI set on vio_top with SLOTS=$(SLOTS)"
	timeout $(CI_TIMEOUT) $(BUILD)/obj/Vvio_top --repository $(ROOT) --ci --jobs $(JOBS) --log $(BUILD)/ci
	$(MAKE) plant-store-error
	$(MAKE) plant-collision

# Planted RTL fault: engine contexts of local slot 7 end level 1 with store_error on a clean
# tile. The patched engine is found ahead of rtl/core, in a model of its own, and the tracking
# test must report those records as differing from the model.
PLANT_BUILD := $(BUILD)/plant_store_error
PLANT_FROM  := if (tile_row.error || context_tile_error[tile_row.tag[1:0]]) begin
PLANT_TO    := if (tile_row.error || context_tile_error[tile_row.tag[1:0]] || (context_slot[tile_row.tag[1:0]] == 7 \&\& context_level[tile_row.tag[1:0]] == 1)) begin

$(PLANT_BUILD)/obj/Vvio_top: $(RTL_DEPENDENCIES) $(TESTBENCH) $(HEADERS) $(HERE)/harness.vlt | model
	@mkdir -p $(PLANT_BUILD)/rtl $(PLANT_BUILD)/obj
	sed 's/$(subst [,\[,$(subst ],\],$(PLANT_FROM)))/$(PLANT_TO)/' $(ROOT)/rtl/core/tracking_engine.sv \
	  > $(PLANT_BUILD)/rtl/tracking_engine.sv
	grep -q "context_slot\[tile_row.tag\[1:0\]\] == 7" $(PLANT_BUILD)/rtl/tracking_engine.sv \
	  || { echo "planted_store_error: the engine line to patch is gone"; exit 1; }
	$(VERILATOR) $(subst -y $(HERE)/ecp5,-y $(HERE)/ecp5 -y $(PLANT_BUILD)/rtl,$(VERILATOR_FLAGS)) --threads $(THREADS) \
	  --Mdir $(PLANT_BUILD)/obj $(RTL) $(TESTBENCH) > $(PLANT_BUILD)/build.log 2>&1 \
	  || { tail -40 $(PLANT_BUILD)/build.log; exit 1; }

plant-build: $(PLANT_BUILD)/obj/Vvio_top

plant-store-error: plant-build
	@if timeout $(CI_TIMEOUT) $(PLANT_BUILD)/obj/Vvio_top --repository $(ROOT) --test tracking \
	     > $(PLANT_BUILD)/tracking.log 2>&1; then \
	  echo "planted_store_error: failed, the tracking test passes on an engine with spurious store errors"; \
	  exit 1; \
	fi
	@caught=$$(grep -c 'status rtl 4 model 0' $(PLANT_BUILD)/tracking.log || true); \
	if [ "$$caught" -eq 0 ]; then \
	  echo "planted_store_error: failed, the tracking test fails for another reason"; \
	  grep FAIL $(PLANT_BUILD)/tracking.log | head -5; exit 1; \
	fi; \
	echo "planted_store_error: passed, caught in $$caught records reported as store_error against the model's tracked"

# Planted RTL fault: a pyramid line buffer written at the column it reads, so its ports meet on a
# word in the first frame. The memory's read-write check must end the smoke test as failed.
COLLISION_BUILD := $(BUILD)/plant_collision
COLLISION_FROM  := .write_address (column_b),
COLLISION_TO    := .write_address (column[ADDRESS_BITS-1:0]),

$(COLLISION_BUILD)/obj/Vvio_top: $(RTL_DEPENDENCIES) $(TESTBENCH) $(HEADERS) $(HERE)/harness.vlt | model
	@mkdir -p $(COLLISION_BUILD)/rtl $(COLLISION_BUILD)/obj
	sed 's/$(COLLISION_FROM)/$(subst [,\[,$(subst ],\],$(COLLISION_TO)))/' $(ROOT)/rtl/core/pyramid_level.sv \
	  > $(COLLISION_BUILD)/rtl/pyramid_level.sv
	grep -qF "$(COLLISION_TO)" $(COLLISION_BUILD)/rtl/pyramid_level.sv \
	  || { echo "planted_collision: the line buffer line to patch is gone"; exit 1; }
	$(VERILATOR) $(subst -y $(HERE)/ecp5,-y $(HERE)/ecp5 -y $(COLLISION_BUILD)/rtl,$(VERILATOR_FLAGS)) --threads $(THREADS) \
	  --Mdir $(COLLISION_BUILD)/obj $(RTL) $(TESTBENCH) > $(COLLISION_BUILD)/build.log 2>&1 \
	  || { tail -40 $(COLLISION_BUILD)/build.log; exit 1; }

collision-build: $(COLLISION_BUILD)/obj/Vvio_top

plant-collision: collision-build
	@if timeout $(CI_TIMEOUT) $(COLLISION_BUILD)/obj/Vvio_top --repository $(ROOT) --test smoke \
	     > $(COLLISION_BUILD)/smoke.log 2>&1; then \
	  echo "planted_collision: failed, the smoke test passes with a line buffer whose ports meet"; exit 1; \
	fi
	@grep -qE 'Assertion failed in TOP\.vio_top\.core\.video\[[01]\]\.builder\.reduce[0-9]\.line_buffer: read and write of word [0-9]+ in one cycle' \
	  $(COLLISION_BUILD)/smoke.log || { echo "planted_collision: failed, the smoke test fails for another reason"; \
	  tail -5 $(COLLISION_BUILD)/smoke.log; exit 1; }
	@echo "planted_collision: passed, the smoke test ended by $$(grep -m1 -o 'TOP\.vio_top[^:]*' $(COLLISION_BUILD)/smoke.log)"

# A frame pair at 752x480 with every slot live, 2 x SLOTS features per camera: 208 on the default
# build, 192 with SLOTS=96. fullsize-208 and fullsize-192 name the build.
FULLSIZE_TEST := $(if $(filter 96,$(SLOTS)),fullsize,fullsize208)

fullsize: build
	@echo "fullsize: test $(FULLSIZE_TEST) on vio_top with SLOTS=$(SLOTS)"
	$(BUILD)/obj/Vvio_top --repository $(ROOT) --test $(FULLSIZE_TEST) --log $(BUILD)/fullsize \
	  --figures $(BUILD)/fullsize.txt

fullsize-208:
	$(MAKE) SLOTS=104 fullsize

fullsize-192:
	$(MAKE) SLOTS=96 fullsize

# The pass-start wait on the projection at 192 and 208 features per camera in gyro mode, with the
# IMU ring full in the last frames, about ten minutes per build
projection-time:
	$(MAKE) SLOTS=96 build
	$(MAKE) SLOTS=104 build
	$(ROOT)/build/tbtop96/obj/Vvio_top --repository $(ROOT) --test projection_time \
	  --log $(ROOT)/build/tbtop96/projection_time --figures $(ROOT)/build/tbtop96/projection_time.txt
	$(ROOT)/build/tbtop104/obj/Vvio_top --repository $(ROOT) --test projection_time208 \
	  --log $(ROOT)/build/tbtop104/projection_time --figures $(ROOT)/build/tbtop104/projection_time.txt

# 300 frames per camera at worst-case load (2 x SLOTS features) in gyro mode, two to three hours.
# The 208-feature scene sets a divergence limit. FULLRUN_FRAMES=4 runs the same in a few minutes.
FULLRUN_TEST   := $(if $(filter 96,$(SLOTS)),fullrun,fullrun208)
FULLRUN_FRAMES ?= 300
fullrun: build
	@echo "fullrun: test $(FULLRUN_TEST), $(FULLRUN_FRAMES) frames on vio_top with SLOTS=$(SLOTS)"
	$(BUILD)/obj/Vvio_top --repository $(ROOT) --test $(FULLRUN_TEST) --set frames=$(FULLRUN_FRAMES) \
	  --log $(BUILD)/$(FULLRUN_TEST) --figures $(BUILD)/$(FULLRUN_TEST).txt

fullrun-208:
	$(MAKE) SLOTS=104 fullrun

fullrun-192:
	$(MAKE) SLOTS=96 fullrun

# An instrumented test runs about six times slower, so the set needs about ten jobs to end
# within the limit
COVERAGE_TIMEOUT ?= 5400
coverage: $(BUILD)/coverage/Vvio_top
	@echo "coverage of the CI set on vio_top with SLOTS=$(SLOTS)"
	rm -f $(BUILD)/coverage/*.dat.part
	timeout $(COVERAGE_TIMEOUT) $(BUILD)/coverage/Vvio_top --repository $(ROOT) --ci --jobs $(JOBS) --log $(BUILD)/coverage \
	  --set test_timeout=3600 \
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
