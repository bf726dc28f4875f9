# Continuous integration and sign-off targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/tbm.toml
CI_FUNCTION_STEPS ?= signoff-function bank-map-test reset-x-check prefetch-proof prefetch-proof-bad arbiter-wait-proof arbiter-wait-proof-bad
CI_FLOW_STEPS ?= platform synth floorplan scan place check-clock-gates check-clock-gates-bad check-spares-placed check-spares-bad-placed floorplan-check early-signoff equiv

.PHONY: ci signoff-function lock

# Run the function checks beside the flow, which takes eight threads, and
# count both
ci:
	@mkdir -p $(BUILD)
	@bash checks/run_steps.sh $(CI_FUNCTION_STEPS) > $(BUILD)/ci_function.log 2>&1 & \
	function_pid=$$!; \
	bash checks/run_steps.sh $(CI_FLOW_STEPS) | tee $(BUILD)/ci_flow.log; \
	wait $$function_pid; \
	echo "=== function checks"; \
	cat $(BUILD)/ci_function.log; \
	python3 checks/sum_steps.py $(BUILD)/ci_function.log $(BUILD)/ci_flow.log

# Check the copies of the locked limits
lock:
	$(SIGNOFF) lock

# Run the bench, its coverage and mutants through the sign-off command
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function

# Rebuild the layout from a clean checkout, run the whole sign-off and the project's own checks
.PHONY: signoff
signoff:
	@bash checks/run_steps.sh signoff-run check-clock-gates-routed bank-map-test reset-x-check views-check views-equiv views-abstract
