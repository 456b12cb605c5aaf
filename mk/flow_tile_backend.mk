# =============================================================================
# flow_tile_backend.mk      Tile from placement to routed hand-off
# =============================================================================

TILE_CTS_SCRIPTS   := $(addprefix $(FLOW_SCRIPTS)/,tile_cts.tcl tile_rc.tcl)
TILE_CORNERS       := slow typical fast

# Liberty of each corner, three thresholds
corner_libs = $(foreach vt,R L SL,\
                $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
TILE_LIBS_slow     := $(call corner_libs,SS)
TILE_LIBS_typical  := $(call corner_libs,TT)
TILE_LIBS_fast     := $(call corner_libs,FF)

# Stamps of the stages after placement
TILE_CTS_STAMP     := $(call stamp,$(TILE_STAMPS),cts,$(TILE_CTS_SCRIPTS) $(TILE_SDC),$(PNR_EXE))
TILE_SPEF_STAMP    := $(call stamp,$(TILE_STAMPS),spef,$(FLOW_SCRIPTS)/tile_spef.tcl $(ASAP7)/setRC.tcl,openroad $(TILE_CORNERS) $(SLOW_LEFS) $(ASAP7)/rcx_patterns.rules)
TILE_ECO_STAMP     := $(call stamp,$(TILE_STAMPS),eco,$(ECO_SCRIPTS) $(TILE_SDC) $(ASAP7)/setRC.tcl,$(ECO_SETTINGS) $(TILE_LIBS_slow) $(TILE_LIBS_fast))
TILE_VIEWS_STAMP   := $(call stamp,$(TILE_STAMPS),views,$(TILE_SDC) $(FLOW_SCRIPTS)/tile_views.tcl,$(PNR_RUN) $(foreach corner,$(TILE_CORNERS),$(TILE_LIBS_$(corner))))
TILE_LEF_STAMP     := $(call stamp,$(TILE_STAMPS),lef,$(FLOW_SCRIPTS)/tile_lef.tcl,$(PNR_RUN))
TILE_PINS_STAMP    := $(call stamp,$(TILE_STAMPS),pins,$(FLOW_SCRIPTS)/tile_pins.tcl,$(SLOW_LEFS))

# -----------------------------------------------------------------------------
# Clock tree, routing and final database
# -----------------------------------------------------------------------------

.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-grt: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_3_fillcell.odb
tile-eco: $(TILE_BUILD)/5_route.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(TILE_CTS_STAMP)
	$(TILE_ORFS) do-cts

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb
	$(TILE_ORFS) do-5_1_grt

$(TILE_BUILD)/5_3_fillcell.odb: $(TILE_BUILD)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database, which the final stage takes
$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/5_3_fillcell.odb $(TILE_ECO_STAMP)
	$(call eco,$(TILE_BUILD),$(TILE_SDC),$(TILE_LIBS_slow),$(TILE_LIBS_fast))
	$(TILE_ORFS) do-5_route.sdc

# The final report writes the database, DEF and netlist before extraction.
$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_route.odb
	$(TILE_ORFS) do-finish

$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v: $(TILE_BUILD)/6_final.odb ;

# Streamed from the DEF's own folder, with the platform's layer map and the
# cells as instances
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def
	$(TILE_ORFS) do-gds > $(TILE_BUILD)/logs/6_gds.log 2>&1

# -----------------------------------------------------------------------------
# Parasitics and views
# -----------------------------------------------------------------------------

TILE_SPEFS         := $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/attn_tile_$(corner).spef)
TILE_LIBS_OUT      := $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/attn_tile_$(corner).lib)

# The sign-off's extractor, so that the views agree with flat timing
$(TILE_SPEFS) &: $(TILE_BUILD)/6_final.def $(TILE_SPEF_STAMP)
	$(FLOW_PIN) env FLOW_DEF=$< FLOW_LEFS="$(SLOW_LEFS)" FLOW_CORNERS="$(TILE_CORNERS)" \
	  FLOW_SPEF_STEM=$(TILE_BUILD)/attn_tile FLOW_RCX=$(ASAP7)/rcx_patterns.rules FLOW_SETRC=$(ASAP7)/setRC.tcl \
	  openroad -exit -no_splash $(FLOW_SCRIPTS)/tile_spef.tcl > $(TILE_BUILD)/logs/6_spef.log 2>&1

# One session a corner, so that no view takes another corner's delays
$(TILE_BUILD)/attn_tile_%.lib: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/attn_tile_%.spef $(TILE_VIEWS_STAMP)
	$(FLOW_PIN) env FLOW_ODB=$< FLOW_LIBS="$(TILE_LIBS_$*)" FLOW_SDC=$(TILE_SDC) \
	  FLOW_SPEF=$(TILE_BUILD)/attn_tile_$*.spef FLOW_VIEW=attn_tile_$* FLOW_VIEW_LIB=$@ \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/tile_views.tcl > $(TILE_BUILD)/logs/6_view_$*.log 2>&1

$(TILE_BUILD)/attn_tile.lef: $(TILE_BUILD)/6_final.odb $(TILE_LEF_STAMP)
	$(FLOW_PIN) env FLOW_ODB=$< FLOW_VIEW_LEF=$(TILE_BUILD)/attn_tile.lef \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/tile_lef.tcl > $(TILE_BUILD)/logs/6_lef.log 2>&1

# Pin order, from the final DEF
$(TILE_BUILD)/attn_tile_pins.csv: $(TILE_BUILD)/6_final.def $(TILE_PINS_STAMP)
	env FLOW_DEF=$< FLOW_LEFS="$(SLOW_LEFS)" FLOW_PINS=$@ \
	  openroad -exit -no_splash $(FLOW_SCRIPTS)/tile_pins.tcl > $(TILE_BUILD)/logs/6_pins.log 2>&1

# Timing of the routed tile, one session for each corner and mode
tile_timing = $(FLOW_PIN) env FLOW_ODB=$(TILE_BUILD)/6_final.odb FLOW_LIBS="$(TILE_LIBS_$(1))" \
                FLOW_SDC=constraints/attn_tile_$(2).sdc FLOW_SPEF=$(TILE_BUILD)/attn_tile_$(1).spef \
                $(PNR_RUN) $(FLOW_SCRIPTS)/tile_timing.tcl > $(TILE_BUILD)/reports/6_timing_$(2)_$(1).txt 2>&1;

.PHONY: tile-timing
tile-timing: $(TILE_BUILD)/6_final.odb $(TILE_SPEFS) $(FLOW_SCRIPTS)/tile_timing.tcl
	@$(foreach corner,$(TILE_CORNERS),$(foreach mode,func shift,$(call tile_timing,$(corner),$(mode))))
	@grep -H "_ps" $(TILE_BUILD)/reports/6_timing_*.txt

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

TILE_HANDOFF       := $(TILE_BUILD)/attn_tile.lef $(TILE_BUILD)/6_final.gds $(TILE_LIBS_OUT) \
                      $(TILE_BUILD)/6_final.v $(TILE_SPEFS) constraints/attn_tile_func.sdc \
                      constraints/attn_tile_shift.sdc $(TILE_BUILD)/attn_tile_pins.csv

.PHONY: tile-handoff tile-final-image
tile-handoff: $(TILE_HANDOFF)
	@printf '%s\n' $^

tile-final-image: $(TILE_BUILD)/6_final.png
