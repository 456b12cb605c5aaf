# =============================================================================
# attn_grad_1200.limits.toml      Specification limits of the attention-gradient block, 1.2 GHz grade
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 40000                       # ceiling: twice the top's planned 20,000

[limits]
ir_drop_pct = 1.5                   # the top's share of the 2% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0               # configuration clock, 100 MHz in every mode
uncertainty_ns = [0.008, 0.030]

# -----------------------------------------------------------------------------
# Ports, functional mode
# -----------------------------------------------------------------------------

# The neighbours and the core's buffers keep their delays at either grade,
# so the functional budgets stay in picoseconds.

[[timing.port]]                     # key stream in, adjacent neighbour
name      = ["key_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                     # key stream out, adjacent neighbour
name      = ["key_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                     # query load and dS, core buffers farther off
name      = ["query_*", "ds_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]                     # test ports while functional
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# -----------------------------------------------------------------------------
# Ports, every mode
# -----------------------------------------------------------------------------

[[timing.port]]                     # register port, 40% of the configuration period
name       = ["reg_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]                     # every port during scan shift, 40% of the shift period
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]                     # clocks and resets
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]                            # twelve score elements per 16 cycles at four lanes
figure = "bench_scores_per_kcycle"
min    = 750

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Release 1.1's outline: twelve tiles at 68% utilization with the top's
# west region, eleven channels and the east strip, 771.12 x 128.52 um.
[[goal]]
figure = "die_area_um2"
max    = 99150

[[goal]]                            # about 6:1
figure = "aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 5.7
max    = 6.3
