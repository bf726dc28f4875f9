# Equivalence of a netlist with the RTL

EQUIV_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
EQUIV_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(filter-out %DFFHQN%,$(EQUIV_LIBS)),'$(realpath $(lib))'))
comma := ,

# Threads of each check, which the job files name
EQUIV_THREADS ?= 8
EQUIV_JOB_EDIT = sed -e "s|@LIBERTY@|$(EQUIV_LIST)|" -e "s|^threads: 8$$|threads: $(EQUIV_THREADS)|"

# Prove a netlist, scan stitched and scan_en held at 0, against the RTL
# Arguments: netlist, job folder inside the build folder, name for the progress lines, and
# optionally the RTL files and the synthesis stages that guide the check (the design's own by
# default). The checker refuses paths through symbolic links and inputs in its working folder,
# so the build folder is resolved and the inputs go one folder below the job folder.
EQUIV_JOB_DIR = $(realpath $(BUILD))/$(1)

define EQUIV_PROVE
	@test -s $(1) || { echo "$(3): $(1) is missing or empty"; exit 1; }
	@test -d "$(realpath $(BUILD))" || { echo "$(3): no build folder $(BUILD)"; exit 1; }
	@rm -rf $(call EQUIV_JOB_DIR,$(2)) && mkdir -p $(call EQUIV_JOB_DIR,$(2))/in
	@echo "$(3): writing the reference"
	set -o pipefail; $(GATESYN) tools/equiv_ref.tcl $(call EQUIV_JOB_DIR,$(2))/in/tbm_ref.v $(PLATFORM_DIR) $(NUM_BANKS) $(or $(4),$(RTL_FILES)) \
		2>&1 | tail -3
	@echo "$(3): taking scan_out off a copy of $(1)"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r",\s*scan_out(?=\s*\))|\bscan_out,\s*", "", text, count=1); \
		text = text.replace("output [7:0] scan_out;", "wire [7:0] scan_out;"); \
		open(sys.argv[2], "w").write(text)' $(1) $(call EQUIV_JOB_DIR,$(2))/in/tbm_netlist.v
	@! grep -q "output \[7:0\] scan_out" $(call EQUIV_JOB_DIR,$(2))/in/tbm_netlist.v || { echo "$(3): scan_out is still a port"; exit 1; }
	cp -r $(or $(5),$(FLOW_BUILD)/synth/stages) $(call EQUIV_JOB_DIR,$(2))/in/stages
	$(EQUIV_JOB_EDIT) tools/equiv.yaml.in > $(call EQUIV_JOB_DIR,$(2))/job.yaml
	@echo "$(3): running the check, only exit 0 with an equivalent verdict passes"
	cd $(call EQUIV_JOB_DIR,$(2)) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
		echo "$(3): exit $$status"; test $$status -eq 0 && grep -q "Verdict: EQUIVALENT (exit 0)" run.log
endef

# Prove a routed netlist against a placed one that is proven against the RTL
# Arguments: placed netlist, routed netlist, job folder, name for the progress lines, and
# optionally the list of boxes (the design's own synthesis by default). The
# registers pair by name, and the layout's copies of a clock gate count as copies of it, which
# the proof against the RTL cannot take. The SRAMs are compared at their pins, as boxes.
define EQUIV_MATCH
	@test -s $(1) || { echo "$(4): $(1) is missing or empty"; exit 1; }
	@test -s $(2) || { echo "$(4): $(2) is missing or empty"; exit 1; }
	@rm -rf $(call EQUIV_JOB_DIR,$(3)) && mkdir -p $(call EQUIV_JOB_DIR,$(3))/in
	@echo "$(4): taking scan_out off copies of $(1) and $(2)"
	for pair in "$(1) tbm_golden.v" "$(2) tbm_netlist.v"; do set -- $$pair; \
	  python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r",\s*scan_out(?=\s*\))|\bscan_out,\s*", "", text, count=1); \
		text = text.replace("output [7:0] scan_out;", "wire [7:0] scan_out;"); \
		open(sys.argv[2], "w").write(text)' $$1 $(call EQUIV_JOB_DIR,$(3))/in/$$2 || exit 1; \
	  ! grep -q "output \[7:0\] scan_out" $(call EQUIV_JOB_DIR,$(3))/in/$$2 || { echo "$(4): scan_out is still a port"; exit 1; }; \
	done
	cp $(or $(5),$(FLOW_BUILD)/synth/tbm_ref.v.boxes) $(call EQUIV_JOB_DIR,$(3))/in/tbm_ref.v.boxes
	$(EQUIV_JOB_EDIT) tools/equiv_pair.yaml.in > $(call EQUIV_JOB_DIR,$(3))/job.yaml
	@echo "$(4): running the check, only exit 0 with an equivalent verdict passes"
	cd $(call EQUIV_JOB_DIR,$(3)) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
		echo "$(4): exit $$status"; test $$status -eq 0 && grep -q "Verdict: EQUIVALENT (exit 0)" run.log
endef

.PHONY: equiv

# Prove the placed netlist against the RTL
equiv: $(BUILD)/flow/results/tbm_place.odb
	$(call EQUIV_PROVE,$(FLOW_BUILD)/results/tbm_place.v,flow/equiv,equiv)
