.. ===========================================================================
.. 027_release_11.rst      Release run of release 1.1
.. ===========================================================================

===========================
Run 027: Release Run 1.1
===========================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run at commit 2d2c60b from an
empty build folder, from 10:41 to about 12:40. It holds the recovery of
run 026 (RTL frozen at f544e29) and the figures that ``signoff run
--record`` wrote on a build of the same sources. Its last lines:

::

    tile-layout    PASS
    tile-signoff   PASS
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    grad-layout    PASS
    grad-signoff   FAIL  see build/signoff_logs/grad-signoff.log
    SIGNOFF FAIL attn_grad (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    handoff        PASS
    tile-check     PASS
    grad-check     PASS
    checks-sim     PASS
    proof-flush    PASS

The block failed only ``ir``:

::

    ERROR ir           0 of 2 items passed, 410 s
            error drop/VDD: power.sources: ['M9', 777.2, 10.74] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 796.1, 44.22] lies on no wire of VSS

The bump feed points in ``signoff/attn_grad.toml`` had been typed for the
806 µm outline of release 1.0, and the outline of release 1.1 is 771.12 by
128.52 µm. They are now written by ``scripts/power_sources.py`` from the
routed DEF (commit 64907b9): 36 VDD and 34 VSS bumps, rows centred in the
height. On a build of the same layout ``signoff run --only ir`` then
passed with a drop of 1.26% (8.82 mV) against the 1.5% share. The release
run was not repeated, so release 1.1 is not tagged.

2 Figures
=========

The release run's figures are listed below against release 1.0.1 (run 024).

========================================  ================  ================  ==============
Figure                                    1.0.1             1.1               Aim
========================================  ================  ================  ==============
Tile sign-off (``--release``)             SIGNOFF PASS      SIGNOFF PASS      --
Block sign-off (``--release``)            FAIL (record)     FAIL (ir)         --
Tile placed cells                         42,042            36,087            38,000
Tile cell area                            5,816.5 µm²       5,353.5 µm²       5,450
Tile workload power                       21.25 mW          17.57 mW          19.1
Block cells with tiles (placed sum)       517,195           445,917           470,000
Block ``all_levels_cells``                423,629           367,825           --
Tile setup, hold                          +23.6, +10.5 ps   +32.4, +8.2 ps    0
Block setup, hold                         +108.1, +11.4 ps  +63.9, +10.4 ps   0
Tile outline                              8,099.5 µm²       7,384.2 µm²       8,220
Block outline                             107,955 µm²       99,104 µm²        109,500
Block aspect ratio                        6.02              6.00              5.7 to 6.3
Block power (workload)                    260.4 mW          216.4 mW          --
Block drop                                1.34%             1.26% (``--only``) 1.5%
Tile mutants, block mutants               30/30, 26/30      30/30, 27/30      26
Tile coverage (lines, branches)           96.4%, 96.9%      96.3%, 96.6%      --
Block coverage (lines, branches)          97.6%, 98.1%      97.6%, 98.0%      --
========================================  ================  ================  ==============

The block's placed sum is twelve tiles and the top's own placed cells
(12,873). The sign-off's ``all_levels_cells`` counts the levels otherwise
and is listed as it reads. On the build of the same sources (run 026) the
own checks read flat setup +30.6 ps and hold +1.8 ps, tile views within
7.2 ps, idle power 5.63%, SLVT 11.4% and 11.1%, and tile insertion and
skew 230.2 and 21.0 ps at SS. In this run ``make checks`` passed flat timing, the tile views'
comparison, clocks, SLVT share and idle power, and failed
``grad-model-compare``: the block's views read setup 11.1 ps worse than
flat timing at SS on ``key_out_acc[63]`` (flat -163.7, view -174.9 ps;
7.4 ps at TT, 5.3 ps at FF), against the limit of 10 ps. The port is an
output of tile 11's key stream, whose path runs through the tile's own
view, now 7.2 ps off flat timing with the tile's insertion of 230 ps
(review finding C2). ``lanes2`` had not finished when this record was
written.

3 Open
======

- The block's views of release 1.1 miss the 10 ps limit against flat
  timing by 1.1 ps at SS (``grad-model-compare``, a listed miss).

- The block's release sign-off with the new feed points was not run; the
  ir check passed alone on the same layout.
- The integration notes' pin offsets and bump pattern still describe the
  outline of release 1.0, and the pictures in ``runs/`` show run 022.
