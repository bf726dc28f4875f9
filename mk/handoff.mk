# Checks of the hand-off views

HANDOFF_NETLIST ?= $(BUILD)/views/tbm.v
HANDOFF_ABSTRACT ?= $(BUILD)/views/tbm.lef
HANDOFF_RUN := $(BUILD)/handoff
HANDOFF_THREADS ?= 4

.PHONY: views-equiv views-abstract

# Prove the hand-off netlist against the RTL in two steps
# The placed netlist is proven against the RTL, and the hand-off netlist against the placed
# one, register by register. The hand-off netlist adds the clock tree, the layout's copies of
# the wide clock gates, hold buffers and the router's repairs, and a proof straight against the
# RTL found no relation for the registers behind the copies. Both steps hold scan_en at 0 and
# take scan_out off.
views-equiv: $(HANDOFF_NETLIST) $(RESULTS)/tbm_place.odb $(FLOW_BUILD)/synth/tbm_synth.v
	$(call EQUIV_PROVE,$(RESULTS)/tbm_place.v,handoff/equiv_placed,views-equiv)
	$(call EQUIV_MATCH,$(RESULTS)/tbm_place.v,$(HANDOFF_NETLIST),handoff/equiv,views-equiv)

# Compare the abstract with the routed database
views-abstract: $(HANDOFF_ABSTRACT) $(FINAL_RESULTS)/tbm_final.odb checks/abstract/check_abstract.tcl
	@mkdir -p $(HANDOFF_RUN)
	@echo "views-abstract: comparing $(HANDOFF_ABSTRACT) with the routed database"
	set -o pipefail; ABSTRACT_LEF=$(HANDOFF_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FINAL_RESULTS) \
		REPORTS_DIR=$(HANDOFF_RUN) $(call PNR_RUN,$(HANDOFF_THREADS)) checks/abstract/check_abstract.tcl 2>&1 \
		| tee $(HANDOFF_RUN)/abstract.log | grep "check_abstract:"
	grep -q "^check_abstract: PASS" $(HANDOFF_RUN)/abstract.log
