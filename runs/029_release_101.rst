.. ===========================================================================
.. 029_release_101.rst      Second release run of release 1.0.1
.. ===========================================================================

=====================================
Run 029: Release Run 1.0.1, Repeated
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was run at commit 9448eaa on a
clean clone, from an empty build folder, from 12:59 to 15:18 on 15 cores,
beside run 030 from 13:37. The commit is that of run 024 (dbf87ed) with
the block's aspect ratio recorded in ``runs/signoff.csv``, the figure on
which run 024's ``record`` check failed. The design is that of release
1.0. Its last lines:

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
passed. The block's ``record`` check passed 22 of 22 figures and
``goals`` 4 of 4. The commit is tagged ``v1.0.1``.

2 Figures
=========

The sign-off's figures equal run 024's: tile 42,042 placed cells,
5,816.5 µm², 21.25 mW, setup +23.6 ps at SS and hold +10.5 ps at FF;
block setup +108.1 ps at SS and hold +11.4 ps at FF, 260.4 mW, aspect
ratio 6.0194, drop 1.34%, ``all_levels_cells`` 423,629. The own checks
read:

==========================================  ==========================================
Check                                       Figure
==========================================  ==========================================
``flat-timing``                             setup +31.1 ps (SS), hold +10.1 ps (FF)
``model-compare``, ``grad-model-compare``   passed; block views within 5.7 ps at SS,
                                            4.4 at TT, 3.4 at FF (``key_out_acc[21]``)
``clock-check``, SS                         tile 190.8 ps, 7.9 ps; block flat 422.0 ps,
                                            27.3 ps
``idle-power``                              6.17%
==========================================  ==========================================

The comparisons of this commit read the block's and the tiles' SPEFs one
at a time, which loses part of the tile's wire on nets across a tile's
edge (run 028). They were not repeated with the joined SPEF.
