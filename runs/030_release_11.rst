.. ===========================================================================
.. 030_release_11.rst      Second release run of release 1.1
.. ===========================================================================

===================================
Run 030: Release Run 1.1, Repeated
===================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run at commit 3742418 on a
clean clone, from an empty build folder, from 13:37 to 16:01 on 15 cores,
beside run 029 until 15:18. The commit holds run 027's design and
recorded figures, the bump feed points written for the outline of release
1.1 (commit 64907b9) and the joined flat parasitics of run 028. While both
runs' own checks shared cores 12 to 14, the running ``flat`` and ``pins``
timing sessions of this run were moved to cores 0 to 11; that changes the
wall time only. Its last lines:

::

    tile-layout    PASS
    tile-signoff   PASS
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    grad-layout    PASS
    grad-signoff   PASS
    SIGNOFF PASS attn_grad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff        PASS
    tile-check     PASS
    grad-check     PASS
    checks-sim     PASS
    proof-flush    PASS
    checks         PASS
    lanes2         PASS
    signoff: 11 passed, 0 failed

Both levels gave SIGNOFF PASS with ``--release``, and every own check
passed. The block's ``ir`` passed at 1.26% (8.82 mV), its ``record`` 22
of 22 figures and ``goals`` 5 of 5; the tile's ``record`` 15 of 15 and
``goals`` 4 of 4. The commit is tagged ``v1.1``. The hand-off views equal
run 027's apart from their date lines, and each level's SPEF equals the
sign-off's own.

2 Figures
=========

================================================  ==================  ==================  ==================
Figure                                            1.0.1 (run 029)     1.1 (run 030)       Aim or limit
================================================  ==================  ==================  ==================
Tile sign-off (``--release``)                     SIGNOFF PASS        SIGNOFF PASS        --
Block sign-off (``--release``)                    SIGNOFF PASS        SIGNOFF PASS        --
Tile placed cells                                 42,042              36,087              38,000
Tile cell area                                    5,816.5 µm²         5,353.5 µm²         5,450 µm²
Tile workload power                               21.25 mW            17.57 mW            19.1 mW
Block cells with tiles (placed sum)               517,195             445,917             470,000
Block ``all_levels_cells``                        423,629             367,825             --
Tile setup (SS), hold (FF)                        +23.6, +10.5 ps     +32.4, +8.2 ps      0
Block setup (SS), hold (FF)                       +108.1, +11.4 ps    +63.9, +10.4 ps     0
Block outline, aspect ratio                       107,955 µm², 6.02   99,104 µm², 6.00    109,500, 5.7-6.3
Block workload power                              260.4 mW            216.4 mW            --
Drop, tile and block                              0.23%, 1.34%        0.35%, 1.26%        0.5%, 1.5%
Mutants, tile and block                           30/30, 26/30        30/30, 27/30        26
Flat setup (SS), hold (FF)                        +31.1, +10.1 ps     +32.4, +6.4 ps      0
Tile views against flat timing                    4.4 ps              1.5 ps              10 ps
Block views against flat timing                   5.7 ps              2.4 ps              10 ps
Tile insertion, skew (SS)                         190.8, 7.9 ps       229.6, 20.7 ps      380, 60 ps
Block insertion, skew (SS, flat)                  422.0, 27.3 ps      449.1, 37.9 ps      650, 120 ps
SLVT share, tile and block                        9.7%, 9.5%          13.0%, 12.6%        25%
Idle against full load (TT)                       6.17%               5.58%               15%
================================================  ==================  ==================  ==================

The view comparisons of run 029 read the SPEFs one at a time, and those of
run 030 the joined SPEF (run 028). The block's figures of release 1.1 at
TT in the idle-power check: 245.2 mW at full load and 13.69 mW idle.
