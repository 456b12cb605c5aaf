# =============================================================================
# checks_sim.mk      Scan shift and four-state reset checks
# =============================================================================

include tools/sim_checks.mk

CHECKS_SIM_BUILD   ?= $(BUILD)/checks_sim
CHECKS_SIM_CPUS    ?= 12-14
CHECKS_SIM_THREADS ?= 3
CHECKS_SIM_TIMEOUT ?= 1800
CHECKS_SIM_PIN     := taskset -c $(CHECKS_SIM_CPUS)

KIT_MODELS_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS         := $(addprefix $(KIT_MODELS_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                        asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                        asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

.PHONY: checks-sim
checks-sim: scan-tile scan-grad xcheck-tile xcheck-grad

# A run passes when it exits 0, its last verdict line is PASS and none is FAIL
checks_sim_verdict = grep -E '(SCAN|XCHECK) (PASS|FAIL)$$' $(1) | tail -n 1 | grep -q 'PASS$$' && \
                     ! grep -qE '(SCAN|XCHECK) FAIL' $(1)

# =============================================================================
# Scan shift
# =============================================================================

# The final netlists, which make handoff delivers. Clock tree, repair and
# the ECO stage edit the netlist after placement, so a placed netlist only
# stands in by name, such as SCAN_TILE_NETLIST=$(SCAN_TILE_WRITTEN) with
# SCAN_TILE_ODB at its database.
TILE_BUILD         ?= $(BUILD)/attn_tile
GRAD_BUILD         ?= $(BUILD)/attn_grad
SCAN_TILE_NETLIST  ?= $(TILE_BUILD)/6_final.v
SCAN_GRAD_NETLIST  ?= $(GRAD_BUILD)/6_final.v
SCAN_TILE_ODB      ?= $(TILE_BUILD)/3_place.odb
SCAN_GRAD_ODB      ?= $(GRAD_BUILD)/3_place.odb
SCAN_TILE_WRITTEN  := $(CHECKS_SIM_BUILD)/netlists/attn_tile.v
SCAN_GRAD_WRITTEN  := $(CHECKS_SIM_BUILD)/netlists/attn_grad.v

SCAN_BENCH         := tests/scan/scan_chain_checker.sv

.PHONY: scan-tile scan-grad checks-sim-rewrite

# The databases are read as they stand, so no flow stage reruns here
$(SCAN_TILE_WRITTEN): checks-sim-rewrite
	@mkdir -p $(@D)
	test -f $(SCAN_TILE_ODB)
	env SCAN_ODB=$(SCAN_TILE_ODB) SCAN_NETLIST=$@ $(PNR_RUN) scripts/scan_write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

$(SCAN_GRAD_WRITTEN): checks-sim-rewrite
	@mkdir -p $(@D)
	test -f $(SCAN_GRAD_ODB)
	env SCAN_ODB=$(SCAN_GRAD_ODB) SCAN_NETLIST=$@ $(PNR_RUN) scripts/scan_write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

# $(call scan_models,NETLIST,COPY) maps the LVT and SLVT cells onto the RVT
# models, which are the only ones that the PDK ships. Function and pins are
# the same at every threshold. Tap, fill and decap cells, which a final
# netlist may hold, have no model and no pins, so they are dropped.
define scan_models
	sed -E -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\);$$/d' \
	  -e 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(SL|L) /\1R /' $(1) > $(2)
	! grep -qE '^ *[A-Za-z0-9_]+_ASAP7_75t_S?L ' $(2)
endef

# $(call scan_run,LEVEL,TOP,NETLISTS) simulates the shift and checks the verdict
define scan_run
	cd $(CHECKS_SIM_BUILD)/$(1) && $(CHECKS_SIM_PIN) timeout $(CHECKS_SIM_TIMEOUT) \
	  $(SIM) $(SIM_ARGS) $(SIM_NETLIST_ARGS) $(call sim_threads,$(CHECKS_SIM_THREADS)) \
	  $(KIT_MODELS) $(3) $(addprefix $(CURDIR)/,$(SCAN_BENCH) tests/scan/$(2).sv) \
	  --top $(2) $(call sim_plusargs,chains.args) > shift.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(CHECKS_SIM_BUILD)/$(1)/shift.log; exit 1; }
	cat $(CHECKS_SIM_BUILD)/$(1)/shift.log
	@$(call checks_sim_verdict,$(CHECKS_SIM_BUILD)/$(1)/shift.log)
endef

scan-tile: $(SCAN_TILE_NETLIST) $(KIT_MODELS)
	@mkdir -p $(CHECKS_SIM_BUILD)/scan_tile
	python3 scripts/scan_chains.py --netlist $(SCAN_TILE_NETLIST) --top attn_tile \
	  --args $(CHECKS_SIM_BUILD)/scan_tile/chains.args --report $(CHECKS_SIM_BUILD)/scan_tile/chains.txt
	$(call scan_models,$(SCAN_TILE_NETLIST),$(CHECKS_SIM_BUILD)/scan_tile/attn_tile.v)
	$(call scan_run,scan_tile,scan_tile_tb,attn_tile.v)

# The block netlist holds the tiles as macros, filled in from the tile's
scan-grad: $(SCAN_GRAD_NETLIST) $(SCAN_TILE_NETLIST) $(KIT_MODELS)
	@mkdir -p $(CHECKS_SIM_BUILD)/scan_grad
	python3 scripts/scan_chains.py --netlist $(SCAN_GRAD_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
	  --top attn_grad --config-chain \
	  --args $(CHECKS_SIM_BUILD)/scan_grad/chains.args --report $(CHECKS_SIM_BUILD)/scan_grad/chains.txt
	$(call scan_models,$(SCAN_GRAD_NETLIST),$(CHECKS_SIM_BUILD)/scan_grad/attn_grad.v)
	$(call scan_models,$(SCAN_TILE_NETLIST),$(CHECKS_SIM_BUILD)/scan_grad/attn_tile.v)
	$(call scan_run,scan_grad,scan_grad_tb,attn_grad.v attn_tile.v)

# =============================================================================
# Four-state reset check
# =============================================================================

# XCHECK_RTL may name a private copy of rtl/, such as one with a reset taken out
XCHECK_RTL         ?= rtl
XCHECK_PACKAGES     = $(XCHECK_RTL)/attn_pkg.sv $(XCHECK_RTL)/attn_exp2_table_pkg.sv
XCHECK_SOURCES      = $(XCHECK_PACKAGES) \
                      $(filter-out $(XCHECK_PACKAGES),$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
                      tests/models/ICGx1_ASAP7_75t_R.sv

.PHONY: xcheck-tile xcheck-grad

# $(call xcheck_run,LEVEL,TOP) runs the bench from an all-X start and checks the verdict
define xcheck_run
	@mkdir -p $(CHECKS_SIM_BUILD)/$(1)
	test -f $(XCHECK_RTL)/attn_grad.sv
	cd $(CHECKS_SIM_BUILD)/$(1) && $(CHECKS_SIM_PIN) timeout $(CHECKS_SIM_TIMEOUT) \
	  $(SIM) $(SIM_ARGS) $(SIM_XCHECK_ARGS) $(call sim_threads,$(CHECKS_SIM_THREADS)) \
	  $(abspath $(XCHECK_SOURCES) tests/xcheck/$(2).sv) --top $(2) > xcheck.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(CHECKS_SIM_BUILD)/$(1)/xcheck.log; exit 1; }
	cat $(CHECKS_SIM_BUILD)/$(1)/xcheck.log
	@$(call checks_sim_verdict,$(CHECKS_SIM_BUILD)/$(1)/xcheck.log)
endef

xcheck-tile:
	$(call xcheck_run,xcheck_tile,xcheck_tile_tb)

xcheck-grad:
	$(call xcheck_run,xcheck_grad,xcheck_grad_tb)
