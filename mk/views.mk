# Hand-off views for chip integration

VIEWS := $(BUILD)/views
VIEWS_RUN := $(BUILD)/views_run
VIEW_THREADS ?= 4
VIEW_FILES := $(addprefix $(VIEWS)/,tbm.gds tbm.v tbm.lef tbm_slow.lib tbm_fast.lib tbm_shift_slow.lib tbm_shift_fast.lib \
	tbm.spef tbm.sdc tbm_shift.sdc)
VIEW_INPUTS := $(RESULTS)/tbm_final.odb $(RESULTS)/tbm_final.spef

# Layout session writing one view, with its log
VIEW_SESSION = set -o pipefail; VIEW=$(1) VIEWS_DIR=$(VIEWS) VIEW_SDC=$(VIEWS_RUN)/func_timing.sdc \
	VIEW_SHIFT_SDC=$(VIEWS_RUN)/shift_timing.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(VIEWS_RUN) \
	$(call PNR_RUN,$(VIEW_THREADS)) flow/views.tcl 2>&1 | tee $(VIEWS_RUN)/$(1).log

# Stop on a view that is missing or empty
define view_written
	@test -s $(1) || { echo "views: $(1) is missing or empty"; exit 1; }
	@echo "views: $(1) ready"
endef

.PHONY: views
views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS)"

# Rerun the sessions on new content of the routed database, its parasitics or the scripts
$(VIEWS_RUN)/views.sha: $(RESULTS)/tbm_final.odb flow-hash-force
	@for input in $(VIEW_INPUTS); do \
	  test -s $$input || { echo "views: $$input is missing or empty"; exit 1; }; \
	done
	$(call input_hash,$(PNR_CMD) $(TOOL_VERSIONS),flow/views.tcl $(FLOW_SCRIPTS) constraints/func.sdc constraints/shift.sdc $(VIEW_INPUTS))

# Constraints of each mode for the timing models
# A timing model can count the clock port's driving cell into every arc, so the models read a copy without set_driving_cell.
$(VIEWS_RUN)/%_timing.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	@echo "views: removing set_driving_cell from $<"
	sed '/^\s*set_driving_cell\b/d' $< > $@
	@! grep -n set_driving_cell $@ || { echo "views: $@ still drives a port"; exit 1; }
	$(call view_written,$@)

# Timing models, one session for each corner
$(VIEWS)/tbm_slow.lib: $(VIEWS_RUN)/views.sha $(VIEWS_RUN)/func_timing.sdc
	$(call VIEW_SESSION,slow)
	$(call view_written,$@)

$(VIEWS)/tbm_fast.lib: $(VIEWS_RUN)/views.sha $(VIEWS_RUN)/func_timing.sdc
	$(call VIEW_SESSION,fast)
	$(call view_written,$@)

# Scan shift timing models, one session for each corner
$(VIEWS)/tbm_shift_slow.lib: $(VIEWS_RUN)/views.sha $(VIEWS_RUN)/shift_timing.sdc
	$(call VIEW_SESSION,shift_slow)
	$(call view_written,$@)

$(VIEWS)/tbm_shift_fast.lib: $(VIEWS_RUN)/views.sha $(VIEWS_RUN)/shift_timing.sdc
	$(call VIEW_SESSION,shift_fast)
	$(call view_written,$@)

# Abstract and netlist
$(VIEWS)/tbm.lef $(VIEWS)/tbm.v &: $(VIEWS_RUN)/views.sha
	$(call VIEW_SESSION,abstract)
	$(call view_written,$(VIEWS)/tbm.lef)
	$(call view_written,$(VIEWS)/tbm.v)

# Constraints of both modes
$(VIEWS)/tbm.sdc: $(VIEWS_RUN)/views.sha
	$(call VIEW_SESSION,func)
	$(call view_written,$@)

$(VIEWS)/tbm_shift.sdc: $(VIEWS_RUN)/views.sha
	$(call VIEW_SESSION,shift)
	$(call view_written,$@)

# Parasitics, one file for every corner
# The kit's extraction rules hold a single model, so the flow's one SPEF serves both corners.
$(VIEWS)/tbm.spef: $(VIEWS_RUN)/views.sha
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/tbm_final.spef $@
	$(call view_written,$@)

# Streamed layout
$(VIEWS)/tbm.gds: $(RESULTS)/tbm_final.gds
	@test -s $< || { echo "views: $< is missing or empty"; exit 1; }
	@mkdir -p $(VIEWS)
	cp $< $@
	$(call view_written,$@)

