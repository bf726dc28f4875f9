# Property proofs of the RTL

PREFETCH_PROOF_DIR := $(BUILD)/prefetch_proof
ARBITER_WAIT_PROOF_DIR := $(BUILD)/arbiter_wait_proof

.PHONY: prefetch-proof prefetch-proof-bad arbiter-wait-proof arbiter-wait-proof-bad

# The mover's prefetch hold never loads, since every engine write wins its bank at once
prefetch-proof:
	bash checks/prefetch_proof/run_proof.sh $(PREFETCH_PROOF_DIR)/new_rule new-rule

# The same proof fails with an arbiter that makes an engine write wait like a read
prefetch-proof-bad:
	bash checks/prefetch_proof/run_proof.sh $(PREFETCH_PROOF_DIR)/old_rule old-rule

# A port loses at most 5 cycles in a row at its bank behind the engine
arbiter-wait-proof:
	bash checks/arbiter_wait_proof/run_proof.sh $(ARBITER_WAIT_PROOF_DIR)/new_rule new-rule

# The same proof fails with an arbiter that moves the position on an urgent grant
arbiter-wait-proof-bad:
	bash checks/arbiter_wait_proof/run_proof.sh $(ARBITER_WAIT_PROOF_DIR)/old_rule old-rule
