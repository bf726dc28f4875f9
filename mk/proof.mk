# Property proofs of the RTL

PREFETCH_PROOF_DIR := $(BUILD)/prefetch_proof
ARBITER_WAIT_PROOF_DIR := $(BUILD)/arbiter_wait_proof
BANK_PROOF_DIR := $(BUILD)/bank_proof

.PHONY: prefetch-proof prefetch-proof-bad arbiter-wait-proof arbiter-wait-proof-bad
.PHONY: bank-proof bank-proof-bad bank-proof-copy bank-proof-copy-bad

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

# The bank's write-data mask changes no SRAM pin that is read, against release 1.3's bank
bank-proof:
	bash checks/bank_proof/run_proof.sh $(BANK_PROOF_DIR)/current current

# The same proof fails with each port's write data masked by its inverted write flag
bank-proof-bad:
	bash checks/bank_proof/run_proof.sh $(BANK_PROOF_DIR)/wrong_mask wrong-mask

# Regenerate release 1.3's bank, which needs the release commit in the checkout
bank-proof-copy:
	bash checks/bank_proof/release_bank_copy.sh write checks/bank_proof/tbm_bank_release_1_3.sv

# The copy check fails on a copy with one changed line
bank-proof-copy-bad:
	mkdir -p $(BANK_PROOF_DIR)
	sed 's/sram_destination <= grant_destination;/sram_destination <= 0;/' checks/bank_proof/tbm_bank_release_1_3.sv > $(BANK_PROOF_DIR)/changed_copy.sv
	! cmp -s checks/bank_proof/tbm_bank_release_1_3.sv $(BANK_PROOF_DIR)/changed_copy.sv
	! bash checks/bank_proof/release_bank_copy.sh check $(BANK_PROOF_DIR)/changed_copy.sv
	@echo "bank-proof-copy-bad: the copy check failed on a changed copy, as it must"
