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
# Goals
# -----------------------------------------------------------------------------

# Placed cells of the block with its twelve tiles, held at or below
# release 1.0.1's (run 024)
[[goal]]
figure = "all_levels_cells"
max    = 517195
