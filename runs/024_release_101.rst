.. ===========================================================================
.. 024_release_101.rst      Release run of release 1.0.1
.. ===========================================================================

============================
Run 024: Release Run 1.0.1
============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run at commit dbf87ed from an
empty build folder, from 08:45 to about 11:30 on 15 cores. The design is
that of release 1.0. The commit adds the corrected locked limits, the
comparison of the block's views with flat timing (run 023) and the block's
views written with joint inputs timed one by one. Its last lines:

::

    tile-layout    PASS
    tile-signoff   PASS
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    grad-layout    PASS
    grad-signoff   FAIL  see build/signoff_logs/grad-signoff.log
    SIGNOFF FAIL attn_grad (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    handoff        PASS
    ...
    checks         PASS
    lanes2         PASS
    signoff: 10 passed, 1 failed

The block passed every check but ``record``:

::

    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): aspect_ratio

The corrected goal measures ``aspect_ratio`` (6.0194), a figure that no
earlier run had recorded. It was written to ``runs/signoff.csv`` by
``signoff run --record --only placement,goals`` on this build (commit
9448eaa). The release run was not repeated, so release 1.0.1 is not
tagged. The figures equal run 022's.

2 Own Checks
============

Every own check passed, ``make grad-model-compare`` among them for the
first time in a release run. Its worst differences equal run 023's.

3 Open
======

- The block's release sign-off at the commit with the recorded aspect
  ratio was not run.
