# =============================================================================
# eco.mk      Timing ECO between routing and the final stage
# =============================================================================

# Margins (ps) over the constraints' own uncertainty. Setup keeps the
# flow's 10 ps. Hold aims at 8 ps on the router's extraction, which read
# the tile's worst hold ends 0.4 to 1.6 ps above the sign-off's. An aim
# of 10 ps took twice the buffers and left the dsin port paths less setup
# than the tile had before (run record 021).
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 8
ECO_SCRIPTS       = $(addprefix $(FLOW_SCRIPTS)/,eco.tcl tile_spef.tcl write_def.tcl) $(PNR_ECO_HOOK)
ECO_SETTINGS      = $(PNR_EXE) openroad $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SLOW_LEFS) $(ASAP7)/rcx_patterns.rules

# $(call eco_spef,BUILD,STAGE,LEFS) extracts STAGE.def as the sign-off does
eco_spef = $(FLOW_PIN) env FLOW_DEF=$(1)/$(2).def FLOW_LEFS="$(SLOW_LEFS) $(3)" FLOW_CORNERS="slow fast" \
             FLOW_SPEF_STEM=$(1)/eco/$(2) FLOW_RCX=$(ASAP7)/rcx_patterns.rules FLOW_SETRC=$(ASAP7)/setRC.tcl \
             openroad -exit -no_splash $(FLOW_SCRIPTS)/tile_spef.tcl > $(1)/logs/$(2)_spef.log 2>&1

# $(call eco_session,BUILD,STAGE,LABEL,SDC,SLOW_LIBS,FAST_LIBS,SETTINGS) times
# STAGE on its extraction and repairs it when SETTINGS name an output
eco_session = $(FLOW_PIN) env FLOW_ODB=$(1)/$(2).odb FLOW_SDC=$(4) FLOW_LIBS_SLOW="$(5)" FLOW_LIBS_FAST="$(6)" \
                FLOW_SPEF_SLOW=$(1)/eco/$(2)_slow.spef FLOW_SPEF_FAST=$(1)/eco/$(2)_fast.spef \
                FLOW_ECO_LABEL=$(3) FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                FLOW_ECO_DRC=$(1)/reports/5_4_eco_$(3)_drc.rpt FLOW_ECO_FIGURES=$(1)/eco/$(3).txt \
                FLOW_RCX=$(ASAP7)/rcx_patterns.rules FLOW_SETRC=$(ASAP7)/setRC.tcl \
                PNR_ECO_HOOK=$(PNR_ECO_HOOK) NUM_CORES=$(FLOW_THREADS) $(7) \
                $(PNR_RUN) $(FLOW_SCRIPTS)/eco.tcl

# $(call eco,BUILD,SDC,SLOW_LIBS,FAST_LIBS,LEFS) takes the routed and filled
# database to 5_route.odb, and the table of its figures before and after
# to reports/5_4_eco.txt. An unchanged database is a copy that keeps its
# date, so it is touched.
define eco
	mkdir -p $(1)/eco $(1)/reports
	$(call def,$(1),5_3_fillcell)
	$(call eco_spef,$(1),5_3_fillcell,$(5))
	$(call eco_session,$(1),5_3_fillcell,before,$(2),$(3),$(4),FLOW_ODB_OUT=$(1)/5_route.odb) \
	  > $(1)/logs/5_4_eco.log 2>&1
	touch $(1)/5_route.odb
	$(call def,$(1),5_route)
	$(call eco_spef,$(1),5_route,$(5))
	$(call eco_session,$(1),5_route,after,$(2),$(3),$(4),FLOW_ECO_BEFORE=$(1)/eco/before.txt FLOW_ECO_TABLE=$(1)/reports/5_4_eco.txt) \
	  > $(1)/logs/5_4_eco_after.log 2>&1
	grep -h '^ECO:' $(1)/logs/5_4_eco.log || true
	cat $(1)/reports/5_4_eco.txt
endef
