# Frame-buffer and bridge replay protocol models, checked with rumur

BUILD ?= ../build/murphi
MODELS := frame_buffer store_pipeline bridge_replay bridge_replay_6
TIME_LIMIT := 300

.PHONY: model tool clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

tool:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD)/%.c: %.m | tool
	mkdir -p $(BUILD)
	rumur --output $@ $<

# The bridge model once more with six bytes to send
$(BUILD)/bridge_replay_6.c: bridge_replay.m | tool
	mkdir -p $(BUILD)
	sed 's/^  BYTES: 11;/  BYTES: 6;/' $< > $(BUILD)/bridge_replay_6.m
	grep -q '^  BYTES: 6;' $(BUILD)/bridge_replay_6.m
	rumur --output $@ $(BUILD)/bridge_replay_6.m

$(BUILD)/%: $(BUILD)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# timeout exits non-zero past the limit, and the verifier exits non-zero on any error
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	grep -q "No error found" $@.tmp || (tail -40 $@.tmp; exit 1)
	mv $@.tmp $@
	@echo "$*: $$(grep -A2 'State Space Explored' $@ | tail -1 | sed 's/^[[:space:]]*//')"

clean:
	rm -rf $(BUILD)
