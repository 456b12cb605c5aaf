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
# rows 33.48 um apart that alternate VDD and VSS. Each bump lands on every
# M9 strap of its rail that lies wholly under it (two or three at the
# 5.4 um pitch), each fed at three points over the bump's height.
[power]
sources.VDD = [
    ["M9", 5.0, 10.74], ["M9", 10.4, 10.74], ["M9", 5.0, 16.74], ["M9", 10.4, 16.74],
    ["M9", 5.0, 22.74], ["M9", 10.4, 22.74], ["M9", 42.8, 10.74], ["M9", 48.2, 10.74],
    ["M9", 53.6, 10.74], ["M9", 42.8, 16.74], ["M9", 48.2, 16.74], ["M9", 53.6, 16.74],
    ["M9", 42.8, 22.74], ["M9", 48.2, 22.74], ["M9", 53.6, 22.74], ["M9", 86.0, 10.74],
    ["M9", 91.4, 10.74], ["M9", 96.8, 10.74], ["M9", 86.0, 16.74], ["M9", 91.4, 16.74],
    ["M9", 96.8, 16.74], ["M9", 86.0, 22.74], ["M9", 91.4, 22.74], ["M9", 96.8, 22.74],
    ["M9", 129.2, 10.74], ["M9", 134.6, 10.74], ["M9", 140.0, 10.74], ["M9", 129.2, 16.74],
    ["M9", 134.6, 16.74], ["M9", 140.0, 16.74], ["M9", 129.2, 22.74], ["M9", 134.6, 22.74],
    ["M9", 140.0, 22.74], ["M9", 172.4, 10.74], ["M9", 177.8, 10.74], ["M9", 183.2, 10.74],
    ["M9", 172.4, 16.74], ["M9", 177.8, 16.74], ["M9", 183.2, 16.74], ["M9", 172.4, 22.74],
    ["M9", 177.8, 22.74], ["M9", 183.2, 22.74], ["M9", 215.6, 10.74], ["M9", 221.0, 10.74],
    ["M9", 226.4, 10.74], ["M9", 215.6, 16.74], ["M9", 221.0, 16.74], ["M9", 226.4, 16.74],
    ["M9", 215.6, 22.74], ["M9", 221.0, 22.74], ["M9", 226.4, 22.74], ["M9", 258.8, 10.74],
    ["M9", 264.2, 10.74], ["M9", 269.6, 10.74], ["M9", 258.8, 16.74], ["M9", 264.2, 16.74],
    ["M9", 269.6, 16.74], ["M9", 258.8, 22.74], ["M9", 264.2, 22.74], ["M9", 269.6, 22.74],
    ["M9", 302.0, 10.74], ["M9", 307.4, 10.74], ["M9", 312.8, 10.74], ["M9", 302.0, 16.74],
    ["M9", 307.4, 16.74], ["M9", 312.8, 16.74], ["M9", 302.0, 22.74], ["M9", 307.4, 22.74],
    ["M9", 312.8, 22.74], ["M9", 345.2, 10.74], ["M9", 350.6, 10.74], ["M9", 356.0, 10.74],
    ["M9", 345.2, 16.74], ["M9", 350.6, 16.74], ["M9", 356.0, 16.74], ["M9", 345.2, 22.74],
    ["M9", 350.6, 22.74], ["M9", 356.0, 22.74], ["M9", 388.4, 10.74], ["M9", 393.8, 10.74],
    ["M9", 399.2, 10.74], ["M9", 388.4, 16.74], ["M9", 393.8, 16.74], ["M9", 399.2, 16.74],
    ["M9", 388.4, 22.74], ["M9", 393.8, 22.74], ["M9", 399.2, 22.74], ["M9", 431.6, 10.74],
    ["M9", 437.0, 10.74], ["M9", 442.4, 10.74], ["M9", 431.6, 16.74], ["M9", 437.0, 16.74],
    ["M9", 442.4, 16.74], ["M9", 431.6, 22.74], ["M9", 437.0, 22.74], ["M9", 442.4, 22.74],
    ["M9", 474.8, 10.74], ["M9", 480.2, 10.74], ["M9", 485.6, 10.74], ["M9", 474.8, 16.74],
    ["M9", 480.2, 16.74], ["M9", 485.6, 16.74], ["M9", 474.8, 22.74], ["M9", 480.2, 22.74],
    ["M9", 485.6, 22.74], ["M9", 518.0, 10.74], ["M9", 523.4, 10.74], ["M9", 528.8, 10.74],
    ["M9", 518.0, 16.74], ["M9", 523.4, 16.74], ["M9", 528.8, 16.74], ["M9", 518.0, 22.74],
    ["M9", 523.4, 22.74], ["M9", 528.8, 22.74], ["M9", 561.2, 10.74], ["M9", 566.6, 10.74],
    ["M9", 572.0, 10.74], ["M9", 561.2, 16.74], ["M9", 566.6, 16.74], ["M9", 572.0, 16.74],
    ["M9", 561.2, 22.74], ["M9", 566.6, 22.74], ["M9", 572.0, 22.74], ["M9", 604.4, 10.74],
    ["M9", 609.8, 10.74], ["M9", 615.2, 10.74], ["M9", 604.4, 16.74], ["M9", 609.8, 16.74],
    ["M9", 615.2, 16.74], ["M9", 604.4, 22.74], ["M9", 609.8, 22.74], ["M9", 615.2, 22.74],
    ["M9", 647.6, 10.74], ["M9", 653.0, 10.74], ["M9", 658.4, 10.74], ["M9", 647.6, 16.74],
    ["M9", 653.0, 16.74], ["M9", 658.4, 16.74], ["M9", 647.6, 22.74], ["M9", 653.0, 22.74],
    ["M9", 658.4, 22.74], ["M9", 690.8, 10.74], ["M9", 696.2, 10.74], ["M9", 701.6, 10.74],
    ["M9", 690.8, 16.74], ["M9", 696.2, 16.74], ["M9", 701.6, 16.74], ["M9", 690.8, 22.74],
    ["M9", 696.2, 22.74], ["M9", 701.6, 22.74], ["M9", 734.0, 10.74], ["M9", 739.4, 10.74],
    ["M9", 744.8, 10.74], ["M9", 734.0, 16.74], ["M9", 739.4, 16.74], ["M9", 744.8, 16.74],
    ["M9", 734.0, 22.74], ["M9", 739.4, 22.74], ["M9", 744.8, 22.74], ["M9", 777.2, 10.74],
    ["M9", 782.6, 10.74], ["M9", 788.0, 10.74], ["M9", 777.2, 16.74], ["M9", 782.6, 16.74],
    ["M9", 788.0, 16.74], ["M9", 777.2, 22.74], ["M9", 782.6, 22.74], ["M9", 788.0, 22.74],
    ["M9", 5.0, 77.70], ["M9", 10.4, 77.70], ["M9", 5.0, 83.70], ["M9", 10.4, 83.70],
    ["M9", 5.0, 89.70], ["M9", 10.4, 89.70], ["M9", 42.8, 77.70], ["M9", 48.2, 77.70],
    ["M9", 53.6, 77.70], ["M9", 42.8, 83.70], ["M9", 48.2, 83.70], ["M9", 53.6, 83.70],
    ["M9", 42.8, 89.70], ["M9", 48.2, 89.70], ["M9", 53.6, 89.70], ["M9", 86.0, 77.70],
    ["M9", 91.4, 77.70], ["M9", 96.8, 77.70], ["M9", 86.0, 83.70], ["M9", 91.4, 83.70],
    ["M9", 96.8, 83.70], ["M9", 86.0, 89.70], ["M9", 91.4, 89.70], ["M9", 96.8, 89.70],
    ["M9", 129.2, 77.70], ["M9", 134.6, 77.70], ["M9", 140.0, 77.70], ["M9", 129.2, 83.70],
    ["M9", 134.6, 83.70], ["M9", 140.0, 83.70], ["M9", 129.2, 89.70], ["M9", 134.6, 89.70],
    ["M9", 140.0, 89.70], ["M9", 172.4, 77.70], ["M9", 177.8, 77.70], ["M9", 183.2, 77.70],
    ["M9", 172.4, 83.70], ["M9", 177.8, 83.70], ["M9", 183.2, 83.70], ["M9", 172.4, 89.70],
    ["M9", 177.8, 89.70], ["M9", 183.2, 89.70], ["M9", 215.6, 77.70], ["M9", 221.0, 77.70],
    ["M9", 226.4, 77.70], ["M9", 215.6, 83.70], ["M9", 221.0, 83.70], ["M9", 226.4, 83.70],
    ["M9", 215.6, 89.70], ["M9", 221.0, 89.70], ["M9", 226.4, 89.70], ["M9", 258.8, 77.70],
    ["M9", 264.2, 77.70], ["M9", 269.6, 77.70], ["M9", 258.8, 83.70], ["M9", 264.2, 83.70],
    ["M9", 269.6, 83.70], ["M9", 258.8, 89.70], ["M9", 264.2, 89.70], ["M9", 269.6, 89.70],
    ["M9", 302.0, 77.70], ["M9", 307.4, 77.70], ["M9", 312.8, 77.70], ["M9", 302.0, 83.70],
    ["M9", 307.4, 83.70], ["M9", 312.8, 83.70], ["M9", 302.0, 89.70], ["M9", 307.4, 89.70],
    ["M9", 312.8, 89.70], ["M9", 345.2, 77.70], ["M9", 350.6, 77.70], ["M9", 356.0, 77.70],
    ["M9", 345.2, 83.70], ["M9", 350.6, 83.70], ["M9", 356.0, 83.70], ["M9", 345.2, 89.70],
    ["M9", 350.6, 89.70], ["M9", 356.0, 89.70], ["M9", 388.4, 77.70], ["M9", 393.8, 77.70],
    ["M9", 399.2, 77.70], ["M9", 388.4, 83.70], ["M9", 393.8, 83.70], ["M9", 399.2, 83.70],
    ["M9", 388.4, 89.70], ["M9", 393.8, 89.70], ["M9", 399.2, 89.70], ["M9", 431.6, 77.70],
    ["M9", 437.0, 77.70], ["M9", 442.4, 77.70], ["M9", 431.6, 83.70], ["M9", 437.0, 83.70],
    ["M9", 442.4, 83.70], ["M9", 431.6, 89.70], ["M9", 437.0, 89.70], ["M9", 442.4, 89.70],
    ["M9", 474.8, 77.70], ["M9", 480.2, 77.70], ["M9", 485.6, 77.70], ["M9", 474.8, 83.70],
    ["M9", 480.2, 83.70], ["M9", 485.6, 83.70], ["M9", 474.8, 89.70], ["M9", 480.2, 89.70],
    ["M9", 485.6, 89.70], ["M9", 518.0, 77.70], ["M9", 523.4, 77.70], ["M9", 528.8, 77.70],
    ["M9", 518.0, 83.70], ["M9", 523.4, 83.70], ["M9", 528.8, 83.70], ["M9", 518.0, 89.70],
    ["M9", 523.4, 89.70], ["M9", 528.8, 89.70], ["M9", 561.2, 77.70], ["M9", 566.6, 77.70],
    ["M9", 572.0, 77.70], ["M9", 561.2, 83.70], ["M9", 566.6, 83.70], ["M9", 572.0, 83.70],
    ["M9", 561.2, 89.70], ["M9", 566.6, 89.70], ["M9", 572.0, 89.70], ["M9", 604.4, 77.70],
    ["M9", 609.8, 77.70], ["M9", 615.2, 77.70], ["M9", 604.4, 83.70], ["M9", 609.8, 83.70],
    ["M9", 615.2, 83.70], ["M9", 604.4, 89.70], ["M9", 609.8, 89.70], ["M9", 615.2, 89.70],
    ["M9", 647.6, 77.70], ["M9", 653.0, 77.70], ["M9", 658.4, 77.70], ["M9", 647.6, 83.70],
    ["M9", 653.0, 83.70], ["M9", 658.4, 83.70], ["M9", 647.6, 89.70], ["M9", 653.0, 89.70],
    ["M9", 658.4, 89.70], ["M9", 690.8, 77.70], ["M9", 696.2, 77.70], ["M9", 701.6, 77.70],
    ["M9", 690.8, 83.70], ["M9", 696.2, 83.70], ["M9", 701.6, 83.70], ["M9", 690.8, 89.70],
    ["M9", 696.2, 89.70], ["M9", 701.6, 89.70], ["M9", 734.0, 77.70], ["M9", 739.4, 77.70],
    ["M9", 744.8, 77.70], ["M9", 734.0, 83.70], ["M9", 739.4, 83.70], ["M9", 744.8, 83.70],
    ["M9", 734.0, 89.70], ["M9", 739.4, 89.70], ["M9", 744.8, 89.70], ["M9", 777.2, 77.70],
    ["M9", 782.6, 77.70], ["M9", 788.0, 77.70], ["M9", 777.2, 83.70], ["M9", 782.6, 83.70],
    ["M9", 788.0, 83.70], ["M9", 777.2, 89.70], ["M9", 782.6, 89.70], ["M9", 788.0, 89.70],
]
sources.VSS = [
    ["M9", 18.5, 44.22], ["M9", 23.9, 44.22], ["M9", 29.3, 44.22], ["M9", 18.5, 50.22],
    ["M9", 23.9, 50.22], ["M9", 29.3, 50.22], ["M9", 18.5, 56.22], ["M9", 23.9, 56.22],
    ["M9", 29.3, 56.22], ["M9", 61.7, 44.22], ["M9", 67.1, 44.22], ["M9", 72.5, 44.22],
    ["M9", 61.7, 50.22], ["M9", 67.1, 50.22], ["M9", 72.5, 50.22], ["M9", 61.7, 56.22],
    ["M9", 67.1, 56.22], ["M9", 72.5, 56.22], ["M9", 104.9, 44.22], ["M9", 110.3, 44.22],
    ["M9", 115.7, 44.22], ["M9", 104.9, 50.22], ["M9", 110.3, 50.22], ["M9", 115.7, 50.22],
    ["M9", 104.9, 56.22], ["M9", 110.3, 56.22], ["M9", 115.7, 56.22], ["M9", 148.1, 44.22],
    ["M9", 153.5, 44.22], ["M9", 158.9, 44.22], ["M9", 148.1, 50.22], ["M9", 153.5, 50.22],
    ["M9", 158.9, 50.22], ["M9", 148.1, 56.22], ["M9", 153.5, 56.22], ["M9", 158.9, 56.22],
    ["M9", 191.3, 44.22], ["M9", 196.7, 44.22], ["M9", 202.1, 44.22], ["M9", 191.3, 50.22],
    ["M9", 196.7, 50.22], ["M9", 202.1, 50.22], ["M9", 191.3, 56.22], ["M9", 196.7, 56.22],
    ["M9", 202.1, 56.22], ["M9", 234.5, 44.22], ["M9", 239.9, 44.22], ["M9", 245.3, 44.22],
    ["M9", 234.5, 50.22], ["M9", 239.9, 50.22], ["M9", 245.3, 50.22], ["M9", 234.5, 56.22],
    ["M9", 239.9, 56.22], ["M9", 245.3, 56.22], ["M9", 277.7, 44.22], ["M9", 283.1, 44.22],
    ["M9", 288.5, 44.22], ["M9", 277.7, 50.22], ["M9", 283.1, 50.22], ["M9", 288.5, 50.22],
    ["M9", 277.7, 56.22], ["M9", 283.1, 56.22], ["M9", 288.5, 56.22], ["M9", 320.9, 44.22],
    ["M9", 326.3, 44.22], ["M9", 331.7, 44.22], ["M9", 320.9, 50.22], ["M9", 326.3, 50.22],
    ["M9", 331.7, 50.22], ["M9", 320.9, 56.22], ["M9", 326.3, 56.22], ["M9", 331.7, 56.22],
    ["M9", 364.1, 44.22], ["M9", 369.5, 44.22], ["M9", 374.9, 44.22], ["M9", 364.1, 50.22],
    ["M9", 369.5, 50.22], ["M9", 374.9, 50.22], ["M9", 364.1, 56.22], ["M9", 369.5, 56.22],
    ["M9", 374.9, 56.22], ["M9", 407.3, 44.22], ["M9", 412.7, 44.22], ["M9", 418.1, 44.22],
    ["M9", 407.3, 50.22], ["M9", 412.7, 50.22], ["M9", 418.1, 50.22], ["M9", 407.3, 56.22],
    ["M9", 412.7, 56.22], ["M9", 418.1, 56.22], ["M9", 450.5, 44.22], ["M9", 455.9, 44.22],
    ["M9", 461.3, 44.22], ["M9", 450.5, 50.22], ["M9", 455.9, 50.22], ["M9", 461.3, 50.22],
    ["M9", 450.5, 56.22], ["M9", 455.9, 56.22], ["M9", 461.3, 56.22], ["M9", 493.7, 44.22],
    ["M9", 499.1, 44.22], ["M9", 504.5, 44.22], ["M9", 493.7, 50.22], ["M9", 499.1, 50.22],
    ["M9", 504.5, 50.22], ["M9", 493.7, 56.22], ["M9", 499.1, 56.22], ["M9", 504.5, 56.22],
    ["M9", 536.9, 44.22], ["M9", 542.3, 44.22], ["M9", 547.7, 44.22], ["M9", 536.9, 50.22],
    ["M9", 542.3, 50.22], ["M9", 547.7, 50.22], ["M9", 536.9, 56.22], ["M9", 542.3, 56.22],
    ["M9", 547.7, 56.22], ["M9", 580.1, 44.22], ["M9", 585.5, 44.22], ["M9", 590.9, 44.22],
    ["M9", 580.1, 50.22], ["M9", 585.5, 50.22], ["M9", 590.9, 50.22], ["M9", 580.1, 56.22],
    ["M9", 585.5, 56.22], ["M9", 590.9, 56.22], ["M9", 623.3, 44.22], ["M9", 628.7, 44.22],
    ["M9", 634.1, 44.22], ["M9", 623.3, 50.22], ["M9", 628.7, 50.22], ["M9", 634.1, 50.22],
    ["M9", 623.3, 56.22], ["M9", 628.7, 56.22], ["M9", 634.1, 56.22], ["M9", 666.5, 44.22],
    ["M9", 671.9, 44.22], ["M9", 677.3, 44.22], ["M9", 666.5, 50.22], ["M9", 671.9, 50.22],
    ["M9", 677.3, 50.22], ["M9", 666.5, 56.22], ["M9", 671.9, 56.22], ["M9", 677.3, 56.22],
    ["M9", 709.7, 44.22], ["M9", 715.1, 44.22], ["M9", 720.5, 44.22], ["M9", 709.7, 50.22],
    ["M9", 715.1, 50.22], ["M9", 720.5, 50.22], ["M9", 709.7, 56.22], ["M9", 715.1, 56.22],
    ["M9", 720.5, 56.22], ["M9", 752.9, 44.22], ["M9", 758.3, 44.22], ["M9", 763.7, 44.22],
    ["M9", 752.9, 50.22], ["M9", 758.3, 50.22], ["M9", 763.7, 50.22], ["M9", 752.9, 56.22],
    ["M9", 758.3, 56.22], ["M9", 763.7, 56.22], ["M9", 796.1, 44.22], ["M9", 801.5, 44.22],
    ["M9", 796.1, 50.22], ["M9", 801.5, 50.22], ["M9", 796.1, 56.22], ["M9", 801.5, 56.22],
    ["M9", 18.5, 111.18], ["M9", 23.9, 111.18], ["M9", 29.3, 111.18], ["M9", 18.5, 117.18],
    ["M9", 23.9, 117.18], ["M9", 29.3, 117.18], ["M9", 18.5, 123.18], ["M9", 23.9, 123.18],
    ["M9", 29.3, 123.18], ["M9", 61.7, 111.18], ["M9", 67.1, 111.18], ["M9", 72.5, 111.18],
    ["M9", 61.7, 117.18], ["M9", 67.1, 117.18], ["M9", 72.5, 117.18], ["M9", 61.7, 123.18],
    ["M9", 67.1, 123.18], ["M9", 72.5, 123.18], ["M9", 104.9, 111.18], ["M9", 110.3, 111.18],
    ["M9", 115.7, 111.18], ["M9", 104.9, 117.18], ["M9", 110.3, 117.18], ["M9", 115.7, 117.18],
    ["M9", 104.9, 123.18], ["M9", 110.3, 123.18], ["M9", 115.7, 123.18], ["M9", 148.1, 111.18],
    ["M9", 153.5, 111.18], ["M9", 158.9, 111.18], ["M9", 148.1, 117.18], ["M9", 153.5, 117.18],
    ["M9", 158.9, 117.18], ["M9", 148.1, 123.18], ["M9", 153.5, 123.18], ["M9", 158.9, 123.18],
    ["M9", 191.3, 111.18], ["M9", 196.7, 111.18], ["M9", 202.1, 111.18], ["M9", 191.3, 117.18],
    ["M9", 196.7, 117.18], ["M9", 202.1, 117.18], ["M9", 191.3, 123.18], ["M9", 196.7, 123.18],
    ["M9", 202.1, 123.18], ["M9", 234.5, 111.18], ["M9", 239.9, 111.18], ["M9", 245.3, 111.18],
    ["M9", 234.5, 117.18], ["M9", 239.9, 117.18], ["M9", 245.3, 117.18], ["M9", 234.5, 123.18],
    ["M9", 239.9, 123.18], ["M9", 245.3, 123.18], ["M9", 277.7, 111.18], ["M9", 283.1, 111.18],
    ["M9", 288.5, 111.18], ["M9", 277.7, 117.18], ["M9", 283.1, 117.18], ["M9", 288.5, 117.18],
    ["M9", 277.7, 123.18], ["M9", 283.1, 123.18], ["M9", 288.5, 123.18], ["M9", 320.9, 111.18],
    ["M9", 326.3, 111.18], ["M9", 331.7, 111.18], ["M9", 320.9, 117.18], ["M9", 326.3, 117.18],
    ["M9", 331.7, 117.18], ["M9", 320.9, 123.18], ["M9", 326.3, 123.18], ["M9", 331.7, 123.18],
    ["M9", 364.1, 111.18], ["M9", 369.5, 111.18], ["M9", 374.9, 111.18], ["M9", 364.1, 117.18],
    ["M9", 369.5, 117.18], ["M9", 374.9, 117.18], ["M9", 364.1, 123.18], ["M9", 369.5, 123.18],
    ["M9", 374.9, 123.18], ["M9", 407.3, 111.18], ["M9", 412.7, 111.18], ["M9", 418.1, 111.18],
    ["M9", 407.3, 117.18], ["M9", 412.7, 117.18], ["M9", 418.1, 117.18], ["M9", 407.3, 123.18],
    ["M9", 412.7, 123.18], ["M9", 418.1, 123.18], ["M9", 450.5, 111.18], ["M9", 455.9, 111.18],
    ["M9", 461.3, 111.18], ["M9", 450.5, 117.18], ["M9", 455.9, 117.18], ["M9", 461.3, 117.18],
    ["M9", 450.5, 123.18], ["M9", 455.9, 123.18], ["M9", 461.3, 123.18], ["M9", 493.7, 111.18],
    ["M9", 499.1, 111.18], ["M9", 504.5, 111.18], ["M9", 493.7, 117.18], ["M9", 499.1, 117.18],
    ["M9", 504.5, 117.18], ["M9", 493.7, 123.18], ["M9", 499.1, 123.18], ["M9", 504.5, 123.18],
    ["M9", 536.9, 111.18], ["M9", 542.3, 111.18], ["M9", 547.7, 111.18], ["M9", 536.9, 117.18],
    ["M9", 542.3, 117.18], ["M9", 547.7, 117.18], ["M9", 536.9, 123.18], ["M9", 542.3, 123.18],
    ["M9", 547.7, 123.18], ["M9", 580.1, 111.18], ["M9", 585.5, 111.18], ["M9", 590.9, 111.18],
    ["M9", 580.1, 117.18], ["M9", 585.5, 117.18], ["M9", 590.9, 117.18], ["M9", 580.1, 123.18],
    ["M9", 585.5, 123.18], ["M9", 590.9, 123.18], ["M9", 623.3, 111.18], ["M9", 628.7, 111.18],
    ["M9", 634.1, 111.18], ["M9", 623.3, 117.18], ["M9", 628.7, 117.18], ["M9", 634.1, 117.18],
    ["M9", 623.3, 123.18], ["M9", 628.7, 123.18], ["M9", 634.1, 123.18], ["M9", 666.5, 111.18],
    ["M9", 671.9, 111.18], ["M9", 677.3, 111.18], ["M9", 666.5, 117.18], ["M9", 671.9, 117.18],
    ["M9", 677.3, 117.18], ["M9", 666.5, 123.18], ["M9", 671.9, 123.18], ["M9", 677.3, 123.18],
    ["M9", 709.7, 111.18], ["M9", 715.1, 111.18], ["M9", 720.5, 111.18], ["M9", 709.7, 117.18],
    ["M9", 715.1, 117.18], ["M9", 720.5, 117.18], ["M9", 709.7, 123.18], ["M9", 715.1, 123.18],
    ["M9", 720.5, 123.18], ["M9", 752.9, 111.18], ["M9", 758.3, 111.18], ["M9", 763.7, 111.18],
    ["M9", 752.9, 117.18], ["M9", 758.3, 117.18], ["M9", 763.7, 117.18], ["M9", 752.9, 123.18],
    ["M9", 758.3, 123.18], ["M9", 763.7, 123.18], ["M9", 796.1, 111.18], ["M9", 801.5, 111.18],
    ["M9", 796.1, 117.18], ["M9", 801.5, 117.18], ["M9", 796.1, 123.18], ["M9", 801.5, 123.18],
]

# -----------------------------------------------------------------------------
# Probed bench
# -----------------------------------------------------------------------------

# The block bench with its probes bound inside the design: the tiles' root
# clock gates and the order of dS values on the chain. The bench of the
# design file keeps to the ports, so these probes count only here.
[[extra_bench]]
top      = "attn_grad_tb"
files    = ["model/attn_model_pkg.sv", "tb/attn_tb_pkg.sv", "tb/attn_grad_tb.sv",
            "tb/attn_grad_probes.sv"]
plusargs = ["+test=idle"]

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
hold   = { scan_en = 0, "g_tile[0].u_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*", "scan_cfg*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow; tile 0's scan inputs are driven by scan_in in the RTL and by the last flop of the top's part of each chain in the layout, and with scan_en = 0 the tile's scan muxes ignore them, so both sides hold them at 0"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Placed cells of the block with its twelve tiles, held at or below
# release 1.0.1's (run 024)
[[goal]]
figure = "all_levels_cells"
max    = 517195
