# Equivalence of the placed netlist with the RTL

# The checker refuses paths through symbolic links, so the folder is resolved first.
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv
EQUIV_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
EQUIV_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(filter-out %DFFHQN%,$(EQUIV_LIBS)),'$(realpath $(lib))'))
comma := ,

.PHONY: equiv

# Prove the placed netlist, scan stitched and scan_en held at 0, against the RTL
equiv: $(BUILD)/flow/results/tbm_place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the reference"
	set -o pipefail; $(GATESYN) tools/equiv_ref.tcl $(EQUIV_DIR)/in/tbm_ref.v $(PLATFORM_DIR) $(NUM_BANKS) $(RTL_FILES) \
		2>&1 | tail -3
	@echo "equiv: taking scan_out off a copy of the placed netlist"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r",\s*scan_out(?=\s*\))|\bscan_out,\s*", "", text, count=1); \
		text = text.replace("output [7:0] scan_out;", "wire [7:0] scan_out;"); \
		open(sys.argv[2], "w").write(text)' $(FLOW_BUILD)/results/tbm_place.v $(EQUIV_DIR)/in/tbm_place.v
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBERTY@|$(EQUIV_LIST)|" tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "equiv: running the check, only exit 0 passes"
	cd $(EQUIV_DIR) && $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; \
		echo "equiv: exit $$status"; test $$status -eq 0
