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

# Setup is repaired at the slow corner and hold at the fast one, each with
# all three thresholds.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin and the platform's list would drop it again,
# so the list is held against the platform's own assignment. The weak xp
# cells stay barred but for the delay cells HB1xp67 to HB4xp67, which mend
# a hold end in about two thirds of the area that BUFx2 and BUFx4 took, so
# that the spare groups fit the tile's area aim (run 033).
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline (um), from the placed tile with its register banks behind clock
# gates: 5,006 um2 of placed cells and taps (run 026), at 68% a core of
# 7,362. The block is twelve tiles in a row beside the top's west region
# (2,498 um2 of core), with eleven channels and an east strip of 5.184 um
# each, and must be about 6:1. For a tile core A = 7,362 of height h:
#   (12 A / h + 2,498 / h + 62.2) / h = 6   gives   h = 128.3
# Rows are 0.27 um, and an even count ends the tile on the ground rail at
# both edges: 476 rows give 128.52 um. x is on the 0.432 um grid of site
# and M5 pitch: 7,362 / 128.52 = 57.28, so 133 x 0.432 = 57.456 um, a core
# of 7,384 um2. The block is then
# 19.44 + 12 x 57.456 + 11 x 5.184 + 5.184 = 771.1 um wide, or 6.00:1.
export TILE_WIDTH          ?= 57.456
export TILE_HEIGHT         ?= 128.52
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
export GPL_KEEP_OVERFLOW    = 0
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = $(FLOW_TCL)/place_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_TCL)/place_report.tcl
export SCAN_CHAINS          = 8
export SPARE_PITCH          = 14.28
export SKIP_REPORT_METRICS  = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um; the tree runs on M4 and M5,
# so the estimate takes M5's values.
export LAYER_PARASITICS_FILE = $(FLOW_TCL)/tile_rc.tcl

# Strong LVT buffers keep the tree short, and the leaf clusters are held to
# the fanout limit.
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20

# Port delays refer to the mean clock arrival only once the tree stands, so
# the stock repair after the tree is skipped and the hook reads the
# constraints again before it repairs. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_TCL)/tile_cts.tcl
export TILE_SDC_FILE       ?= $(SDC_FILE)

# Margins (ps) over the constraints' own uncertainty, for the routed wires.
# Hold ends mended with delay cells read up to 3 ps lower in the sign-off's
# extraction than in the router's, so hold takes 13 ps (run 033).
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 13

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Fill without decaps, whose M1 can break spacing to routed wires. Each
# threshold needs its own fillers beside its cells, and the platform would
# add its decaps to the list, so the list is held.
override export FILL_CELLS  = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
