# =============================================================================
# config.mk      Layout settings of the tile attn_tile
# =============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_TCL = $(FLOW_ROOT)/flow/scripts

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME          = attn_tile
export PLATFORM             = asap7
export FLOW_BUILD          ?= $(FLOW_ROOT)/build/attn_tile
export SYNTH_NETLIST_FILES  = $(FLOW_BUILD)/1_synth.v
export SDC_FILE            ?= $(FLOW_ROOT)/constraints/attn_tile_func.sdc

# Three thresholds at the slow corner; LVT comes first, so taps, ties and
# the flow's own buffers are LVT.
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# DFFHQx4 has no scan twin and the platform's list would drop it again,
# so the list is held against the platform's own assignment.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline (um), from the first synthesis of the full tile
#   synthesized cells, 34,802              A   = 4,778
#   scan swap, 0.0729 a flop, 6,274 flops      +   457
#   taps, about 1,400 of 0.029                 +    40
#   clock tree, a BUFx12f for 24 flops         +    68
#   hold buffers, 0.3 BUFx2 a flop             +   137
#   total                                  5,480, at 68% a core of 8,059
# Rows are 0.27 um and x is on the 0.432 um grid of site and M5 pitch:
# 388 rows give 104.76 um, and 8,059 / 104.76 = 76.9, so 179 x 0.432.
export TILE_WIDTH          ?= 77.328
export TILE_HEIGHT         ?= 104.76
export DIE_AREA             = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA            = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)

export FOOTPRINT_TCL        = $(FLOW_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_TCL)/scan.tcl
export IO_CONSTRAINTS       = $(FLOW_TCL)/pins.tcl
export TAPCELL_TCL          = $(FLOW_TCL)/taps.tcl
export PDN_TCL              = $(FLOW_TCL)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_TCL)/pdn_pins.tcl
export SUPPLY_PIN_LAYERS    = M5

# Tile pins on M4, straps and power pins on M5, nothing above
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M5
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PIN_LAYER            = M4
export STRAP_PITCH          = 5.184

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = $(FLOW_TCL)/place_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_TCL)/place_report.tcl
export SCAN_CHAINS          = 8
export SKIP_REPORT_METRICS  = 1
