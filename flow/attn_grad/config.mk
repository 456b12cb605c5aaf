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

# The tile's views; the fast one stands in for itself only once the tile
# has written it, and the slow one until then.
export TILE_BUILD          ?= $(FLOW_ROOT)/build/attn_tile
export ADDITIONAL_LEFS      = $(TILE_BUILD)/attn_tile.lef
export ADDITIONAL_LIBS      = $(TILE_BUILD)/attn_tile_slow.lib
export TILE_VIEW_LIB        = $(TILE_BUILD)/attn_tile_slow.lib
TILE_FAST_LIB               = $(firstword $(wildcard $(TILE_BUILD)/attn_tile_fast.lib) $(TILE_VIEW_LIB))

# Setup is repaired at the slow corner and hold at the fast one
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(TILE_VIEW_LIB)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# The flow leaves scan_en and test_mode free, so that the scan inputs get
# hold repair; sign-off holds them by case analysis.
export FLOW_TEST_FREE       = 1

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline (um)
# The top's logic sits west of twelve tiles in one row, with a channel for
# the clock tree between tiles and a strip for the east port buffers.
# Placed at the tile's height of 128.52, the top took 1,700 um2 of cells
# and taps (72.9% of a west region of 18.144 um, run 026), which at 68%
# asks for 2,500 um2, or 45 x 0.432 = 19.44 um. Channels and strip are
# 12 x 0.432 = 5.184 um each. With tiles of 57.456 um the outline is
# 771.12 x 128.52 um, 6.00:1.
TILE_SIZE                  := $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
export TILE_CHANNEL         = 5.184
export TOP_WEST_WIDTH       = 19.44
export TOP_EAST_WIDTH       = 5.184
export TOP_WIDTH            = $(shell awk 'BEGIN { printf "%.3f", $(TOP_WEST_WIDTH) + 12 * $(word 1,$(TILE_SIZE)) + 11 * $(TILE_CHANNEL) + $(TOP_EAST_WIDTH) }')
export TOP_HEIGHT           = $(word 2,$(TILE_SIZE))
export DIE_AREA             = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA            = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)

export FOOTPRINT_TCL        = $(FLOW_TCL)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_TCL)/scan.tcl
export IO_CONSTRAINTS       = $(FLOW_TCL)/pins.tcl
export TAPCELL_TCL          = $(FLOW_TCL)/taps.tcl
export PDN_TCL              = $(FLOW_TCL)/pdn_grad.tcl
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
export SPARE_PITCH          = 14.28
export SKIP_REPORT_METRICS  = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The trunk is built by script before the tree builder, which then grows
# trees only on the nets at the top's registers. The balance after it
# delays the top's registers by the tile's own insertion, which its view
# gives (0 in a placed view); the tile's target (ps) stands in only for a
# view without clock tree arcs.
export LAYER_PARASITICS_FILE = $(FLOW_TCL)/grad_rc.tcl
export PRE_CTS_TCL          = $(FLOW_TCL)/htree.tcl
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW         = 30
export TILE_INSERTION       = 200

# Port delays refer to the mean clock arrival only once the tree stands, so
# the stock repair after the tree is skipped and the hook reads the
# constraints again before it repairs. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_TCL)/grad_cts.tcl
export GRAD_SDC_FILE       ?= $(SDC_FILE)

# Margins (ps) over the constraints' own uncertainty, for the routed wires
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The trunk's layers are set again before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/grad_route.tcl

# Fill without decaps, whose M1 can break spacing to routed wires. Each
# threshold needs its own fillers beside its cells, and the platform would
# add its decaps to the list, so the list is held. ASAP7 has no antenna
# rules.
override export FILL_CELLS  = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export SKIP_ANTENNA_REPAIR  = 1

# -----------------------------------------------------------------------------
# Final report and GDS
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_TCL)/layer_rc.tcl

# The routed tile's GDS goes into the block's; until it exists the tile's
# cell stays empty.
TILE_GDS                    = $(wildcard $(TILE_BUILD)/6_final.gds)
export ADDITIONAL_GDS       = $(TILE_GDS)
export GDS_ALLOW_EMPTY      = $(if $(TILE_GDS),,attn_tile)
