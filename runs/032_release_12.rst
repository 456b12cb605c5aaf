.. ===========================================================================
.. 032_release_12.rst      Release run of release 1.2
.. ===========================================================================

===========================
Run 032: Release Run 1.2
===========================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run at commit 9c8fcbb on a
clean clone, from an empty build folder, from 23:01 to 01:35 on 15
cores. It rebuilt release 1.1 at both levels from its frozen sources,
applied the patches of ``eco/`` and the tile's keep-rule ECO (run 031),
and ran the sign-off command on both ECO configurations and the own
checks on release 1.2. From 23:33 to 00:05 the CI of the same commit ran
beside it on 11 of the cores. Its last lines:

::

    tile-layout       PASS
    grad-layout       PASS
    eco-tile-layout   PASS
    eco-grad-layout   PASS
    eco-tile-signoff  PASS
    SIGNOFF PASS attn_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    eco-grad-signoff  PASS
    SIGNOFF PASS attn_grad_eco: 31 passed; not applicable: antenna, rebuilt, faults
    eco-handoff       PASS
    eco-tile-check    PASS
    eco-grad-check    PASS
    eco-checks-sim    PASS
    eco-proof-flush   PASS
    eco-checks        PASS
    eco-lanes2        PASS
    probe-hold        PASS
    signoff: 14 passed, 0 failed

Both ECO configurations gave SIGNOFF PASS with ``--release``. The tile's
``frozen`` passed 6 of 6 items and its ``goals`` 9 of 9 (4 cells added,
none removed, moved or resized, 23 nets routed again), and its ``record``
15 of 15 figures. The block's ``frozen`` passed 9 of 9 items (nothing of
release 1.1's routed block differs), its ``goals`` 9 of 9, its ``record``
22 of 22 and its ``levels`` 1 of 1 on the tile's run. Every own check
passed, among them ``make probe-hold``, whose probe passed every tile run
on the design and caught the mutant copy in every run. The commit is
tagged ``v1.2``.

2 Figures
=========

The figures of release 1.2 are compared below with release 1.1's release
run (run 030).

================================================  ==================  ==================  ==================
Figure                                            1.1 (run 030)       1.2 (run 032)       Aim or limit
================================================  ==================  ==================  ==================
Tile sign-off (``--release``)                     SIGNOFF PASS        SIGNOFF PASS        --
Block sign-off (``--release``)                    SIGNOFF PASS        SIGNOFF PASS        --
Tile placed cells                                 36,087              36,091              38,000
Tile cell area                                    5,353.5 µm²         5,353.7 µm²         5,450 µm²
Tile workload power                               17.57 mW            17.57 mW            19.1 mW
Block cells with tiles (placed sum)               445,917             445,965             470,000
Block ``all_levels_cells``                        367,825             367,696             --
Tile setup (SS), hold (FF)                        +32.4, +8.2 ps      +32.4, +8.2 ps      0
Block setup (SS), hold (FF)                       +63.9, +10.4 ps     +63.9, +10.4 ps     0
Block outline, aspect ratio                       99,104 µm², 6.00    99,104 µm², 6.00    99,150, 5.7-6.3
Block workload power                              216.4 mW            216.4 mW            --
Drop, tile and block                              0.35%, 1.26%        0.35%, 1.26%        0.5%, 1.5%
Coverage, tile lines and branches                 96.3%, 96.6%        96.3%, 96.6%        90%
Coverage, block lines and branches                97.6%, 98.0%        97.6%, 98.0%        90%
Mutants, tile and block                           30/30, 27/30        30/30, 27/30        26
Flat setup (SS), hold (FF)                        +32.4, +6.4 ps      +32.4, +7.3 ps      0
Tile views against flat timing                    1.5 ps              1.5 ps              10 ps
Block views against flat timing                   2.4 ps              2.4 ps              10 ps
Tile insertion, skew (SS)                         229.6, 20.7 ps      229.6, 20.7 ps      380, 60 ps
Block insertion, skew (SS, flat)                  449.1, 37.9 ps      449.1, 37.9 ps      650, 120 ps
SLVT share, tile and block                        13.0%, 12.6%        13.0%, 12.6%        25%
Idle against full load (TT)                       5.58%               5.58%               15%
================================================  ==================  ==================  ==================

The block's ``all_levels_cells``, the sign-off's count of logic cells
over both levels, is 129 lower than release 1.1's, and flat hold at FF
0.9 ps higher. Neither difference was traced.

3 Not run
=========

The release 1.1 configurations were not run whole again: ``make
signoff-frozen`` was not run in this session, and only their ``slack``
checks ran, for run 031's comparison. The model's self-test does not run
on release 1.2 (``model-test-eco`` in ``signoff/pending``).
