# Logic of the metal-only ECO: synthesis onto spare types, the patch and its proof

# Names from the flow's make file are read in recipes only, because that file is read after this one
ECO_BUILD ?= $(BUILD)/eco
ECO_BASE ?= $(BUILD)/flow/results
ECO_FOUND_PATCH ?= $(ECO_BUILD)/patch.json
ECO_PATCH ?= $(ECO_FOUND_PATCH)
ECO_THREADS ?= 4
ECO_JOBS = $(patsubst $(BUILD)/%,%,$(ECO_BUILD))

# Take the changed RTL from a copy with eco/rtl.patch applied, or from rtl/ when there is no patch
ECO_RTL_PATCH ?= $(wildcard eco/rtl.patch)
ECO_RTL_DIR ?= $(if $(ECO_RTL_PATCH),$(ECO_BUILD)/rtl,rtl)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_RTL_READY = $(if $(ECO_RTL_PATCH),$(ECO_BUILD)/rtl/applied,)

# Masters of the spare types, with the flops and ties that the RTL needs
ECO_CELLS = INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO22x1 XOR2x1 XNOR2x1 \
	DFFHQNx1 DFFASRHQNx1 TIELOx1 TIEHIx1
ECO_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

.PHONY: eco-rtl eco-synth eco-find-patch eco-netlist eco-equiv eco-find-patch-bad eco-equiv-bad

eco-rtl: $(ECO_RTL_READY)
eco-synth: $(ECO_BUILD)/synth/tbm_synth.v
eco-find-patch: $(ECO_FOUND_PATCH)
eco-netlist: $(ECO_BUILD)/tbm_patched.v

$(ECO_BUILD)/rtl/applied: $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)
	rm -rf $(ECO_BUILD)/rtl && mkdir -p $(ECO_BUILD)/rtl
	cp $(RTL_FILES) $(ECO_BUILD)/rtl/
	patch -d $(ECO_BUILD)/rtl -p2 < $(ECO_RTL_PATCH)
	touch $@

# Synthesize the changed RTL onto the spare types alone
$(ECO_BUILD)/synth/tbm_synth.v: $(BUILD)/platform/asap7.built $(ECO_RTL_READY) $(wildcard $(ECO_RTL_DIR)/*.sv) \
		tools/synth.tcl constraints/func.sdc
	@mkdir -p $(ECO_BUILD)/synth
	set -o pipefail; SYNTH_THREADS=$(ECO_THREADS) SYNTH_ONLY_CELLS="$(addsuffix _ASAP7_75t_L,$(ECO_CELLS))" \
		$(SYNTH_CMD) $(ECO_BUILD)/synth $(PLATFORM_DIR) $(NUM_BANKS) constraints/func.sdc $(ECO_RTL_FILES) \
		2>&1 | tee $(ECO_BUILD)/synth.log

# Time the base at the slow corner, so that the patch's tap drivers can read the earliest source
$(ECO_BUILD)/base_arrivals.txt: $(BUILD)/platform/asap7.built $(ECO_BASE)/tbm_final.odb eco/arrivals.tcl
	@mkdir -p $(ECO_BUILD)
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD) \
		ECO_BASE_DB=$(ECO_BASE)/tbm_final.odb ECO_ARRIVALS=$@ $(ECO_RUN) eco/arrivals.tcl 2>&1 \
		| tee $(ECO_BUILD)/arrivals.log | grep "^eco:"

# Find the patch between the base's routed netlist and the ECO netlist
$(ECO_FOUND_PATCH): $(ECO_BASE)/tbm_final.v $(ECO_BUILD)/synth/tbm_synth.v $(ECO_BUILD)/base_arrivals.txt \
		eco/find_patch.py eco/netlist.py
	set -o pipefail; python3 eco/find_patch.py --base $(ECO_BASE)/tbm_final.v --base-def $(ECO_BASE)/tbm_final.def \
		--eco $(ECO_BUILD)/synth/tbm_synth.v --liberty $(ECO_LIBERTY) --arrivals $(ECO_BUILD)/base_arrivals.txt \
		--out $@ --report $(ECO_BUILD)/find_patch.json 2>&1 | tee $(ECO_BUILD)/find_patch.log

# Apply the patch to the base's routed netlist
$(ECO_BUILD)/tbm_patched.v: $(ECO_BASE)/tbm_final.v $(ECO_PATCH) eco/apply_patch.py
	python3 eco/apply_patch.py $(ECO_BASE)/tbm_final.v $(ECO_PATCH) $@ > $(ECO_BUILD)/apply_patch.log
	tail -1 $(ECO_BUILD)/apply_patch.log

# Prove the patched netlist equal to the changed RTL in two steps
# The ECO netlist is proven against the RTL, then the patched netlist against the ECO netlist
# register by register, because the routed netlist's copies of the clock gates leave a proof
# straight against the RTL without an answer. For the second step the ECO netlist takes the
# base's register names, and the spare flops and clock gates, which have no partner, are taken
# out of a copy of the patched netlist.
eco-equiv eco-equiv-bad eco-equiv-wrong: EQUIV_THREADS = $(ECO_THREADS)
eco-equiv: $(ECO_BUILD)/tbm_patched.v $(ECO_BUILD)/synth/tbm_synth.v
	python3 eco/pair_names.py $(ECO_BUILD)/synth/tbm_synth.v $(ECO_BASE)/tbm_final.v $(ECO_BUILD)/tbm_eco_named.v \
		| tail -1
	python3 eco/drop_spares.py $(ECO_BUILD)/tbm_patched.v $(ECO_BUILD)/tbm_patched_proof.v
	@$(MAKE) --no-print-directory eco-equiv-synth
	$(call EQUIV_MATCH,$(ECO_BUILD)/tbm_eco_named.v,$(ECO_BUILD)/tbm_patched_proof.v,$(ECO_JOBS)/equiv,eco-equiv,$(ECO_BUILD)/synth/tbm_ref.v.boxes)
	@echo "eco-equiv: PASS"

# Prove the ECO netlist against the changed RTL
.PHONY: eco-equiv-synth
eco-equiv-synth: EQUIV_THREADS = $(ECO_THREADS)
eco-equiv-synth: $(ECO_BUILD)/synth/tbm_synth.v
	$(call EQUIV_PROVE,$(ECO_BUILD)/synth/tbm_synth.v,$(ECO_JOBS)/equiv_synth,eco-equiv,$(ECO_RTL_FILES),$(ECO_BUILD)/synth/stages)

# Prove a netlist of the ECO layout, with the patch mapped onto spares, the same way
ECO_LAYOUT_NETLIST ?= $(ECO_BUILD)/layout/tbm_eco_final.v

.PHONY: eco-equiv-layout
eco-equiv-layout: EQUIV_THREADS = $(ECO_THREADS)
eco-equiv-layout: $(ECO_BUILD)/synth/tbm_synth.v
	@test -s $(ECO_LAYOUT_NETLIST) || { echo "eco-equiv-layout: $(ECO_LAYOUT_NETLIST) is missing or empty"; exit 1; }
	python3 eco/pair_names.py $(ECO_BUILD)/synth/tbm_synth.v $(ECO_BASE)/tbm_final.v $(ECO_BUILD)/tbm_eco_named.v \
		| tail -1
	python3 eco/drop_spares.py $(ECO_LAYOUT_NETLIST) $(ECO_BUILD)/tbm_layout_proof.v
	$(call EQUIV_MATCH,$(ECO_BUILD)/tbm_eco_named.v,$(ECO_BUILD)/tbm_layout_proof.v,$(ECO_JOBS)/equiv_layout,eco-equiv-layout,$(ECO_BUILD)/synth/tbm_ref.v.boxes)
	@echo "eco-equiv-layout: PASS"

# Show that the patch finder and the proof fail where they must
# The finder must find no failing point between the patched netlist and the ECO netlist, and
# must fail when it may not patch. The proof must refuse a patch that leaves its first moved pin
# on the old net and name the point that differs, which tells a refusal from a run that could
# not start.
eco-find-patch-bad: $(ECO_BUILD)/tbm_patched.v $(ECO_BUILD)/synth/tbm_synth.v
	@mkdir -p $(ECO_BUILD)/bad
	python3 eco/find_patch.py --base $(ECO_BUILD)/tbm_patched.v --eco $(ECO_BUILD)/synth/tbm_synth.v \
		--liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/bad/patched.json > $(ECO_BUILD)/bad/patched.log 2>&1 \
		|| { tail -3 $(ECO_BUILD)/bad/patched.log; exit 1; }
	grep "failing points before the patch: 0$$" $(ECO_BUILD)/bad/patched.log
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); sys.exit(bool(patch["gates"] or patch["connect"]))' \
		$(ECO_BUILD)/bad/patched.json
	@echo "eco-find-patch-bad: the patched netlist needs no further patch"
	if python3 eco/find_patch.py --base $(ECO_BASE)/tbm_final.v --eco $(ECO_BUILD)/synth/tbm_synth.v \
		--liberty $(ECO_LIBERTY) --max-rounds 0 --out $(ECO_BUILD)/bad/none.json > $(ECO_BUILD)/bad/none.log 2>&1; then \
		echo "eco-find-patch-bad: FAIL, the finder passed without a patch"; exit 1; fi
	grep -E "failing points after the patch: [1-9]" $(ECO_BUILD)/bad/none.log
	@echo "eco-find-patch-bad: PASS"

$(ECO_BUILD)/bad/patch_wrong.json: $(ECO_PATCH)
	@mkdir -p $(ECO_BUILD)/bad
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); dropped = patch["connect"].pop(0); \
		print("eco-equiv-bad: left", dropped["inst"], dropped["pin"], "on its old net"); \
		json.dump(patch, open(sys.argv[2], "w"), indent=1)' $< $@

$(ECO_BUILD)/bad/tbm_patched_wrong.v: $(ECO_BASE)/tbm_final.v $(ECO_BUILD)/bad/patch_wrong.json eco/apply_patch.py
	python3 eco/apply_patch.py $(ECO_BASE)/tbm_final.v $(ECO_BUILD)/bad/patch_wrong.json $@.full > $(ECO_BUILD)/bad/apply_wrong.log
	python3 eco/drop_spares.py $@.full $@

eco-equiv-bad: $(ECO_BUILD)/bad/tbm_patched_wrong.v
	@test -s $(ECO_BUILD)/tbm_eco_named.v || { echo "eco-equiv-bad: run eco-equiv first"; exit 1; }
	@if $(MAKE) --no-print-directory eco-equiv-wrong; then echo "eco-equiv-bad: FAIL, the wrong patch was proven"; exit 1; fi
	@grep -q "points that differ" $(BUILD)/$(ECO_JOBS)/equiv_wrong/run.log || { echo "eco-equiv-bad: FAIL, the check found no difference"; exit 1; }
	@grep "points that differ" $(BUILD)/$(ECO_JOBS)/equiv_wrong/run.log | sed 's/.*diagnosis: /eco-equiv-bad: /' | cut -c1-160
	@echo "eco-equiv-bad: PASS, the proof refused the wrong patch"

.PHONY: eco-equiv-wrong
eco-equiv-wrong:
	$(call EQUIV_MATCH,$(ECO_BUILD)/tbm_eco_named.v,$(ECO_BUILD)/bad/tbm_patched_wrong.v,$(ECO_JOBS)/equiv_wrong,eco-equiv-bad,$(ECO_BUILD)/synth/tbm_ref.v.boxes)

# Release 1.2's hand-off netlist with the patch applied, kept in the repository so that
# continuous integration can prove the ECO's logic without the base's layout
ECO_KEPT_NETLIST := eco/release_1_3_netlist.v.gz
ECO_KEPT_SUM := eco/release_1_3_netlist.sha256

.PHONY: eco-kept-netlist eco-kept-netlist-update eco-equiv-kept

# Apply the patch to the base's hand-off netlist and compare it with the kept copy
$(ECO_BUILD)/kept/tbm_patched.v: $(BASE_VIEWS)/tbm.v $(ECO_PATCH) eco/apply_patch.py
	@mkdir -p $(ECO_BUILD)/kept
	python3 eco/apply_patch.py $(BASE_VIEWS)/tbm.v $(ECO_PATCH) $@ > $(ECO_BUILD)/kept/apply_patch.log
	tail -1 $(ECO_BUILD)/kept/apply_patch.log

eco-kept-netlist: $(ECO_BUILD)/kept/tbm_patched.v
	@sed 's|-$$|$<|' $(ECO_KEPT_SUM) | grep -v '^#' | sha256sum --check --strict - || { \
	  echo "eco-kept-netlist: FAIL $(ECO_KEPT_NETLIST) is not the patched hand-off netlist of this build; run make eco-kept-netlist-update"; exit 1; }
	@echo "eco-kept-netlist: PASS the kept netlist is the patched hand-off netlist"

# Write the kept copy and its sum
eco-kept-netlist-update: $(ECO_BUILD)/kept/tbm_patched.v
	gzip -n -9 -c $< > $(ECO_KEPT_NETLIST)
	{ echo "# SHA-256 of the uncompressed $(notdir $(ECO_KEPT_NETLIST)), written by make eco-kept-netlist-update"; \
	  sha256sum < $< ; } > $(ECO_KEPT_SUM)

# Prove the kept netlist against the changed RTL, as continuous integration runs it
eco-equiv-kept: EQUIV_THREADS = $(ECO_THREADS)
eco-equiv-kept: $(ECO_BUILD)/synth/tbm_synth.v
	@mkdir -p $(ECO_BUILD)/kept
	gzip -d -c $(ECO_KEPT_NETLIST) > $(ECO_BUILD)/kept/tbm_kept.v
	@sed 's|-$$|$(ECO_BUILD)/kept/tbm_kept.v|' $(ECO_KEPT_SUM) | grep -v '^#' | sha256sum --check --strict - || { \
	  echo "eco-equiv-kept: FAIL $(ECO_KEPT_NETLIST) does not match its sum"; exit 1; }
	python3 eco/pair_names.py $(ECO_BUILD)/synth/tbm_synth.v $(ECO_BUILD)/kept/tbm_kept.v $(ECO_BUILD)/kept/tbm_eco_named.v | tail -1
	python3 eco/drop_spares.py $(ECO_BUILD)/kept/tbm_kept.v $(ECO_BUILD)/kept/tbm_kept_proof.v
	@$(MAKE) --no-print-directory eco-equiv-synth
	$(call EQUIV_MATCH,$(ECO_BUILD)/kept/tbm_eco_named.v,$(ECO_BUILD)/kept/tbm_kept_proof.v,$(ECO_JOBS)/equiv_kept,eco-equiv-kept,$(ECO_BUILD)/synth/tbm_ref.v.boxes)
	@echo "eco-equiv-kept: PASS"

# Patch of release 1.3, built at the position registers of the eight arbiters
# eco/patch_release_1_3.json is this patch as generated from release 1.2's base.
.PHONY: eco-position-patch eco-position-patch-check
eco-position-patch: $(ECO_BUILD)/position_patch.json

$(ECO_BUILD)/position_patch.json: $(ECO_BASE)/tbm_final.v $(ECO_BUILD)/base_arrivals.txt eco/position_patch.py eco/netlist.py
	@mkdir -p $(ECO_BUILD)
	set -o pipefail; python3 eco/position_patch.py --base $(ECO_BASE)/tbm_final.v --liberty $(ECO_LIBERTY) \
		--arrivals $(ECO_BUILD)/base_arrivals.txt --out $@ 2>&1 | tee $(ECO_BUILD)/position_patch.log

# The kept patch must be the one that the generator writes on this base
eco-position-patch-check: $(ECO_BUILD)/position_patch.json
	@cmp -s $< $(ECO_PATCH) || { echo "eco-position-patch-check: FAIL $(ECO_PATCH) differs from $<"; exit 1; }
	@echo "eco-position-patch-check: PASS $(ECO_PATCH) is the generated patch"

# Slack at the slow corner of every base net that the patch taps, before the ECO
.PHONY: eco-tap-slack
eco-tap-slack: $(ECO_BUILD)/tap_slack.txt

$(ECO_BUILD)/tap_slack.txt: $(ECO_BUILD)/base_arrivals.txt $(ECO_PATCH) eco/tap_slack.tcl
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD) \
		ECO_BASE_DB=$(ECO_BASE)/tbm_final.odb ECO_BASE_SPEF=$(ECO_BUILD)/base_arrivals.txt.spef ECO_PATCH=$(ECO_PATCH) \
		ECO_TAP_TABLE=$@ $(ECO_RUN) eco/tap_slack.tcl 2>&1 | tee $(ECO_BUILD)/tap_slack.log | grep "^eco:"
