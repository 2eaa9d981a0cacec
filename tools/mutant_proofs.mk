# Equivalence proofs of the surviving mutants

MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_CASES ?= tools/mutant_cases.yaml

.PHONY: mutant-proofs

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	python3 tools/mutant_proofs.py --cases $(MUTANT_CASES) $(MUTANT_PROOF_DIR) 2>&1 | tee $(MUTANT_PROOF_DIR)/mutant_proofs.log
