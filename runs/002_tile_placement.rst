.. ===========================================================================
.. 002_tile_placement.rst      Tile placed on its floorplan at 0.909 ns
.. ===========================================================================

=================================
Runs 002 and 003: Tile Placement
=================================

1 Floorplan
===========

The tile is 77.328 x 104.76 um (179 x 0.432 um by 388 rows), die and core
alike, with its 465 signal pins on M4 at the west and east edges, 0.432 um
apart, each east output at the height of its west input, and clk on the
west edge at 52.38 um. The grid has M1 and M2 rails and M5 straps every
5.184 um, which are its only power pins. 1,361 taps and end caps sit on
the rows. All 6,274 flops were swapped for scan flops after the floorplan
and stitched after global placement into eight chains of 784 or 785 flops,
each from west to east in its own band. The root clock gate is in place.
The derivation of the outline stands in ``flow/attn_tile/config.mk``.

2 Cause and fix
===============

Run 002 priced the leakier thresholds at 0.15 in synthesis. It placed at
-33 ps, and every failing end lay in the rounding generator, behind a
ripple of FAx1 cells of LVT and RVT in one Threefry round with its key
injection:

::

    u_round.stage_x1[11][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   97.93
    _39735_/CON (FAx1_ASAP7_75t_L)                             417.30
    _39744_/CON (FAx1_ASAP7_75t_L)                             617.94
    u_round.stage_x1[12][22]$_DFFE_PP_/D                       887.57
    slack (VIOLATED)                                           -33.15

These 32-bit adders are the first call on SLVT. Run 003 takes the price
back to 0.04, which lets synthesis give them SLVT cells: SLVT rose from
4.7% to 8.0% of the cells, well under the limit of 25%, and the netlist
shrank by 870 cells. The worst path is now the row decode of the operand
store, a chain of eleven OR2 gates behind the position compare, with
+29 ps.

Run 003 also put port buffers on the scan ports. The first stitch left
each scan_out pin on the last flop's output and each scan_in pin on the
first flop's wire, so the tile's view showed a weak driver and a 5 fF
input, and the block's repair put slew buffers into every channel (run
004).

====================  =========  =========
Figure                Run 002    Run 003
====================  =========  =========
Setup WNS             -33.2 ps   +29.2 ps
Setup TNS             -424.5 ps  0
Hold WNS (ideal)      -91.3 ps   -65.4 ps
Cells, taps aside     40,045     39,042
Cell area             5,639 um2  5,580 um2
Utilization           69.6%      68.9%
SLVT share (placed)   4.5%       7.3%
====================  =========  =========

The hold misses lie at ports, whose minimum input delay of -70 ps counts
on the clock tree to come; hold is repaired after the tree.

3 Reports
=========

::

    [INFO GPL-1019] Final overflow: 0.1000
    [INFO DPL-0009] Utilization: 68.9%
    [INFO GRT-9041] The design will route. The tightest area, (44.5, 71.8)
      (46.7, 74.1) um, asks for 104% of what detailed routing fills with
      ease; 0% of the die asks for over 100%, and what passes 115% adds up
      to 0 tracks.

``make tile-check`` passes all nine checks (``scripts/check_floorplan.tcl``).
It was seen to fail on a copy of the settings with MAX_ROUTING_LAYER = M6
(``FAIL routing_layers``) and on a DEF with kout_kv[5] moved up by 0.48 um
(``FAIL pins_pairs``).

4 Not checked
=============

Clock tree, hold repair, routing, DRC and the fast corner are left to the
next stages. The scan chains were traced by the check, not flushed in
simulation.
