.. ===========================================================================
.. 009_block_route.rst      Block clocked, routed and timed at sign-off
.. ===========================================================================

==================================
Runs 009 and 010: Block Routed
==================================

1 Floorplan
===========

The block is 806.112 x 133.92 um (6.02:1), die and core alike, for the
routed tile of run 007 (60.48 x 133.92 um). From the west it holds the
top's logic in 18.144 um (42 x 0.432 um), twelve tiles in R0, eleven
channels of 5.184 um and an east strip of 5.184 um. clk enters on M7 at
x 409.536 um, above the channel between tiles 5 and 6. Both runs take the
tile's routed LEF, its three timing views and its GDS as run 007 left
them. Run 009 takes the RTL of commit a2ed229 and run 010 that of commit
5205038, whose sources are the same.

The floorplan check of run 010 passes all eleven items on the placed
layout, the new outline item included:

::

    PASS utilization: 69.0% of 2430 um2, target 68.0 +- 3.0
    PASS keepouts: 12 keep-outs, 0 cells inside
    PASS tile_row: 12 tiles in R0 in one row, widest channel 5.184 um, limit 10.0 um
    PASS outline_aspect: 806.112 x 133.920 um, 6.02:1, target 6.0:1 +- 0.5
    PASS scan_chains: 8 chains of 286/287/287/287/286/287/287/287 flops through
      12 tiles, configuration chain of 258 flops, 2552 of 2552 scan flops chained

The same check fails the outline of run 006 (9.67:1).

2 Clock tree
============

The trunk is placed by script before the tree builder. A root in the
channel under the clock pin drives two buffers three channels away, each
of which drives two more, one for every three tiles, and every tile pin
has a leaf buffer in the channel beside it. The trunk runs on M6 and M7,
which the router is asked for through its hook: its 24 nets hold 1,729 um
of M6 and 86 um of M7 in the final DEF, and 6 um on M2 to M5 at the pins.
A second branch leaves the clock pin with a repeater every second channel
towards the west and ends in one head for the top's free registers and
one ahead of its clock gate. The tree builder then grows trees only on the
nets behind these heads and on cfg_clk. After the tree, the group and leaf
buffers are sized to even out the tile pins, and the heads take delay
buffers until the top's registers meet the mean arrival of the tiles'
registers, that is the tile pin plus the tile's own insertion from its
slow view (155 to 176 ps at the pin's slew).

The insertion and skew of the routed block, on the parasitics that
sign-off extracted, are listed below (``make grad-clock-report``). Arrivals
are taken midway between early and late, which removes the derates.

==================================  =======  =======  =======  ========
Figure (ps)                         Slow     Typical  Fast     Budget
==================================  =======  =======  =======  ========
Root to tile pins                   200-224  155-173  128-146  200
Skew among tile pins                24.3     17.7     18.0     30
Tile insertion, from its view       155-176  113-130  89-105
Mean of the tiles' registers        379.7    287.2    235.1
Mean of the top's registers         368.6    281.5    232.1
Top's registers                     366-393  279-299  229-244
Root to the latest flop             400.3    303.1    250.7    650
Skew across the block               45.4     35.1     34.8     120
==================================  =======  =======  =======  ========

The top's registers sit 11 ps ahead of the tiles' at the slow corner. The
nineteen free registers are 27 ps later than the 2,281 behind the clock
gate, because a head can only add delay.

3 Cause and fix
===============

Run 009 routed with 51 markers left after six rounds, every one between a
VDD and a VSS strap:

::

    [WARNING DRT-9910] 51 violations are left after 6 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (0.0000, 1.4000) - (806.1120, 1.8000) on Layer M8

The grid spaced its 0.8 um M8 straps by 0.4 um and its 1.6 um M9 straps by
0.8 um, where the technology LEF asks 0.5 um beside a wire of 0.5 um and
1.0 um beside one of 1.0 um. The block's grid now spaces them by 0.6 and
1.2 um. Run 010 routed with no marker.

The table below compares the two runs. Run 009 was not timed at
sign-off, so its slacks are those after the tree.

==========================  =================  =================
Figure                      Run 009            Run 010
==========================  =================  =================
Global route overflow       0 tracks           0 tracks
Router markers              51                 0
Setup WNS, slow (ps)        +88.7, flow        +86.9, sign-off
Hold WNS, fast (ps)         +10.1, flow        +12.3, sign-off
Hold buffers                617 + 400          607 + 425
Cells, taps aside           --                 12,457 (1,817 um2)
Utilization after routing   --                 73.4%
==========================  =================  =================

4 Sign-off timing
=================

``signoff run signoff/attn_grad.toml --only slack,electrical,clocks --out
build/signoff/grad_timing`` passed all three groups on run 010. Its
slacks are listed below (ps).

============  =======  =======  =======
Mode, check   Slow     Typical  Fast
============  =======  =======  =======
func, setup   +86.9    +189.1   +241.4
func, hold    +37.5    +23.5    +12.3
shift, setup  +5,083   +5,377   +5,538
shift, hold   +37.5    +23.5    +12.3
============  =======  =======  =======

::

    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        48 of 48 items passed, 196 s
            note: timed by the project's Liberty views as given, not flat: attn_tile
    PASS  clocks       16 of 16 items passed, 542 s
    figures: period_ns=0.909 setup_slack_ns=0.086887 hold_slack_ns=0.012264

The top's own clock skew is 27.5 ps, its latency 368.6 ps, the worst
clock slew 25.4 ps and the port skew 24.8 ps.

5 Layout
========

The routed block is drawn in ``attn_grad_route.png``. The M8 and M9
straps cover most of it; the top's logic fills the west end.

6 Not checked
=============

The block is timed by the tile's views, not flat, so paths inside the
tiles and the 5% derate on the tile's own insertion are not seen here.
The hold buffers of the flow stand mostly in the east strip, on the paths
from tile 11 to key_out and scan_out, whose minimum output delay counts
from the top's mean arrival.
