# =============================================================================
# proof.mk      Formal proofs on parts of the tile
# =============================================================================

PROOF_BUILD ?= $(BUILD)/proof
PROOF_CPUS  ?= 8-11

# PROOF_RTL may name a copy of rtl/, such as release 1.2's patched one; the
# proof then reads a copy of its job that names that folder's files
PROOF_RTL   ?= rtl
PROOF_JOB   := tests/formal/attn_flush_proof.sby
PROOF_RUN    = $(if $(filter rtl,$(PROOF_RTL)),$(PROOF_JOB),$(PROOF_BUILD)/$(notdir $(PROOF_JOB)))

.PHONY: proof-flush

# dS and p' from the rounding stage through the result queue are never subnormal
proof-flush:
	@mkdir -p $(PROOF_BUILD)
ifneq ($(PROOF_RTL),rtl)
	test -f $(PROOF_RTL)/attn_product_round.sv
	sed 's|^rtl/|$(abspath $(PROOF_RTL))/|; s|^tests/|$(CURDIR)/tests/|' $(PROOF_JOB) > $(PROOF_RUN)
	! grep -q '^rtl/' $(PROOF_RUN)
endif
	taskset -c $(PROOF_CPUS) sby -f -d $(PROOF_BUILD)/flush $(PROOF_RUN) \
	  > $(PROOF_BUILD)/flush.log 2>&1 || { tail -n 20 $(PROOF_BUILD)/flush.log; exit 1; }
	@grep -qx 'PASS.*' $(PROOF_BUILD)/flush/status || { cat $(PROOF_BUILD)/flush/status; exit 1; }
	@echo "proof-flush PASS"
