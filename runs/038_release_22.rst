.. ===========================================================================
.. 038_release_22.rst      Release run of release 2.2
.. ===========================================================================

===================================
Run 038: Release Run of Release 2.2
===================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 51873a7 on a clean
clone, from an empty build folder, from 00:26 to 05:53. It built both
levels to GDS, ran the sign-off command on the four configurations and
every own check at 1.2 GHz. All fourteen steps passed in one run.

::

    tile-layout        PASS  00:31:05
    grad-layout        PASS  00:34:02
    tile-1200-signoff  PASS  01:00:15
    SIGNOFF PASS attn_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    grad-1200-signoff  PASS  03:01:54
    SIGNOFF PASS attn_grad_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    handoff            PASS  03:02:44
    tile-check         PASS  03:02:52
    grad-check         PASS  03:09:12
    checks-sim         PASS  03:09:31
    proof-flush        PASS  03:09:33
    tile-signoff       PASS  03:31:39
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    checks             PASS  05:23:33
    lanes2             PASS  05:35:54
    probe-hold         PASS  05:37:21
    grad-signoff       PASS  05:53:28
    SIGNOFF PASS attn_grad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 14 passed, 0 failed

The block's final DEF equals run 037's byte for byte, and the tile's
equals the one rebuilt from release 2.1's commit 98abe88 in run 037. The
``record`` check passed 22 of 22 figures on each block run against the
rows that run 037 recorded, and 15 of 15 on each tile run. CI ran on a clean clone of the same commit beside
this run, with an empty HOME: 16 passed, 0 failed, ``make ci`` 1,204 s.
The block's sign-off at 833 ps took 2 hours, against 75 minutes in run
036, because CI and the own checks of run 037 ran beside it; its ``drc``
read 203 of the die's 1,014 windows in 7,287 s, and that of the 909 ps
run in 8,499 s beside ``checks``.

2 Figures against release 2.1
=============================

The figures of the block are compared below with release 2.1's (run
036). The tile's figures equal release 2.0's and 2.1's.

====================================  ==================  ==================
Figure                                Release 2.1         Release 2.2
====================================  ==================  ==================
Setup at SS, 833 ps                   +37.5 ps            +32.1 ps
Setup at SS, 909 ps                   +113.5 ps           +108.1 ps
Hold at FF                            +8.3 ps             +8.6 ps
Workload power, 833 and 909 ps        234.5, 214.9 mW     234.7, 215.1 mW
Static drop, 833 and 909 ps           1.367%, 1.251%      1.370%, 1.253%
Placed cells, own                     13,128              13,616
Worst clock pin slew at SS            106.3 ps            62.6 ps
Flat timing, 833 ps, SS setup         +26.0 ps            +29.0 ps
Flat timing, 833 ps, FF hold          +8.3 ps             +5.1 ps
Views against flat timing             2.0 ps              1.8 ps
Insertion and skew at SS, flat        484.5, 31.9 ps      510.9, 32.1 ps
SLVT share                            14.2%               14.2%
Idle power against full load          4.38%               4.41%
Mutants, all and control              27 of 30, 20/20     27 of 30, 20/20
Lines and branches covered            97.6%, 98.0%        97.6%, 98.0%
====================================  ==================  ==================

Release 2.1's worst clock pin slew is from its layout rebuilt in run 037.
The flat timing's worst hold end at FF is ``u_loader.kin_kv[23]`` from
the input ``query_data[23]``, +5.1 ps; the sign-off, which times the
tiles on their views, reads +8.6 ps at its worst hold end. The tile's
views are within 1.2 ps of flat timing at every corner. The block's
Liberty views hold 589 pins, 1,172 timing groups and 585 ports with arcs
at each corner, and its ``clk`` tree arcs span 419.2 to 515.3 ps in the
slow view.

Excerpts of the own checks (``make checks``, passed at 05:23)::

    SS     setup_fall     587     -1.8 ps  key_out_kv[2] (-369.8, -371.6)
    PASS grad-model-compare
    SS       block, flat                78028      510.9 ps     32.1 ps
    SS       top to tiles' mean          2308       -6.1 ps     -3.5 ps  worst u_collector.key_counted$_DFF_P_/CLK
    PASS clock-check
    pass attn_grad:slew/func/SS: 0 pins over a design rule, 0 clock pins over 75 ps; worst clock pin htree_0_0_111943/A 62.62 ps of 2936
    pass attn_tile:slew/func/SS: 0 pins over a design rule, 0 clock pins over 75 ps; worst clock pin clkbuf_leaf_13__06275_/A 49.63 ps of 7237
    PASS slew-check
    block, flat         446978    284261     99254     63463       14.2%
    Idle against full load: 4.41%, limit 15%

The static drop at 909 ps is from the sign-off's drop analysis of the
``attn_grad`` run (VSS 8.77 mV, VDD 7.38 mV).

The mutant survivors are those of release 2.1: the held ``kin_load`` of
tile 10, which the probes catch, the dS collector's slot flag and the
subnormal decoding of the accumulate factor, with the tile's control
mutant 107, which ``make probe-hold`` sees.

3 Views
=======

The block's LEF and pin order equal byte for byte those written by the
same scripts from release 2.1's layout (run 037). The tile's views are
release 2.0's.

4 Not done
==========

The unit benches of the top ran only by ``make unit-top``, outside this
run, and were not run for this release, whose RTL is release 2.1's.
