# Unit testbenches of capture and pyramid builder
REPOSITORY := $(abspath ../..)
CELLS ?= asic
BUILD := $(REPOSITORY)/build/video/$(CELLS)
MODEL_LIBRARY := $(REPOSITORY)/build/model/libviomodel.a

PACKAGE := $(REPOSITORY)/rtl/core/vio_pkg.sv
CELL_NAMES := vio_sram_dp vio_sram_2clock vio_regfile vio_clock_gate vio_clock_divider vio_sync_cell \
              vio_reset_sync
CELL_SOURCES := $(CELL_NAMES:%=$(REPOSITORY)/rtl/$(CELLS)/%.sv) $(REPOSITORY)/rtl/core/vio_async_fifo.sv
PYRAMID_SOURCES := $(REPOSITORY)/rtl/core/pyramid_level.sv $(REPOSITORY)/rtl/core/pyramid_packer.sv \
                   $(REPOSITORY)/rtl/core/pyramid_builder.sv
CAPTURE_SOURCES := $(REPOSITORY)/rtl/core/capture_front.sv $(REPOSITORY)/rtl/core/capture_pipeline.sv \
                   $(REPOSITORY)/rtl/core/capture_i2c.sv $(REPOSITORY)/rtl/core/sensor_capture.sv

VERILATOR_FLAGS := --cc --exe --build -j 4 -Wall -Wno-UNUSEDPARAM --x-assign unique --x-initial unique \
                   -CFLAGS "-std=c++17 -O2 -I$(REPOSITORY)/model/include" -LDFLAGS "$(MODEL_LIBRARY)"

.PHONY: all test plant clean model-library

all: $(BUILD)/pyramid/Vpyramid_builder $(BUILD)/capture/Vcapture_pair

# the model's own make decides whether the library is out of date
$(MODEL_LIBRARY): model-library
	@true

model-library:
	$(MAKE) -C $(REPOSITORY)/model $(MODEL_LIBRARY)

$(BUILD)/pyramid/Vpyramid_builder: pyramid_test.cpp $(PACKAGE) $(CELL_SOURCES) $(PYRAMID_SOURCES) $(MODEL_LIBRARY)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/pyramid --top-module pyramid_builder \
	  $(PACKAGE) $(CELL_SOURCES) $(PYRAMID_SOURCES) $(abspath pyramid_test.cpp) -o Vpyramid_builder

$(BUILD)/capture/Vcapture_pair: capture_test.cpp capture_pair.sv $(PACKAGE) $(CELL_SOURCES) $(CAPTURE_SOURCES) $(MODEL_LIBRARY)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --public-flat-rw --Mdir $(BUILD)/capture --top-module capture_pair \
	  $(PACKAGE) $(CELL_SOURCES) $(CAPTURE_SOURCES) $(abspath capture_pair.sv) $(abspath capture_test.cpp) -o Vcapture_pair

# A copy of the channel whose I2C window opens with the channel's own two-cycle reset window,
# as before the master's out-of-reset flag was brought back to the core
I2C_GATE_PLANT := $(BUILD)/capture_i2c_gate/sensor_capture.sv

$(I2C_GATE_PLANT): $(REPOSITORY)/rtl/core/sensor_capture.sv
	@mkdir -p $(dir $@)
	sed 's/assign i2c_resetting = channel_resetting | ~i2c_running;/assign i2c_resetting = channel_resetting;/' $< > $@
	! cmp -s $< $@

$(BUILD)/capture_i2c_gate/Vcapture_pair: capture_test.cpp capture_pair.sv $(PACKAGE) $(CELL_SOURCES) $(CAPTURE_SOURCES) $(MODEL_LIBRARY) $(I2C_GATE_PLANT)
	verilator $(VERILATOR_FLAGS) --public-flat-rw --Mdir $(BUILD)/capture_i2c_gate --top-module capture_pair \
	  $(PACKAGE) $(CELL_SOURCES) $(filter-out %/sensor_capture.sv,$(CAPTURE_SOURCES)) $(I2C_GATE_PLANT) \
	  $(abspath capture_pair.sv) $(abspath capture_test.cpp) -o Vcapture_pair

# every check must also fail once on a planted error
test: all
	$(BUILD)/pyramid/Vpyramid_builder
	$(BUILD)/capture/Vcapture_pair
	$(MAKE) plant

# Each plant counts only when the run fails with exit 1 and names the pixel it changes
plant: all $(BUILD)/capture_i2c_gate/Vcapture_pair
	$(BUILD)/pyramid/Vpyramid_builder --plant > $(BUILD)/pyramid_plant.log 2>&1 && status=0 || status=$$?; \
	  test $$status -eq 1 && grep -qE '^FAIL .*: level 2 row 5 x 3 got [0-9]+ want [0-9]+' $(BUILD)/pyramid_plant.log
	$(BUILD)/capture/Vcapture_pair --plant > $(BUILD)/capture_plant.log 2>&1 && status=0 || status=$$?; \
	  test $$status -eq 1 && grep -qE '^FAIL .*: pixel \(17, 33\) raw ' $(BUILD)/capture_plant.log
	$(BUILD)/capture_i2c_gate/Vcapture_pair > $(BUILD)/capture_i2c_gate.log 2>&1 && status=0 || status=$$?; \
	  test $$status -eq 1 && grep -q "^FAIL I2C command taken while its master is in reset" $(BUILD)/capture_i2c_gate.log

clean:
	rm -rf $(BUILD)/pyramid $(BUILD)/capture $(BUILD)/capture_i2c_gate
