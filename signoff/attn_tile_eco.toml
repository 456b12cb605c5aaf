# =============================================================================
# attn_tile_eco.toml      Sign-off of the tile's keep-rule ECO
# =============================================================================

include = "signoff/attn_tile.limits.toml"
design  = "designs/attn_tile_eco.json"

[files]
synth = "build/attn_tile_eco/1_synth.v"
def   = "build/attn_tile_eco/6_final.def"
gds   = "build/attn_tile_eco/6_final.gds"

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
# Crossings and inserted logic
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "test controls that hold still while clk runs; shift holds them by case analysis"

# The merge after the dot lanes' carry-save rows is symmetric in the sum,
# carry and ones registers, so synthesis may trade bits among them and
# with the sign registers ahead. The routed netlist is proved equal to the
# RTL with scan_en at 0 (make equiv-tile).
[[retimed]]
registers = ["u_dot.row_sum_2*", "u_dot.row_carry_2*", "u_dot.row_ones_2*", "u_dot.sign_1*"]
reason    = "synthesis moves the dot lanes' carry-save row registers; the routed netlist is proved equal to the RTL by the equivalence checker"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Release 1.1's routed tile after its timing ECO. The keep rule changes
# by rewired pins and four new cells set into former filler sites, so no
# cell of the start moves, but the base layers gain those four cells.
[frozen]
start  = "build/attn_tile/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the comparator's draw and threshold inputs are exchanged; bit 0's draw shares a gate with the select and bits 6 and 7 lack a polarity, so four cells are added"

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

# The ECO itself: the four cells that the comparator needs beside its
# exchanged pins, on filler sites, and only the nets whose pins changed
# routed again (run 031)
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 23
