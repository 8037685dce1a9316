BUILD ?= build
PROOFS_OUT ?= $(BUILD)/proofs

# Two solver processes per task, base case and induction
SBY = sby -f --link -j 2

# CAPTURE GATE
# The first_edge task claims equality before any read, so it must fail with
# a counterexample. sby exits with 0 there only on the expected failure.
proof-capture-gate:
	$(SBY) -d $(PROOFS_OUT)/capture_gate_proof checks/capture_gate_proof.sby proof
	$(SBY) -d $(PROOFS_OUT)/capture_gate_first_edge checks/capture_gate_proof.sby first_edge
	test -s $(PROOFS_OUT)/capture_gate_first_edge/engine_0/trace.vcd

.PHONY: proof-capture-gate
