# =============================================================================
# attn_grad.toml      Block sign-off at the 1.1 GHz grade
# =============================================================================

include = ["signoff/attn_grad.limits.toml", "signoff/attn_grad.common.toml"]
design  = "designs/attn_grad.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/attn_grad_func.sdc"]
vars = { PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/attn_grad_shift.sdc"]

[timing]
max_slew_ns = 0.150
max_fanout  = 24

# -----------------------------------------------------------------------------
# Hardened tile
# -----------------------------------------------------------------------------

# The tile's own sign-off at the same grade
[[macro]]
name   = "attn_tile"
lef    = "$tile/attn_tile.lef"
gds    = "$tile/6_final.gds"
report = "build/signoff/attn_tile/report.json"
lib    = { slow = "$tile/attn_tile_slow.lib", typical = "$tile/attn_tile_typical.lib", fast = "$tile/attn_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Placed cells of the block with its twelve tiles, held at or below
# release 1.0.1's (run 024)
[[goal]]
figure = "all_levels_cells"
max    = 517195
