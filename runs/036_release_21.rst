.. ===========================================================================
.. 036_release_21.rst      Release run of release 2.1
.. ===========================================================================

===================================
Run 036: Release Run of Release 2.1
===================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 4062436 on a clean
clone, from an empty build folder, from 23:58 to 03:02. It built both
levels to GDS, ran the sign-off command on the four configurations and
every own check at 1.2 GHz. All fourteen steps passed in one run.

::

    tile-layout        PASS  00:01:34
    grad-layout        PASS  00:03:42
    tile-1200-signoff  PASS  00:21:04
    SIGNOFF PASS attn_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    grad-1200-signoff  PASS  01:35:59
    SIGNOFF PASS attn_grad_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff            PASS  01:36:20
    tile-check         PASS  01:36:25
    grad-check         PASS  01:39:41
    checks-sim         PASS  01:39:53
    proof-flush        PASS  01:39:54
    tile-signoff       PASS  01:53:18
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    checks             PASS  02:46:04
    lanes2             PASS  02:53:27
    probe-hold         PASS  02:54:22
    grad-signoff       PASS  03:02:43
    SIGNOFF PASS attn_grad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 14 passed, 0 failed

Both final DEFs equal those of run 035 byte for byte. The ``record``
check passed 22 of 22 figures at each level and grade against the rows
that run 035 recorded. ``checks-sim`` read the final netlists
(``build/attn_tile/6_final.v`` and ``build/attn_grad/6_final.v``), which
``make handoff`` delivers.

2 Figures against release 2.0
=============================

The figures of the block are compared below with release 2.0's (run
034). The tile's figures equal release 2.0's.

====================================  ==================  ==================
Figure                                Release 2.0         Release 2.1
====================================  ==================  ==================
Setup at SS, 833 ps                   +48.4 ps            +37.5 ps
Setup at SS, 909 ps                   +124.4 ps           +113.5 ps
Hold at FF                            +8.9 ps             +8.3 ps
Workload power, 833 and 909 ps        234.5, 214.9 mW     234.5, 214.9 mW
Static drop, 833 and 909 ps           1.367%, 1.25%       1.367%, 1.251%
Placed cells, own                     13,113              13,128
Flat timing, 833 ps, SS setup         +30.8 ps            +26.0 ps
Flat timing, 833 ps, FF hold          +5.5 ps             +8.3 ps
Views against flat timing             1.9 ps              2.0 ps
Insertion and skew at SS, flat        484.5, 31.7 ps      484.5, 31.9 ps
SLVT share                            14.2%               14.2%
Idle power against full load          4.37%               4.38%
Mutants, all and control              27 of 30, 20/20     27 of 30, 20/20
Lines and branches covered            97.6%, 98.0%        97.6%, 98.0%
====================================  ==================  ==================

The flat timing's worst hold end at FF is the block's own worst hold end,
+8.3 ps, so the abutted tile ports no longer give the least margin. The
tile's views are within 1.2 ps of flat timing at every corner. The
block's Liberty views hold 589 pins, 1,172 timing groups and 585 ports
with arcs at each corner, as in release 2.0.

::

    Corner Check        Ports  Difference  Worst port (flat, view)
    SS     setup_fall     587     -2.0 ps  key_out_valid (-321.2, -323.2)
    Level                Cells       RVT       LVT      SLVT  SLVT share
    block, flat         446490    283770     99256     63464       14.2%
    Idle against full load: 4.38%, limit 15%

The mutant survivors are those of release 2.0: the held ``kin_load`` of
tile 10, which the probes catch, the dS collector's slot flag and the
subnormal decoding of the accumulate factor, with the tile's control
mutant 107, which ``make probe-hold`` sees.

3 Views
=======

The block's LEF and pin order, and the tile's LEF, netlist and Liberty
views, equal those of release 2.0's hand-off byte for byte (run 035).

4 Not done
==========

CI ran on a clean clone of commit 4b5cc34 beside this run (16 passed, 0
failed, ``make ci`` 973 s), and again alone on the machine on a clean
clone of commit 434c59c with an empty HOME (16 passed, 0 failed, ``make
ci`` 893 s). The unit benches of the top ran only by ``make unit-top``,
outside this run.
