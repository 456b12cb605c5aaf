.. ===========================================================================
.. 022_release.rst      Release run of release 1.0
.. ===========================================================================

==========================
Run 022: Release Run 1.0
==========================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run at commit 0f9fd39 from an
empty build folder, from 00:01 to 01:58 on 15 cores. It rebuilt both
levels to GDS through the timing ECO, ran ``signoff run --release`` on the
tile and then on the block, wrote the hand-off views and ran the project's
own checks. Its last lines:

::

    tile-layout    PASS
    tile-signoff   PASS
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    grad-layout    PASS
    grad-signoff   FAIL  see build/signoff_logs/grad-signoff.log
    SIGNOFF FAIL attn_grad (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
    handoff        PASS
    tile-check     PASS
    grad-check     PASS
    checks-sim     PASS
    proof-flush    PASS
    checks         PASS
    lanes2         PASS
    signoff: 10 passed, 1 failed

The tile passed the release bars. The block passed every check but
``goals``:

::

    PASS  drc          3 of 3 items passed, 4384 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        3 of 4 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; it has all_levels_cells, ...

The locked goal on the block's aspect ratio divides ``width_um`` by
``height_um``. The sign-off command's help lists these among the figures
of its placement check, but version 1.6d records ``die_width_um`` and
``die_height_um`` (806.11 and 133.92 µm). The goal therefore reads no
figure, and its row in ``signoff/pending`` is open, which a release
refuses. This is what blocks the release of the block. The outline
itself is 6.02:1, inside the goal's 5.7 to 6.3, as ``make grad-check``
shows in this run.

Correction (run 024). The diagnosis above was wrong. The fault was in the
locked limits, not in the sign-off command: its help lists the layout
figures as die and core area, width and height, that is
``die_width_um`` and ``die_height_um``, and the goal named ``width_um``.
The corrected limits divide ``die_width_um`` by ``die_height_um``, and the
goal then passes at 6.0194 on the same outline. What was seen in this run
stands as recorded.

A first attempt with ``SIGNOFF_FLAGS="--record --release"`` stopped at
once on both levels, because the command compares a release with the
record and will not write it in the same run:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release run therefore compared its figures with run 018's record
(``record`` passed, 15 of 15 and 21 of 21). The figures of run 022 were
then written by ``signoff run --record --only
placement,size,slack,exceptions,constrained,power,routing`` on the tile
and the same with ``bench`` on the block, in output folders of their own
on the release build, and committed as ``runs/signoff.csv``.

2 Figures
=========

The main figures of the release run are listed below.

========================================  ======================  ======================
Figure                                    Tile                    Block
========================================  ======================  ======================
Sign-off (``--release``)                  SIGNOFF PASS            SIGNOFF FAIL (goals)
Setup slack, worst corner and mode        +23.6 ps (SS)           +108.1 ps (SS)
Hold slack, worst corner and mode         +10.5 ps (FF)           +11.4 ps (FF)
Die area (goal)                           8,099.5 µm²             107,955 µm²
Placed cells, taps aside                  42,042                  12,691 own, 517,195
                                                                  with the tiles
Synthesized cells                         34,802                  9,522 own, 427,146
                                                                  with the tiles
Cell area, taps aside                     5,816.5 µm²             1,841.2 µm² own
Power (workload)                          21.25 mW                260.4 mW
Static drop, worst rail                   0.23%                   1.34% (9.37 mV)
Lines, branches covered                   96.4%, 96.9%            97.6%, 98.1%
Mutants caught                            30 of 30                26 of 30
Router violations                         0                       0
========================================  ======================  ======================

At a release the sign-off leaves out the block's second bench, so the
block's mutant figure is that of its port-only bench (26 of 30, bar 26).
The survivors are the four of run 019.

The own checks read as below.

==============================================  =====================================================
Check                                           Result
==============================================  =====================================================
Flat timing                                     setup +31.1 ps (SS), hold +10.1 ps (FF)
Tile views against flat timing                  within 4.4 ps (SS), 3.6 ps (TT), 2.9 ps (FF)
Tile insertion and skew, SS                     190.8 ps, 7.9 ps
Block insertion and skew, SS, flat              422.0 ps, 27.3 ps
SLVT share                                      tile 9.7%, block 9.5%
Idle power against full load (TT)               6.17% (17.77 of 288.05 mW)
Floorplan checks                                tile 9 of 9, block 11 of 11 (outline 6.02:1)
Scan shift and four-state checks                pass
Subnormal proof (``make proof-flush``)          pass
Two-lane build (``make lanes2``)                pass
Hand-off views                                  tile 465 pins and block 589 pins, every port but
                                                four of the block's with arcs, at each corner
==============================================  =====================================================

The block's SPEF written by ``make handoff`` equals the sign-off's own
SPEF of this run at every corner apart from the date line. The timing
ECO's tables equal those of run 021.

CI at commit 0f9fd39, run with ``bash .ci/run`` in a fresh clone with an
empty HOME, passed 16 steps of 16 (``make ci`` took 963 s).

3 Open and unchecked
====================

- The block's aspect-ratio goal (section 1) blocks the release of the
  block. The tile is released. The goal itself was misstated in the
  limits (see the correction in section 1).
- The GDS was judged only by the sign-off's ``drc``, which reads a sample
  of windows at the block.
- The block's drop leaves 0.16% of its 1.5% share at the workload's
  average power and 0.02% with every tile at its full-load power (run
  020).
- The block's timing views were checked for pins and arcs and were not
  compared with flat timing of the block.
- The block has 517,195 placed cells against the requirement's about
  330,000, with ``LANES`` at 4 for the rate goal of 750.
