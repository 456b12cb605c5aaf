# =============================================================================
# attn_tile_1200.toml      Tile sign-off at the 1.2 GHz grade
# =============================================================================

include = ["signoff/attn_tile_1200.limits.toml", "signoff/attn_tile.common.toml"]
design  = "designs/attn_tile_1200.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/attn_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[timing]
max_slew_ns = 0.150
max_fanout  = 24

[[timing.port]]                     # abutted neighbour, register to register
name      = ["kin_*", "kout_*", "dsin_*", "dsout_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.025, 0.4415]
output_ns = [0.0, 0.4415]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                     # abutted neighbour while shifting
name      = ["kin_*", "kout_*", "dsin_*", "dsout_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [-0.025, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                     # clock and test feedthroughs
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Release 2.0's aims at 1.2 GHz: cells and area of the placed tile, and
# release 1.2's workload power scaled to the clock with 5% on top
[[goal]]
figure = "placed_cells"
max    = 38000

[[goal]]
figure = "cell_area_um2"
max    = 5450

[[goal]]
figure = "power_mw"
max    = 20.1
