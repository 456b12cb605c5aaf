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

# Every level is rebuilt to GDS, then the sign-off command runs on each level,
# tile first, and the project's own checks follow. Every step runs even when
# an earlier one fails, and the last line counts them.
SIGNOFF_STEPS := tile-layout tile-signoff grad-layout grad-signoff handoff \
                 tile-check grad-check checks-sim proof-flush checks lanes2

.PHONY: signoff signoff-tile-layout signoff-grad-layout
signoff-tile-layout: tile-final tile-handoff $(TILE_BUILD)/3_place.def
signoff-grad-layout: grad-final grad-gds $(GRAD_BUILD)/3_place.def

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  case $$step in \
	    tile-layout)  command="$(MAKE) --no-print-directory signoff-tile-layout" ;; \
	    grad-layout)  command="$(MAKE) --no-print-directory signoff-grad-layout" ;; \
	    tile-signoff) command="$(SIGNOFF) run signoff/attn_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    grad-signoff) command="$(SIGNOFF) run signoff/attn_grad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    *)            command="$(MAKE) --no-print-directory $$step" ;; \
	  esac; \
	  if $$command > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); printf '%-14s PASS\n' $$step; \
	  else \
	    failed=$$((failed + 1)); printf '%-14s FAIL  see %s\n' $$step $(SIGNOFF_LOGS)/$$step.log; \
	  fi; \
	  case $$step in *signoff) tail -n 1 $(SIGNOFF_LOGS)/$$step.log ;; esac; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
