# =============================================================================
# attn_tile.limits.toml      Specification limits of the attention tile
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
period_ns      = 0.909              # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]     # hold, setup

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# 68% utilization of release 1.0's placed cells and taps (5,587 um2) gives
# an outline of 8,216 um2, the largest allowed. A design with fewer cells
# gets a smaller outline, and the floorplan check holds its utilization.
[[goal]]
figure = "die_area_um2"
max    = 8220
