# Protocol models

MODEL_DIR := $(BUILD)/murphi
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := tbm_messages tbm_pipeline

.PHONY: model $(MODELS:%=model-%)
model: $(MODELS:%=model-%)

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run a checker under the time limit; an error, a time-out or a crash fails
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.checker
	@echo "model $*: checking, limit $(MODEL_TIME_LIMIT) s"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "not hit|violated|failed|error trace" $(MODEL_DIR)/$*.log | head -20; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, not finished in $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"
