# =============================================================================
# attn_grad_1200.toml      Block sign-off at the 1.2 GHz grade
# =============================================================================

include = ["signoff/attn_grad_1200.limits.toml", "signoff/attn_grad.common.toml"]
design  = "designs/attn_grad_1200.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/attn_grad_func.sdc"]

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
report = "build/signoff/attn_tile_1200/report.json"
lib    = { slow = "$tile/attn_tile_slow.lib", typical = "$tile/attn_tile_typical.lib", fast = "$tile/attn_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Release 2.0's aims at 1.2 GHz: the block's workload power, release 1.2's
# scaled to the clock with 5% on top, and its placed cells held at or
# below release 1.0.1's (run 024)
[[goal]]
figure = "power_mw"
max    = 248

[[goal]]
figure = "all_levels_cells"
max    = 517195
