# =============================================================================
# constraints.mk      Early sign-off of both levels and the lock check
# =============================================================================

SIGNOFF        ?= signoff
EARLY_TILE_DEF ?= $(BUILD)/attn_tile/3_place.def
EARLY_GRAD_DEF ?= $(BUILD)/attn_grad/3_place.def

.PHONY: early-tile early-grad lock

# Constraints and taps of each level on its placed layout
early-tile:
	$(SIGNOFF) run signoff/attn_tile.toml --early $(EARLY_TILE_DEF)

early-grad:
	$(SIGNOFF) run signoff/attn_grad.toml --early $(EARLY_GRAD_DEF)

lock:
	$(SIGNOFF) lock
