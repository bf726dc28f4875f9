# Crossbar checks

XBAR_BUILD := $(BUILD)/xbar
XBAR_RTL := $(wildcard rtl/*.sv)
XBAR_MODELS := $(wildcard sim/*.sv)
XBAR_BANK_COUNTS := 6 8 10

.PHONY: bank-map-test xbar-lint

# Enumerate the bank maps for six, eight and ten banks and check every property.
# SIM_RUN comes from tools/tools.mk and is called with the top module and the source files.
bank-map-test:
	$(if $(SIM_RUN),,$(error SIM_RUN is not defined by tools/tools.mk, so the bank map test cannot run))
	@mkdir -p $(XBAR_BUILD)/bank_map
	@echo "bank-map-test: running in $(XBAR_BUILD)/bank_map"
	cd $(XBAR_BUILD)/bank_map && $(call SIM_RUN,bank_map_test,$(CURDIR)/rtl/tbm_pkg.sv $(CURDIR)/tests/bank_map/bank_map_test.sv) > run.log 2>&1; \
	  status=$$?; cat run.log; \
	  test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed$$" run.log

# Lint the RTL with the simulation models at every accepted bank count
# Unconnected status outputs of the ports and the kit's cell name in sim/icg_cell.sv are intended.
xbar-lint:
	@mkdir -p $(XBAR_BUILD)/lint
	@for banks in $(XBAR_BANK_COUNTS); do \
	  echo "xbar-lint: NUM_BANKS=$$banks"; \
	  verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME --top-module tbm -GNUM_BANKS=$$banks \
	    --Mdir $(XBAR_BUILD)/lint rtl/tbm_pkg.sv $(filter-out rtl/tbm_pkg.sv,$(XBAR_RTL)) $(XBAR_MODELS) || exit 1; \
	done
	@echo "xbar-lint: clean at $(XBAR_BANK_COUNTS) banks"
