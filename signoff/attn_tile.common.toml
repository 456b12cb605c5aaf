# =============================================================================
# attn_tile.common.toml      Tile sign-off settings of both speed grades
# =============================================================================

[files]
synth = "build/attn_tile/1_synth.v"
def   = "build/attn_tile/6_final.def"
gds   = "build/attn_tile/6_final.gds"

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
