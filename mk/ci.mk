# =============================================================================
# ci.mk      Continuous integration, one status file a step
# =============================================================================

include tools/equiv.mk

CI_BUILD             ?= $(BUILD)/ci
CI_STATUS            := $(CI_BUILD)/status
CI_LOGS              := $(CI_BUILD)/logs
CI_SIGNOFF           ?= $(BUILD)/signoff
CI_TILE_BUILD        ?= $(CI_BUILD)/attn_tile
CI_GRAD_BUILD        ?= $(CI_BUILD)/attn_grad

# Two lanes of cores: the flow and the proofs on one, the sign-off's
# function and early checks on the other
CI_FLOW_CPUS         ?= 0-7
CI_FLOW_THREADS      ?= 8
CI_CHECK_CPUS        ?= 8-14
CI_TILE_CHECK_JOBS   ?= 4
CI_GRAD_CHECK_JOBS   ?= 3
CI_JOBS              ?= 4

# Last stage of each level, its make target and its database
CI_TILE_STAGE        ?= final
CI_GRAD_STAGE        ?= final
CI_STAGE_ODB_place   := 3_place.odb
CI_STAGE_ODB_final   := 6_final.odb

CI_LEVELS            := TILE_BUILD=$(CI_TILE_BUILD) GRAD_BUILD=$(CI_GRAD_BUILD) \
                        FLOW_CPUS=$(CI_FLOW_CPUS) FLOW_THREADS=$(CI_FLOW_THREADS)
# The stock flow's stage targets are independent of each other, so the
# sub-make runs them one at a time; the tools spread their own threads
CI_MAKE              := $(MAKE) -j1 --no-print-directory $(CI_LEVELS)
CI_CHECK_PIN         := taskset -c $(CI_CHECK_CPUS)
CI_PENDING           := signoff/pending $(wildcard tb/pending)

# The sign-off configurations that CI runs are the 1.2 GHz grade's. The
# 1.1 GHz configurations read the same bench, design and layout, and run
# in the whole sign-off only.
CI_TILE_CONFIG       ?= signoff/attn_tile_1200.toml
CI_GRAD_CONFIG       ?= signoff/attn_grad_1200.toml

CI_STEPS := lock function-tile function-grad proof flow-tile flow-grad check-tile check-grad \
            early-tile early-grad floorplan-tile floorplan-grad equiv-tile equiv-grad

# -----------------------------------------------------------------------------
# Step runner
# -----------------------------------------------------------------------------

# $(call ci_step,NAME,NEEDS,COMMAND) runs COMMAND into the step's log and
# writes 'pass SECONDS' or 'fail SECONDS' to its status file. A step whose
# needs did not pass is failed without running. The target itself always
# succeeds, so that independent steps go on.
define ci_step
	@mkdir -p $(CI_STATUS) $(CI_LOGS)
	@for need in $(2); do \
	  if [ "$$(cut -d' ' -f1 $(CI_STATUS)/$$need 2>/dev/null)" != pass ]; then \
	    echo "fail 0 not run, $$need did not pass" > $(CI_STATUS)/$(1); \
	    printf '%-18s FAIL  not run, %s did not pass\n' $(1) $$need; exit 0; \
	  fi; \
	done; \
	printf '%-18s start %s\n' $(1) "$$(date +%T)"; \
	start=$$(date +%s); \
	( $(3) ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then verdict=pass; else verdict=fail; fi; \
	echo "$$verdict $$seconds" > $(CI_STATUS)/$(1); \
	printf '%-18s %-5s %5d s\n' $(1) $$(echo $$verdict | tr a-z A-Z) $$seconds; \
	if [ $$status -ne 0 ]; then tail -n 25 $(CI_LOGS)/$(1).log | sed 's/^/    /'; fi
endef

# Function checks of a level: coverage and mutants join once no bench row
# of the level is pending, that is once its bench passes
ci_function_checks = $$(grep -qsE '^$(1):bench([:[:space:]]|$$)' $(CI_PENDING) \
                       && echo lock,design,bench || echo lock,design,bench,coverage,mutants)

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

.PHONY: ci ci-summary ci-steps ci-tools $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_STATUS) $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@$(MAKE) --no-print-directory ci-summary

ci-lock:
	$(call ci_step,lock,,$(SIGNOFF) lock)

ci-function-tile:
	$(call ci_step,function-tile,,$(CI_CHECK_PIN) $(SIGNOFF) run $(CI_TILE_CONFIG) \
	  --only $(call ci_function_checks,attn_tile) -j $(CI_TILE_CHECK_JOBS) --out $(CI_SIGNOFF)/ci_attn_tile)

ci-function-grad:
	$(call ci_step,function-grad,,$(CI_CHECK_PIN) $(SIGNOFF) run $(CI_GRAD_CONFIG) \
	  --only $(call ci_function_checks,attn_grad) -j $(CI_GRAD_CHECK_JOBS) --out $(CI_SIGNOFF)/ci_attn_grad)

# Proof that the accumulate lanes never decode a subnormal factor
ci-proof:
	$(call ci_step,proof,,$(CI_MAKE) proof-flush PROOF_CPUS=$(CI_CHECK_CPUS))

# Flow at full size, to the last stage that the make fragments hold. The
# tile also gives the block its timing views of every corner and times
# itself routed, once it has a final stage.
CI_TILE_EXTRAS_final := $(foreach corner,slow typical fast,$(CI_TILE_BUILD)/attn_tile_$(corner).lib) tile-timing

ci-flow-tile:
	$(call ci_step,flow-tile,,$(CI_MAKE) tile-$(CI_TILE_STAGE) $(CI_TILE_BUILD)/3_place.def \
	  $(CI_TILE_EXTRAS_$(CI_TILE_STAGE)))

ci-flow-grad: ci-flow-tile
	$(call ci_step,flow-grad,flow-tile,$(CI_MAKE) grad-$(CI_GRAD_STAGE) $(CI_GRAD_BUILD)/3_place.def)

# Faults that the flow's own logs and reports show
ci-check-tile: ci-flow-tile
	$(call ci_step,check-tile,flow-tile,python3 scripts/check_flow.py --name attn_tile \
	  $(addprefix --pending ,$(CI_PENDING)) $(CI_TILE_BUILD))

ci-check-grad: ci-flow-grad
	$(call ci_step,check-grad,flow-grad,python3 scripts/check_flow.py --name attn_grad \
	  $(addprefix --pending ,$(CI_PENDING)) $(CI_GRAD_BUILD))

# Constraints and taps on the placed layouts
ci-early-tile: ci-flow-tile
	$(call ci_step,early-tile,flow-tile,$(CI_CHECK_PIN) $(SIGNOFF) run $(CI_TILE_CONFIG) \
	  --early $(CI_TILE_BUILD)/3_place.def --out $(CI_SIGNOFF)/ci_attn_tile.early)

ci-early-grad: ci-flow-grad
	$(call ci_step,early-grad,flow-grad,$(CI_CHECK_PIN) $(SIGNOFF) run $(CI_GRAD_CONFIG) \
	  --early $(CI_GRAD_BUILD)/3_place.def -D tile=$(CI_TILE_BUILD) --out $(CI_SIGNOFF)/ci_attn_grad.early)

ci-floorplan-tile: ci-flow-tile
	$(call ci_step,floorplan-tile,flow-tile,$(CI_MAKE) tile-check)

ci-floorplan-grad: ci-flow-grad
	$(call ci_step,floorplan-grad,flow-grad,$(CI_MAKE) grad-check)

# Last netlist of each level against the RTL
ci-equiv-tile: ci-flow-tile
	$(call ci_step,equiv-tile,flow-tile,$(CI_MAKE) equiv-tile EQUIV_CPUS=$(CI_FLOW_CPUS) \
	  EQUIV_TILE_ODB=$(CI_TILE_BUILD)/$(CI_STAGE_ODB_$(CI_TILE_STAGE)))

ci-equiv-grad: ci-flow-grad
	$(call ci_step,equiv-grad,flow-grad,$(CI_MAKE) equiv-grad EQUIV_CPUS=$(CI_FLOW_CPUS) \
	  EQUIV_GRAD_ODB=$(CI_GRAD_BUILD)/$(CI_STAGE_ODB_$(CI_GRAD_STAGE)))

# -----------------------------------------------------------------------------
# Summary and tools
# -----------------------------------------------------------------------------

# One line a step; a step with no status file counts as failed
ci-summary:
	@failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_STATUS)/$$step ]; then read verdict seconds rest < $(CI_STATUS)/$$step; \
	  else verdict=fail; seconds=0; rest="no status"; fi; \
	  printf '%-18s %-5s %5s s  %s\n' $$step $$verdict $$seconds "$$rest"; \
	  test $$verdict = pass || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

ci-steps:
	@echo $(CI_STEPS)

# Commands that CI needs on the machine, tools of the flow included
CI_COMMANDS := $(SIGNOFF) $(firstword $(SIM)) $(firstword $(SYNTH)) $(PNR_EXE) $(firstword $(EQUIV)) \
               openroad verilator yosys sby python3 taskset realpath

ci-tools:
	@missing=0; \
	for command in $(CI_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; missing=1; }; \
	done; \
	test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing: the flow scripts' asap7 platform in FLOW_HOME"; missing=1; }; \
	test $$missing -eq 0
