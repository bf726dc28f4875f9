# Top-level testbench

BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/tbm_pkg.sv $(filter-out rtl/tbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard sim/*.sv))
BENCH_TB := tb/tbm_model.sv tb/tbm_axi_slave.sv tb/tbm_axi_checker.sv tb/tbm_ring_master.sv tb/tbm_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_PERIOD_NS := 0.938
BENCH_TIMEOUT_S := 300

# One word per run, plusargs joined by commas
# The sign-off list takes twelve entries at most, so there the last five runs
# ride on other entries: three follow them through +then (design.json), and
# descriptors and fault_storm end with the two pool runs.
BENCH_RUNS := test=workload test=random,seed=1 test=evict_hold test=engine_wait test=pass_end test=fault_storm \
	test=descriptors test=return_order test=axi_errors test=reset_main test=reset_ring test=ring \
	test=limit_lowered test=stray_beats test=ring_reset_load test=full_pool test=pool_pressure
BENCH_FOUR_STATE_RUNS := $(BENCH_RUNS)

# Bank counts built besides the block's own eight, and the runs made at each
BENCH_BANK_COUNTS := 6 10
BENCH_BANKS_RUNS ?= $(BENCH_RUNS)
BENCH_POOL_RUNS := test=full_pool test=pool_pressure

.PHONY: bench bench-build bench-four-state bench-banks bench-banks-pool

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(words $(BENCH_SOURCES)) files"
	@$(BENCH_VERILATE) --top-module tbm_tb --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# Run every entry; a run passes when its last line is BENCH PASS and nothing
# failed or crashed before it
bench: $(BENCH_DIR)/obj/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/run.$$run.log; \
		timeout $(BENCH_TIMEOUT_S) $(BENCH_DIR)/obj/bench +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			passed=$$((passed + 1)); echo "bench: $$run PASS in $${seconds:-?} s"; \
		else \
			failed=$$((failed + 1)); echo "bench: $$run FAIL in $${seconds:-?} s, see $$log"; \
			grep -m 3 'BENCH ERROR' $$log | sed 's/^/  /'; \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state runs
bench-four-state: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/four_state
	@passed=0; failed=0; \
	for run in $(BENCH_FOUR_STATE_RUNS); do \
		log=$(BENCH_DIR)/four_state/$$run.log; \
		timeout $(BENCH_TIMEOUT_S) $(BENCH_FOUR_STATE) $(addprefix $(CURDIR)/,$(BENCH_SOURCES)) +$${run//,/ +} \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v '^FIGURE ' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "bench-four-state: $$run PASS"; \
		else \
			failed=$$((failed + 1)); echo "bench-four-state: $$run FAIL, see $$log"; \
			grep -m 3 'BENCH ERROR' $$log | sed 's/^/  /'; \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/  /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bench at other bank counts, each built in its own folder
$(BUILD)/bench_banks_%/obj/bench: $(BENCH_SOURCES)
	@mkdir -p $(BUILD)/bench_banks_$*
	@echo "bench-banks: building at $* banks"
	@$(BENCH_VERILATE) +define+TBM_NUM_BANKS=$* --top-module tbm_tb --Mdir $(BUILD)/bench_banks_$*/obj -o bench \
		$(BENCH_SOURCES) > $(BUILD)/bench_banks_$*/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BUILD)/bench_banks_$*/build.log; echo "bench-banks: build at $* banks failed"; exit 1; }

# Run every entry at every count; NOT JUDGED lines name the eight-bank figures
# that a run printed without judging them
bench-banks: $(foreach banks,$(BENCH_BANK_COUNTS),$(BUILD)/bench_banks_$(banks)/obj/bench)
	@passed=0; failed=0; \
	for banks in $(BENCH_BANK_COUNTS); do \
		for run in $(BENCH_BANKS_RUNS); do \
			log=$(BUILD)/bench_banks_$$banks/run.$$run.log; \
			timeout $(BENCH_TIMEOUT_S) $(BUILD)/bench_banks_$$banks/obj/bench +$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
			code=$$?; \
			last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
			seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
			if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
				passed=$$((passed + 1)); echo "bench-banks: $$banks banks $$run PASS in $${seconds:-?} s"; \
			else \
				failed=$$((failed + 1)); echo "bench-banks: $$banks banks $$run FAIL in $${seconds:-?} s, see $$log"; \
				grep -m 3 -e 'BENCH ERROR' -e '%Error' $$log | sed 's/^/  /'; \
			fi; \
			grep -e '^NOT JUDGED ' -e '^FIGURE ' $$log | sed 's/^/  /'; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The full-pool and pool-pressure runs alone at every count
bench-banks-pool:
	@$(MAKE) --no-print-directory bench-banks BENCH_BANKS_RUNS="$(BENCH_POOL_RUNS)"
