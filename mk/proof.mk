# Property proofs of the RTL

MOVER_PROOF_DIR := $(BUILD)/mover_proof
MOVER_1_3 := checks/mover_proof/tbm_engine_mover_1_3.sv
ARBITER_WAIT_PROOF_DIR := $(BUILD)/arbiter_wait_proof

.PHONY: mover-proof mover-proof-bad-arbiter mover-proof-bad-readahead mover-1-3 mover-1-3-update mover-1-3-bad
.PHONY: arbiter-wait-proof arbiter-wait-proof-bad

# Release 1.4's mover has the outputs of release 1.3's, each with its eight arbiters
mover-proof:
	bash checks/mover_proof/run_proof.sh $(MOVER_PROOF_DIR)/equal equal

# The same proof fails with arbiters that make an engine write wait like a read
mover-proof-bad-arbiter:
	bash checks/mover_proof/run_proof.sh $(MOVER_PROOF_DIR)/bad_arbiter bad-arbiter

# The same proof fails without the read-ahead request in refill_read
mover-proof-bad-readahead:
	bash checks/mover_proof/run_proof.sh $(MOVER_PROOF_DIR)/bad_readahead bad-readahead

# The kept copy of release 1.3's mover against the history
mover-1-3:
	bash checks/mover_proof/release_1_3_mover.sh check $(MOVER_1_3)

mover-1-3-update:
	bash checks/mover_proof/release_1_3_mover.sh write $(MOVER_1_3)

# The same check fails on a copy with one character changed
mover-1-3-bad:
	@mkdir -p $(MOVER_PROOF_DIR)/copy_bad
	@sed '0,/beat != 4'"'"'d15/s//beat != 4'"'"'d14/' $(MOVER_1_3) > $(MOVER_PROOF_DIR)/copy_bad/tbm_engine_mover_1_3.sv
	@if cmp -s $(MOVER_1_3) $(MOVER_PROOF_DIR)/copy_bad/tbm_engine_mover_1_3.sv; then \
	  echo "mover-1-3-bad: FAIL the edit did not apply"; exit 1; fi
	@if bash checks/mover_proof/release_1_3_mover.sh check $(MOVER_PROOF_DIR)/copy_bad/tbm_engine_mover_1_3.sv > $(MOVER_PROOF_DIR)/copy_bad/check.log 2>&1; then \
	  cat $(MOVER_PROOF_DIR)/copy_bad/check.log; echo "mover-1-3-bad: FAIL a changed copy passed"; exit 1; fi
	@cat $(MOVER_PROOF_DIR)/copy_bad/check.log
	@grep -q "differs from release 1.3's mover" $(MOVER_PROOF_DIR)/copy_bad/check.log || { echo "mover-1-3-bad: FAIL the check stopped for another reason"; exit 1; }
	@echo "mover-1-3-bad: PASS the check refused the changed copy"

# A port loses at most 5 cycles in a row at its bank behind the engine
arbiter-wait-proof:
	bash checks/arbiter_wait_proof/run_proof.sh $(ARBITER_WAIT_PROOF_DIR)/new_rule new-rule

# The same proof fails with an arbiter that moves the position on an urgent grant
arbiter-wait-proof-bad:
	bash checks/arbiter_wait_proof/run_proof.sh $(ARBITER_WAIT_PROOF_DIR)/old_rule old-rule
