# =============================================================================
# equiv.mk      Equivalence of the flow's last netlists with the RTL
# =============================================================================

EQUIV_BUILD    ?= $(BUILD)/equiv
EQUIV_CPUS     ?= 0-7
EQUIV_THREADS  ?= 8
EQUIV_WALL_S   ?= 1800
EQUIV_PIN       = taskset -c $(EQUIV_CPUS)

# Last database of each level's flow
EQUIV_TILE_ODB ?= $(TILE_BUILD)/3_place.odb
EQUIV_GRAD_ODB ?= $(GRAD_BUILD)/3_place.odb

# RTL of the reference and of the tile's hint synthesis: the flow's unless
# EQUIV_RTL names another copy. Its files are listed as the proof starts, so the
# copy must exist by then. EQUIV_TILE_SYNTH is the flow's netlist that the
# hint synthesis is compared with.
EQUIV_RTL        ?= $(FLOW_RTL)
EQUIV_TILE_SYNTH ?= $(TILE_BUILD)/1_synth.v
equiv_sources     = $(if $(filter $(FLOW_RTL),$(EQUIV_RTL)),$(1),$(sort $(wildcard $(EQUIV_RTL)/*.sv)))

EQUIV_REF      := gatesyn ref
EQUIV_STAGES   := gatesyn tools/equiv_stages.tcl
EQUIV_NETLIST  := python3 tools/equiv_netlist.py
EQUIV_JOB      := python3 tools/equiv_job.py

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# The flow swaps and stitches scan flops, so scan_en is held at 0 and the
# scan outputs leave both designs.
EQUIV_tile_TOP     := attn_tile
EQUIV_tile_CLOCKS  := clk
EQUIV_tile_REMOVED := scan_out
EQUIV_tile_ODB      = $(EQUIV_TILE_ODB)
EQUIV_tile_SOURCES  = $(call equiv_sources,$(TILE_SOURCES))

EQUIV_grad_TOP     := attn_grad
EQUIV_grad_CLOCKS  := clk cfg_clk
EQUIV_grad_REMOVED := scan_out scan_cfg_out
EQUIV_grad_ODB      = $(EQUIV_GRAD_ODB)
EQUIV_grad_SOURCES  = $(call equiv_sources,$(GRAD_SOURCES))

# The tile is a black box of the block, compared at its pins
EQUIV_grad_BOXES   := attn_tile

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# $(call equiv_inputs,LEVEL) writes the reference and the netlist copy
define equiv_inputs
	test -n "$(EQUIV_$(1)_SOURCES)" || { echo "no sources in $(EQUIV_RTL)"; exit 1; }
	test -f $(EQUIV_$(1)_ODB) || { echo "missing $(EQUIV_$(1)_ODB)"; exit 1; }
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	$(FLOW_PIN) env EQUIV_ODB=$(EQUIV_$(1)_ODB) EQUIV_NETLIST=$(EQUIV_BUILD)/$(1)/netlist.v \
	  $(PNR_RUN) tools/equiv_write.tcl > $(EQUIV_BUILD)/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_BUILD)/$(1)/netlist.log; exit 1; }
	$(EQUIV_REF) --top $(EQUIV_$(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_$(1)_BOXES)) $(addprefix --remove-port ,$(EQUIV_$(1)_REMOVED)) \
	  --findings $(EQUIV_BUILD)/$(1)/findings.txt -o $(EQUIV_BUILD)/$(1)/in/reference.v \
	  $(EQUIV_$(1)_SOURCES) > $(EQUIV_BUILD)/$(1)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_BUILD)/$(1)/reference.log; exit 1; }
	$(EQUIV_NETLIST) --top $(EQUIV_$(1)_TOP) $(addprefix --remove-port ,$(EQUIV_$(1)_REMOVED)) \
	  $(addprefix --box ,$(EQUIV_$(1)_BOXES)) $(EQUIV_BUILD)/$(1)/netlist.v $(EQUIV_BUILD)/$(1)/in/netlist.v
endef

# $(call equiv_job,LEVEL,OPTIONS) writes the job file
equiv_job = $(EQUIV_JOB) --top $(EQUIV_$(1)_TOP) --reference in/reference.v --netlist in/netlist.v \
              --boxes in/reference.v.boxes $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --clock ,$(EQUIV_$(1)_CLOCKS)) \
              --constant scan_en=0 --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(2) $(EQUIV_BUILD)/$(1)/job.yaml

# $(call equiv_prove,LEVEL) runs the proof in the level's real folder, since
# the checker refuses paths through a link; exit 0 alone is a pass
define equiv_prove
	cd "$$(realpath $(EQUIV_BUILD)/$(1))" && \
	  $(EQUIV_PIN) $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h -o 'Verdict: .*' run.log | tail -n 1; \
	  test $$status -eq 0 || { grep -v 'suspect' run.log | tail -n 20; echo "exit $$status"; exit 1; }
endef

.PHONY: equiv equiv-tile equiv-grad

equiv: equiv-tile equiv-grad

# The tile's proof takes as hints the stages of a second synthesis with the
# flow's settings, which writes the flow's netlist again byte for byte.
equiv-tile: SYNTH_RUN = $(EQUIV_STAGES)
equiv-tile:
	$(call equiv_inputs,tile)
	mkdir -p $(EQUIV_BUILD)/tile/synth/logs
	$(call synth,attn_tile,$(EQUIV_BUILD)/tile/synth/attn_tile.v,$(EQUIV_BUILD)/tile/synth,$(EQUIV_tile_SOURCES),$(TILE_SDC),,,\
	  SYNTH_INCLUDE=$(EQUIV_RTL) EQUIV_STAGES=$(EQUIV_BUILD)/tile/in/stages)
	cmp -s $(EQUIV_BUILD)/tile/synth/attn_tile.v $(EQUIV_TILE_SYNTH) \
	  && echo "stages: the flow's synthesized netlist" || echo "note: the stages are of another netlist than the flow's"
	$(call equiv_job,tile,--hints in/stages)
	$(call equiv_prove,tile)

# The block's stages name the tile without defining it, and the checker
# leaves them out, so the block proves without hints.
equiv-grad:
	$(call equiv_inputs,grad)
	$(call equiv_job,grad)
	$(call equiv_prove,grad)
