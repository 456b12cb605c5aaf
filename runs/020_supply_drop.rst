.. ===========================================================================
.. 020_supply_drop.rst      Block supply drop of runs 017 and 018 traced
.. ===========================================================================

===========================
Run 020: Block Supply Drop
===========================

1 Figures
=========

The block's grid has been the same since commit 7362e28 (M6 and M7 straps
over the tiles, ``flow/scripts/pdn_grad.tcl``). The sign-off's static drop
on that grid was read twice, as listed below.

==============================  ===============  ==========================
Figure                          Run 017          Run 018
==============================  ===============  ==========================
Commit                          7362e28          f64860c
Sign-off run                    ``--only         whole, after the tile's
                                ir,grid``        own whole run
Power in the drop analysis      not printed      260.6 mW
Static drop, VDD                0.53% (3.7 mV)   1.34% (9.37 mV), tile 6
Static drop, VSS                below 0.53%      1.19% (8.30 mV), tile 5
==============================  ===============  ==========================

The figure of run 018 stands. Run 017's figure counted the top's own
cells and none of the twelve tiles. The whole sign-off that followed in
run 017's build folder read the same 0.53%.

2 Cause
=======

The tile's timing views hold no power groups, so the sign-off takes each
tile's power from the tile's own sign-off report in the build folder.
Where that report is missing, every tile counts 0 mW, and the ``ir``
check says nothing about it. Run 017 was made in a build folder rebuilt
from empty, in which the tile had no sign-off run yet (its ``levels``
check stayed open for that reason). Run 018 ran the tile's whole sign-off
first, and the block's power check then noted:

::

    PASS  power        4 of 4 items passed, 397 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each attn_tile counts with the 21.26 mW of its own run

No power or macro setting changed between the two commits. From 7362e28
to f64860c the grid script and the constraints are unchanged, and the
block's configuration differs only in the pins that its equivalence
checks hold (``[[inserted]]``).

The two conditions were repeated on the layout of run 018 (its DEF, GDS,
netlist and tile views copied, with equal hashes), as run A without the
tile's report and as run B with run 018's tile report copied into the
build folder. The drop analysis writes the power of every instance into
its script. For tile 6, the total and the check item, the two runs read:

::

    A   "g_tile\[6\].u_tile" "0.0"
        Total power      : 5.42e-03 W
        drop/VDD: 0.53157 % (at most 1.5), 3.72 mV at htree_leaf_22622 (147.69, 67.23)
    B   "g_tile\[6\].u_tile" "0.021263275446512117"
        Total power      : 2.61e-01 W
        drop/VDD: 1.3393 % (at most 1.5), 9.37 mV at g_tile[6].u_tile (441.132, 66.96)

The top's own cells draw 5.42 mW in both runs, and their power tables
are identical to run 018's. Run A gives 3.72 mV, the figure of run 017, with
its peak at a clock buffer in the channel between tiles 1 and 2 instead of
inside a tile. Run B writes voltage files identical to run 018's.

A run of ``ir`` in a build folder without the tile's report therefore
reads far too low and still passes. The block's drop figure holds only
from a build folder in which the tile's own whole run has passed on the
same GDS.

Run 017's record therefore credits the M6 and M7 straps with too much. Run
013's 2.36% counted the tiles' 21.26 mW each. With the tiles counted, the
straps lowered the drop from 2.36% to 1.34% on VDD and from 1.89% to
1.19% on VSS (runs 013 and 018, two routings of the same floorplan).

3 Runs
======

Each run below is ``signoff run`` of signoff 1.6d on the layout of run 018,
with its own output folder.

=======================================  ==========  ===============  ===============
Run                                      Tile power  VDD              VSS
=======================================  ==========  ===============  ===============
Run 018, whole sign-off (record)         21.26 mW    1.34% (9.37 mV)  1.19% (8.30 mV)
A, ``--only ir,grid``, no tile report    0           0.53% (3.72 mV)  0.44% (3.07 mV)
B, ``--only ir,grid``, tile report       21.26 mW    1.34% (9.37 mV)  1.19% (8.30 mV)
C, ``--only ir``, load-window power      23.53 mW    1.48% (10.4 mV)  1.31% (9.19 mV)
=======================================  ==========  ===============  ===============

Runs A and B passed ``grid`` (7 of 7) and every run passed ``ir`` (2 of
2). The peaks of runs B and C lie where run 018's do.

Run C reads ``signoff/attn_grad.toml`` through a scratch configuration
that only adds ``macro_mw.attn_tile = 23.527`` under ``[power]``. That is
the tile's power in the load window of its ``stream`` run, as printed by
run 018's ``make idle-power``. The sign-off's 21.26 mW is the average over
the whole run, with reset and drain. The top stays at its whole-workload
5.42 mW, against 5.91 mW in its load window.

4 Peak and grid
===============

The analysis draws each tile's current at one node on each of its twelve
M5 pins of a rail, at the pin's middle (y = 66.96 um), and names the tile
at the centre of those pins. The VDD peak is tile 6, reported at (441.132,
66.96), which lies between its pins at x = 438.540 and 443.724 um. The
VSS peak is tile 5 at (375.276, 66.96). The twelve tiles read 8.91 to
9.38 mV on VDD and 7.51 to 8.30 mV on VSS, so the peak is the drop of
every tile and not of a local fault. Since the network is linear, run A
also splits the peak: the top's cells give 0.01 mV at tile 6, the tiles
the other 9.36 mV.

At tile 6's VDD pin at x = 438.540 um, the current file of run 018 shows
the node at the pin's middle drawing 2.58 mA, about a twelfth of the
tile's 30.4 mA, from the M6 VDD straps 0.35 um above and 1.05 um below:

::

    M5,438.5400,66.9600,M5,438.5400,67.3100,1.731e-03
    M5,438.5400,67.3100,M6,438.5400,67.3100,1.309e-03
    M5,438.5400,65.9100,M5,438.5400,66.9600,8.485e-04
    M5,438.5400,65.9100,M6,438.5400,65.9100,6.420e-04

The straps and vias of run 018's routed DEF were compared with the grid
script by ``scripts/grid_straps.py``, which fails on any crossing without
its via or any tile pin that misses an M6 strap of its rail:

::

    scripts/grid_straps.py build/attn_grad/6_final.def \
      --macro-lef build/attn_tile/attn_tile.lef --near 441.132 66.96

It was seen to fail on a copy of the DEF with one M5 to M6 via of tile 6,
one M6 to M7 via and every M7 to M8 via removed. On the DEF of run 018 it
passes. Both rails are complete, as listed below for VDD (VSS is the same,
shifted by half a pitch).

===================  ===========================  ====================================
Item                 Grid script                  Routed DEF, run 018
===================  ===========================  ====================================
M6 straps            0.288 um, 1.4 um a rail      95, 0.288 um, 1.4 um, full width
M6 nearest y 66.96   one a rail, 0.35 um off      VDD 67.31, VSS 66.61 um
M7 straps            0.416 um, 2.592 um a rail    311, 0.416 um, 2.592 um, full height
M8 straps            0.9 um, 2.8 um a rail        47, VDD 67.81 and VSS 66.41 um near
                                                  the middle
M9 straps            1.6 um, 5.4 um a rail        149, 1.6 um, 5.4 um
M5 pin to M6         a via at each crossing       95 on each of the 12 pins, every tile
M6 to M7, 4 x 5      each crossing                29,545 of 29,545
M7 to M8, 12 x 5     each crossing                14,617 of 14,617
M8 to M9, 8 x 14     each crossing                7,003 of 7,003
===================  ===========================  ====================================

The grid at the peak is therefore as the grid script draws it. The
specification (Attention-Gradient Block: Specification, section 7.2)
still describes the grid before run 017, with M8 and M9 straps reaching
the tiles' M5 straps through vias on M6 and M7, and no straps on those
layers.

5 Margin
========

Against the specification's 1.5% for the block's grid, the sign-off
figure of run 018 leaves 0.16% (1.1 mV) on VDD and 0.31% (2.2 mV) on VSS.
With every tile at its load-window power (run C), VDD reads 1.48% and
leaves 0.02% (0.13 mV), and VSS leaves 0.19%. A sparser bump pattern than
the stand-in, or a few percent more tile power, would take the block's
grid over its share.

6 Not checked
=============

The sign-off's drop files give one voltage per instance, so the node
voltages along a tile's pins were not read, and the split of the peak
between the pin, the M6 and M7 straps and M8, M9 and the feed was not
measured. The whole sign-off was not run again. The tile's own drop was
not run at its load-window power, and the top was not set to its
load-window power in run C. The layout of run 017 no longer exists, so
its drop was repeated on the layout of run 018 only.
