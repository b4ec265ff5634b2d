# ----------------------------------------------------------------------------
# formal.mk : miter proofs of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_PROOF_BUILD ?= build/mutant_proofs

.PHONY: mutant-proofs

# Runs one sby job at a time, each on two processes at most
mutant-proofs:
	$(PYTHON) tests/cases/formal/mutant_proofs.py --out $(MUTANT_PROOF_BUILD)
