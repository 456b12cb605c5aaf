# =============================================================================
# attn_tile_1200.limits.toml      Specification limits of the attention tile, 1.2 GHz grade
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000                       # ceiling: twice the tile's planned 26,000

[limits]
ir_drop_pct = 0.5                   # the tile's share of the 2% per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]     # hold, setup

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Release 1.1's outline: 57.456 x 128.52 um, 68% of its placed cells and
# taps. A later release keeps it or a smaller one, and the floorplan check
# holds its utilization.
[[goal]]
figure = "die_area_um2"
max    = 7390
