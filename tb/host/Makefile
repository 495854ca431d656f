# Host interface, global control and result queue testbench

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/host/tb

RTL_ROOT ?= $(ROOT)/rtl
RTL := $(RTL_ROOT)/core/vio_pkg.sv \
       $(RTL_ROOT)/asic/vio_sync_cell.sv \
       $(RTL_ROOT)/asic/vio_reset_sync.sv \
       $(RTL_ROOT)/asic/vio_sram_dp.sv \
       $(RTL_ROOT)/asic/vio_sram_2clock.sv \
       $(RTL_ROOT)/asic/vio_regfile.sv \
       $(RTL_ROOT)/core/vio_async_fifo.sv \
       $(RTL_ROOT)/core/bridge_core.sv \
       $(RTL_ROOT)/core/host_packet_decoder.sv \
       $(RTL_ROOT)/core/host_bus_master.sv \
       $(RTL_ROOT)/core/host_transmit.sv \
       $(RTL_ROOT)/core/host_interface.sv \
       $(RTL_ROOT)/core/global_control.sv \
       $(RTL_ROOT)/core/result_queue.sv

UNITS := host_interface global_control result_queue

# Record layouts and the results-dropped marker come from the bit-exact model
MODEL := $(ROOT)/model
MODEL_SOURCES := $(MODEL)/src/record.cpp $(MODEL)/src/image.cpp

.PHONY: test lint planted-reserve four-state clean

test: lint $(BUILD)/Vhost_tb_top planted-reserve
	timeout 1500 $(BUILD)/Vhost_tb_top

# A queue copy that grants a build-reply reservation on the builder's request itself, not on its
# registered copy. The keep-out test must report the early grant.
PLANTED := $(BUILD)/planted-reserve
PLANTED_RTL := $(patsubst $(RTL_ROOT)/core/result_queue.sv,$(PLANTED)/result_queue.sv,$(RTL))

planted-reserve: $(RTL) host_tb_top.sv host_tb.cpp ft232h_model.hpp host_packets.hpp host_bench.hpp $(MODEL_SOURCES)
	mkdir -p $(PLANTED)
	sed 's/reply_request\[\([01]\)\] && !reply_outstanding/reply_reserve_valid[\1] \&\& !reply_outstanding/' \
	  $(RTL_ROOT)/core/result_queue.sv > $(PLANTED)/result_queue.sv
	! cmp -s $(RTL_ROOT)/core/result_queue.sv $(PLANTED)/result_queue.sv
	verilator --cc --exe --build -j 3 -Wno-fatal --top-module host_tb_top \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -Mdir $(PLANTED)/obj -o Vhost_tb_top \
	  $(PLANTED_RTL) host_tb_top.sv host_tb.cpp $(MODEL_SOURCES) > $(PLANTED)/build.log 2>&1
	timeout 300 $(PLANTED)/obj/Vhost_tb_top queue_keepout > $(PLANTED)/run.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL queue_keepout: reply reservation granted in the first cycle' $(PLANTED)/run.log; then \
	  echo "plant reserve: caught, $$(grep -m1 '^FAIL' $(PLANTED)/run.log)"; \
	else \
	  echo "plant reserve: not caught (exit $$status), see $(PLANTED)/run.log"; exit 1; \
	fi

lint:
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall $(ROOT)/flow/lint.vlt $(RTL) --top-module $$unit || exit 1; \
	  yosys -q -p "read_slang -Werror $(RTL) --top $$unit; hierarchy -check -top $$unit; proc; check -assert" || exit 1; \
	done

$(BUILD)/Vhost_tb_top: $(RTL) host_tb_top.sv host_tb.cpp ft232h_model.hpp host_packets.hpp host_bench.hpp \
                      $(MODEL_SOURCES) $(MODEL)/include/vio/record.hpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 4 -Wno-fatal --top-module host_tb_top \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -Mdir $(BUILD) -o Vhost_tb_top \
	  $(RTL) host_tb_top.sv host_tb.cpp $(MODEL_SOURCES)

# Icarus four-state run, outside CI
four-state: $(RTL) host_tb_top.sv host_four_state.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/host_four_state $(RTL) host_tb_top.sv host_four_state.sv
	timeout 120 vvp $(BUILD)/host_four_state | tee $(BUILD)/four_state.log
	grep -q "^PASS" $(BUILD)/four_state.log

clean:
	rm -rf $(BUILD)
