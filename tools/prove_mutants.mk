# ---------------------------------------------------------------------------
# prove_mutants.mk: proofs of surviving top mutants
# ---------------------------------------------------------------------------
# Two survivors of the top's mutant run are proved to change no output, and
# mutants that do change one must fail the same checks.
PROOF_DIR         ?= $(TOOLS_ROOT)/build/proofs
PROOF_THREADS     ?= 2
PROOF_BUDGET_S    ?= 600
PROOF_HELD_LEADER ?=

.PHONY: prove-mutants
prove-mutants:
	PROOF_DIR=$(PROOF_DIR) PROOF_THREADS=$(PROOF_THREADS) PROOF_BUDGET_S=$(PROOF_BUDGET_S) PROOF_HELD_LEADER=$(PROOF_HELD_LEADER) \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) ASAP7_LIBS=$(ASAP7_LIBS) \
	$(TOOLS_ROOT)/tools/prove_mutants.sh
