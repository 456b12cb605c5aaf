# =============================================================================
# handoff.mk      Hand-off views of tile and block
# =============================================================================

HANDOFF            ?= $(BUILD)/handoff
GRAD_CORNERS       := $(TILE_CORNERS)

# Stamps of the block's views
GRAD_SPEF_STAMP    := $(call stamp,$(GRAD_STAMPS),spef,$(FLOW_SCRIPTS)/tile_spef.tcl $(ASAP7)/setRC.tcl,openroad $(GRAD_CORNERS) $(SLOW_LEFS) $(ASAP7)/rcx_patterns.rules)
GRAD_VIEWS_STAMP   := $(call stamp,$(GRAD_STAMPS),views,$(GRAD_SDC) $(FLOW_SCRIPTS)/tile_views.tcl $(PNR_VIEWS_HOOK),$(PNR_RUN) $(foreach corner,$(GRAD_CORNERS),$(TILE_LIBS_$(corner))))
GRAD_LEF_STAMP     := $(call stamp,$(GRAD_STAMPS),lef,$(FLOW_SCRIPTS)/tile_lef.tcl,$(PNR_RUN))
GRAD_PINS_STAMP    := $(call stamp,$(GRAD_STAMPS),pins,$(FLOW_SCRIPTS)/tile_pins.tcl,$(SLOW_LEFS))

# The tile's view of each corner enters by content, as in the block's flow
$(GRAD_STAMPS)/tile_view_slow.check: $(TILE_BUILD)/attn_tile_slow.lib
$(GRAD_STAMPS)/tile_view_typical.check: $(TILE_BUILD)/attn_tile_typical.lib
$(GRAD_STAMPS)/tile_view_fast.check: $(TILE_BUILD)/attn_tile_fast.lib

# -----------------------------------------------------------------------------
# Block parasitics and views
# -----------------------------------------------------------------------------

GRAD_SPEFS         := $(foreach corner,$(GRAD_CORNERS),$(GRAD_BUILD)/attn_grad_$(corner).spef)
GRAD_LIBS_OUT      := $(foreach corner,$(GRAD_CORNERS),$(GRAD_BUILD)/attn_grad_$(corner).lib)
GRAD_VIEWS_SDC     := $(GRAD_BUILD)/attn_grad_views.sdc

# The sign-off's extractor, as for the tile, with the tile's abstract read for
# the macros
$(GRAD_SPEFS) &: $(GRAD_BUILD)/6_final.def $(GRAD_SPEF_STAMP) $(GRAD_TILE_LEF_STAMP)
	$(FLOW_PIN) env FLOW_DEF=$< FLOW_LEFS="$(SLOW_LEFS) $(TILE_BUILD)/attn_tile.lef" FLOW_CORNERS="$(GRAD_CORNERS)" \
	  FLOW_SPEF_STEM=$(GRAD_BUILD)/attn_grad FLOW_RCX=$(ASAP7)/rcx_patterns.rules FLOW_SETRC=$(ASAP7)/setRC.tcl \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/tile_spef.tcl > $(GRAD_BUILD)/logs/6_spef.log 2>&1

# The block's constraints set the port drivers unconditionally, and a
# timing model would count the clock driver into every arc. The views take
# a copy without those lines, and any other mention of a driver, such as a
# continued line, stops the copy.
$(GRAD_VIEWS_SDC): $(GRAD_VIEWS_STAMP)
	awk '/^[[:space:]]*set_driving_cell[[:space:]].*[^\\]$$/ { next } \
	     /set_driving_cell/ { printf "%s:%d: port driver left in the views\n", FILENAME, FNR > "/dev/stderr"; bad = 1 } \
	     { print } END { exit bad }' $(GRAD_SDC) > $@.part
	mv $@.part $@

# One session a corner, so that no view takes another corner's delays.
# The views read the final database but wait on the DEF, because both
# targets run the final stage and asking for both would run it twice.
$(GRAD_LIBS_OUT): $(GRAD_BUILD)/attn_grad_%.lib: $(GRAD_BUILD)/6_final.def $(GRAD_BUILD)/attn_grad_%.spef \
                                                $(GRAD_VIEWS_SDC) $(GRAD_STAMPS)/tile_view_%.sha256
	$(FLOW_PIN) env FLOW_ODB=$(GRAD_BUILD)/6_final.odb FLOW_LIBS="$(TILE_LIBS_$*) $(TILE_BUILD)/attn_tile_$*.lib" FLOW_SDC=$(GRAD_VIEWS_SDC) \
	  FLOW_SPEF=$(GRAD_BUILD)/attn_grad_$*.spef FLOW_VIEW=attn_grad_$* FLOW_VIEW_LIB=$@ PNR_VIEWS_HOOK=$(PNR_VIEWS_HOOK) \
	  $(PNR_RUN) -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/tile_views.tcl > $(GRAD_BUILD)/logs/6_view_$*.log 2>&1

$(GRAD_BUILD)/attn_grad.lef: $(GRAD_BUILD)/6_final.def $(GRAD_LEF_STAMP)
	$(FLOW_PIN) env FLOW_ODB=$(GRAD_BUILD)/6_final.odb FLOW_VIEW_LEF=$@ \
	  $(PNR_RUN) -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/tile_lef.tcl > $(GRAD_BUILD)/logs/6_lef.log 2>&1

# Pin order, from the final DEF
$(GRAD_BUILD)/attn_grad_pins.csv: $(GRAD_BUILD)/6_final.def $(GRAD_PINS_STAMP) $(GRAD_TILE_LEF_STAMP)
	env FLOW_DEF=$< FLOW_LEFS="$(SLOW_LEFS) $(TILE_BUILD)/attn_tile.lef" FLOW_PINS=$@ \
	  openroad -exit -no_splash $(FLOW_SCRIPTS)/tile_pins.tcl > $(GRAD_BUILD)/logs/6_pins.log 2>&1

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# Ports without arcs in the functional views: address bits 1:0 select
# nothing, and scan_en and test_mode are held at 0 by case analysis.
GRAD_NO_ARCS       := 'reg_addr[0]' 'reg_addr[1]' scan_en test_mode

GRAD_HANDOFF       := $(GRAD_BUILD)/attn_grad.lef $(GRAD_BUILD)/6_final.gds $(GRAD_LIBS_OUT) $(GRAD_SPEFS) \
                      $(GRAD_BUILD)/attn_grad_pins.csv constraints/attn_grad_func.sdc constraints/attn_grad_shift.sdc

.PHONY: handoff grad-handoff
grad-handoff: $(GRAD_HANDOFF)
	@printf '%s\n' $^

# The views are checked before anything is copied, and the folder is
# emptied first, so it holds only what this run wrote.
handoff: tile-handoff grad-handoff
	python3 scripts/check_views.py --lef $(TILE_BUILD)/attn_tile.lef --cell attn_tile $(TILE_LIBS_OUT)
	python3 scripts/check_views.py --lef $(GRAD_BUILD)/attn_grad.lef --cell attn_grad $(GRAD_LIBS_OUT) \
	  --no-arcs $(GRAD_NO_ARCS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TILE_BUILD)/attn_tile.lef $(TILE_LIBS_OUT) $(TILE_SPEFS) $(TILE_BUILD)/attn_tile_pins.csv $(HANDOFF)/
	cp $(TILE_BUILD)/6_final.gds $(HANDOFF)/attn_tile.gds
	cp $(TILE_BUILD)/6_final.v $(HANDOFF)/attn_tile.v
	cp $(GRAD_BUILD)/attn_grad.lef $(GRAD_LIBS_OUT) $(GRAD_SPEFS) $(GRAD_BUILD)/attn_grad_pins.csv $(HANDOFF)/
	cp $(GRAD_BUILD)/6_final.gds $(HANDOFF)/attn_grad.gds
	cp $(GRAD_BUILD)/6_final.v $(HANDOFF)/attn_grad.v
	cp constraints/*.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
