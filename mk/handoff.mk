# Checks of the hand-off views

HANDOFF_NETLIST ?= $(BUILD)/views/tbm.v
HANDOFF_ABSTRACT ?= $(BUILD)/views/tbm.lef
HANDOFF_RUN := $(BUILD)/handoff
HANDOFF_THREADS ?= 4

.PHONY: views-equiv views-abstract

# Prove the hand-off netlist against the RTL, as the placed one
# The netlist adds the clock tree, hold buffers and the router's repairs to the placed one, and
# the same job proves it, with scan_en held at 0 and scan_out taken off both sides.
views-equiv: $(HANDOFF_NETLIST) $(FLOW_BUILD)/synth/tbm_synth.v
	$(call EQUIV_PROVE,$(HANDOFF_NETLIST),handoff/equiv,views-equiv)

# Compare the abstract with the routed database
views-abstract: $(HANDOFF_ABSTRACT) $(RESULTS)/tbm_final.odb checks/abstract/check_abstract.tcl
	@mkdir -p $(HANDOFF_RUN)
	@echo "views-abstract: comparing $(HANDOFF_ABSTRACT) with the routed database"
	set -o pipefail; ABSTRACT_LEF=$(HANDOFF_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) \
		REPORTS_DIR=$(HANDOFF_RUN) $(call PNR_RUN,$(HANDOFF_THREADS)) checks/abstract/check_abstract.tcl 2>&1 \
		| tee $(HANDOFF_RUN)/abstract.log | grep "check_abstract:"
	grep -q "^check_abstract: PASS" $(HANDOFF_RUN)/abstract.log
