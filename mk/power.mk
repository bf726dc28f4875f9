# Power and cell area by class

POWER_DIR := $(BUILD)/power
POWER_RUN ?= $(BUILD)/signoff/tbm
POWER_TABLE ?= $(POWER_RUN)/power/instances.tsv
POWER_DEF ?= $(FINAL_RESULTS)/tbm_final.def
POWER_LEF ?= $(wildcard $(PLATFORM_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_KIT)/lef/fakeram_256x128.lef $(PLATFORM_KIT)/lef/fakeram7_64x256.lef
POWER_SPLIT = python3 checks/power_split/power_split.py
POWER_MONITOR := checks/power_split/sram_access_monitor.sv
POWER_PERIOD_NS := 0.938

# The workload run's SRAM accesses come from this commit's RTL and bench, or from the checkout
POWER_COMMIT ?=
POWER_SOURCE := $(POWER_DIR)/source$(if $(POWER_COMMIT),_$(POWER_COMMIT))
POWER_ACCESS := $(POWER_SOURCE)/access.log

.PHONY: power-access power-split power-split-bad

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

power-split: power-access
	@mkdir -p $(POWER_DIR)
	$(POWER_SPLIT) --table $(POWER_TABLE) --def $(POWER_DEF) --lef $(POWER_LEF) --access $(POWER_ACCESS) \
	  --report $(POWER_DIR)/power_split.txt --classes $(POWER_DIR)/power_classes.tsv \
	  $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))

# A table with one row left out, a table with one figure cut short and an access log with one
# line cut short must each fail
POWER_BAD := $(POWER_DIR)/bad

power-split-bad: power-access
	@mkdir -p $(POWER_BAD)
	@awk -F'\t' 'NR > 1 && $$0 ~ /^hold[0-9]+\t/ && !done { done = 1; next } { print }' $(POWER_TABLE) > $(POWER_BAD)/missing_row.tsv
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$NF = "" } { print }' $(POWER_TABLE) > $(POWER_BAD)/short_field.tsv
	@sed '0,/^SRAM ACCESS/s/ unknown [0-9]*$$//' $(POWER_ACCESS) > $(POWER_BAD)/short_line.log
	@for copy in missing_row short_field short_line; do \
	  table=$(POWER_TABLE); access=$(POWER_ACCESS); \
	  case $$copy in short_line) access=$(POWER_BAD)/short_line.log ;; *) table=$(POWER_BAD)/$$copy.tsv ;; esac; \
	  $(POWER_SPLIT) --table $$table --def $(POWER_DEF) --lef $(POWER_LEF) --access $$access > $(POWER_BAD)/$$copy.out 2>&1; \
	  status=$$?; \
	  grep ERROR $(POWER_BAD)/$$copy.out; \
	  if [ $$status -ne 1 ] || ! grep -q 'ERROR' $(POWER_BAD)/$$copy.out; then \
	    echo "power-split-bad: FAIL, $$copy was not caught"; exit 1; fi; \
	done
	@echo "power-split-bad: PASS, all three damaged inputs fail"
