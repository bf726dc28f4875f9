# Platform, synthesis and layout through placement

FLOW_BUILD := $(BUILD)/flow
PLATFORM_KIT ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform/asap7
NUM_BANKS ?= 8
# Take the sources that design.json lists, then any tracked RTL file that it does not list yet
RTL_LISTED := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(RTL_LISTED) $(filter-out $(RTL_LISTED),$(shell git ls-files 'rtl/*.sv'))
FLOW_SCRIPTS := flow/setup.tcl flow/lib.tcl
HASHES := $(FLOW_BUILD)/hash
RESULTS := $(FLOW_BUILD)/results
REPORTS := $(FLOW_BUILD)/reports
LOGS := $(FLOW_BUILD)/logs
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	SYNTH_NETLIST_FILES=$(FLOW_BUILD)/synth/tbm_synth.v

.PHONY: platform synth floorplan scan place floorplan-check flow-hash-force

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

$(HASHES)/floorplan.sha: $(FLOW_BUILD)/synth/tbm_synth.v flow-hash-force
	$(call input_hash,$(PNR_CMD) $(TOOL_VERSIONS),flow/floorplan.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(FLOW_BUILD)/synth/tbm_synth.v)

$(HASHES)/scan.sha: $(RESULTS)/tbm_floorplan.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/scan.tcl $(FLOW_SCRIPTS) $(RESULTS)/tbm_floorplan.odb)

$(HASHES)/place.sha: $(RESULTS)/tbm_scan.odb flow-hash-force
	$(call input_hash,$(PNR_CMD),flow/place.tcl $(FLOW_SCRIPTS) constraints/func.sdc $(RESULTS)/tbm_scan.odb)

$(RESULTS)/tbm_%.odb: $(HASHES)/%.sha
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	set -o pipefail; $(FLOW_ENV) $(PNR_CMD) flow/$*.tcl 2>&1 | tee $(LOGS)/$*.log

$(REPORTS)/place.png: $(RESULTS)/tbm_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/tbm_place.def \
		PICTURE_FILE=$@ openroad -no_init -exit flow/picture.tcl

# Placed design against the floorplan and scan targets
floorplan-check: $(RESULTS)/tbm_place.odb
	python3 checks/floorplan/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow/setup.tcl \
		--floorplan $(RESULTS)/tbm_floorplan.def --placed $(RESULTS)/tbm_place.def
