.. ===========================================================================
.. 003_block_placement.rst      Block placed on its floorplan at 0.909 ns
.. ===========================================================================

==================================
Runs 004 and 005: Block Placement
==================================

1 Floorplan
===========

The block is 1,013.472 x 104.76 um, die and core alike. From the west it
holds the top's logic in 23.328 um, twelve tiles of run 003 in R0 at the
tile's height, 5.184 um channels between them and a 5.184 um strip for the
east port buffers. Channels and strip are soft keep-outs. The tile's real
width (77.328 um, against about 44 um planned) makes the outline 9.7:1
instead of the planned 6:1 at about 650 um.

The 387 west and 201 east pins sit on M4, each east output at the height
of the tile pin that drives it, and clk enters on M7 from the north at
515.78 um, above the channel between tiles 5 and 6. The grid has M1 and M2
rails, M5 straps over the top's cells, and M8 (0.8 um, 10.8 um pitch) and
M9 (1.6 um, 21.6 um pitch) straps over everything; M8 reaches every tile's
M5 straps through stacked vias over M6 and M7, and M9 carries the power
pins. 2,543 flops became scan flops in eight chains of 285 or 286 that run
into tile 0 and through all twelve tiles to the east, and 258 in the
configuration chain, which starts and ends on the west edge. Six
synchronizer first stages and seven flops with asynchronous reset stay
plain.

2 Cause and fix
===============

Run 004 placed at +80 ps, but the floorplan check failed:

::

    FAIL keepouts: 12 keep-outs, 66 cells inside, such as load_slew2082

Six slew buffers stood in every channel, on the nets from each tile's
scan_out to the next tile's scan_in. The tile's view drove scan_out
straight from a flop that also fed its own logic, and scan_in loaded the
first flop's wire, 5.2 fF, so the block's repair found the 150 ps slew
limit broken on 5 um of wire. The stitch now buffers every scan port with
the cell that the flow put on the other ports (runs 003 and 005), and the
view shows 0.54 fF at scan_in and a full output drive at scan_out.

==================  =========  =========
Figure              Run 004    Run 005
==================  =========  =========
Setup WNS           +80.1 ps   +114.3 ps
Setup TNS           0          0
Hold WNS (ideal)    -21.3 ps   +11.9 ps
Cells, taps aside   10,936     10,866
Cell area           1,967 um2  1,965 um2
Utilization         68.5%      68.6%
Cells in keep-outs  66         0
==================  =========  =========

The worst path of run 005 runs inside the pass sequencer, from
u_sequencer.key_slots[0] to key_slots[15].

3 Reports
=========

::

    [INFO FLW-0912] Placed 12 tiles from g_tile\[0\].u_tile to g_tile\[11\].u_tile.
    [INFO GPL-1019] Final overflow: 0.0997
    [INFO GRT-9041] The design will route. The tightest area, (0.0, 65.0)
      (2.3, 67.3) um, asks for 95% of what detailed routing fills with
      ease; 0% of the die asks for over 100%, and what passes 115% adds up
      to 0 tracks.
    PASS tile_supply: 12 of 12 tiles reached from M8 through vias on their M5 straps
    PASS scan_chains: 8 chains of 285/286/285/286/286/285/286/286 flops through
      12 tiles, configuration chain of 258 flops, 2543 of 2543 scan flops chained
    10 passed, 0 failed

4 Not checked
=============

The block was timed with the tile's placed view under ideal clocks, so
paths into and out of the tiles carry no clock latency yet. The via
arrays above M6 take the cut pitches of the closing notes (0.078 um
through V6, 0.114 um between M8 and M9), but no DRC deck has seen them.
The block's constraints hold scan_en and test_mode at 0, so the top's
shift paths are not timed in the flow; the tile's constraints leave them
free. Clock tree, hold repair and routing are left to the next stages.
