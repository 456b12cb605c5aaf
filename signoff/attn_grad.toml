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
# Power feed
# -----------------------------------------------------------------------------

# The chip feeds the block at its bumps, whose pattern is not given here. A
# staggered array of 16 um bumps stands in: 43.2 um apart along a row, four
# rows 33.48 um apart that alternate VDD and VSS, each bump on an M9 strap
# of its rail, fed at three points over its width.
[power]
sources.VDD = [
    ["M9", 5.0, 10.74], ["M9", 5.0, 16.74], ["M9", 5.0, 22.74], ["M9", 48.2, 10.74],
    ["M9", 48.2, 16.74], ["M9", 48.2, 22.74], ["M9", 91.4, 10.74], ["M9", 91.4, 16.74],
    ["M9", 91.4, 22.74], ["M9", 134.6, 10.74], ["M9", 134.6, 16.74], ["M9", 134.6, 22.74],
    ["M9", 177.8, 10.74], ["M9", 177.8, 16.74], ["M9", 177.8, 22.74], ["M9", 221.0, 10.74],
    ["M9", 221.0, 16.74], ["M9", 221.0, 22.74], ["M9", 264.2, 10.74], ["M9", 264.2, 16.74],
    ["M9", 264.2, 22.74], ["M9", 307.4, 10.74], ["M9", 307.4, 16.74], ["M9", 307.4, 22.74],
    ["M9", 350.6, 10.74], ["M9", 350.6, 16.74], ["M9", 350.6, 22.74], ["M9", 393.8, 10.74],
    ["M9", 393.8, 16.74], ["M9", 393.8, 22.74], ["M9", 437.0, 10.74], ["M9", 437.0, 16.74],
    ["M9", 437.0, 22.74], ["M9", 480.2, 10.74], ["M9", 480.2, 16.74], ["M9", 480.2, 22.74],
    ["M9", 523.4, 10.74], ["M9", 523.4, 16.74], ["M9", 523.4, 22.74], ["M9", 566.6, 10.74],
    ["M9", 566.6, 16.74], ["M9", 566.6, 22.74], ["M9", 609.8, 10.74], ["M9", 609.8, 16.74],
    ["M9", 609.8, 22.74], ["M9", 653.0, 10.74], ["M9", 653.0, 16.74], ["M9", 653.0, 22.74],
    ["M9", 696.2, 10.74], ["M9", 696.2, 16.74], ["M9", 696.2, 22.74], ["M9", 739.4, 10.74],
    ["M9", 739.4, 16.74], ["M9", 739.4, 22.74], ["M9", 782.6, 10.74], ["M9", 782.6, 16.74],
    ["M9", 782.6, 22.74], ["M9", 5.0, 77.70], ["M9", 5.0, 83.70], ["M9", 5.0, 89.70],
    ["M9", 48.2, 77.70], ["M9", 48.2, 83.70], ["M9", 48.2, 89.70], ["M9", 91.4, 77.70],
    ["M9", 91.4, 83.70], ["M9", 91.4, 89.70], ["M9", 134.6, 77.70], ["M9", 134.6, 83.70],
    ["M9", 134.6, 89.70], ["M9", 177.8, 77.70], ["M9", 177.8, 83.70], ["M9", 177.8, 89.70],
    ["M9", 221.0, 77.70], ["M9", 221.0, 83.70], ["M9", 221.0, 89.70], ["M9", 264.2, 77.70],
    ["M9", 264.2, 83.70], ["M9", 264.2, 89.70], ["M9", 307.4, 77.70], ["M9", 307.4, 83.70],
    ["M9", 307.4, 89.70], ["M9", 350.6, 77.70], ["M9", 350.6, 83.70], ["M9", 350.6, 89.70],
    ["M9", 393.8, 77.70], ["M9", 393.8, 83.70], ["M9", 393.8, 89.70], ["M9", 437.0, 77.70],
    ["M9", 437.0, 83.70], ["M9", 437.0, 89.70], ["M9", 480.2, 77.70], ["M9", 480.2, 83.70],
    ["M9", 480.2, 89.70], ["M9", 523.4, 77.70], ["M9", 523.4, 83.70], ["M9", 523.4, 89.70],
    ["M9", 566.6, 77.70], ["M9", 566.6, 83.70], ["M9", 566.6, 89.70], ["M9", 609.8, 77.70],
    ["M9", 609.8, 83.70], ["M9", 609.8, 89.70], ["M9", 653.0, 77.70], ["M9", 653.0, 83.70],
    ["M9", 653.0, 89.70], ["M9", 696.2, 77.70], ["M9", 696.2, 83.70], ["M9", 696.2, 89.70],
    ["M9", 739.4, 77.70], ["M9", 739.4, 83.70], ["M9", 739.4, 89.70], ["M9", 782.6, 77.70],
    ["M9", 782.6, 83.70], ["M9", 782.6, 89.70],
]
sources.VSS = [
    ["M9", 23.6, 44.22], ["M9", 23.6, 50.22], ["M9", 23.6, 56.22], ["M9", 66.8, 44.22],
    ["M9", 66.8, 50.22], ["M9", 66.8, 56.22], ["M9", 110.0, 44.22], ["M9", 110.0, 50.22],
    ["M9", 110.0, 56.22], ["M9", 153.2, 44.22], ["M9", 153.2, 50.22], ["M9", 153.2, 56.22],
    ["M9", 196.4, 44.22], ["M9", 196.4, 50.22], ["M9", 196.4, 56.22], ["M9", 239.6, 44.22],
    ["M9", 239.6, 50.22], ["M9", 239.6, 56.22], ["M9", 282.8, 44.22], ["M9", 282.8, 50.22],
    ["M9", 282.8, 56.22], ["M9", 326.0, 44.22], ["M9", 326.0, 50.22], ["M9", 326.0, 56.22],
    ["M9", 369.2, 44.22], ["M9", 369.2, 50.22], ["M9", 369.2, 56.22], ["M9", 412.4, 44.22],
    ["M9", 412.4, 50.22], ["M9", 412.4, 56.22], ["M9", 455.6, 44.22], ["M9", 455.6, 50.22],
    ["M9", 455.6, 56.22], ["M9", 498.8, 44.22], ["M9", 498.8, 50.22], ["M9", 498.8, 56.22],
    ["M9", 542.0, 44.22], ["M9", 542.0, 50.22], ["M9", 542.0, 56.22], ["M9", 585.2, 44.22],
    ["M9", 585.2, 50.22], ["M9", 585.2, 56.22], ["M9", 628.4, 44.22], ["M9", 628.4, 50.22],
    ["M9", 628.4, 56.22], ["M9", 671.6, 44.22], ["M9", 671.6, 50.22], ["M9", 671.6, 56.22],
    ["M9", 714.8, 44.22], ["M9", 714.8, 50.22], ["M9", 714.8, 56.22], ["M9", 758.0, 44.22],
    ["M9", 758.0, 50.22], ["M9", 758.0, 56.22], ["M9", 801.2, 44.22], ["M9", 801.2, 50.22],
    ["M9", 801.2, 56.22], ["M9", 23.6, 111.18], ["M9", 23.6, 117.18], ["M9", 23.6, 123.18],
    ["M9", 66.8, 111.18], ["M9", 66.8, 117.18], ["M9", 66.8, 123.18], ["M9", 110.0, 111.18],
    ["M9", 110.0, 117.18], ["M9", 110.0, 123.18], ["M9", 153.2, 111.18], ["M9", 153.2, 117.18],
    ["M9", 153.2, 123.18], ["M9", 196.4, 111.18], ["M9", 196.4, 117.18], ["M9", 196.4, 123.18],
    ["M9", 239.6, 111.18], ["M9", 239.6, 117.18], ["M9", 239.6, 123.18], ["M9", 282.8, 111.18],
    ["M9", 282.8, 117.18], ["M9", 282.8, 123.18], ["M9", 326.0, 111.18], ["M9", 326.0, 117.18],
    ["M9", 326.0, 123.18], ["M9", 369.2, 111.18], ["M9", 369.2, 117.18], ["M9", 369.2, 123.18],
    ["M9", 412.4, 111.18], ["M9", 412.4, 117.18], ["M9", 412.4, 123.18], ["M9", 455.6, 111.18],
    ["M9", 455.6, 117.18], ["M9", 455.6, 123.18], ["M9", 498.8, 111.18], ["M9", 498.8, 117.18],
    ["M9", 498.8, 123.18], ["M9", 542.0, 111.18], ["M9", 542.0, 117.18], ["M9", 542.0, 123.18],
    ["M9", 585.2, 111.18], ["M9", 585.2, 117.18], ["M9", 585.2, 123.18], ["M9", 628.4, 111.18],
    ["M9", 628.4, 117.18], ["M9", 628.4, 123.18], ["M9", 671.6, 111.18], ["M9", 671.6, 117.18],
    ["M9", 671.6, 123.18], ["M9", 714.8, 111.18], ["M9", 714.8, 117.18], ["M9", 714.8, 123.18],
    ["M9", 758.0, 111.18], ["M9", 758.0, 117.18], ["M9", 758.0, 123.18], ["M9", 801.2, 111.18],
    ["M9", 801.2, 117.18], ["M9", 801.2, 123.18],
]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchronizer"
from   = ["u_reg_file.request", "u_reg_file.notice_ack"]
reason = "START request and the acknowledge of the reset notice, single bits into the core"

[[crossing]]
scheme = "synchronizer"
from   = ["u_start_sync.ack", "u_sequencer.busy", "u_start_sync.notice", "u_start_sync.notice_request"]
reason = "START acknowledge, busy state, reset notice and the notice's held flag, single bits into the configuration domain"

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
# Allowed structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses that are multiples of 4, so the two low bits of reg_addr select nothing"

# -----------------------------------------------------------------------------
# Inserted logic
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_cfg*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow"
