# Metal-only ECO on the base's final database

# The logic steps share the ECO's folder and patch, and the layout keeps to a folder of its own
ECO_BUILD ?= $(BUILD)/eco
ECO_BASE ?= $(BUILD)/flow/results
ECO_FOUND_PATCH ?= $(ECO_BUILD)/patch.json
ECO_PATCH ?= eco/patch_release_1_3.json
ECO_THREADS ?= 4
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_SCRIPTS := eco/eco_lib.tcl flow/setup.tcl flow/lib.tcl
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_LAYOUT)
ECO_RUN = $(call PNR_RUN,$(ECO_THREADS))
# Layers that the ECO must leave as they are, fixed before the run. The changed nets are
# routed on M2 to M5, so V5 and everything above it stay.
ECO_FROZEN_LAYERS ?= V5 M6 V6 M7
ECO_SIGNOFF_OUT ?= $(ECO_LAYOUT)/signoff_quick
ECO_TECH_LEF = $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef)

# Results of the ECO'd layout under the flow's names, for a sign-off configuration of the ECO
ECO_RESULTS := $(ECO_BUILD)/layout/results

.PHONY: eco-spares eco-route eco-splice eco-gds eco-compare eco-timing eco-drc eco-clock-tree eco-parasitics eco-layout eco-signoff-quick eco-check-bad

eco-spares: $(ECO_LAYOUT)/tbm_patched.odb
eco-route: $(ECO_LAYOUT)/changed_wires.tcl
eco-splice: $(ECO_LAYOUT)/tbm_eco_final.odb
eco-gds: $(ECO_LAYOUT)/tbm_eco_final.gds

# Map the patch onto spares and cut the changed nets free
$(ECO_LAYOUT)/tbm_patched.odb: $(BUILD)/platform/asap7.built $(ECO_BASE)/tbm_final.odb $(ECO_PATCH) eco/apply_patch.tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO_LAYOUT)
	$(if $(filter $(BASE_RESULTS),$(ECO_BASE)),@$(MAKE) --no-print-directory base-check)
	set -o pipefail; $(ECO_ENV) ECO_BASE_DB=$(ECO_BASE)/tbm_final.odb ECO_PATCH=$(ECO_PATCH) \
		$(ECO_RUN) eco/apply_patch.tcl 2>&1 | tee $(ECO_LAYOUT)/apply.log

# Route the changed nets in a scratch design that holds every other net
$(ECO_LAYOUT)/changed_wires.tcl: $(ECO_LAYOUT)/tbm_patched.odb eco/route_changed.tcl eco/v1_corner.tcl
	set -o pipefail; $(ECO_ENV) $(ECO_RUN) eco/route_changed.tcl 2>&1 | tee $(ECO_LAYOUT)/route.log

# Copy the new wiring into the patched design
$(ECO_LAYOUT)/tbm_eco_final.odb: $(ECO_LAYOUT)/changed_wires.tcl eco/splice_wires.tcl
	set -o pipefail; $(ECO_ENV) $(ECO_RUN) eco/splice_wires.tcl 2>&1 | tee $(ECO_LAYOUT)/splice.log

$(ECO_LAYOUT)/tbm_eco_final.gds: $(ECO_LAYOUT)/tbm_eco_final.odb flow/merge_gds.py
	set -o pipefail; python3 flow/merge_gds.py --platform $(PLATFORM_DIR) --def $(ECO_LAYOUT)/tbm_eco_final.def \
		--out $@ 2>&1 | grep -v "^Warning" | tee $(ECO_LAYOUT)/gds.log

# Compare every cell, pin and net with the base
eco-compare: $(ECO_LAYOUT)/tbm_eco_final.odb
	python3 eco/compare_layout.py --base $(ECO_BASE)/tbm_final.def --eco $(ECO_LAYOUT)/tbm_eco_final.def \
		--changed $(ECO_LAYOUT)/changed_nets.txt --lef $(ECO_TECH_LEF) --frozen $(ECO_FROZEN_LAYERS) \
		--out $(ECO_LAYOUT)/compare.rpt

# Time the changed nets on extracted wires, in the base and in the ECO
eco-timing: $(ECO_LAYOUT)/tbm_eco_final.odb
	@for tag in base eco; do \
	  database=$(ECO_LAYOUT)/tbm_eco_final.odb; \
	  if [ $$tag = base ]; then database=$(ECO_BASE)/tbm_final.odb; fi; \
	  echo "eco-timing: $$tag from $$database"; \
	  $(ECO_ENV) ECO_TIMING_DB=$$database ECO_TIMING_TAG=$$tag $(ECO_RUN) eco/timing.tcl \
	    > $(ECO_LAYOUT)/timing_$$tag.log 2>&1 || { tail -5 $(ECO_LAYOUT)/timing_$$tag.log; exit 1; }; \
	  grep "^eco:" $(ECO_LAYOUT)/timing_$$tag.log; \
	done

# Check the design rules of the base and the ECO with the tool set's own check
eco-drc: $(ECO_LAYOUT)/tbm_eco_final.odb
	@for tag in base eco; do \
	  layout=$(ECO_LAYOUT)/tbm_eco_final.odb; \
	  if [ $$tag = base ]; then layout=$(ECO_BASE)/tbm_final.odb; fi; \
	  FLOW_HOOKS=tools/pnr_hooks.tcl $(ECO_ENV) ECO_DRC_LAYOUT=$$layout ECO_DRC_TAG=$$tag $(ECO_RUN) eco/check_drc.tcl \
	    > $(ECO_LAYOUT)/drc_$$tag.log 2>&1 || { tail -5 $(ECO_LAYOUT)/drc_$$tag.log; exit 1; }; \
	  grep "^eco:" $(ECO_LAYOUT)/drc_$$tag.log; \
	done
	@base=$$(sed -n 's/^eco: base has \([0-9]*\) DRC.*/\1/p' $(ECO_LAYOUT)/drc_base.log); \
	eco=$$(sed -n 's/^eco: eco has \([0-9]*\) DRC.*/\1/p' $(ECO_LAYOUT)/drc_eco.log); \
	if [ -z "$$base" ] || [ -z "$$eco" ] || [ $$eco -gt $$base ]; then \
	  echo "eco-drc: FAIL the ECO has $$eco violations against $$base in the base"; exit 1; fi; \
	echo "eco-drc: PASS"

# Measure the clock tree of the base and the ECO with the flow's own check
# The check reads a stage by name from a results folder, so each layout is linked in as final.
eco-clock-tree: $(ECO_LAYOUT)/tbm_eco_final.odb
	@for tag in base eco; do \
	  layout=$(abspath $(ECO_LAYOUT))/tbm_eco_final.odb; \
	  if [ $$tag = base ]; then layout=$(abspath $(ECO_BASE))/tbm_final.odb; fi; \
	  mkdir -p $(ECO_LAYOUT)/clock_$$tag; \
	  ln -sf $$layout $(ECO_LAYOUT)/clock_$$tag/tbm_final.odb; \
	  echo "eco-clock-tree: $$tag from $$layout"; \
	  CHECK_STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_LAYOUT)/clock_$$tag REPORTS_DIR=$(ECO_LAYOUT)/clock_$$tag \
	    $(ECO_RUN) checks/clock/check_clock_tree.tcl > $(ECO_LAYOUT)/clock_$$tag.log 2>&1; \
	  status=$$?; grep "^check_clock_tree" $(ECO_LAYOUT)/clock_$$tag.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Extract the ECO layout from its DEF, as the sign-off command does, and check that every pin
# of a changed net is joined in the parasitics
$(ECO_LAYOUT)/tbm_eco_final.spef: $(ECO_LAYOUT)/tbm_eco_final.odb eco/extract.tcl
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) ECO_EXTRACT_DEF=$(ECO_LAYOUT)/tbm_eco_final.def ECO_EXTRACT_SPEF=$@ \
		openroad -no_init -threads $(ECO_THREADS) -exit eco/extract.tcl > $(ECO_LAYOUT)/extract.log 2>&1 \
		|| { tail -5 $(ECO_LAYOUT)/extract.log; exit 1; }

eco-parasitics: $(ECO_LAYOUT)/tbm_eco_final.spef
	python3 eco/check_parasitics.py --changed $(ECO_LAYOUT)/changed_nets.txt $<

eco-layout: eco-gds eco-compare eco-timing eco-drc eco-clock-tree eco-parasitics

# Quick sign-off checks on the ECO layout, with the project's configuration pointed at it and its
# frozen table against the base
eco-signoff-quick: $(ECO_LAYOUT)/tbm_eco_final.gds
	sed -e 's|^def = .*|def = "$(ECO_LAYOUT)/tbm_eco_final.def"|' -e 's|^gds = .*|gds = "$(ECO_LAYOUT)/tbm_eco_final.gds"|' \
		-e 's|^start = .*|start = "$(ECO_BASE)/tbm_final.def"|' signoff/tbm.toml > $(ECO_LAYOUT)/tbm_eco_quick.toml
	$(SIGNOFF) run $(ECO_LAYOUT)/tbm_eco_quick.toml --only frozen,slack,electrical -j 4 --out $(ECO_SIGNOFF_OUT)

# Each faulty input must stop the step that reads it
ECO_BAD = $(ECO_LAYOUT)/bad

eco-check-bad: $(ECO_LAYOUT)/tbm_eco_final.spef
	@mkdir -p $(ECO_BAD)
	@echo "eco-check-bad: a patch that names a net missing from the base"
	@if $(ECO_ENV) ECO_DIR=$(ECO_BAD) ECO_BASE_DB=$(ECO_BASE)/tbm_final.odb ECO_PATCH=tests/cases/eco/missing_net.json \
	    $(ECO_RUN) eco/apply_patch.tcl > $(ECO_BAD)/apply.log 2>&1; then \
	  echo "eco-check-bad: FAIL the missing net was not caught"; exit 1; fi
	@grep -q "is not in the base and is not named as a new net" $(ECO_BAD)/apply.log
	@echo "eco-check-bad: a layout with one held net and one cell moved"
	@python3 tests/cases/eco/move_shapes.py --changed $(ECO_LAYOUT)/changed_nets.txt \
		$(ECO_LAYOUT)/tbm_eco_final.def $(ECO_BAD)/moved.def
	@if python3 eco/compare_layout.py --base $(ECO_BASE)/tbm_final.def --eco $(ECO_BAD)/moved.def \
	    --changed $(ECO_LAYOUT)/changed_nets.txt --lef $(ECO_TECH_LEF) --frozen $(ECO_FROZEN_LAYERS) \
	    --out $(ECO_BAD)/compare.rpt > $(ECO_BAD)/compare.log 2>&1; then \
	  echo "eco-check-bad: FAIL the moved net was not caught"; exit 1; fi
	@grep "compare_layout: FAIL" $(ECO_BAD)/compare.log
	@grep -q "1 cells added, removed, moved or changed" $(ECO_BAD)/compare.log
	@grep -q "1 nets outside the changed ones moved" $(ECO_BAD)/compare.log
	@grep -q "frozen layer M6 changed" $(ECO_BAD)/compare.log
	@echo "eco-check-bad: the rule check on the same layout"
	@FLOW_HOOKS=tools/pnr_hooks.tcl $(ECO_ENV) ECO_DIR=$(ECO_BAD) ECO_DRC_LAYOUT=$(ECO_BAD)/moved.def ECO_DRC_TAG=moved \
		$(ECO_RUN) eco/check_drc.tcl > $(ECO_BAD)/drc.log 2>&1
	@grep "^eco: moved has" $(ECO_BAD)/drc.log
	@if grep -q "^eco: moved has 0 DRC" $(ECO_BAD)/drc.log; then \
	  echo "eco-check-bad: FAIL the rule check found nothing on the moved layout"; exit 1; fi
	@echo "eco-check-bad: a routed wire with half of its paths left out"
	@mkdir -p $(ECO_BAD)/splice
	@cp $(ECO_LAYOUT)/changed_nets.txt $(ECO_LAYOUT)/tbm_patched.odb $(ECO_BAD)/splice/
	@tclsh tests/cases/eco/cut_wire.tcl $(ECO_LAYOUT)/changed_wires.tcl $(ECO_BAD)/splice/changed_wires.tcl
	@if $(ECO_ENV) ECO_DIR=$(ECO_BAD)/splice $(ECO_RUN) eco/splice_wires.tcl > $(ECO_BAD)/splice.log 2>&1; then \
	  echo "eco-check-bad: FAIL the open net was not caught"; exit 1; fi
	@grep "unjoined" $(ECO_BAD)/splice.log | head -3
	@grep -q "changed nets leave pins unjoined" $(ECO_BAD)/splice.log
	@echo "eco-check-bad: parasitics with one resistor of a changed net left out"
	@net=$$(awk '!/^#/ && $$3 == "extend" {print $$1; exit}' $(ECO_LAYOUT)/changed_nets.txt | tr -d '\\'); \
	python3 tests/cases/eco/cut_resistor.py --net $$net $(ECO_LAYOUT)/tbm_eco_final.spef $(ECO_BAD)/cut.spef
	@if python3 eco/check_parasitics.py --changed $(ECO_LAYOUT)/changed_nets.txt $(ECO_BAD)/cut.spef \
	    > $(ECO_BAD)/parasitics.log 2>&1; then \
	  echo "eco-check-bad: FAIL the open parasitics were not caught"; exit 1; fi
	@grep "FAIL" $(ECO_BAD)/parasitics.log | head -2
	@echo "eco-check-bad: PASS"

# Results of the ECO'd layout under the flow's names
$(ECO_RESULTS)/tbm_final.odb: $(ECO_LAYOUT)/tbm_eco_final.gds $(ECO_LAYOUT)/tbm_eco_final.spef
	@mkdir -p $(ECO_RESULTS)
	for suffix in def v gds spef odb; do ln -sfn ../tbm_eco_final.$$suffix $(ECO_RESULTS)/tbm_final.$$suffix; done
	@echo "eco: results of the ECO'd layout in $(ECO_RESULTS)"

$(ECO_RESULTS)/tbm_final.def $(ECO_RESULTS)/tbm_final.v $(ECO_RESULTS)/tbm_final.gds $(ECO_RESULTS)/tbm_final.spef: \
		$(ECO_RESULTS)/tbm_final.odb

$(ECO_LAYOUT)/final.png: $(ECO_RESULTS)/tbm_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/tbm_final.def \
		PICTURE_FILE=$@ openroad -no_init -exit flow/picture.tcl

# Each tapped base net's slack before the ECO against the estimated and the measured cost of its tap
.PHONY: eco-tap-cost
eco-tap-cost: $(ECO_BUILD)/tap_slack.txt $(ECO_LAYOUT)/tbm_eco_final.odb
	@test -s $(ECO_LAYOUT)/timing_eco.txt || { echo "eco-tap-cost: run make eco-timing first"; exit 1; }
	python3 eco/tap_cost.py --patch $(ECO_PATCH) --taps $(ECO_BUILD)/tap_slack.txt --spares $(ECO_LAYOUT)/spares_used.txt \
		--def $(ECO_BASE)/tbm_final.def --base-timing $(ECO_LAYOUT)/timing_base.txt --eco-timing $(ECO_LAYOUT)/timing_eco.txt \
		--out $(ECO_LAYOUT)/tap_cost.txt
