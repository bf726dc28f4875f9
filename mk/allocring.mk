# Allocator and ring checks

ALLOCRING_DIR := $(BUILD)/allocring

# Four-state reset check of the whole block, against rtl/ or a scratch copy
RESET_X_DIR := $(ALLOCRING_DIR)/reset_x
RESET_X_RTL ?= rtl
RESET_X_SOURCES = $(RESET_X_RTL)/tbm_pkg.sv $(filter-out %/tbm_pkg.sv,$(sort $(wildcard $(RESET_X_RTL)/*.sv))) \
	$(sort $(wildcard sim/*.sv)) checks/reset_x/tbm_reset_x_tb.sv
RESET_X_TIMEOUT_S := 300

.PHONY: reset-x-check lint-allocring

# Pass only on exit 0 with the closing PASS line, so a crash or time-out fails
reset-x-check:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x: simulating $(words $(RESET_X_SOURCES)) files from $(RESET_X_RTL)"
	@log=$(abspath $(RESET_X_DIR))/sim.log; \
	cd $(RESET_X_DIR) && timeout $(RESET_X_TIMEOUT_S) $(RESET_X_SIM) $(abspath $(RESET_X_SOURCES)) > $$log 2>&1; \
	code=$$?; \
	grep '^reset-x' $$log; \
	if [ $$code -eq 0 ] && grep -qx 'RESET-X PASS' $$log; then \
		echo "reset-x: PASS"; \
	else \
		grep -m 10 -i -e 'error' $$log | sed 's/^/  /'; \
		echo "reset-x: FAIL with exit code $$code, see $$log"; \
		exit 1; \
	fi

# Lint the allocator and the ring, with the shared package's spare constants waived
ALLOCRING_LINT_FILES := rtl/tbm_pkg.sv rtl/tbm_sync.sv rtl/tbm_reset_sync.sv rtl/tbm_status.sv rtl/tbm_ring.sv rtl/tbm_allocator.sv

lint-allocring:
	@mkdir -p $(ALLOCRING_DIR)
	@printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/tbm_pkg.sv"\n' > $(ALLOCRING_DIR)/package.vlt
	@for top in tbm_allocator tbm_ring; do \
		verilator --lint-only -Wall $(ALLOCRING_DIR)/package.vlt $(ALLOCRING_LINT_FILES) --top-module $$top || exit 1; \
		echo "lint: $$top clean"; \
	done
