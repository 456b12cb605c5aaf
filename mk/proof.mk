# =============================================================================
# proof.mk      Formal proofs on parts of the tile
# =============================================================================

PROOF_BUILD := $(BUILD)/proof
PROOF_CPUS  ?= 8-11

.PHONY: proof-flush

# dS and p' from the rounding stage through the result queue are never subnormal
proof-flush:
	@mkdir -p $(PROOF_BUILD)
	taskset -c $(PROOF_CPUS) sby -f -d $(PROOF_BUILD)/flush tests/formal/attn_flush_proof.sby \
	  > $(PROOF_BUILD)/flush.log 2>&1 || { tail -n 20 $(PROOF_BUILD)/flush.log; exit 1; }
	@grep -qx 'PASS.*' $(PROOF_BUILD)/flush/status || { cat $(PROOF_BUILD)/flush/status; exit 1; }
	@echo "proof-flush PASS"
