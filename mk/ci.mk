# Continuous integration and sign-off targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/tbm.toml
CI_FUNCTION_STEPS ?= signoff-function bank-map-test bench-banks-pool reset-x-check mover-proof-bad-arbiter mover-proof-bad-readahead arbiter-wait-proof arbiter-wait-proof-bad
CI_PROOF_STEPS ?= mover-proof
CI_FLOW_STEPS ?= platform synth floorplan scan place check-clock-gates check-clock-gates-bad check-spares-placed check-spares-bad-placed floorplan-check early-signoff equiv

.PHONY: ci signoff-function lock

# Run the function checks and the mover proof beside the flow, which takes eight threads, and
# count all three
# The mover proof takes 7 to 46 minutes on one thread, so it has a lane of its own.
ci:
	@mkdir -p $(BUILD)
	@bash checks/run_steps.sh $(CI_FUNCTION_STEPS) > $(BUILD)/ci_function.log 2>&1 & \
	function_pid=$$!; \
	bash checks/run_steps.sh $(CI_PROOF_STEPS) > $(BUILD)/ci_proof.log 2>&1 & \
	proof_pid=$$!; \
	bash checks/run_steps.sh $(CI_FLOW_STEPS) | tee $(BUILD)/ci_flow.log; \
	wait $$function_pid; \
	wait $$proof_pid; \
	echo "=== function checks"; \
	cat $(BUILD)/ci_function.log; \
	echo "=== mover proof"; \
	cat $(BUILD)/ci_proof.log; \
	python3 checks/sum_steps.py $(BUILD)/ci_function.log $(BUILD)/ci_proof.log $(BUILD)/ci_flow.log

# Check the copies of the locked limits
lock:
	$(SIGNOFF) lock

# Run the bench, its coverage and mutants through the sign-off command
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function

# Rebuild the layout from a clean checkout, run the whole sign-off and the project's own checks
.PHONY: signoff
signoff:
	@bash checks/run_steps.sh signoff-run check-clock-gates-routed bank-map-test reset-x-check views-check views-equiv views-abstract \
		mover-1-3 mover-1-3-bad
