# =============================================================================
# signoff.mk      Whole sign-off of both levels
# =============================================================================

SIGNOFF_LOGS   ?= $(BUILD)/signoff_logs
SIGNOFF_JOBS   ?= 4
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS  ?=

# -----------------------------------------------------------------------------
# Own checks of release 1.2
# -----------------------------------------------------------------------------

# eco-CHECK runs CHECK in the ECO build ($(ECO_MAKE), mk/release_eco.mk),
# where TILE_BUILD and GRAD_BUILD are the ECO folders and FLOW_RTL is the
# patched copy. Each check writes to a folder of its own, so that release
# 1.1's results stay as they are:
#   handoff          the ECO folders' views, checked, into $(BUILD)/handoff_eco
#   tile-check,      release 1.2 keeps release 1.1's placement, so these
#   grad-check       read release 1.1's placed DEFs; the block check takes
#                    the ECO'd tile's abstract
#   checks-sim       scan shift on the final netlists of the ECO folders
#                    (the block's is a copy of release 1.1's), four-state
#                    check on the patched RTL
#   proof-flush      the patched RTL
#   checks           the sign-off runs of the ECO configurations, the ECO
#                    folders' views, and the patched RTL, model and benches
#                    for idle power, into $(BUILD)/checks_eco
#   lanes2           the patched copy
SIGNOFF_ECO_VARS = HANDOFF=$(BUILD)/handoff_eco \
                   TILE_CHECK_DEF=$(TILE_BUILD)/3_place.def GRAD_CHECK_DEF=$(GRAD_BUILD)/3_place.def \
                   CHECKS_SIM_BUILD=$(BUILD)/checks_sim_eco XCHECK_RTL=$(ECO_SRC)/rtl \
                   SCAN_TILE_NETLIST=$(ECO_TILE_BUILD)/6_final.v SCAN_GRAD_NETLIST=$(ECO_GRAD_BUILD)/6_final.v \
                   PROOF_BUILD=$(BUILD)/proof_eco PROOF_RTL=$(ECO_SRC)/rtl \
                   CHECKS_BUILD=$(BUILD)/checks_eco \
                   CHECKS_TILE_SIGNOFF=$(BUILD)/signoff/attn_tile_eco CHECKS_GRAD_SIGNOFF=$(BUILD)/signoff/attn_grad_eco \
                   CHECKS_TILE_BUILD=$(ECO_TILE_BUILD) CHECKS_GRAD_BUILD=$(ECO_GRAD_BUILD) \
                   CHECKS_SRC_RTL=$(ECO_SRC)/rtl CHECKS_SRC_MODEL=$(ECO_SRC)/model CHECKS_SRC_TB=$(ECO_SRC)/tb \
                   LANES2_BUILD=$(BUILD)/lanes2_eco LANES2_SRC_RTL=$(ECO_SRC)/rtl \
                   LANES2_SRC_MODEL=$(ECO_SRC)/model LANES2_SRC_TB=$(ECO_SRC)/tb

SIGNOFF_CHECKS := handoff tile-check grad-check checks-sim proof-flush checks lanes2

.PHONY: $(addprefix eco-,$(SIGNOFF_CHECKS))
$(addprefix eco-,$(SIGNOFF_CHECKS)): eco-%: eco-src
	+$(ECO_MAKE) $(SIGNOFF_ECO_VARS) $*

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------

# Release 1.1 is rebuilt to GDS at both levels and release 1.2 is built from
# it: the tile's ECO with its views, the block's copy with the ECO'd tile
# in its GDS. The sign-off command runs on release 1.2's configurations,
# tile first, and the project's own checks follow on release 1.2. Every
# step runs even when an earlier one fails, and the last line counts them.
SIGNOFF_STEPS := tile-layout grad-layout eco-tile-layout eco-grad-layout \
                 eco-tile-signoff eco-grad-signoff $(addprefix eco-,$(SIGNOFF_CHECKS)) probe-hold

# Release 1.1 as it was signed off, on its frozen configurations and with
# its own checks, which write their results where they did
SIGNOFF_FROZEN_STEPS := tile-layout tile-signoff grad-layout grad-signoff \
                        $(filter-out lanes2,$(SIGNOFF_CHECKS)) lanes2-frozen

.PHONY: signoff signoff-frozen signoff-tile-layout signoff-grad-layout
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
	    eco-tile-signoff) command="$(SIGNOFF) run signoff/attn_tile_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    eco-grad-signoff) command="$(SIGNOFF) run signoff/attn_grad_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" ;; \
	    *)                command="$(MAKE) --no-print-directory $$step" ;; \
	  esac; \
	  if $$command > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); printf '%-17s PASS\n' $$step; \
	  else \
	    failed=$$((failed + 1)); printf '%-17s FAIL  see %s\n' $$step $(SIGNOFF_LOGS)/$$step.log; \
	  fi; \
	  case $$step in *signoff) tail -n 1 $(SIGNOFF_LOGS)/$$step.log ;; esac; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-frozen:
	$(call signoff_steps,$(SIGNOFF_FROZEN_STEPS))
