# Base of release 1.2, built from its own commit

# Release 1.2 is a metal-only change on this layout. The base is built from the files of its
# own commit, so that later changes to the flow or the RTL cannot move it.
BASE_COMMIT := 008ac006698806d9823c7fcb7c5e294e6d72e131
BASE_DIR := $(BUILD)/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_RESULTS := $(BASE_DIR)/build/flow/results
ECO_BASE := $(BASE_RESULTS)

.PHONY: base base-source

base-source: $(BASE_SOURCE)/.commit

# Check the base's commit out into the build folder
$(BASE_SOURCE)/.commit:
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
	  echo "base: this checkout lacks commit $(BASE_COMMIT), from which the base of release 1.2 is built."; \
	  echo "base: a shallow clone lacks older commits: fetch the whole history (git fetch --unshallow) and run make again."; \
	  exit 1; }
	rm -rf $(BASE_SOURCE)
	git clone --quiet --shared --no-checkout . $(BASE_SOURCE)
	git -C $(BASE_SOURCE) checkout --quiet --detach $(BASE_COMMIT)
	echo $(BASE_COMMIT) > $@

# Build the base's layout and its checks with the base's own Makefile
# The base's make gets none of this make's variables, so that none of them reaches into it.
base: $(BASE_SOURCE)/.commit
	cd $(BASE_SOURCE) && MAKEFLAGS= $(MAKE) BUILD=$(abspath $(BASE_DIR))/build layout
	@test -s $(BASE_RESULTS)/tbm_final.def || { echo "base: no routed base in $(BASE_RESULTS)"; exit 1; }
