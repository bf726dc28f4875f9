# Top-level testbench

BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/tbm_pkg.sv $(filter-out rtl/tbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard sim/*.sv))
BENCH_TB := tb/tbm_model.sv tb/tbm_axi_slave.sv tb/tbm_axi_checker.sv tb/tbm_ring_master.sv tb/tbm_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_PERIOD_NS := 0.938
BENCH_TIMEOUT_S := 300

# One word per run, plusargs joined by commas
# The sign-off list takes twelve entries at most, so there the last three
# runs follow other tests through +then (design.json).
BENCH_RUNS := test=workload test=random,seed=1 test=evict_hold test=engine_wait test=pass_end test=fault_storm \
	test=descriptors test=return_order test=axi_errors test=reset_main test=reset_ring test=ring \
	test=limit_lowered test=stray_beats test=ring_reset_load
BENCH_FOUR_STATE_RUNS := $(BENCH_RUNS)

.PHONY: bench bench-build bench-four-state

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
