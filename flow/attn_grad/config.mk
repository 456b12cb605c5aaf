# =============================================================================
# config.mk      Layout settings of the block attn_grad
# =============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_TCL = $(FLOW_ROOT)/flow/scripts

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME          = attn_grad
export PLATFORM             = asap7
export FLOW_BUILD          ?= $(FLOW_ROOT)/build/attn_grad
export SYNTH_NETLIST_FILES  = $(FLOW_BUILD)/1_synth.v
export SDC_FILE            ?= $(FLOW_ROOT)/constraints/attn_grad_func.sdc

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The placed tile's views
export TILE_BUILD          ?= $(FLOW_ROOT)/build/attn_tile
export ADDITIONAL_LEFS      = $(TILE_BUILD)/attn_tile.lef
export ADDITIONAL_LIBS      = $(TILE_BUILD)/attn_tile_slow.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline (um)
# The top's logic sits west of twelve tiles in one row, with a channel for
# the clock tree between tiles and a strip for the east port buffers.
#   top cells after synthesis, 9,427       A   = 1,354
#   scan swap, 0.0729 a flop, 2,548 flops      +   186
#   taps in the west region, about 1,200       +    35
#   clock tree and hold buffers, 0.033 a flop  +    84
#   total                                  1,659, at 68% 2,440
# which over the tile's height of 104.76 gives a west region of 23.3 um,
# or 54 x 0.432. Channels and strip are 12 x 0.432 = 5.184 um each. With
# tiles of 77.328 um the outline is 1,013.472 x 104.76 um.
TILE_SIZE                  := $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
export TILE_CHANNEL         = 5.184
export TOP_WEST_WIDTH       = 23.328
export TOP_EAST_WIDTH       = 5.184
export TOP_WIDTH            = $(shell awk 'BEGIN { printf "%.3f", $(TOP_WEST_WIDTH) + 12 * $(word 1,$(TILE_SIZE)) + 11 * $(TILE_CHANNEL) + $(TOP_EAST_WIDTH) }')
export TOP_HEIGHT           = $(word 2,$(TILE_SIZE))
export DIE_AREA             = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA            = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)

export FOOTPRINT_TCL        = $(FLOW_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_TCL)/scan.tcl
export IO_CONSTRAINTS       = $(FLOW_TCL)/pins.tcl
export TAPCELL_TCL          = $(FLOW_TCL)/taps.tcl
export PDN_TCL              = $(FLOW_TCL)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_TCL)/pdn_pins.tcl
export SUPPLY_PIN_LAYERS    = M9
export MACRO_ROWS_HALO_X    = 0.432
export MACRO_ROWS_HALO_Y    = 0

# Signals up to M7 over the tiles, power on M8 and M9
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M7
export PIN_LAYER            = M4
export CLOCK_PIN_LAYER      = M7
export STRAP_PITCH          = 5.184

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY        = 0.76
export POST_GLOBAL_PLACE_TCL  = $(FLOW_TCL)/place_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_TCL)/place_report.tcl
export SCAN_CHAINS          = 8
export SKIP_REPORT_METRICS  = 1

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_TCL)/layer_rc.tcl
