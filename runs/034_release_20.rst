.. ===========================================================================
.. 034_release_20.rst      Release run of release 2.0
.. ===========================================================================

=================================
Run 034: Release Run of Release 2.0
=================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 8a5f84f on a clean
clone, from an empty build folder, from 06:43 to 09:30. It built both
levels to GDS, ran the sign-off command on the four configurations and
every own check at 1.2 GHz. Thirteen of its fourteen steps passed.

::

    tile-layout        PASS  06:46:31
    grad-layout        PASS  06:48:08
    tile-1200-signoff  PASS  07:04:02
    SIGNOFF PASS attn_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    grad-1200-signoff  FAIL  08:08:56
    SIGNOFF FAIL attn_grad_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    handoff            PASS  08:09:12
    tile-check         PASS  08:09:15
    grad-check         PASS  08:11:16
    checks-sim         PASS  08:11:23
    proof-flush        PASS  08:11:24
    tile-signoff       PASS  08:21:31
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    checks             PASS  09:02:36
    grad-signoff       PASS  09:30:37
    SIGNOFF PASS attn_grad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    lanes2             PASS  09:10:02
    probe-hold         PASS  09:11:03

The block's run at 1.2 GHz failed only ``record``:

::

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 7 figures are not in runs/signoff.csv (--record writes them):
            aspect_ratio, bench_idle_end_ns, bench_idle_start_ns, bench_load_end_ns, ...

The runs with ``--record`` before the release had taken the checks that
give the timing, area and power figures, but not ``bench`` and ``goals``,
whose figures the block has and the tile has not. A run with ``--record
--only bench,placement,goals`` wrote the seven rows (commit 1222c03). The
layout, sources and settings are unchanged by that commit, so the
block's run at 1.2 GHz was repeated alone in the same build folder at
1222c03 (``signoff run signoff/attn_grad_1200.toml -j 4 --release``),
with the result in section 4. The release is therefore one ``make
signoff`` at 8a5f84f and that one repeated step, not a single
uninterrupted run.

2 Figures against release 1.2
=============================

The figures of release 2.0 at both grades are compared below with
release 1.2's release run (run 032), which was signed off at 909 ps only.
Slacks are the sign-off's in the functional mode.

==========================================  ==============  ==============  ==============
Figure                                      1.2, 909 ps     2.0, 909 ps     2.0, 833 ps
==========================================  ==============  ==============  ==============
Tile setup at SS, TT, FF (ps)               +32.4, +91.7,   +65.3, +96.4,   +27.3, +96.4,
                                            +104.8          +108.2          +108.2
Tile hold at SS, TT, FF (ps)                +27.6, +17.5,   +28.9, +19.0,   +28.9, +19.0,
                                            +8.2            +8.1            +8.1
Block setup at SS, TT, FF (ps)              +63.9, +172.3,  +124.4, +217.3, +48.4, +141.3,
                                            +228.8          +263.5          +187.5
Block hold at SS, TT, FF (ps)               +41.1, +22.3,   +28.7, +17.5,   +28.7, +17.5,
                                            +10.4           +8.9            +8.9
Tile workload power (mW)                    17.57           17.45           19.04
Block workload power (mW)                   216.4           214.9           234.5
Static drop, tile and block                 0.35%, 1.26%    0.34%, 1.25%    0.37%, 1.37%
Tile insertion and skew at SS (ps)          229.6, 20.7     254.7, 13.1     254.7, 13.1
Block insertion and skew at SS, flat (ps)   449.1, 37.9     --              484.5, 31.7
Flat timing, setup at SS and hold at FF     +32.4, +7.3     --              +30.8, +5.5
Views against flat timing, tile and block   1.5, 2.4 ps     --              1.2, 1.9 ps
SLVT share, tile and block                  13.0%, 12.6%    14.6%, 14.2%    14.6%, 14.2%
Idle power against full load                5.58%           --              4.37%
Tile placed cells and cell area             36,091,         36,481,         36,481,
                                            5,353.7 µm²     5,412.2 µm²     5,412.2 µm²
Block placed cells, own and with tiles      12,873,         13,113,         13,113,
                                            445,965         450,885         450,885
Mutants caught, tile and block              30, 27          30, 27          30, 27
Control mutants caught, tile and block      19, 20          19, 20          19, 20
Coverage, tile lines and branches           96.3%, 96.6%    96.3%, 96.6%    96.3%, 96.6%
Coverage, block lines and branches          97.6%, 98.0%    97.6%, 98.0%    97.6%, 98.0%
==========================================  ==============  ==============  ==============

The own checks run at 833 ps only, so their 909 ps column is empty. The
flat timing, view comparison, clock, SLVT and idle-power checks gave the
same figures as the trial on the build of run 033. Flat hold at FF,
+5.5 ps, is the least margin of the own timing checks. The probe of
``make probe-hold`` caught the tile's control mutant 107 in every tile
bench run.

3 Hand-off and pictures
=======================

``make handoff`` wrote both levels' views from the release build and
checked the timing views against the LEFs. The pictures of ``runs/`` were
drawn from this build by ``make pictures tile-spares-picture``.

4 Repeated block run at 1.2 GHz
===============================

The block's run at 1.2 GHz was repeated at commit 1222c03 in the release
build, from 10:20 to 11:28, and passed every check, ``record`` with all
22 of its figures.

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS attn_grad_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With it all four configurations have SIGNOFF PASS with ``--release`` on
the one layout, and every own check has passed. Release 2.0 is tagged
``v2.0`` at 1222c03.

5 Not run
=========

CI ran beside this run on a fresh clone of 8a5f84f with an empty HOME and
passed 16 of 16 steps, ``make ci`` taking 967 s on 15 shared cores. It was
not timed alone. The terms of the abutted ports' hold table of the
specification's section 8.3 were not read on this layout.
