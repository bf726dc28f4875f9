# SRAM accesses of the workload run

POWER_DIR := $(BUILD)/power
POWER_MONITOR := checks/power_split/sram_access_monitor.sv
POWER_PERIOD_NS := 0.938

# The workload run's SRAM accesses come from this commit's RTL and bench, or from the checkout
POWER_COMMIT ?=
POWER_SOURCE := $(POWER_DIR)/source$(if $(POWER_COMMIT),_$(POWER_COMMIT))
POWER_ACCESS := $(POWER_SOURCE)/access.log

.PHONY: power-access

power-access:
	@rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE)
	@if [ -n "$(POWER_COMMIT)" ]; then \
	  git archive $(POWER_COMMIT) rtl sim tb | tar -x -C $(POWER_SOURCE); \
	else \
	  cp -r rtl sim tb $(POWER_SOURCE)/; \
	fi
	@echo "power-access: workload run of $(if $(POWER_COMMIT),$(POWER_COMMIT),the checkout) with the SRAM access monitor"
	@cd $(POWER_SOURCE) && files="rtl/tbm_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/tbm_pkg.sv$$') $$(ls sim/*.sv) \
	  tb/tbm_model.sv tb/tbm_axi_slave.sv tb/tbm_axi_checker.sv tb/tbm_ring_master.sv tb/tbm_tb.sv"; \
	  timeout $(BENCH_TIMEOUT_S) $(BENCH_FOUR_STATE) $$files $(CURDIR)/$(POWER_MONITOR) \
	    +test=workload +period_ns=$(POWER_PERIOD_NS) > access.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|SRAM|PORT)' access.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' access.log || ! grep -q '^SRAM ACCESS' access.log; then \
	    echo "power-access: FAIL, see $(POWER_ACCESS)"; exit 1; fi
	@echo "power-access: PASS, $(POWER_ACCESS)"
