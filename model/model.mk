MODEL_DIR := build/model
MODEL_NAMES := change pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier runs on every call. It fails on an error, a deadlock or a violated liveness
# property, and timeout stops it at five minutes, which also counts as a failure.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier FORCE
	@rm -f $@
	set -o pipefail; timeout 300 stdbuf -oL $< | tee $(MODEL_DIR)/$*.log | grep -v -e '^	 thread' -e 'liveness constraints proved' -e 'states explored in'
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	@touch $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)

.PHONY: FORCE
FORCE:
