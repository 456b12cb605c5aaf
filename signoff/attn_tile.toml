# =============================================================================
# attn_tile.toml      Tile sign-off at the 1.1 GHz grade
# =============================================================================

include = ["signoff/attn_tile.limits.toml", "signoff/attn_tile.common.toml"]
design  = "designs/attn_tile.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/attn_tile_func.sdc"]
vars = { PERIOD = "909" }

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
input_ns  = [-0.025, 0.477]
output_ns = [0.0, 0.477]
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

# The tile's cells, area and power, held at or below release 1.0.1's
# (run 024), so that later work cannot give back what release 1.1 took off
[[goal]]
figure = "placed_cells"
max    = 42042

[[goal]]
figure = "cell_area_um2"
max    = 5816.5

[[goal]]
figure = "power_mw"
max    = 21.25
