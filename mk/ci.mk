# Continuous integration and sign-off targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/tbm.toml
CI_STEPS ?= signoff-function bank-map-test reset-x-check platform synth floorplan scan place floorplan-check early-signoff equiv

.PHONY: ci signoff-function lock

ci:
	@bash checks/run_steps.sh $(CI_STEPS)

# Check the copies of the locked limits
lock:
	$(SIGNOFF) lock

# Run the bench and its design checks through the sign-off command
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench
