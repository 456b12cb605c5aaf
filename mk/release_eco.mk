# =============================================================================
# release_eco.mk   Release 1.2 on release 1.1's routed databases
# =============================================================================

# Release 1.2 is built in folders of its own by a second make, which sees
# them as TILE_BUILD and GRAD_BUILD and the patched copy as FLOW_RTL. There
# the tile's final database comes from the ECO on release 1.1's, and the
# block's is release 1.1's own, so every later target (views, GDS,
# hand-off, checks) runs on release 1.2 by the usual rules.
ECO_TILE_BUILD ?= $(BUILD)/attn_tile_eco
ECO_GRAD_BUILD ?= $(BUILD)/attn_grad_eco
ECO_MAKE        = $(MAKE) --no-print-directory TILE_BUILD=$(ECO_TILE_BUILD) GRAD_BUILD=$(ECO_GRAD_BUILD) \
                    FLOW_RTL=$(ECO_SRC)/rtl ECO_BASE_TILE=$(TILE_BUILD) ECO_BASE_GRAD=$(GRAD_BUILD)

.PHONY: eco-tile eco-tile-layout eco-grad-layout eco-layout

eco-tile: eco-src tile-final
	$(ECO_MAKE) eco-tile-final

eco-tile-layout: eco-src signoff-tile-layout
	$(ECO_MAKE) tile-final tile-gds tile-handoff

eco-grad-layout: eco-tile-layout signoff-grad-layout
	$(ECO_MAKE) grad-final grad-gds $(ECO_GRAD_BUILD)/1_synth.v

eco-layout: eco-grad-layout

# -----------------------------------------------------------------------------
# Inside the ECO build
# -----------------------------------------------------------------------------

ifdef ECO_BASE_TILE

ECO_TILE_SCRIPT := $(FLOW_SCRIPTS)/eco_keep_rule.tcl
ECO_TILE_STAMP  := $(call stamp,$(TILE_STAMPS),eco_keep_rule,$(ECO_TILE_SCRIPT) $(ECO_BASE_TILE)/6_final.def,$(PNR_EXE))

.PHONY: eco-tile-final
eco-tile-final: $(TILE_BUILD)/6_final.odb

# The patched RTL is synthesized first, since the equivalence proof and
# the sign-off compare the changed layout with that netlist
$(TILE_BUILD)/6_final.odb: $(ECO_TILE_STAMP) $(TILE_BUILD)/1_synth.v
	mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects
	$(FLOW_PIN) env ECO_BASE_ODB=$(ECO_BASE_TILE)/6_final.odb ECO_ODB=$@ ECO_DEF=$(TILE_BUILD)/6_final.def \
	  ECO_NETLIST=$(TILE_BUILD)/6_final.v ECO_DRC=$(TILE_BUILD)/reports/6_eco_drc.rpt \
	  ECO_MIN_LAYER=M2 ECO_MAX_LAYER=M5 ECO_MIN_CLOCK_LAYER=M4 \
	  $(PNR_RUN) -threads $(FLOW_THREADS) $(ECO_TILE_SCRIPT) > $(TILE_BUILD)/logs/6_eco.log 2>&1 \
	  || { grep -e ERROR -e Error $(TILE_BUILD)/logs/6_eco.log | tail -n 20; exit 1; }
	cp $(ECO_BASE_TILE)/6_final.sdc $(TILE_BUILD)/6_final.sdc
	grep '^ECO: [0-9]' $(TILE_BUILD)/logs/6_eco.log

endif

ifdef ECO_BASE_GRAD

ECO_GRAD_STAMP  := $(call stamp,$(GRAD_STAMPS),eco_base,$(ECO_BASE_GRAD)/6_final.def $(ECO_BASE_GRAD)/6_final.odb,)

# The block's GDS takes the ECO'd tile's
$(GRAD_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.gds

# The block keeps release 1.1's database as it is
$(GRAD_BUILD)/6_final.odb $(GRAD_BUILD)/6_final.def: $(ECO_GRAD_STAMP)
	mkdir -p $(GRAD_BUILD)/logs $(GRAD_BUILD)/reports $(GRAD_BUILD)/objects
	cp $(ECO_BASE_GRAD)/6_final.odb $(ECO_BASE_GRAD)/6_final.def $(ECO_BASE_GRAD)/6_final.v \
	  $(ECO_BASE_GRAD)/6_final.sdc $(GRAD_BUILD)/

endif
