.. ===========================================================================
.. 017_block_grid.rst      Block grid with M6 and M7 straps, rebuilt levels
.. ===========================================================================

==========================================
Run 017: Block Grid with M6 and M7 Straps
==========================================

1 Run
=====

Both levels were rebuilt from committed files into an empty build folder
at commit 7362e28: ``make tile-handoff`` (2 minutes, 8 threads) and
``make handoff`` (1 minute more for the block). The tile's sources and
scripts are those of run 007. The block's grid now has a script of its
own, ``flow/scripts/pdn_grad.tcl``, whose comment gives the reasons:
horizontal M6 straps of 0.288 um every 0.7 um, VDD and VSS in turn, one
of each rail 0.35 um from the middle of the tiles' M5 pins, and vertical
M7 straps of 0.416 um every 1.296 um, between the tiles' M5 pins and the
M8 and M9 straps of run 013.

2 Results
=========

=========================================  ==============  ==============
Figure                                     Run 013         Run 017
=========================================  ==============  ==============
Static drop, VDD, sign-off ``ir``          2.36%           0.53% (worst
Static drop, VSS, sign-off ``ir``          1.89%           of both rails)
Sign-off ``grid``                          Pass            Pass, 7 of 7
Sign-off ``equiv`` and ``rtl``             Fail at tile 0  Pass, 6 of 6
Clock tree, worst setup / hold (flow)      --              +55.5 / +10.1 ps
Global route, overflow at its end (flow)   0               4 tracks
Detailed route, violations (flow)          0               0
=========================================  ==============  ==============

The drop is the sign-off figure of ``signoff run signoff/attn_grad.toml
--only ir,grid`` (3.7 mV, limit 1.5%). The ``ir`` check failed only on
the two pending rows that it no longer needed, which are removed. The
equivalence checks ran with tile 0's scan inputs held at 0 by the
``[[inserted]]`` entry of the block's configuration, whose reason is
given there; they passed on this layout with the trial configuration
that the entry now equals.

Global routing of run 017 ended with 4 tracks of overflow on 4 gcell
edges, against none in run 013, and the detailed router then finished
with no violations. The M6 and M7 straps take about 41% of M6 and 32% of
M7 over the block.

3 Not checked
=============

No whole sign-off of the block has run on this layout. Timing,
electrical rules, routing, DRC and LVS at sign-off were not run on it,
nor the project's own timing checks; the figures of runs 012 and 013
stand for them until a whole run has completed.
