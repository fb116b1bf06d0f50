# ---------------------------------------------------------------------------
# gate_proofs.mk : formal proofs of the power-only clock gates
# ---------------------------------------------------------------------------
GATE_PROOFS_BUILD   := build/gate_proofs
GATE_PROOFS_JOBS    ?= 4
GATE_PROOFS_TIMEOUT ?= 3600
GATE_PROOFS          = python3 checks/gate_proofs/run.py -j $(GATE_PROOFS_JOBS) --timeout $(GATE_PROOFS_TIMEOUT)

.PHONY: gate-proofs gate-proofs-test

# Every gate of the power-only table must be proved, or be listed in
# checks/gate_proofs/unproved.txt with its reason
gate-proofs:
	$(GATE_PROOFS) --work $(GATE_PROOFS_BUILD)/proofs

# The same jobs on one gate of each unit that is not power-only. Each must
# fail with a counterexample, or the target fails.
gate-proofs-test:
	$(GATE_PROOFS) --work $(GATE_PROOFS_BUILD)/demonstrations --demonstrations
