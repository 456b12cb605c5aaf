.. ===========================================================================
.. rtl_freeze.rst      RTL freeze of tile and block
.. ===========================================================================

================
RTL Freeze
================

The RTL is frozen at commit 3eff9b6. Later RTL changes need a reason from
a report, a review finding or a failing test, and are recorded here.

At the freeze the four-lane tile and top synthesize to netlists that are
identical, byte for byte, to those of commit a7748a4, from which the tile
of run 007 and the block of run 012 were laid out. The two-lane changes of
the commits before the freeze sit behind ``LANES`` and leave the four-lane
design unchanged, which the equivalence checker proved on the tile.

Coverage at the freeze is listed below.

=======  ===========  ============  ==========================================
Level    Lines        Branches      Run
=======  ===========  ============  ==========================================
Tile     96.4%        96.9%         tile sign-off ``tile_whole3``
Block    97.5%        97.9%         block sign-off ``grad_function``
=======  ===========  ============  ==========================================

From the freeze on, CI holds both levels to coverage and mutants. The
block's mutant score at the freeze, 20 of 30 (66.7%, bar 85%), is listed
in ``signoff/pending``; 18 of 20 control mutants (90%, bar 70%) are caught.

Release 1.1
===========

The RTL of release 1.1 is frozen at commit f544e29. It changes the RTL
after the first freeze for the area and power recovery of run 026: the
tile's register banks that load under one enable are behind clock gates
of their own, 46 at four lanes, with ``scan_en`` as their test enable,
and the unit testbenches tie that input low. The testbenches of both
levels and the reference model are unchanged. Coverage at this freeze is
listed below (run 026, on the RTL of commit f544e29).

=======  ===========  ============  ==========================================
Level    Lines        Branches      Run
=======  ===========  ============  ==========================================
Tile     96.3%        96.6%         tile sign-off ``so_func_tile``
Block    97.6%        98.0%         block sign-off ``so_func_grad``
=======  ===========  ============  ==========================================
