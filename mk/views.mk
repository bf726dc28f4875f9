# Hand-off views for chip integration

VIEWS := $(BUILD)/views
VIEWS_RUN := $(BUILD)/views_run
VIEW_THREADS ?= 4
VIEW_FILES := $(addprefix $(VIEWS)/,tbm.gds tbm.v tbm.lef tbm_slow.lib tbm_fast.lib tbm_shift_slow.lib tbm_shift_fast.lib \
	tbm.spef tbm.sdc tbm_shift.sdc)
VIEW_INPUTS := $(FINAL_RESULTS)/tbm_final.odb $(FINAL_RESULTS)/tbm_final.spef

# Layout session writing one view, with its log
VIEW_SESSION = set -o pipefail; VIEW=$(1) VIEWS_DIR=$(VIEWS) VIEW_SDC=$(VIEWS_RUN)/func_timing.sdc \
	VIEW_SHIFT_SDC=$(VIEWS_RUN)/shift_timing.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FINAL_RESULTS) REPORTS_DIR=$(VIEWS_RUN) \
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
$(VIEWS_RUN)/views.sha: $(FINAL_RESULTS)/tbm_final.odb flow-hash-force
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
	cp $(FINAL_RESULTS)/tbm_final.spef $@
	$(call view_written,$@)

# Streamed layout
$(VIEWS)/tbm.gds: $(FINAL_RESULTS)/tbm_final.gds
	@test -s $< || { echo "views: $< is missing or empty"; exit 1; }
	@mkdir -p $(VIEWS)
	cp $< $@
	$(call view_written,$@)

# Timing models against the netlist's own timing, each mode and corner in a flat and a model session
VIEWS_CHECK := $(BUILD)/views_check
VIEW_CHECKS := func_slow func_fast shift_slow shift_fast
VIEW_CHECK_FILES := $(addprefix checks/views_timing/,model_timing.tcl func_boundary.sdc shift_boundary.sdc)

# Layout session of the model check: step, mode and corner
VIEW_CHECK_SESSION = CHECK_STEP=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) VIEWS_DIR=$(VIEWS) \
	CHECK_DIR=$(VIEWS_CHECK) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FINAL_RESULTS) REPORTS_DIR=$(VIEWS_CHECK) \
	$(call PNR_RUN,$(VIEW_THREADS)) checks/views_timing/model_timing.tcl > $(VIEWS_CHECK)/$(2)_$(3)_$(1).log 2>&1

.PHONY: views-check
views-check: $(VIEW_FILES) $(VIEW_CHECK_FILES)
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/*.log $(VIEWS_CHECK)/*.txt $(VIEWS_CHECK)/results
	@for check in $(VIEW_CHECKS); do \
	  mode=$${check%_*}; corner=$${check#*_}; \
	  echo "views-check: timing the netlist, $$mode mode at the $$corner corner"; \
	  if ! $(call VIEW_CHECK_SESSION,flat,$${mode},$${corner}); then \
	    grep "^views-check\|rror" $(VIEWS_CHECK)/$${check}_flat.log | tail -5; \
	    echo "views-check $$check: FAIL the netlist was not timed" >> $(VIEWS_CHECK)/results; \
	    continue; \
	  fi; \
	  echo "views-check: timing the model, $$mode mode at the $$corner corner"; \
	  $(call VIEW_CHECK_SESSION,model,$${mode},$${corner}); \
	  grep "^views-check" $(VIEWS_CHECK)/$${check}_model.log | grep -v "^views-check $$check: \(PASS\|FAIL\)"; \
	  grep "^views-check $$check: \(PASS\|FAIL\)" $(VIEWS_CHECK)/$${check}_model.log >> $(VIEWS_CHECK)/results \
	    || echo "views-check $$check: FAIL the model session ended without a result" >> $(VIEWS_CHECK)/results; \
	done
	@echo "views-check: results"
	@cat $(VIEWS_CHECK)/results
	@test $$(grep -c ": PASS" $(VIEWS_CHECK)/results) -eq $(words $(VIEW_CHECKS))
