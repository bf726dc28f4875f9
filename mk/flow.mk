# Platform, synthesis, layout to GDS and the layout checks

FLOW_BUILD := $(BUILD)/flow
PLATFORM_KIT ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform/asap7
NUM_BANKS ?= 8
# Take the sources that design.json lists, then any tracked RTL file that it does not list yet
RTL_LISTED := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(RTL_LISTED) $(filter-out $(RTL_LISTED),$(shell git ls-files 'rtl/*.sv'))
FLOW_SCRIPTS := flow/setup.tcl flow/lib.tcl tools/pnr_hooks.tcl
HASHES := $(FLOW_BUILD)/hash
RESULTS := $(FLOW_BUILD)/results
FINAL_RESULTS ?= $(RESULTS)
REPORTS := $(FLOW_BUILD)/reports
LOGS := $(FLOW_BUILD)/logs
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	SYNTH_NETLIST_FILES=$(FLOW_BUILD)/synth/tbm_synth.v

.PHONY: platform synth floorplan scan place cts grt route recover eco final gds layout floorplan-check flow-hash-force

# Rewrite a stage's input hash only when the content of its inputs or settings changes,
# so that make reruns a stage on new content and never on a new date alone
define input_hash
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

flow-hash-force:

# Seven-layer platform
platform: $(BUILD)/platform/asap7.built

$(HASHES)/platform.sha: flow-hash-force
	$(call input_hash,$(PLATFORM_KIT),platform/build_stack.tcl platform/check_stack.py $(shell find $(PLATFORM_KIT) -type f | sort))

$(BUILD)/platform/asap7.built: $(HASHES)/platform.sha
	tclsh platform/build_stack.tcl $(PLATFORM_KIT) $(PLATFORM_DIR)
	python3 platform/check_stack.py $(PLATFORM_KIT) $(PLATFORM_DIR)
	touch $@

# Synthesis
synth: $(FLOW_BUILD)/synth/tbm_synth.v

$(HASHES)/synth.sha: $(BUILD)/platform/asap7.built flow-hash-force
	$(call input_hash,$(SYNTH_CMD) $(NUM_BANKS) $(TOOL_VERSIONS),$(RTL_FILES) constraints/func.sdc tools/synth.tcl $(HASHES)/platform.sha)

$(FLOW_BUILD)/synth/tbm_synth.v: $(HASHES)/synth.sha
	@mkdir -p $(LOGS)
	set -o pipefail; $(SYNTH_CMD) $(FLOW_BUILD)/synth $(PLATFORM_DIR) $(NUM_BANKS) constraints/func.sdc \
		$(RTL_FILES) 2>&1 | tee $(LOGS)/synth.log

# Floorplan, scan swap and placement, each restarting from the stage before
floorplan: $(RESULTS)/tbm_floorplan.odb
scan: $(RESULTS)/tbm_scan.odb
place: $(RESULTS)/tbm_place.odb $(REPORTS)/place.png
cts: $(RESULTS)/tbm_cts.odb
grt: $(RESULTS)/tbm_grt.odb
route: $(RESULTS)/tbm_route.odb
recover: $(RESULTS)/tbm_recover.odb
eco: $(RESULTS)/tbm_eco.odb
final: $(RESULTS)/tbm_final.odb
gds: $(RESULTS)/tbm_final.gds

$(HASHES)/floorplan.sha: $(FLOW_BUILD)/synth/tbm_synth.v flow-hash-force
	$(call input_hash,$(PNR_CMD) $(TOOL_VERSIONS) $(FLOW_UTILIZATION),flow/floorplan.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(FLOW_BUILD)/synth/tbm_synth.v)

$(HASHES)/scan.sha: $(RESULTS)/tbm_floorplan.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/scan.tcl $(FLOW_SCRIPTS) $(RESULTS)/tbm_floorplan.odb)

$(HASHES)/place.sha: $(RESULTS)/tbm_scan.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/place.tcl flow/spares.tcl flow/stitch.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(RESULTS)/tbm_scan.odb)

$(HASHES)/cts.sha: $(RESULTS)/tbm_place.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/cts.tcl flow/clock_structure.tcl flow/clock_balance.tcl flow/restitch.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(RESULTS)/tbm_place.odb)

$(HASHES)/grt.sha: $(RESULTS)/tbm_cts.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/grt.tcl flow/clock_balance.tcl flow/v1_corners.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(RESULTS)/tbm_cts.odb)

$(HASHES)/route.sha: $(RESULTS)/tbm_grt.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/route.tcl $(FLOW_SCRIPTS) $(RESULTS)/tbm_grt.odb)

$(HASHES)/recover.sha: $(RESULTS)/tbm_route.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/recover.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(RESULTS)/tbm_route.odb)

$(HASHES)/eco.sha: $(RESULTS)/tbm_recover.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/eco.tcl flow/v1_corners.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(RESULTS)/tbm_recover.odb)

$(HASHES)/final.sha: $(RESULTS)/tbm_eco.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/final.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(RESULTS)/tbm_eco.odb)

$(RESULTS)/tbm_%.odb: $(HASHES)/%.sha
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(PNR_CMD) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

# A copy of the power recovery that may spend every path's setup slack must stop at its check
RECOVER_BAD := $(FLOW_BUILD)/recover_bad

.PHONY: recover-bad
recover-bad: $(RESULTS)/tbm_route.odb
	@mkdir -p $(RECOVER_BAD)/results $(RECOVER_BAD)/reports
	@ln -sfn $(abspath $(RESULTS)/tbm_route.odb) $(RECOVER_BAD)/results/tbm_route.odb
	@cp $(REPORTS)/route_drc.rpt $(RECOVER_BAD)/reports/
	@echo "recover-bad: power recovery with a setup margin of -300 ps"
	@$(FLOW_ENV) RESULTS_DIR=$(RECOVER_BAD)/results REPORTS_DIR=$(RECOVER_BAD)/reports RECOVER_SETUP_MARGIN=-300 \
	  $(PNR_CMD) flow/recover.tcl > $(RECOVER_BAD)/recover.log 2>&1; \
	  status=$$?; grep -E "^flow: (before|after)|slack fell" $(RECOVER_BAD)/recover.log; \
	  if [ $$status -ne 0 ] && grep -q "flavour swap: worst setup slack fell" $(RECOVER_BAD)/recover.log \
	    && [ ! -e $(RECOVER_BAD)/results/tbm_recover.odb ]; then \
	    echo "recover-bad: PASS, the stage stops on its own timing check"; \
	  else \
	    echo "recover-bad: FAIL, the stage did not stop on the lost setup slack"; exit 1; \
	  fi

# Stream the routed design with the cells' layouts
$(RESULTS)/tbm_final.gds: $(RESULTS)/tbm_final.odb flow/merge_gds.py
	set -o pipefail; python3 flow/merge_gds.py --platform $(PLATFORM_DIR) --def $(RESULTS)/tbm_final.def --out $@ \
		2>&1 | grep -v "^Warning" | tee $(LOGS)/gds.log

$(REPORTS)/final.png: $(RESULTS)/tbm_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/tbm_final.def \
		PICTURE_FILE=$@ openroad -no_init -exit flow/picture.tcl

$(REPORTS)/place.png: $(RESULTS)/tbm_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/tbm_place.def \
		PICTURE_FILE=$@ openroad -no_init -exit flow/picture.tcl

# Small picture of the routed block for the documents, cells coloured by unit
doc/layout.png: $(FINAL_RESULTS)/tbm_final.odb flow/picture_units.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_RESULTS)/tbm_final.def \
		PICTURE_RESOLUTION=0.5 PICTURE_FILE=$@ openroad -no_init -exit flow/picture_units.tcl

# Clock tree of the routed block with its buffers and gates
doc/clock.png: $(FINAL_RESULTS)/tbm_final.odb flow/picture_clock.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_RESULTS)/tbm_final.def \
		PICTURE_RESOLUTION=0.45 PICTURE_FILE=$@ openroad -no_init -exit flow/picture_clock.tcl

# Placed design against the floorplan and scan targets
CHECK_FLOORPLAN = python3 checks/floorplan/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow/setup.tcl \
	--floorplan $(RESULTS)/tbm_floorplan.def --chains $(REPORTS)/scan_chains.txt

floorplan-check: $(RESULTS)/tbm_place.odb
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/tbm_place.def

# Bad copy for both grid share checks: the M6 straps over bank 0 (x 8.16 to 24.88 um) moved up
# by 1 um. They cover the same length as before, on tracks that no other strap takes.
GRID_BAD := $(FLOW_BUILD)/grid_bad
MOVE_STRAPS = python3 tests/cases/grid/move_straps.py

.PHONY: floorplan-check-bad check-grid-share-bad power-feeds-bad
floorplan-check-bad: $(RESULTS)/tbm_place.odb
	@mkdir -p $(GRID_BAD)
	@echo "floorplan-check-bad: M6 straps over bank 0 moved up by 1 um"
	@$(MOVE_STRAPS) --layer M6 --x0 8 --x1 25 --dy 1.0 $(RESULTS)/tbm_place.def > $(GRID_BAD)/tbm_place.def
	@$(CHECK_FLOORPLAN) --placed $(GRID_BAD)/tbm_place.def > $(GRID_BAD)/floorplan.log; \
	  status=$$?; grep -E "M6 tracks|PASS|FAIL$$" $(GRID_BAD)/floorplan.log | tail -2; \
	  if [ $$status -eq 1 ] && grep -q "FAIL grid takes .* M6 tracks" $(GRID_BAD)/floorplan.log \
	    && [ $$(grep "^check_floorplan: FAIL [a-z]" $(GRID_BAD)/floorplan.log | sort -u | wc -l) -eq 1 ]; then \
	    echo "floorplan-check-bad: PASS, the M6 track share fails and nothing else"; \
	  else \
	    echo "floorplan-check-bad: FAIL, the moved straps were not caught alone"; exit 1; \
	  fi

# Clock gates of a netlist, the placed one unless CLOCK_GATE_NETLIST names another
CLOCK_GATE_NETLIST ?= $(RESULTS)/tbm_place.v
CLOCK_GATE_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
CHECK_CLOCK_GATES = python3 checks/clock_gates/check_clock_gates.py
CLOCK_GATE_BAD := $(FLOW_BUILD)/clock_gates

.PHONY: check-clock-gates check-clock-gates-routed check-clock-gates-bad
check-clock-gates: $(CLOCK_GATE_NETLIST)
	$(CHECK_CLOCK_GATES) $(CLOCK_GATE_NETLIST) $(CLOCK_GATE_LIBERTY)

check-clock-gates-routed: $(FINAL_RESULTS)/tbm_final.odb
	@$(MAKE) --no-print-directory check-clock-gates CLOCK_GATE_NETLIST=$(FINAL_RESULTS)/tbm_final.v

# Each faulty copy must fail on its own gate and on nothing else
# $(1) case, $(2) gate, $(3) change, $(4) start of the expected failure
define clock_gate_case
	@echo "check-clock-gates-bad: $(1), $(2) with $(3)"
	@python3 tests/cases/clock_gates/break_gate.py --instance '$(2)' $(3) $(CLOCK_GATE_NETLIST) $(CLOCK_GATE_BAD)/$(1).v
	@$(CHECK_CLOCK_GATES) $(CLOCK_GATE_BAD)/$(1).v $(CLOCK_GATE_LIBERTY) > $(CLOCK_GATE_BAD)/$(1).log; \
	  status=$$?; grep -E "FAIL|failures" $(CLOCK_GATE_BAD)/$(1).log; \
	  if [ $$status -eq 1 ] && grep -qF "FAIL $(2): $(4)" $(CLOCK_GATE_BAD)/$(1).log \
	    && grep -q " 1 failures$$" $(CLOCK_GATE_BAD)/$(1).log; then \
	    echo "check-clock-gates-bad: $(1) fails as it must"; \
	  else \
	    echo "check-clock-gates-bad: FAIL $(1) was not caught"; exit 1; \
	  fi
endef

check-clock-gates-bad: $(CLOCK_GATE_NETLIST)
	@mkdir -p $(CLOCK_GATE_BAD)
	$(call clock_gate_case,se_low,gen_port[0].u_port.u_response_gate.u_icg,--tie SE=0,SE is tied to 1'b0)
	$(call clock_gate_case,enable_cut,u_engine.u_axi_read.u_beat_gate.u_icg,--connect ENA=m_axi_rvalid,ENA cone does not reach)
	$(call clock_gate_case,enable_inverted,gen_bank[3].u_bank.u_read_gate.u_icg,--invert ENA,ENA can be 0 while cg_enable is 0)
	$(call clock_gate_case,spare_used,spare_north_icg_1,--connect GCLK=spare_gate_used,SE is driven by TIELOx1)
	@echo "check-clock-gates-bad: PASS"

# Scan shift of the routed netlist through every chain
# The kit's cell models are written for the RVT cells, so a copy is renamed for each flavour used.
SCAN_DIR := $(FLOW_BUILD)/scan_shift
SCAN_NETLIST ?= $(FINAL_RESULTS)/tbm_final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) checks/scan_shift/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: renaming the cell models for the L and SL flavours"
	@for flavour in L SL; do \
	  cat $(CELL_MODELS) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(SCAN_DIR)/cells_$$flavour.v; \
	done
	@echo "scan-shift: shifting through the chains of $(SCAN_NETLIST)"
	cd $(SCAN_DIR) && $(SCAN_SIM) $(CURDIR)/checks/scan_shift/scan_shift_tb.sv $(abspath $(SCAN_NETLIST)) \
	  cells_L.v cells_SL.v $(CURDIR)/sim/fakeram_256x128.sv $(CURDIR)/sim/fakeram7_64x256.sv \
	  $$(awk '{print "+length" $$2 "=" $$6}' $(abspath $(SCAN_CHAINS))) > run.log 2>&1; \
	  status=$$?; grep "scan_shift:" run.log | tail -20; \
	  test $$status -eq 0 && grep -q "^scan_shift: PASS" run.log

# Layout checks of the routed design
.PHONY: layout-checks check-top-layers check-grid-share check-slvt check-clock-tree power-feeds

check-top-layers: $(FINAL_RESULTS)/tbm_final.gds
	python3 checks/gds_layers/check_top_layers.py --kit-lyt $(PLATFORM_KIT)/KLayout/asap7.lyt $<

CHECK_GRID_SHARE = python3 checks/grid_share/check_grid_share.py --lef $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef)

check-grid-share: $(FINAL_RESULTS)/tbm_final.odb
	$(CHECK_GRID_SHARE) $(FINAL_RESULTS)/tbm_final.def

check-grid-share-bad: $(FINAL_RESULTS)/tbm_final.odb
	@mkdir -p $(GRID_BAD)
	@echo "check-grid-share-bad: M6 straps over bank 0 moved up by 1 um"
	@$(MOVE_STRAPS) --layer M6 --x0 8 --x1 25 --dy 1.0 $(FINAL_RESULTS)/tbm_final.def > $(GRID_BAD)/tbm_final.def
	@$(CHECK_GRID_SHARE) $(GRID_BAD)/tbm_final.def > $(GRID_BAD)/grid_share.log; \
	  status=$$?; cat $(GRID_BAD)/grid_share.log; \
	  if [ $$status -eq 1 ] && grep -q "FAIL M6 track share" $(GRID_BAD)/grid_share.log \
	    && ! grep -q "FAIL M7" $(GRID_BAD)/grid_share.log; then \
	    echo "check-grid-share-bad: PASS, the M6 track share fails"; \
	  else \
	    echo "check-grid-share-bad: FAIL, the moved straps were not caught"; exit 1; \
	  fi

check-slvt: $(FINAL_RESULTS)/tbm_final.odb
	python3 checks/vt_share/check_slvt.py $(FINAL_RESULTS)/tbm_final.def

check-clock-tree: $(FINAL_RESULTS)/tbm_final.odb
	@mkdir -p $(LOGS) $(REPORTS)
	set -o pipefail; CHECK_STAGE=final $(FLOW_ENV) RESULTS_DIR=$(FINAL_RESULTS) $(PNR_CMD) checks/clock/check_clock_tree.tcl 2>&1 \
		| grep "check_clock_tree" | tee $(LOGS)/clock_tree.log

# Spare cells against the plan: share of the cell area, reach, free spares by region and type,
# the decode cluster, the pair buffers and the spares near the arbiters
SPARES_DEF ?= $(FINAL_RESULTS)/tbm_final.def
CHECK_SPARES = python3 checks/spares/check_spares.py --settings flow/setup.tcl
SPARES_LEF = --lef $(wildcard $(PLATFORM_DIR)/lef/*.lef)
SPARES_BAD := $(FLOW_BUILD)/spares_bad
MOVE_CELLS = python3 tests/cases/spares/move_cells.py

.PHONY: check-spares check-spares-bad check-spares-placed check-spares-bad-placed
check-spares: $(SPARES_DEF)
	@mkdir -p $(REPORTS)
	$(CHECK_SPARES) --report $(REPORTS)/spares_free.txt $(SPARES_DEF) $(SPARES_LEF)

# Each faulty copy must fail with the messages given
# $(1) case, $(2) command that writes the copy, $(3) and $(4) starts of the expected failures, the second optional
define spares_case
	@echo "check-spares-bad: $(1)"
	@$(2) > $(SPARES_BAD)/$(1).def
	@$(CHECK_SPARES) $(SPARES_BAD)/$(1).def $(SPARES_LEF) > $(SPARES_BAD)/$(1).log; status=$$?; \
	  grep FAIL $(SPARES_BAD)/$(1).log; \
	  if [ $$status -eq 1 ] && grep -qF "FAIL $(3)" $(SPARES_BAD)/$(1).log \
	    $(if $(4),&& grep -qF "FAIL $(4)" $(SPARES_BAD)/$(1).log); then \
	    echo "check-spares-bad: $(1) fails as it must"; \
	  else \
	    echo "check-spares-bad: FAIL $(1) was not caught"; exit 1; \
	  fi
endef

# Copies without channel 2's spares, without the decode cluster, with the decode cluster moved
# 40 um away or reflected through its registers, with pair 0's buffer alone, and without the
# centre region's spares. Without channel 2's spares the routed layout still meets the reach,
# because the south strip's clusters reach the few cells there, so the reach is broken in the
# centre region instead.
check-spares-bad: $(SPARES_DEF)
	@mkdir -p $(SPARES_BAD)
	$(call spares_case,no_channel2,grep -v -e '^ *- spare_channel2_' $(SPARES_DEF),region channel2 has no free spare)
	$(call spares_case,no_decode,grep -v -e '^ *- spare_decode_' $(SPARES_DEF),decode cluster has no free or2,decode cluster has no free inv3)
	$(call spares_case,decode_far,$(MOVE_CELLS) --prefix spare_decode_ --dx 20 --dy 20 $(SPARES_DEF),decode cluster is)
	$(call spares_case,decode_mirrored,$(MOVE_CELLS) --prefix spare_decode_ --mirror u_engine.u_mover.kind $(SPARES_DEF),decode cluster lies on the side away)
	$(call spares_case,pair0_alone,grep -v -e '^ *- spare_pair[123]_' $(SPARES_DEF),pair 3 has no free buf4,spare_pair0_buf4_1 is the nearest buffer of 8 arbiters)
	$(call spares_case,no_centre,grep -v -e '^ *- spare_centre_' $(SPARES_DEF),a logic cell lies,only)
	@echo "check-spares-bad: PASS"

# The same two on the placed design, as continuous integration runs them
check-spares-placed: $(RESULTS)/tbm_place.odb
	@$(MAKE) --no-print-directory check-spares SPARES_DEF=$(RESULTS)/tbm_place.def

check-spares-bad-placed: $(RESULTS)/tbm_place.odb
	@$(MAKE) --no-print-directory check-spares-bad SPARES_DEF=$(RESULTS)/tbm_place.def

layout-checks: check-top-layers check-grid-share check-slvt check-clock-tree check-spares scan-shift

# Hold buffers of the routed design by path class, with scan_en free as the flow repairs and in each mode
# HOLD_RESULTS can point at the results of another build.
HOLD_RESULTS ?= $(RESULTS)
HOLD_DIR := $(FLOW_BUILD)/hold_buffers

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@for mode in flow func shift; do \
	  echo "hold-buffers: timing $(HOLD_RESULTS)/tbm_final.odb in mode $$mode"; \
	  HOLD_MODE=$$mode HOLD_DATABASE=$(HOLD_RESULTS)/tbm_final.odb HOLD_PARASITICS=$(HOLD_RESULTS)/tbm_final.spef \
	    HOLD_STAGES="cts $(HOLD_RESULTS)/tbm_cts.v grt $(HOLD_RESULTS)/tbm_grt.v route $(HOLD_RESULTS)/tbm_route.v" \
	    HOLD_OUT=$(HOLD_DIR) $(FLOW_ENV) $(call PNR_RUN,4) checks/hold_buffers/hold_buffers.tcl > $(HOLD_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/$$mode.log; exit 1; }; \
	done
	@cat $(HOLD_DIR)/hold_buffers.rpt

# Need of the buffers added after the clock tree and at global routing: each buffer's end is timed
# again without that stage's buffers and counted as missing hold, missing the margin or meeting it
NEED_DIR := $(FLOW_BUILD)/hold_need

.PHONY: hold-need hold-need-bad
hold-need:
	@mkdir -p $(NEED_DIR)
	@for pair in cts:place grt:cts; do \
	  stage=$${pair%:*}; before=$${pair#*:}; \
	  echo "hold-need: buffers added at $$stage in $(HOLD_RESULTS)"; \
	  NEED_STAGE=$$stage NEED_DATABASE=$(HOLD_RESULTS)/tbm_$$stage.odb NEED_BEFORE=$(HOLD_RESULTS)/tbm_$$before.v \
	    NEED_OUT=$(NEED_DIR) $(FLOW_ENV) $(call PNR_RUN,4) checks/hold_buffers/hold_need.tcl > $(NEED_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(NEED_DIR)/$$stage.log; exit 1; }; \
	  cat $(NEED_DIR)/hold_need_$$stage.rpt; \
	done

# The stage's own netlist as the one before leaves no buffer to count, and the count must stop
hold-need-bad:
	@mkdir -p $(NEED_DIR)
	@if NEED_STAGE=cts NEED_DATABASE=$(HOLD_RESULTS)/tbm_cts.odb NEED_BEFORE=$(HOLD_RESULTS)/tbm_cts.v \
	    NEED_OUT=$(NEED_DIR)/bad $(FLOW_ENV) $(call PNR_RUN,4) checks/hold_buffers/hold_need.tcl > $(NEED_DIR)/bad.log 2>&1; then \
	  echo "hold-need-bad: FAIL the count passed with no buffer to count"; exit 1; \
	elif grep -q "holds no buffer added at cts" $(NEED_DIR)/bad.log; then \
	  echo "hold-need-bad: PASS the count stops when the stage added no buffer"; \
	else \
	  tail -5 $(NEED_DIR)/bad.log; echo "hold-need-bad: FAIL the count stopped for another reason"; exit 1; \
	fi

# Feed points for the static drop, from the grid of the floorplan
POWER_FEEDS = python3 flow/power_feeds.py --settings flow/setup.tcl

power-feeds: $(RESULTS)/tbm_floorplan.odb flow/power_feeds.py
	$(POWER_FEEDS) --out signoff/power.toml $(RESULTS)/tbm_floorplan.def

# M7 straps stretched about the core's west edge to an 8.1 um pitch, which does not divide
# the feed pitch, must stop the feed points with nothing written
power-feeds-bad: $(RESULTS)/tbm_floorplan.odb flow/power_feeds.py
	@mkdir -p $(GRID_BAD)
	@echo "power-feeds-bad: M7 straps stretched from an 8.0 to an 8.1 um pitch"
	@$(MOVE_STRAPS) --layer M7 --stretch 1.0125 --origin 2.16 $(RESULTS)/tbm_floorplan.def > $(GRID_BAD)/tbm_floorplan.def
	@rm -f $(GRID_BAD)/power.toml
	@$(POWER_FEEDS) --out $(GRID_BAD)/power.toml $(GRID_BAD)/tbm_floorplan.def > $(GRID_BAD)/power_feeds.log; \
	  status=$$?; grep -c "lies on no M7 strap" $(GRID_BAD)/power_feeds.log | sed 's/^/power-feeds-bad: sites off their straps: /'; \
	  tail -1 $(GRID_BAD)/power_feeds.log; \
	  if [ $$status -ne 0 ] && grep -q "sites are off the straps of their net" $(GRID_BAD)/power_feeds.log \
	    && [ ! -e $(GRID_BAD)/power.toml ]; then \
	    echo "power-feeds-bad: PASS, the feed points stop on the sites off their straps"; \
	  else \
	    echo "power-feeds-bad: FAIL, the stretched straps were not caught"; exit 1; \
	  fi

# Whole layout to GDS and its own checks
layout: $(RESULTS)/tbm_final.gds $(REPORTS)/final.png
	@$(MAKE) --no-print-directory layout-checks FINAL_RESULTS=$(RESULTS) SCAN_CHAINS=$(REPORTS)/scan_chains.txt

# Early sign-off on the placed DEF, which must stop at PARTIAL
.PHONY: early-signoff ci-flow signoff-run
early-signoff: $(RESULTS)/tbm_place.odb
	set -o pipefail; $(SIGNOFF) run signoff/tbm.toml -j 8 --early $(RESULTS)/tbm_place.def --out $(BUILD)/signoff/early \
		2>&1 | tee $(LOGS)/early_signoff.log
	grep -q "^SIGNOFF PARTIAL" $(LOGS)/early_signoff.log

# Flow through global placement with its checks, as continuous integration runs it
ci-flow:
	@bash checks/run_steps.sh platform synth floorplan scan place check-clock-gates check-clock-gates-bad floorplan-check early-signoff equiv

# Whole sign-off run on the routed design, with --record or --release given in SIGNOFF_ARGS
SIGNOFF_ARGS ?=
signoff-run: layout synth
	$(SIGNOFF) run signoff/tbm.toml -j 8 $(SIGNOFF_ARGS)

# Worst paths of a sign-off run by interface, with the fixed paths, as tables for a run record
WORST_PATHS_TIMING ?= $(BUILD)/signoff/tbm/timing
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(BUILD)/signoff
	python3 checks/worst_paths/worst_paths.py --out $(BUILD)/signoff/worst_paths.rst $(WORST_PATHS_TIMING)
