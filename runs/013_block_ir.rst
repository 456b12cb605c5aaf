.. ===========================================================================
.. 013_block_ir.rst      Block supply grid against the static drop
.. ===========================================================================

==================================
Run 013: Block Supply Drop
==================================

1 Cause
=======

The routed block of run 012 dropped 4.53% on VDD and 4.37% on VSS at
sign-off, against the specification's 1.5% for the top's grid. The drop
analysis draws each tile's 21.26 mW at a single node on every M5 supply
pin of the tile, at the pin's middle (y = 66.96 um). The pins are 0.12 um
wide, so they cost 3.9 ohm a micron, and every milliamp must leave
through the stacks to M8. In run 012 the nearest VDD stack was 1.84 um
from that node and held six cuts a layer. At tile 2 the segment currents
of sign-off's ``ir/VDD.current.csv`` split the 31.7 mV as follows.

=================================================  ========
Part of the path, VDD at tile 2 (run 012)          mV
=================================================  ========
M5 pin, 1.84 um at 2.1 mA                          15
Stack of six cuts a layer, M5 to M8, at 1.8 mA     8
M8, M9 and the spread from the bumps               9
=================================================  ========

The same grid fed at every M9 strap of the rail every 5.4 um, a far
better supply than any bump pattern, still dropped 3.3% (VDD) and 2.8%
(VSS). Most of the drop therefore sat between the tile's pins and M8,
and a finer M9 alone could not close it.

2 Fix
=====

The grid was tried on the floorplan of run 012, with the tiles' power
alone and sign-off's resistances, about a minute a trial. Three changes
together gave the lowest drop on both rails:

- The M8 straps are 0.9 um wide every 2.8 um, so that a VSS strap
  (centred at 66.41 um) and a VDD strap (67.81 um) lie on either side of
  the tiles' middle. At that width the LEF asks for 0.5 um of spacing.
- The stacks from M5 to M8 are split into single cuts 0.126 um apart
  (``-split_cuts`` on M6 and M7). Each M6 pad is 0.054 um square, so the
  0.64 um height limit of an M6 shape no longer caps the stacks, and a
  crossing holds up to seven of them.
- The M9 straps are 1.6 um wide every 5.4 um. Each 16 um bump of the
  stand-in pattern then covers two or three straps of its rail, and the
  configuration feeds every one of them at the bump's three points. The
  bump pitch and rows are unchanged.

The trials gave the drops below (percent of 0.7 V, tiles only).

==================================================  =======  =======
Grid                                                VDD      VSS
==================================================  =======  =======
Run 012                                             4.52     4.36
Same, fed at every M9 strap                         3.31     2.77
M8 VDD strap over the middle, full stacks           2.41     4.56
Split stacks, 1.8 um M8 every 10.8 um               3.75     3.67
Split stacks, M8 and M9 of 1.6 um every 5.4 um      2.38     2.42
Split stacks, M8 of 0.9 um every 2.8 um (run 013)   2.14     2.25
==================================================  =======  =======

3 Result
========

Run 013 repeats the flow of run 012 from the floorplan with this grid.
``signoff run --only grid,ir,routing,slack`` on its layout reads:

::

    PASS  grid         7 of 7 items passed, 516 s
    PASS  slack        48 of 48 items passed, 547 s
    PASS  routing      6 of 6 items passed, 813 s
    FAIL  ir           0 of 2 items passed, 1264 s
            fail drop/VDD: 2.3553 % (at most 1.5), 16.5 mV at g_tile[2].u_tile (178.476, 66.96)
            fail drop/VSS: 1.8851 % (at most 1.5), 13.2 mV at g_tile[5].u_tile (375.276, 66.96)

The runs compare as follows.

==========================  ============  ============
Figure                      Run 012       Run 013
==========================  ============  ============
M8 straps (um)              1.8 / 10.8    0.9 / 2.8
M9 straps (um)              1.8 / 10.8    1.6 / 5.4
Stacks M5 to M8             6 x 1 cuts    single cuts
Feed points                 114 a rail    336 a rail
Drop VDD                    4.53% 31.7mV  2.36% 16.5mV
Drop VSS                    4.37% 30.6mV  1.89% 13.2mV
Router markers              0             0
Setup WNS, slow (ps)        +99.6         +70.0
Hold WNS, fast (ps)         +11.1         +10.4
==========================  ============  ============

Both rails still miss 1.5%. At tile 2 the nearest VDD stack is 0.47 um
from the pin's middle, which costs about 3 mV on M5, and a single-cut
stack (28 ohm) carries 0.2 mA at 6 mV. M8, M9 and the bumps take the
remaining 7 mV. Closing the gap needs more cuts within a few tenths of a
micron of that node on both rails, for example M6 straps at a fine pitch
over the tiles with M7 straps above them, which would take most of the
tiles' M6 tracks from the top's signals. A feed that reflects the chip's
real bumps may also change the last third of the figure.

4 Not checked
=============

The DRC deck was not run on the new grid, so the split stacks' small M6
and M7 pads (0.054 um square on M6, 0.032 x 0.07 um on M7) are judged
only by the router's check. Power, electrical, clocks and the rest of the
sign-off were not rerun. The setup slack fell by 30 ps against run 012
and was not traced.
