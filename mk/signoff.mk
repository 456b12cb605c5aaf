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

# Both levels are built to GDS and the sign-off command runs on the 1.2 GHz
# configurations, tile first. The 1.1 GHz configurations, which judge the
# same layout, then run in one lane while the project's own checks run at
# 1.2 GHz in another, so that only one sign-off runs at a time. Every step
# runs even when an earlier one fails, and the last line counts them.
SIGNOFF_FIRST  := tile-layout grad-layout tile-1200-signoff grad-1200-signoff
SIGNOFF_GRADE  := tile-signoff grad-signoff
SIGNOFF_CHECKS := handoff tile-check grad-check checks-sim proof-flush checks lanes2 probe-hold
SIGNOFF_STEPS  := $(SIGNOFF_FIRST) $(SIGNOFF_GRADE) $(SIGNOFF_CHECKS)
SIGNOFF_STATUS := $(SIGNOFF_LOGS)/status

.PHONY: signoff signoff-tile-layout signoff-grad-layout
signoff-tile-layout: tile-final tile-handoff $(TILE_BUILD)/3_place.def
signoff-grad-layout: grad-final grad-gds $(GRAD_BUILD)/3_place.def

# $(call signoff_lane,STEPS) runs the steps in turn, each into its log,
# and leaves PASS or FAIL in the step's status file
define signoff_lane
	for step in $(1); do \
	  case $$step in \
	    tile-layout)       command="$(MAKE) --no-print-directory signoff-tile-layout" ;; \
	    grad-layout)       command="$(MAKE) --no-print-directory signoff-grad-layout" ;; \
	    tile-signoff)      command="$(SIGNOFF) run signoff/attn_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    grad-signoff)      command="$(SIGNOFF) run signoff/attn_grad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    tile-1200-signoff) command="$(SIGNOFF) run signoff/attn_tile_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    grad-1200-signoff) command="$(SIGNOFF) run signoff/attn_grad_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    *)                 command="$(MAKE) --no-print-directory $$step" ;; \
	  esac; \
	  if $$command > $(SIGNOFF_LOGS)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo $$verdict > $(SIGNOFF_STATUS)/$$step; \
	  printf '%-18s %s  %s\n' $$step $$verdict "$$(date +%T)"; \
	  case $$step in *signoff) tail -n 1 $(SIGNOFF_LOGS)/$$step.log ;; esac; \
	done
endef

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_STATUS)
	@$(call signoff_lane,$(SIGNOFF_FIRST))
	@( $(call signoff_lane,$(SIGNOFF_GRADE)) ) & ( $(call signoff_lane,$(SIGNOFF_CHECKS)) ) & wait
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step failed, see $(SIGNOFF_LOGS)/$$step.log"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
