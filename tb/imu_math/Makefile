# Gyro integration and projection unit testbench
REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/imu_math
CORE := $(REPOSITORY)/rtl/core
MODEL := $(REPOSITORY)/model

RTL_SOURCES := $(CORE)/vio_pkg.sv $(REPOSITORY)/rtl/asic/vio_regfile.sv $(CORE)/imu_multiplier.sv \
  $(CORE)/imu_frame_terms.sv $(CORE)/imu_projection.sv $(CORE)/imu_predictor.sv
MODEL_SOURCES := $(addprefix $(MODEL)/src/,image.cpp gyro.cpp)
TESTBENCH := $(CURDIR)/imu_math_test.cpp

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --public-flat-rw --top-module imu_predictor \
  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# Planted faults: theta rounded with 2^12 in place of 2^13, and the quotient with 2^(n - 25) in
# place of 2^(n - 24)
PLANTED_FROM := KIND_THETA: return ACCUMULATOR'(64'sd1 <<< 13);
PLANTED_TO   := KIND_THETA: return ACCUMULATOR'(64'sd1 <<< 12);
QUOTIENT_FROM := START_QUOTIENT:   start_value = ACCUMULATOR'(64'sd1 <<< (15 + int'(length)));
QUOTIENT_TO   := START_QUOTIENT:   start_value = ACCUMULATOR'(64'sd1 <<< (14 + int'(length)));

.PHONY: test lint run planted planted-quotient clean

test: lint run planted planted-quotient

lint:
	verilator --lint-only -Wall $(REPOSITORY)/flow/lint.vlt --top-module imu_predictor $(RTL_SOURCES)
	yosys -q -p "read_slang -Werror $(RTL_SOURCES) --top imu_predictor; hierarchy -check -top imu_predictor; \
	  proc; check -assert"

$(BUILD)/predictor/Vimu_predictor: $(RTL_SOURCES) $(MODEL_SOURCES) $(TESTBENCH)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --Mdir $(dir $@) $(RTL_SOURCES) $(TESTBENCH) $(MODEL_SOURCES) \
	  -o Vimu_predictor > $(dir $@)build.log

$(BUILD)/planted/imu_frame_terms.sv: $(CORE)/imu_frame_terms.sv
	@mkdir -p $(dir $@)
	grep -qF "$(PLANTED_FROM)" $<
	sed "s/$(PLANTED_FROM)/$(PLANTED_TO)/" $< > $@
	! cmp -s $< $@

$(BUILD)/planted/Vimu_predictor: $(BUILD)/planted/imu_frame_terms.sv $(RTL_SOURCES) $(MODEL_SOURCES) $(TESTBENCH)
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

# the planted rounding must be reported as a theta mismatch
planted: $(BUILD)/planted/Vimu_predictor
	! timeout 300 $< --seed 1 --frames 40 > $(BUILD)/planted/run.log 2>&1
	grep -q "theta" $(BUILD)/planted/run.log
	@echo "planted theta rounding: caught, first as: $$(grep -m1 mismatch $(BUILD)/planted/run.log)"

# the planted quotient rounding must be reported in the accumulator of the x quotient
planted-quotient: $(BUILD)/planted_quotient/Vimu_predictor
	! timeout 300 $< --seed 1 --frames 40 > $(BUILD)/planted_quotient/run.log 2>&1
	grep -q "mismatch P x" $(BUILD)/planted_quotient/run.log
	@echo "planted quotient rounding: caught, first as: $$(grep -m1 mismatch $(BUILD)/planted_quotient/run.log)"

clean:
	rm -rf $(BUILD)
