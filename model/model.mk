# ============================================================================
# model.mk : Murphi checks of the frame buffer ordering
# ============================================================================
BUILD     ?= build
MODEL_DIR := $(BUILD)/murphi
MODELS    := uld_messages uld_port_pipeline

# ---------------------------------------------------------------- verifiers
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

# ---------------------------------------------------------------- runs
# The verifier exits non-zero on a failed property and prints the trace.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	$< > $(MODEL_DIR)/$*.log 2>&1 || { grep -v 'further liveness' $(MODEL_DIR)/$*.log | tail -80; exit 1; }
	grep -A4 '^Status' $(MODEL_DIR)/$*.log | grep -q 'No error found'
	grep 'rules fired in' $(MODEL_DIR)/$*.log | tee $@

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.pass)
