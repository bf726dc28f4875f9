# Base of release 1.3, built from release 1.2's own commit

# Release 1.3 is a metal-only change on release 1.2's routed layout. The base is built from the
# files of that commit, so that later changes to the flow or the RTL cannot move it.
BASE_COMMIT := d2128b12a28dbe8d28faaa27ce055839ff4b0e35
BASE_RELEASE := 1.2
BASE_DIR := $(BUILD)/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_RESULTS := $(BASE_DIR)/build/flow/results
BASE_VIEWS := $(BASE_DIR)/build/views
BASE_VIEW_SUMS := eco/base_views.sha256
ECO_BASE := $(BASE_RESULTS)

.PHONY: base base-source base-check base-check-bad

base-source: $(BASE_SOURCE)/.commit

# Check the base's commit out into the build folder
$(BASE_SOURCE)/.commit:
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
	  echo "base: this checkout lacks commit $(BASE_COMMIT), from which the base of release 1.3 is built."; \
	  echo "base: a shallow clone lacks older commits: fetch the whole history (git fetch --unshallow) and run make again."; \
	  exit 1; }
	rm -rf $(BASE_SOURCE)
	git clone --quiet --shared --no-checkout . $(BASE_SOURCE)
	git -C $(BASE_SOURCE) checkout --quiet --detach $(BASE_COMMIT)
	echo $(BASE_COMMIT) > $@

# Build the base's layout and hand-off views with the base's own Makefile, then check the views
# The base's make gets none of this make's variables, so that none of them reaches into it.
base: $(BASE_SOURCE)/.commit
	cd $(BASE_SOURCE) && MAKEFLAGS= $(MAKE) BUILD=$(abspath $(BASE_DIR))/build layout views
	@test -s $(BASE_RESULTS)/tbm_final.def || { echo "base: no routed base in $(BASE_RESULTS)"; exit 1; }
	@$(MAKE) --no-print-directory base-check

# Build the base when the ECO asks for its results
$(BASE_RESULTS)/tbm_final.odb $(BASE_RESULTS)/tbm_final.def $(BASE_RESULTS)/tbm_final.v &: | $(BASE_SOURCE)/.commit
	@$(MAKE) --no-print-directory base

# Compare the views that a rebuild reproduces with the sums in release 1.2's run record
# The GDS carries time stamps, so its sum is left out.
BASE_CHECK_VIEWS ?= $(BASE_VIEWS)
base-check:
	@test -s $(BASE_VIEW_SUMS) || { echo "base-check: FAIL $(BASE_VIEW_SUMS) is missing"; exit 1; }
	@count=$$(grep -vc '^#' $(BASE_VIEW_SUMS)); test "$$count" -eq 9 || { \
	  echo "base-check: FAIL $(BASE_VIEW_SUMS) lists $$count views, not 9"; exit 1; }
	@echo "base-check: comparing 9 views in $(BASE_CHECK_VIEWS) with release $(BASE_RELEASE)'s record"
	@grep -v '^#' $(BASE_VIEW_SUMS) | (cd $(BASE_CHECK_VIEWS) && sha256sum --check --strict -) || { \
	  echo "base-check: FAIL the rebuilt base of release $(BASE_RELEASE) differs from its record."; \
	  echo "base-check: compare the tool versions in tools/README.rst with this machine's first, and make no ECO on this base."; \
	  exit 1; }
	@echo "base-check: PASS the rebuilt base gives release $(BASE_RELEASE)'s views"

# The check must stop on a view with one byte changed
base-check-bad:
	@rm -rf $(BASE_DIR)/check_bad && mkdir -p $(BASE_DIR)/check_bad
	cp $(addprefix $(BASE_VIEWS)/,$(shell grep -v '^#' $(BASE_VIEW_SUMS) | awk '{print $$2}')) $(BASE_DIR)/check_bad/
	sed -i '0,/SIZE/s/SIZE/SIZE /' $(BASE_DIR)/check_bad/tbm.lef
	@if $(MAKE) --no-print-directory base-check BASE_CHECK_VIEWS=$(BASE_DIR)/check_bad > $(BASE_DIR)/check_bad/check.log 2>&1; then \
	  echo "base-check-bad: FAIL a changed tbm.lef passed"; exit 1; fi
	@grep "FAILED" $(BASE_DIR)/check_bad/check.log
	@grep -q "tbm.lef: FAILED" $(BASE_DIR)/check_bad/check.log || { echo "base-check-bad: FAIL the changed view was not named"; exit 1; }
	@echo "base-check-bad: PASS the check stopped on the changed view"
