# Tracking engine unit testbench
REPOSITORY := $(abspath ../..)
BUILD := $(REPOSITORY)/build/engine
RTL := $(REPOSITORY)/rtl
MODEL := $(REPOSITORY)/model

RTL_SOURCES := $(RTL)/core/vio_pkg.sv $(RTL)/asic/vio_sram_dp.sv $(RTL)/asic/vio_regfile.sv \
  $(RTL)/asic/vio_multiplier.sv $(RTL)/core/engine_lanes.sv $(RTL)/core/engine_update.sv \
  $(RTL)/core/vio_beat_sender.sv $(RTL)/core/tracking_engine.sv
MODEL_SOURCES := $(addprefix $(MODEL)/src/,image.cpp template.cpp track.cpp record.cpp chip.cpp gyro.cpp)
TESTBENCH := $(CURDIR)/tb_engine.cpp
CONTROL_SOURCES := $(RTL)/core/vio_pkg.sv $(RTL)/asic/vio_sram_dp.sv $(RTL)/core/tracking_control.sv
CONTROL_TESTBENCH := $(CURDIR)/tb_control.cpp

VERILATOR_FLAGS := --cc --exe --build -j 8 \
  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

.PHONY: test lint update run held-tiles planted full-load control record-link four-state clear-meets-set \
        ooc clean

# A plant counts only when its run fails with exit 1 and prints the failure it plants:
# $(call caught,name,seconds,command,expected line)
caught = timeout $(2) $(3) > $(BUILD)/plant-$(1).log 2>&1 && status=0 || status=$$?; \
  if [ $$status -eq 1 ] && grep -qE '$(4)' $(BUILD)/plant-$(1).log; then \
    echo "plant $(1): caught, $$(grep -m1 -E '$(4)' $(BUILD)/plant-$(1).log)"; \
  else \
    echo "plant $(1): not caught (exit $$status), see $(BUILD)/plant-$(1).log"; exit 1; \
  fi

test: lint update run held-tiles planted full-load control record-link four-state clear-meets-set

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tracking_engine $(RTL_SOURCES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tracking_engine -GSLOTS=104 -GENGINE=3 $(RTL_SOURCES)
	yosys -q -p "read_slang $(RTL_SOURCES) --top tracking_engine; hierarchy -top tracking_engine; proc; check -assert"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tracking_control $(CONTROL_SOURCES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tracking_control -GSLOTS=104 -GCAMERA=1 $(CONTROL_SOURCES)
	yosys -q -p "read_slang $(CONTROL_SOURCES) --top tracking_control; hierarchy -top tracking_control; proc; check -assert"

# engine 0 at 96 slots, engine 3 (camera 1, upper half) at 104 slots
$(BUILD)/slots96/Vtracking_engine: ENGINE := 0
$(BUILD)/slots104/Vtracking_engine: ENGINE := 3

$(BUILD)/slots%/Vtracking_engine: $(RTL_SOURCES) $(MODEL_SOURCES) $(TESTBENCH) $(CURDIR)/engine.vlt
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module tracking_engine -GSLOTS=$* -GENGINE=$(ENGINE) \
	  -CFLAGS "-DSLOTS=$* -DENGINE=$(ENGINE)" --Mdir $(dir $@) \
	  $(CURDIR)/engine.vlt $(RTL_SOURCES) $(TESTBENCH) $(MODEL_SOURCES) -o Vtracking_engine

# 288x320 with random clock-enable gaps and slow tiles, then 752x480 at 104 slots
run: $(BUILD)/slots96/Vtracking_engine $(BUILD)/slots104/Vtracking_engine
	timeout 600 $(BUILD)/slots96/Vtracking_engine --seed 1 --frames 6 --disable 10
	timeout 600 $(BUILD)/slots96/Vtracking_engine --seed 2 --frames 6 --latency 200
	timeout 600 $(BUILD)/slots104/Vtracking_engine --seed 3 --width 752 --height 480 --frames 6
	timeout 600 $(BUILD)/slots104/Vtracking_engine --seed 5 --frames 6 --disable 25
	timeout 600 $(BUILD)/slots96/Vtracking_engine --seed 6 --frames 4 --reset-frame 2
	timeout 600 $(BUILD)/slots96/Vtracking_engine --seed 7 --frames 3 --disable 10 --rebuild-idle

# Tiles held back per context for up to 6,000 cycles and served as they fall due, so that tile rows
# are written while the turns idle. The run reports how often that happened and fails if never.
held-tiles: $(BUILD)/slots96/Vtracking_engine $(BUILD)/slots104/Vtracking_engine
	timeout 600 $(BUILD)/slots96/Vtracking_engine --seed 8 --frames 4 --hold-tiles
	timeout 600 $(BUILD)/slots104/Vtracking_engine --seed 9 --frames 3 --disable 15 --hold-tiles

# The lanes with the template read schedule from before reads were tied to a valid turn, so an
# idle context reads the rows of its last slot while the builder rewrites them.
LANES_PLANT := s/template_enable = turn_valid;/template_enable = 1'b1;/; s/template_enable = next_valid;/template_enable = 1'b1;/; s/turn_valid \&\& !upcoming\[0\]/!upcoming[0]/
LANES_SOURCES := $(filter-out $(RTL)/core/engine_lanes.sv,$(RTL_SOURCES))

$(BUILD)/plant_lanes/Vtracking_engine: $(RTL_SOURCES) $(MODEL_SOURCES) $(TESTBENCH) $(CURDIR)/engine.vlt
	@mkdir -p $(dir $@)
	sed "$(LANES_PLANT)" $(RTL)/core/engine_lanes.sv > $(dir $@)engine_lanes.sv
	! grep -q "template_enable = .*_valid" $(dir $@)engine_lanes.sv
	verilator $(VERILATOR_FLAGS) --top-module tracking_engine -GSLOTS=96 -GENGINE=0 \
	  -CFLAGS "-DSLOTS=96 -DENGINE=0" --Mdir $(dir $@) \
	  $(CURDIR)/engine.vlt $(LANES_SOURCES) $(dir $@)engine_lanes.sv $(TESTBENCH) $(MODEL_SOURCES) \
	  -o Vtracking_engine

# The lanes with a tile row read in every cycle of the schedule, valid turn or not, so an idle
# turn reads rows of a context whose tile the store is writing.
TILE_PLANT := s/tile_read_enable  = turn_valid \&\& /tile_read_enable  = /; s/tile_read_enable  = next_valid \&\& /tile_read_enable  = /

$(BUILD)/plant_tile/Vtracking_engine: $(RTL_SOURCES) $(MODEL_SOURCES) $(TESTBENCH) $(CURDIR)/engine.vlt
	@mkdir -p $(dir $@)
	sed "$(TILE_PLANT)" $(RTL)/core/engine_lanes.sv > $(dir $@)engine_lanes.sv
	! grep -q "tile_read_enable  = .*_valid" $(dir $@)engine_lanes.sv
	verilator $(VERILATOR_FLAGS) --top-module tracking_engine -GSLOTS=96 -GENGINE=0 \
	  -CFLAGS "-DSLOTS=96 -DENGINE=0" --Mdir $(dir $@) \
	  $(CURDIR)/engine.vlt $(LANES_SOURCES) $(dir $@)engine_lanes.sv $(TESTBENCH) $(MODEL_SOURCES) \
	  -o Vtracking_engine

# the planted threshold, template and tile read schedules and live set must be caught
planted: $(BUILD)/slots96/Vtracking_engine $(BUILD)/plant_lanes/Vtracking_engine \
         $(BUILD)/plant_tile/Vtracking_engine
	@$(call caught,threshold,600,$(BUILD)/slots96/Vtracking_engine --seed 1 --frames 2 --planted,^FAIL cycle [0-9]+: rank [0-9]+$$)
	@$(call caught,template-read,600,$(BUILD)/plant_lanes/Vtracking_engine --seed 7 --frames 3 --disable 10 --rebuild-idle,template_bank\[[0-9]\]\.bank_memory: read and write of word [0-9]+ in one cycle)
	@$(call caught,tile-read,600,$(BUILD)/plant_tile/Vtracking_engine --seed 2 --frames 2 --latency 200,tile_buffer: read and write of word [0-9]+ in one cycle)
	@$(call caught,live,600,$(BUILD)/slots96/Vtracking_engine --seed 1 --frames 2 --planted-live,^FAIL cycle [0-9]+: slot [0-9]+ live but not tracked in this pass$$)

# every feature at the cap, for lane occupancy. With tiles at once the template path alone
# limits the lanes, then tiles take 100 to 200 cycles.
full-load: $(BUILD)/slots96/Vtracking_engine
	timeout 600 $(BUILD)/slots96/Vtracking_engine --seed 4 --width 752 --height 480 --frames 1 --full-load --latency 0 --minimum-occupancy 98
	timeout 600 $(BUILD)/slots96/Vtracking_engine --seed 4 --width 752 --height 480 --frames 2 --full-load --latency 100

UPDATE_SOURCES := $(RTL)/core/vio_pkg.sv $(RTL)/asic/vio_multiplier.sv $(RTL)/core/engine_update.sv

$(BUILD)/update/Vengine_update: $(UPDATE_SOURCES) $(CURDIR)/tb_update.cpp
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module engine_update --Mdir $(dir $@) \
	  $(UPDATE_SOURCES) $(CURDIR)/tb_update.cpp -o Vengine_update

# the update stage alone over the full input ranges, then with a planted threshold
update: $(BUILD)/update/Vengine_update
	timeout 300 $(BUILD)/update/Vengine_update
	@$(call caught,update-threshold,300,$(BUILD)/update/Vengine_update --planted,^FAIL case [0-9]+: b )

$(BUILD)/control/Vtracking_control: $(CONTROL_SOURCES) $(CONTROL_TESTBENCH) $(CURDIR)/control.vlt
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module tracking_control -GSLOTS=96 -GCAMERA=1 --Mdir $(dir $@) \
	  $(CURDIR)/control.vlt $(CONTROL_SOURCES) $(CONTROL_TESTBENCH) -o Vtracking_control

# a copy in which the STATUS clear wins over a publish overflow in its cycle
$(BUILD)/control-planted/Vtracking_control: $(CONTROL_SOURCES) $(CONTROL_TESTBENCH)
	@mkdir -p $(dir $@)
	sed "s/publish_overflow <= 1'b1;/publish_overflow <= !clear_overflow;/" \
	  $(RTL)/core/tracking_control.sv > $(dir $@)tracking_control.sv
	! cmp -s $(RTL)/core/tracking_control.sv $(dir $@)tracking_control.sv
	verilator $(VERILATOR_FLAGS) --top-module tracking_control -GSLOTS=96 -GCAMERA=1 --Mdir $(dir $@) \
	  $(RTL)/core/vio_pkg.sv $(RTL)/asic/vio_sram_dp.sv $(dir $@)tracking_control.sv \
	  $(CONTROL_TESTBENCH) -o Vtracking_control

# registers, commit copy, publish latching and pass handshakes, then a planted expectation and a
# clear that wins over a set
control: $(BUILD)/control/Vtracking_control $(BUILD)/control-planted/Vtracking_control
	timeout 300 $(BUILD)/control/Vtracking_control
	@$(call caught,control,300,$(BUILD)/control/Vtracking_control --planted,^FAIL cycle [0-9]+: host prediction of slot [0-9]+ from the committed table)
	@$(call caught,control-clear,300,$(BUILD)/control-planted/Vtracking_control,^FAIL cycle [0-9]+: publish overflow kept against a clear in its cycle)

LINK_SOURCES := $(RTL)/asic/vio_regfile.sv $(RTL)/core/vio_beat_sender.sv $(RTL)/core/record_receiver.sv \
  $(CURDIR)/record_link.sv

$(BUILD)/link/Vrecord_link: $(RTL)/core/vio_pkg.sv $(LINK_SOURCES) $(CURDIR)/tb_record_link.cpp
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Wall -Wno-UNUSEDPARAM --top-module record_link --Mdir $(dir $@) \
	  $(RTL)/core/vio_pkg.sv $(LINK_SOURCES) $(CURDIR)/tb_record_link.cpp -o Vrecord_link

# the host's clear of the publish overflow in the cycle a second publish sets it
clear-meets-set: $(BUILD)/control/Vtracking_control
	timeout 300 $(BUILD)/control/Vtracking_control --clear-meets-set

# the record buffer one entry smaller, from a copy of the package
$(BUILD)/link-planted/Vrecord_link: $(RTL)/core/vio_pkg.sv $(LINK_SOURCES) $(CURDIR)/tb_record_link.cpp
	@mkdir -p $(dir $@)
	sed 's/RECORD_BUFFER_WORDS = 3;/RECORD_BUFFER_WORDS = 2;/' $(RTL)/core/vio_pkg.sv > $(dir $@)vio_pkg.sv
	! cmp -s $(RTL)/core/vio_pkg.sv $(dir $@)vio_pkg.sv
	verilator $(VERILATOR_FLAGS) -Wall -Wno-UNUSEDPARAM --top-module record_link --Mdir $(dir $@) \
	  $(dir $@)vio_pkg.sv $(LINK_SOURCES) $(CURDIR)/tb_record_link.cpp -o Vrecord_link

# the record buffer at the record bound with the queue's worst waits, then one entry smaller
record-link: $(BUILD)/link/Vrecord_link $(BUILD)/link-planted/Vrecord_link
	timeout 120 $(BUILD)/link/Vrecord_link
	@$(call caught,record-buffer,120,$(BUILD)/link-planted/Vrecord_link,^FAIL the manager waits for room in the record buffer)

# no unknown control output after reset (Icarus), then the planted run without a reset
four-state:
	@mkdir -p $(BUILD)/four_state
	iverilog -g2012 -o $(BUILD)/four_state/tb.vvp -s tb_four_state $(RTL)/core/vio_pkg.sv \
	  $(RTL)/asic/vio_sram_dp.sv $(RTL)/asic/vio_regfile.sv $(RTL)/asic/vio_multiplier.sv \
	  $(RTL)/core/engine_lanes.sv $(RTL)/core/engine_update.sv $(RTL)/core/vio_beat_sender.sv \
	  $(RTL)/core/tracking_engine.sv \
	  $(RTL)/core/tracking_control.sv \
	  $(CURDIR)/tb_four_state.sv
	timeout 120 vvp -n $(BUILD)/four_state/tb.vvp | grep -q "TEST PASSED"
	@timeout 120 vvp -n $(BUILD)/four_state/tb.vvp +planted > $(BUILD)/plant-four-state.log 2>&1; \
	  if grep -qE '^FAIL: control outputs unknown in [0-9]+ cycles after reset' $(BUILD)/plant-four-state.log \
	     && grep -q '^TEST FAILED' $(BUILD)/plant-four-state.log; then \
	    echo "plant four-state: caught, $$(grep -m1 '^FAIL' $(BUILD)/plant-four-state.log)"; \
	  else \
	    echo "plant four-state: not caught, see $(BUILD)/plant-four-state.log"; exit 1; \
	  fi

# out of context at 67 MHz, outside CI (several minutes each)
OOC_SEED ?= 1
OOC_SLOTS ?= 96
OOC_ENGINE ?= 0
OOC := $(BUILD)/ooc_$(OOC_SLOTS)_$(OOC_ENGINE)_$(OOC_SEED)
FPGA_CELLS := $(RTL)/fpga/vio_sram_dp.sv $(RTL)/fpga/vio_regfile.sv $(RTL)/fpga/vio_multiplier.sv \
  --blackboxed-module MULT18X18D $(REPOSITORY)/flow/ecp5/MULT18X18D.sv

ooc:
	@mkdir -p $(OOC) $(BUILD)/control_ooc
	yosys -q -l $(OOC)/yosys.log -p "read_slang $(RTL)/core/vio_pkg.sv $(FPGA_CELLS) \
	  $(RTL)/core/engine_lanes.sv $(RTL)/core/engine_update.sv $(RTL)/core/vio_beat_sender.sv \
	  $(RTL)/core/tracking_engine.sv --top tracking_engine -G SLOTS=$(OOC_SLOTS) -G ENGINE=$(OOC_ENGINE); \
	  synth_ecp5 -nowidelut -top tracking_engine -json $(OOC)/engine.json; tee -q -o $(OOC)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(OOC)/engine.json --out-of-context \
	  --freq 67 --seed $(OOC_SEED) --report $(OOC)/report.json -l $(OOC)/nextpnr.log
	yosys -q -l $(BUILD)/control_ooc/yosys.log -p "read_slang $(RTL)/core/vio_pkg.sv \
	  $(RTL)/fpga/vio_sram_dp.sv $(RTL)/core/tracking_control.sv --top tracking_control \
	  -G SLOTS=$(OOC_SLOTS); synth_ecp5 -nowidelut -top tracking_control \
	  -json $(BUILD)/control_ooc/control.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/control_ooc/control.json \
	  --out-of-context --freq 67 --seed $(OOC_SEED) -l $(BUILD)/control_ooc/nextpnr.log
	grep -h "Max frequency" $(OOC)/nextpnr.log $(BUILD)/control_ooc/nextpnr.log | tail -n 3

clean:
	rm -rf $(BUILD)/slots96 $(BUILD)/slots104 $(BUILD)/control $(BUILD)/update $(BUILD)/plant_lanes \
	  $(BUILD)/plant_tile $(BUILD)/link $(BUILD)/link-planted
