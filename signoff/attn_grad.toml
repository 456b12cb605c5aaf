# =============================================================================
# attn_grad.toml      Sign-off configuration of the attention-gradient block
# =============================================================================

include = "signoff/attn_grad.limits.toml"
design  = "designs/attn_grad.json"

[vars]
tile = "build/attn_tile"

[files]
synth = "build/attn_grad/1_synth.v"
def   = "build/attn_grad/6_final.def"
gds   = "build/attn_grad/6_final.gds"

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

[[macro]]
name = "attn_tile"
lef  = "$tile/attn_tile.lef"
gds  = "$tile/6_final.gds"
lib  = { slow = "$tile/attn_tile_slow.lib", typical = "$tile/attn_tile_typical.lib", fast = "$tile/attn_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchronizer"
from   = ["u_reg_file.request", "u_reg_file.notice_ack"]
reason = "START request and the acknowledge of the reset notice, single bits into the core"

[[crossing]]
scheme = "synchronizer"
from   = ["u_start_sync.ack", "u_sequencer.busy", "u_start_sync.notice"]
reason = "START acknowledge, busy state and reset notice, single bits into the configuration domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.keys", "u_reg_file.rows", "u_reg_file.scale", "u_reg_file.drop_factor",
          "u_reg_file.drop_threshold", "u_reg_file.seed_lo", "u_reg_file.seed_hi",
          "u_reg_file.head", "u_reg_file.row_base", "u_reg_file.key_base"]
reason = "parameters hold still while a request is pending, and the core copies them only at a take of the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_cfg*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow"
