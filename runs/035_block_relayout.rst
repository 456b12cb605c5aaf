.. ===========================================================================
.. 035_block_relayout.rst      Block laid out again for release 2.1
.. ===========================================================================

=============================================
Run 035: Block Laid Out Again for Release 2.1
=============================================

1 Causes and fixes
==================

Three faults of release 2.0 change the block, so they were mended
together and the block was laid out once. The tile's RTL and settings
are unchanged.

A parameter write presented in the ``cfg_clk`` cycle where ``cfg_rst_n``
falls was performed without an acknowledge. The register file's take
enable ``warm`` had a synchronous reset, so ``take`` was still high at the
first edge after the asynchronous assertion. The parameter registers
have no reset, and only ``reg_ack`` was cleared at once. ``warm`` now has
the asynchronous clear that ``reg_ack`` has, so no request is taken at
that edge (commit 653df6b). In the core, the registers that load on the
core's take at the edge where ``rst_n`` arrives (busy, start, the
acknowledge and the armed flag) all give the reset priority, and the
parameters are copied one edge later from ``start``, so nothing else
needed the change. The top's new unit bench ``reg_reset`` writes each
parameter register with the reset falling 0.2, 1, 2.5, 5, 7 and 9.5 ns
into the cycle, withdraws the request after the next edge and reads the
register after the release. On release 2.0's register file it failed 60
of its 383 checks, each a read of the cut value, and it passes all 383
on the mended one in both simulators. ``make unit-top`` passes.

The block's ``FILL_CELLS`` was set without ``override``, so the platform
appended the fillers of every threshold and DECAPx1 to DECAPx10 of RVT
and SLVT to it. The list is now held as the tile's, the six fillers of
the three thresholds. The routed block of this run holds no decap.
Release 2.0's block, rebuilt from tag ``v2.0`` into an empty build
folder, held 3,166 decaps in its final DEF, 3,147 of them RVT and 19
SLVT, from DECAPx1 to DECAPx10.

``make signoff`` simulated scan shift through netlists written from the
placed databases. The check now reads the final netlists that ``make
handoff`` delivers (``6_final.v`` of both levels).

2 Layout
========

The tile was built from an empty build folder on release 2.0's sources.
Once the register file had changed, its synthesis ran again and gave the
same netlist byte for byte, so no later stage ran again, and its sign-off
runs at 833 and 909 ps gave the figures of release 2.0 (SIGNOFF PASS on
``attn_tile_1200`` and ``attn_tile``).

The block was laid out from synthesis at commit c641713 on the tile's
views, on 8 threads pinned to cores 0 to 7. Its timing ECO found nothing
under its margins.

::

    ECO of attn_grad, setup margin 10 ps, hold margin 8 ps
    Figure                               Before      After
    Setup WNS, ps                          37.4       37.4
    Hold WNS, ps                            8.3        8.3
    Ends under the setup margin               0          0
    Ends under the hold margin                0          0
    Router violations                         0          0
    Cells without taps and fill           13140      13140

The fill of the routed block, counted in its final DEF, is listed below.

=====================  ========  ========  ========
Cell                   LVT       RVT       SLVT
=====================  ========  ========  ========
``FILLER``             215,341   20,526    43
``FILLERxp5``          375       2,389     15
``DECAPx*``            0         0         0
=====================  ========  ========  ========

``make grad-check`` passed its 12 checks. The configuration chain holds
256 flops and the block 2,550 scan flops, two fewer than release 2.0,
because the two ``warm`` flops now have an asynchronous clear and the
kit has no scan flop with one. ``make checks-sim`` passed on the final
netlists: the tile's eight chains of 784 and 785 flops and the block's
eight chains of 9,694 to 9,707 flops and its configuration chain, with
360 and 4,410 spare cells on no chain.

3 Figures
=========

The block's figures were taken by sign-off runs with ``--record`` limited
to the checks that give them (``bench``, ``size``, ``placement``,
``power``, ``slack``, ``exceptions``, ``goals``, ``routing`` and
``constrained``), at commits 55d772a to ed22776, which differ from the
release only in documents and the unit bench. They are compared below with release 2.0's
(run 034).

=============================  ==============  ==============
Figure                         Release 2.0     This run
=============================  ==============  ==============
Setup at SS, 833 ps            +48.4 ps        +37.5 ps
Setup at SS, 909 ps            +124.4 ps       +113.5 ps
Hold at FF                     +8.9 ps         +8.3 ps
Synthesized cells              9,621           9,635
Placed cells                   13,113          13,128
Cell area                      1,879.3 µm²     1,880.4 µm²
Wire length                    74,912.5 µm     74,937.6 µm
Timed ends                     16,256          16,254
Workload power, 833 ps         234.5 mW        234.5 mW
Workload power, 909 ps         214.9 mW        214.9 mW
=============================  ==============  ==============

Placed cells are the sign-off's count, from the release run's 1.2 GHz
run (run 036), which gave every figure above again.

The worst setup path is in the same class as release 2.0's, a query load
input into the loader's register (``query_data[5]`` to
``u_loader.kin_kv[5]``), which placement moved. The worst hold end at FF
is ``u_collector.ds_data[17]`` from ``ds_data[19]`` at +8.3 ps. A
``--only mutants,coverage`` run at 833 ps into a folder of its own caught
27 of 30 mutants with the block's own bench, 28 with its probes, and all
20 control mutants. Coverage stayed at 97.6% of lines and 98.0% of
branches.

4 Views against release 2.0
===========================

``make handoff`` on this layout and on the rebuild of release 2.0 gave
the same block LEF and pin order byte for byte, and the same tile LEF,
pin order, netlist, Liberty views and constraints. The tile's SPEF files
differ only in their date line and its GDS only in the time stamps of
its records. The block's netlist, Liberty views, SPEF, GDS and
functional constraints are new.

5 Not done
==========

The record runs left out ``drc``, ``lvs``, ``gatesim``, ``equiv``,
``rtl``, ``ir`` and the other checks that give no recorded figure. The
release run (run 036) runs them.
