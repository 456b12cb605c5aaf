# =============================================================================
# signoff.mk      Whole sign-off of both levels
# =============================================================================

SIGNOFF_LOGS   ?= $(BUILD)/signoff_logs
SIGNOFF_JOBS   ?= 4
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS  ?=

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------

# Both levels are built to GDS, the sign-off command runs on the 1.2 GHz
# configurations and then on the 1.1 GHz ones, which judge the same layout,
# tile first, and the project's own checks follow at 1.2 GHz. Every step
# runs even when an earlier one fails, and the last line counts them.
SIGNOFF_CHECKS := handoff tile-check grad-check checks-sim proof-flush checks lanes2 probe-hold
SIGNOFF_STEPS  := tile-layout grad-layout tile-1200-signoff grad-1200-signoff \
                  tile-signoff grad-signoff $(SIGNOFF_CHECKS)

.PHONY: signoff signoff-tile-layout signoff-grad-layout
signoff-tile-layout: tile-final tile-handoff $(TILE_BUILD)/3_place.def
signoff-grad-layout: grad-final grad-gds $(GRAD_BUILD)/3_place.def

# $(call signoff_steps,STEPS) runs the steps, each into its log
define signoff_steps
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	for step in $(1); do \
	  case $$step in \
	    tile-layout)      command="$(MAKE) --no-print-directory signoff-tile-layout" ;; \
	    grad-layout)      command="$(MAKE) --no-print-directory signoff-grad-layout" ;; \
	    tile-signoff)     command="$(SIGNOFF) run signoff/attn_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    grad-signoff)     command="$(SIGNOFF) run signoff/attn_grad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    tile-1200-signoff) command="$(SIGNOFF) run signoff/attn_tile_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    grad-1200-signoff) command="$(SIGNOFF) run signoff/attn_grad_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    *)                command="$(MAKE) --no-print-directory $$step" ;; \
	  esac; \
	  if $$command > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); printf '%-18s PASS\n' $$step; \
	  else \
	    failed=$$((failed + 1)); printf '%-18s FAIL  see %s\n' $$step $(SIGNOFF_LOGS)/$$step.log; \
	  fi; \
	  case $$step in *signoff) tail -n 1 $(SIGNOFF_LOGS)/$$step.log ;; esac; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS))
