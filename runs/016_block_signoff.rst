.. ===========================================================================
.. 016_block_signoff.rst      Block sign-off, run by groups
.. ===========================================================================

====================================
Run 016: Block Sign-off by Groups
====================================

1 Run
=====

The whole sign-off of the block on run 012 was stopped by the kernel's
out-of-memory killer after about 14 minutes, while flat-timing sessions of
7 GB each ran beside it. Its first 25 checks had been reported: every one
passed except ``equiv`` and ``rtl``. The checks were then run by groups,
on run 012 for timing and on run 013, the layout of the committed grid,
for the layout and decks. The tile's whole run (``tile_whole3``) passed.

2 Results
=========

The results of each group are listed below.

=========================================  ==========  =======================================
Checks                                     Layout      Result
=========================================  ==========  =======================================
lock, design, bench, coverage              RTL         Pass (lines 97.5%, branches 97.9%)
mutants                                    RTL         Pass, 26 of 30 and 20 of 20 (``grad_mutants``)
size, structure, crossings, gatesim        run 012     Pass
equiv, rtl                                 run 012     Fail, 8 of 2,796 macro inputs
slack, electrical, clocks, sdc, power      run 012     Pass, setup +99.6 ps, hold +11.1 ps
slack, grid, routing                       run 013     Pass, setup +70.0 ps, hold +10.4 ps
placement, grid, macros, routing, lvs      run 013     Pass
ir                                         run 013     Open, 2.36% VDD and 1.89% VSS
=========================================  ==========  =======================================

The equivalence checks fail on the eight scan inputs of tile 0:

::

    FAIL  equiv        5 of 6 items passed, 293 s
            fail macros: 8 of 2796 macro inputs differ from the synthesised
            netlist: g_tile[0].u_tile/scan_in[0], ... and 3 more
            note: compared only with scan_en = 0

The RTL drives them from ``scan_in`` and the layout from the last flop of
the top's part of each scan chain. ``[[inserted]]`` takes ports only and
refused ``g_tile[0].u_tile/scan_in*`` ("matches no port of the final
netlist"), so the items stay open with a reason that starts with
``tool:``. The equivalence proof of CI, with ``scan_en`` held at 0 and
tile 0's scan inputs traced back to ``scan_in``, and the scan shift check
stand in.

3 Not checked
=============

No whole sign-off of the block has completed at the current commit, and
the record check has no row for the block yet. DRC of run 013 was started
in the last group and had not finished when this record was written.
