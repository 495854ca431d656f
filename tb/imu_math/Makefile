# Gyro integration and projection unit testbench
REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/imu_math
CORE := $(REPOSITORY)/rtl/core
MODEL := $(REPOSITORY)/model

RTL_SOURCES := $(CORE)/vio_pkg.sv $(REPOSITORY)/rtl/asic/vio_regfile.sv $(REPOSITORY)/rtl/asic/vio_multiplier.sv \
  $(CORE)/imu_multiplier.sv \
  $(CORE)/imu_frame_terms.sv $(CORE)/imu_projection.sv $(CORE)/imu_predictor.sv
MODEL_SOURCES := $(addprefix $(MODEL)/src/,image.cpp gyro.cpp)
TESTBENCH := $(CURDIR)/imu_math_test.cpp

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --public-flat-rw --top-module imu_predictor \
  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# Planted faults in copies of imu_frame_terms, each with the mismatch it must produce
#   theta_rounding  theta rounded with 2^12 in place of 2^13
#   stale_pointers  the walk takes the ring pointers from before a write in its start cycle
PLANTS := theta_rounding stale_pointers

FROM_theta_rounding  := KIND_THETA: return ACCUMULATOR'(64'sd1 <<< 13);
TO_theta_rounding    := KIND_THETA: return ACCUMULATOR'(64'sd1 <<< 12);
CHECK_theta_rounding := mismatch theta

FROM_stale_pointers  := first_address <= index_after_write - count_after_write[7:0];
TO_stale_pointers    := first_address <= ring_write_index - ring_count[7:0];
CHECK_stale_pointers := mismatch frame valid: .* got 0 expected 1 with a ring write 0 cycles into the job, full ring

# Planted fault in a copy of imu_projection: the quotient rounded with 2^(n - 25) in place of
# 2^(n - 24)
QUOTIENT_FROM := START_QUOTIENT:   start_value = ACCUMULATOR'(64'sd1 <<< (15 + int'(length)));
QUOTIENT_TO   := START_QUOTIENT:   start_value = ACCUMULATOR'(64'sd1 <<< (14 + int'(length)));

.PHONY: test lint run planted planted-quotient clean $(PLANTS:%=planted-%)
.SECONDARY:

test: lint run planted planted-quotient

lint:
	verilator --lint-only -Wall $(REPOSITORY)/flow/lint.vlt --top-module imu_predictor $(RTL_SOURCES)
	yosys -q -p "read_slang -Werror $(RTL_SOURCES) --top imu_predictor; hierarchy -check -top imu_predictor; \
	  proc; check -assert"

$(BUILD)/predictor/Vimu_predictor: $(RTL_SOURCES) $(MODEL_SOURCES) $(TESTBENCH)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $@) $(RTL_SOURCES) $(TESTBENCH) $(MODEL_SOURCES) \
	  -o Vimu_predictor > $(dir $@)build.log

$(BUILD)/planted/%/imu_frame_terms.sv: $(CORE)/imu_frame_terms.sv
	@mkdir -p $(dir $@)
	grep -qF "$(FROM_$*)" $<
	sed "s/$(subst [,\[,$(subst ],\],$(FROM_$*)))/$(TO_$*)/" $< > $@
	! cmp -s $< $@

$(BUILD)/planted/%/Vimu_predictor: $(BUILD)/planted/%/imu_frame_terms.sv $(RTL_SOURCES) $(MODEL_SOURCES) $(TESTBENCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $@) \
	  $(filter-out $(CORE)/imu_frame_terms.sv,$(RTL_SOURCES)) $< $(TESTBENCH) $(MODEL_SOURCES) \
	  -o Vimu_predictor > $(dir $@)build.log

$(BUILD)/planted_quotient/imu_projection.sv: $(CORE)/imu_projection.sv
	@mkdir -p $(dir $@)
	grep -qF "$(QUOTIENT_FROM)" $<
	sed "s/$(QUOTIENT_FROM)/$(QUOTIENT_TO)/" $< > $@
	! cmp -s $< $@

$(BUILD)/planted_quotient/Vimu_predictor: $(BUILD)/planted_quotient/imu_projection.sv $(RTL_SOURCES) \
  $(MODEL_SOURCES) $(TESTBENCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $@) \
	  $(filter-out $(CORE)/imu_projection.sv,$(RTL_SOURCES)) $< $(TESTBENCH) $(MODEL_SOURCES) \
	  -o Vimu_predictor > $(dir $@)build.log

run: $(BUILD)/predictor/Vimu_predictor
	timeout 300 $< --seed 1 --frames 400

# each plant must fail the run with its own mismatch
planted: $(PLANTS:%=planted-%)

$(PLANTS:%=planted-%): planted-%: $(BUILD)/planted/%/Vimu_predictor
	! timeout 300 $< --seed 1 --frames 40 > $(BUILD)/planted/$*/run.log 2>&1
	@grep -qE "$(CHECK_$*)" $(BUILD)/planted/$*/run.log \
	  || { echo "planted $*: failed without '$(CHECK_$*)', see $(BUILD)/planted/$*/run.log"; exit 1; }
	@echo "planted $*: caught, first as: $$(grep -m1 -E "$(CHECK_$*)" $(BUILD)/planted/$*/run.log)"

# the planted quotient rounding must be reported in the accumulator of the x quotient
planted-quotient: $(BUILD)/planted_quotient/Vimu_predictor
	! timeout 300 $< --seed 1 --frames 40 > $(BUILD)/planted_quotient/run.log 2>&1
	grep -q "mismatch P x" $(BUILD)/planted_quotient/run.log
	@echo "planted quotient rounding: caught, first as: $$(grep -m1 mismatch $(BUILD)/planted_quotient/run.log)"

clean:
	rm -rf $(BUILD)
