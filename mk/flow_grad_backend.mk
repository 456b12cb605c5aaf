# =============================================================================
# flow_grad_backend.mk      Block clock tree, routing, GDS and pictures
# =============================================================================

CTS_SCRIPTS       := $(addprefix $(FLOW_SCRIPTS)/,htree.tcl grad_cts.tcl grad_rc.tcl)
ROUTE_SCRIPTS     := $(FLOW_SCRIPTS)/grad_route.tcl

# Liberty of each corner, three thresholds
grad_corner_libs = $(foreach vt,R L SL,$(foreach kind,SIMPLE AO OA,\
                     $(ASAP7_LIB)/asap7sc7p5t_$(kind)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
                     $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                     $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# Stamps of the stages after placement
GRAD_CTS_STAMP    := $(call stamp,$(GRAD_STAMPS),cts,$(CTS_SCRIPTS) $(PNR_HTREE_HOOK),$(PNR_EXE))
GRAD_ROUTE_STAMP  := $(call stamp,$(GRAD_STAMPS),grt,$(ROUTE_SCRIPTS),$(PNR_EXE))
GRAD_ECO_STAMP    := $(call stamp,$(GRAD_STAMPS),eco,$(ECO_SCRIPTS) $(GRAD_SDC) $(ASAP7)/setRC.tcl,$(ECO_SETTINGS) $(call grad_corner_libs,SS) $(call grad_corner_libs,FF))
GRAD_FINAL_STAMP  := $(call stamp,$(GRAD_STAMPS),final,$(FLOW_SCRIPTS)/layer_rc.tcl,$(PNR_EXE))

.PHONY: grad-cts grad-grt grad-route grad-eco grad-final grad-gds grad-route-image
grad-cts: $(GRAD_BUILD)/4_cts.def
grad-grt: $(GRAD_BUILD)/5_1_grt.odb
grad-route: $(GRAD_BUILD)/5_3_fillcell.odb
grad-eco: $(GRAD_BUILD)/5_route.odb
grad-final: $(GRAD_BUILD)/6_final.def
grad-gds: $(GRAD_BUILD)/6_final.gds
grad-route-image: $(GRAD_BUILD)/6_final.png

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(GRAD_BUILD)/4_cts.odb: $(GRAD_BUILD)/3_place.odb $(GRAD_CTS_STAMP)
	$(GRAD_ORFS) do-cts

$(GRAD_BUILD)/5_1_grt.odb: $(GRAD_BUILD)/4_cts.odb $(GRAD_ROUTE_STAMP)
	$(GRAD_ORFS) do-5_1_grt

$(GRAD_BUILD)/5_3_fillcell.odb: $(GRAD_BUILD)/5_1_grt.odb
	$(GRAD_ORFS) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database, with the tile's views of each corner
$(GRAD_BUILD)/5_route.odb: $(GRAD_BUILD)/5_3_fillcell.odb $(GRAD_ECO_STAMP) $(TILE_BUILD)/attn_tile_fast.lib
	$(call eco,$(GRAD_BUILD),$(GRAD_SDC),$(call grad_corner_libs,SS) $(TILE_BUILD)/attn_tile_slow.lib,$(call grad_corner_libs,FF) $(TILE_BUILD)/attn_tile_fast.lib,$(TILE_BUILD)/attn_tile.lef)
	$(GRAD_ORFS) do-5_route.sdc

# The final report runs the drop analysis, so M8 and M9 get their
# resistance first (PRE_FINAL_REPORT_TCL).
$(GRAD_BUILD)/6_final.odb $(GRAD_BUILD)/6_final.def: $(GRAD_BUILD)/5_route.odb $(GRAD_FINAL_STAMP)
	$(GRAD_ORFS) do-finish

$(GRAD_BUILD)/6_final.v: $(GRAD_BUILD)/6_final.odb ;

# The tile's GDS is merged into the block's
$(GRAD_BUILD)/6_final.gds: $(GRAD_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds
	$(GRAD_ORFS) do-gds

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The final DEF is drawn as written, so its own rule stands beside the
# stage pattern of the other DEFs.
$(GRAD_BUILD)/6_final.png: $(GRAD_BUILD)/6_final.def
	$(call image,$(GRAD_BUILD),6_final,$(TILE_BUILD)/attn_tile.lef,4000)

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

# Insertion and skew at each corner, on the parasitics that a sign-off run
# extracted (GRAD_SIGNOFF_OUT), one session a corner
GRAD_SIGNOFF_OUT ?= build/signoff/grad_timing
GRAD_CLOCK_CORNERS := slow:SS typical:TT fast:FF

.PHONY: grad-clock-report
grad-clock-report:
	$(foreach pair,$(GRAD_CLOCK_CORNERS),\
	  $(FLOW_PIN) env FLOW_TCL=$(CURDIR)/$(FLOW_SCRIPTS) FLOW_CORNER=$(word 1,$(subst :, ,$(pair))) \
	    FLOW_LIBS="$(call grad_corner_libs,$(word 2,$(subst :, ,$(pair)))) $(TILE_BUILD)/attn_tile_$(word 1,$(subst :, ,$(pair))).lib" \
	    FLOW_ODB=$(GRAD_BUILD)/6_final.odb FLOW_SDC=$(GRAD_SDC) \
	    FLOW_SPEF=$(GRAD_SIGNOFF_OUT)/parasitics/$(word 2,$(subst :, ,$(pair))).spef \
	    FLOW_REPORT=$(GRAD_BUILD)/reports/clock_$(word 1,$(subst :, ,$(pair))).txt \
	    $(PNR_RUN) $(FLOW_SCRIPTS)/grad_clock_report.tcl > $(GRAD_BUILD)/logs/clock_$(word 1,$(subst :, ,$(pair))).log 2>&1 &&) true
