# =============================================================================
# breakdown.mk      Tile cells and area by unit and kind
# =============================================================================

# This file is read before flow.mk, so its targets name the tile's folder
# from the command line's TILE_BUILD or the default. The reports take a few
# seconds, so they follow file dates instead of content stamps.
BREAKDOWN_TILE    := $(or $(TILE_BUILD),$(BUILD)/attn_tile)
BREAKDOWN_REPORTS := $(BREAKDOWN_TILE)/reports
BREAKDOWN_SCRIPT  := scripts/cell_breakdown.py
BREAKDOWN_HOLD    := scripts/timing/hold_paths.tcl

# Whole paths from one bit of each input bus that the hold buffers pad
BREAKDOWN_PORTS   ?= kin_acc[0] kin_kv[22] dsin_data[10]

.PHONY: tile-breakdown
tile-breakdown: $(BREAKDOWN_REPORTS)/breakdown_synth.txt $(BREAKDOWN_REPORTS)/breakdown_final.txt \
                $(BREAKDOWN_REPORTS)/breakdown_hold.txt
	@sed -n '/^By kind/,/^total/p' $(BREAKDOWN_REPORTS)/breakdown_final.txt

$(BREAKDOWN_REPORTS)/breakdown_synth.txt: $(BREAKDOWN_TILE)/1_synth.v $(BREAKDOWN_SCRIPT)
	mkdir -p $(@D)
	$(FLOW_PIN) python3 $(BREAKDOWN_SCRIPT) $< --lef $(SLOW_LEFS) --output $@

$(BREAKDOWN_REPORTS)/breakdown_final.txt: $(BREAKDOWN_TILE)/6_final.v $(BREAKDOWN_TILE)/6_final.def $(BREAKDOWN_SCRIPT)
	mkdir -p $(@D)
	$(FLOW_PIN) python3 $(BREAKDOWN_SCRIPT) $< --def $(BREAKDOWN_TILE)/6_final.def --lef $(SLOW_LEFS) --output $@

# Hold at FF on the sign-off's extraction of the final tile
$(BREAKDOWN_REPORTS)/breakdown_hold.txt: $(BREAKDOWN_TILE)/6_final.v $(BREAKDOWN_TILE)/attn_tile_fast.spef $(BREAKDOWN_HOLD)
	mkdir -p $(@D)
	$(FLOW_PIN) env CHECK_LIBS="$(TILE_LIBS_fast)" CHECK_TILE_NETLIST=$< \
	  CHECK_TILE_SPEF=$(BREAKDOWN_TILE)/attn_tile_fast.spef CHECK_TILE_SDC=$(TILE_SDC) \
	  CHECK_PORTS="$(BREAKDOWN_PORTS)" sta -no_splash -exit $(BREAKDOWN_HOLD) > $@.log 2>&1
	grep -v '^Warning' $@.log > $@
