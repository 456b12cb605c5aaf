.. ===========================================================================
.. 009_block_route.rst      Block clocked, routed and timed at sign-off
.. ===========================================================================

==================================
Runs 009 to 012: Block Routed
==================================

1 Floorplan
===========

The block is 806.112 x 133.92 um (6.02:1), die and core alike, for the
routed tile of run 007 (60.48 x 133.92 um). From the west it holds the
top's logic in 18.144 um (42 x 0.432 um), twelve tiles in R0, eleven
channels of 5.184 um and an east strip of 5.184 um. clk enters on M7 at
x 409.536 um, above the channel between tiles 5 and 6. All four runs take
the tile's routed LEF, its three timing views and its GDS as run 007 left
them. The RTL is that of commits a2ed229 (run 009), 5205038 (010),
222d348 (011) and 7f4f9ba (012), whose sources are the same.

The floorplan check of run 012 passes all eleven items on the placed
layout, the new outline item included:

::

    PASS utilization: 69.0% of 2430 um2, target 68.0 +- 3.0
    PASS keepouts: 12 keep-outs, 0 cells inside
    PASS tile_row: 12 tiles in R0 in one row, widest channel 5.184 um, limit 10.0 um
    PASS outline_aspect: 806.112 x 133.920 um, 6.02:1, target 6.0:1 +- 0.5
    PASS tile_supply: 12 of 12 tiles reached from M8 through vias on their M5 straps
    PASS scan_chains: 8 chains of 286/287/287/287/286/287/287/287 flops through
      12 tiles, configuration chain of 258 flops, 2552 of 2552 scan flops chained

The same check fails the outline of run 006 (9.67:1).

2 Clock tree
============

The trunk is placed by script before the tree builder. A root in the
channel under the clock pin drives two buffers three channels away, each
of which drives two more, one for every three tiles, and every tile pin
has a leaf buffer in the channel beside it. The trunk runs on M6 and M7,
which the router is asked for through its hook: in run 010 its 24 nets
held 1,729 um of M6 and 86 um of M7, and 6 um on M2 to M5 at the pins. A
second branch leaves the clock pin with a repeater every second channel
towards the west and ends in one head for the top's free registers and
one ahead of its clock gate. The tree builder then grows trees only on the
nets behind these heads and on cfg_clk. After the tree, the group and leaf
buffers are sized to even out the tile pins, and the heads take delay
buffers until the top's registers meet the mean arrival of the tiles'
registers, that is the tile pin plus the tile's own insertion from its
slow view (155 to 176 ps at the pin's slew).

The insertion and skew of run 012, on the parasitics that sign-off
extracted, are listed below (``make grad-clock-report``). Arrivals are
taken midway between early and late, which removes the derates.

==================================  =======  =======  =======  ========
Figure (ps)                         Slow     Typical  Fast     Budget
==================================  =======  =======  =======  ========
Root to tile pins                   207-230  159-181  130-154  200
Skew among tile pins                22.9     23.0     23.2     30
Tile insertion, from its view       155-176  113-130  89-105
Mean of the tiles' registers        385.7    292.5    239.8
Mean of the top's registers         373.3    285.5    235.5
Top's registers                     371-398  283-303  233-247
Root to the latest flop             405.9    311.4    258.7    650
Skew across the block               44.0     40.4     40.0     120
==================================  =======  =======  =======  ========

The top's registers sit 12 ps ahead of the tiles' at the slow corner. The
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
1.0 um beside one of 1.0 um. Run 010 spaced them by 0.6 and 1.2 um and
routed with no marker.

Run 010 then failed two later checks. With each tile drawing the 21.3 mW
of its own sign-off run, the static drop reached 5.4% on VSS (37.6 mV at
tile 3), all but 1% of it on the M9 straps between the bumps and the
tiles. The flow's DRC deck (sign-off's drc, on windows of the GDS) also marked
the grid's M5 to M8 stacks, whose M6
pads stood as tall as the M8 strap (0.756 um) against a limit of 0.64 um:

::

    M6.W.2 : Max. vertical width of M6 : 640nm
    polygon: (0.273,108.622;0.273,109.378;0.327,109.378;0.327,108.622)

Run 011 widened the M8 and M9 straps to 1.8 um and put both every 10.8 um.
Run 012 also held the stacks to six rows of cuts; a run-time check of the
grid layers (M6 and M7 pad sizes, M8 and M9 widths, V5 to V7 spacing) over
the whole GDS found 4,160 M6 pads in run 010 and none in run 012.

The table below compares the runs. Runs 009 and 011 were not timed at
sign-off, so their slacks are those after the tree.

==========================  ============  ============  ============  ============
Figure                      Run 009       Run 010       Run 011       Run 012
==========================  ============  ============  ============  ============
M8 straps (um)              0.8 / 10.8    0.8 / 10.8    1.8 / 10.8    1.8 / 10.8
M9 straps (um)              1.6 / 21.6    1.6 / 21.6    1.8 / 10.8    1.8 / 10.8
Global route overflow       0             0             0             0
Router markers              51            0             0             0
M6 pads over 0.64 um        --            4,160         --            0
Setup WNS, slow (ps)        +88.7 flow    +86.9         +79.1 flow    +99.6
Hold WNS, fast (ps)         +10.1 flow    +12.3         +10.0 flow    +11.1
Hold buffers                1,017         1,032         1,027         859
Cells, taps aside           --            12,457        --            12,076
Utilization after routing   --            73.4%         --            72.9%
==========================  ============  ============  ============  ============

4 Sign-off
==========

``signoff run signoff/attn_grad.toml --only slack,electrical,clocks,power,ir
--out build/signoff/grad_timing`` was run on run 012. Its slacks are listed
below (ps).

============  =======  =======  =======
Mode, check   Slow     Typical  Fast
============  =======  =======  =======
func, setup   +99.6    +201.2   +252.6
func, hold    +39.5    +21.5    +11.1
shift, setup  +5,141   +5,414   +5,562
shift, hold   +39.5    +21.5    +11.1
============  =======  =======  =======

::

    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        48 of 48 items passed, 339 s
            note: timed by the project's Liberty views as given, not flat: attn_tile
    PASS  power        4 of 4 items passed, 499 s
            note: each attn_tile counts with the 21.26 mW of its own run
    FAIL  ir           0 of 2 items passed, 750 s
            fail drop/VDD: 4.5254 % (at most 1.5), 31.7 mV at g_tile[2].u_tile (178.476, 66.96)
            fail drop/VSS: 4.3651 % (at most 1.5), 30.6 mV at g_tile[3].u_tile (243.948, 66.96)
    PASS  clocks       16 of 16 items passed, 788 s
    figures: power_mw=260.43 period_ns=0.909 setup_slack_ns=0.09956 hold_slack_ns=0.011075

The top's own registers show 27.6 ps of clock skew, 373.3 ps of latency,
24.5 ps of clock slew at most and 25.0 ps of port skew. The grid is fed at a stand-in bump array, since the chip's bump
pattern is not given: 16 um bumps 43.2 um apart along a row, four rows
33.48 um apart that alternate VDD and VSS, each bump on an M9 strap of its
rail at three points along its width.

The drop misses the top's share of 1.5% on both rails, and stands on the
pending list. The block draws 260.4 mW, of which the tiles take 255.1 mW.
The analysis draws each tile's current near its centre, between two bump
rows of the same rail, and the worst node is there. The trials gave the
figures below.

==========================================  =======  =======
Grid                                        VDD      VSS
==========================================  =======  =======
Run 010, without the tiles' power           0.7%     1.3%
Run 010, with it                            4.7%     5.4%
2.0 um straps every 10.8 um, full stacks    3.7%     2.4%
Run 012, six-row stacks                     4.5%     4.4%
==========================================  =======  =======

The six-row stacks cost most of what the wider straps gained, since all
of a tile's current passes the few stacks near its centre. More stacks
in the same place, by split cut arrays or by M8 straps at a finer pitch,
are the next step; neither was tried.

5 Layout
========

The routed block of run 012 is drawn in ``attn_grad_route.png``. The M8
and M9 straps cover most of it; the top's logic fills the west end.

6 Not checked
=============

The block is timed by the tile's views, not flat, so paths inside the
tiles and the 5% derate on the tile's own insertion are not seen here.
The hold buffers of the flow stand mostly in the east strip, on the paths
from tile 11 to key_out and scan_out, whose minimum output delay counts
from the top's mean arrival. No whole sign-off run of the block was made,
because the tile's whole runs held the machine's one slot, so the kit's
DRC deck has not seen run 012 as sign-off runs it; the deck ran on 98
windows of run 010 before it was stopped. Besides the M6 pads and the
rules that stock blocks break, those windows held GCUT.AUX.1 (117, all
inside tiles), M4.W.5 (62, 26 of them in the top's region), V1.M2.EN.2
(56, 15 in the top's region) and six single markers on M2, M3 and M5,
none of which was traced to its cause, and the other layout, logic
and constraint checks (placement, macros, grid, routing, lvs, corners,
parasitics, sdc, constrained, exceptions, structure, crossings, size)
passed on run 010 only.
