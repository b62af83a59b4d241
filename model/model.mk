# ============================================================================
# model.mk
# Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES   := move pipeline
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-tool
model: model-tool $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# Thread count is fixed when the verifier is generated.
$(MODEL_DIR)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --counterexample-trace diff $< --output $@

# No -march=native, so the verifier runs on any x86-64 host.
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	$(abspath $<) > $@.run 2>&1 || { tail -n 60 $@.run; echo "model: $* failed, trace in $@.run"; exit 1; }
	mv $@.run $@
	@grep -E "No error found|states, " $@
