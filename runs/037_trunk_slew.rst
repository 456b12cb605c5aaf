.. ===========================================================================
.. 037_trunk_slew.rst      Block clock trunk within the clock-path slew limit
.. ===========================================================================

===========================================================
Run 037: Block Clock Trunk Within the Clock-Path Slew Limit
===========================================================

1 The miss
==========

The block's SDC limits slew to 150 ps on every pin and to 75 ps on clock
paths (``set_max_transition 75 -clock_path``, Attention-Gradient Block:
Specification, section 8.1). On release 2.1's layout the inputs of the
trunk's two first-level group buffers broke the clock-path limit in both
modes, at every corner and in both grades. Both lie at the far ends of
the root's wire, which ran three tile pitches along M6 to each half of the
row.

Release 2.1 was rebuilt from commit 98abe88 into an empty build folder,
and its block's final DEF gave the pins' names of the release. The
sign-off's ``electrical`` check at 833 ps passed it, because it holds
clock pins to the data limit of 150 ps only::

    pass slew/func/SS: 0 pins over; worst htree_1_6_111934/A 0.1063 ns (at most 0.15)
    pass slew/func/TT: 0 pins over; worst htree_1_6_111934/A 0.1008 ns (at most 0.15)
    pass slew/func/FF: 0 pins over; worst htree_1_6_111934/A 0.09933 ns (at most 0.15)

OpenSTA's own design-rule report (``report_check_types -max_slew``) does
not apply the clock-path limit either. The new ``make slew-check`` walks
each clock network from its source through buffers, inverters and clock
gates to the register and tile pins, and holds every pin on it to the
SDC's clock-path limit. On release 2.1's layout it failed six items of
the block and passed the six of the tile::

    attn_grad:slew/func/SS: 0 pins over a design rule, 2 clock pins over 75 ps; worst clock pin htree_1_6_111934/A 106.29 ps of 2918
        clock pin htree_1_6_111934/A 106.29 ps (at most 75)
        clock pin htree_1_0_51925/A 99.98 ps (at most 75)
    attn_grad:slew/func/TT: ... htree_1_6_111934/A 100.76 ps, htree_1_0_51925/A 94.19 ps
    attn_grad:slew/func/FF: ... htree_1_6_111934/A 99.33 ps, htree_1_0_51925/A 92.66 ps
    attn_grad:slew/shift/SS, TT and FF: the same pins and figures
    pass attn_tile:slew/func/SS: ... worst clock pin clkbuf_leaf_13__06275_/A 49.63 ps of 7237
    FAIL slew-check

2 Tries
=======

Each try was laid out from the block's placed database of release 2.1,
on 8 threads pinned to cores 0 to 7, and judged by the sign-off's
``electrical`` check at 833 ps and by ``make slew-check``.

1. Repeaters two channels nearer the parent, so that no wire spans more
   than two pitches. Every clock pin met 75 ps, but the worst, the input
   of the group buffer for tiles 6 to 8, came to 72.54 ps at SS. Its
   driver's wire ran two pitches back west beside the wire of the
   repeater that feeds the driver, and the extraction gave the pair 7.3
   fF of coupling, against 0.05 fF on release 2.1's layout, where the
   same pin read 56.8 ps.
2. A non-default rule on the trunk's nets, triple spacing on M6 and M7,
   and then double spacing on M6 alone. The router took the trunk's
   horizontal wires to free tracks at the block's bottom edge, 63 µm
   away, and back (126 to 192 µm of M7 on nets with 125 µm of M6), and
   slews rose to 157 ps at SS, over even the data limit.
3. No wire over one pitch, with the trim of the group and leaf sizes
   after the tree as before. The trim's eight rounds took all four
   second-level group buffers down to ``BUFx3`` and six leaves up to
   ``BUFx24``, the tile pins' spread from 13.9 to 27.1 ps, and the
   leaves' inputs to 101.3 ps at SS.
4. No wire over one pitch, and a trim round that does not narrow the tile
   pins' spread is undone and ends the trim. The first round widened the
   spread from 13.9 to 18.6 ps and was undone.

The fourth try is the release's (commits bbe4afc and 27f35ee). Its tile
trunk holds 27 buffers, 8 of them repeaters (release 2.1: 19), and the
top's branch a repeater in each of channels 1 to 6 (release 2.1: 2, 4 and
6). The balance after the tree put 14 delay buffers ahead of the top's
heads (release 2.1: 16). The flow's own estimate after the tree::

    Tile clock pins: 251.3 to 265.2 ps, skew 13.9 ps.
    Balance: tile insertion 235.4 ps, target 494.5 ps, top mean 497.5 ps over 2308 registers,
      495.7 to 500.5 ps, 14 delay buffers; root to the latest flop 515.3 ps.

Rebuilt from the CTS stage at commit 27f35ee, whose change is in comments
only, the block's final DEF was the same byte for byte.

3 Result
========

``make slew-check`` on the fourth try passed all 12 items. The worst
clock pins are listed below; the block's worst at SS is the clock port's
own net, from the pin on the north edge to the root and the top's first
repeater, which the trunk does not change (62.55 ps on release 2.1).

======  =====================================  ======================================
Corner  Block, worst clock pin                 Tile, worst clock pin
======  =====================================  ======================================
SS      62.62 ps, ``htree_0_0_111943/A``       49.63 ps, ``clkbuf_leaf_13__06275_/A``
TT      45.01 ps, ``clkbuf_1_0__f_cfg_clk/A``  35.59 ps, same pin
FF      43.60 ps, ``clkbuf_1_0__f_cfg_clk/A``  28.75 ps, same pin
======  =====================================  ======================================

The trunk's own worst pin is the input of tile 0's leaf buffer, 39.89 ps
at SS. No pin of either level breaks a slew, capacitance or fanout limit
in either mode. The sign-off's ``electrical``, ``slack`` and ``clocks``
checks passed at 833 ps with setup +32.1 ps at SS (release 2.1: +37.5)
and hold +8.6 ps at FF (+8.3).

The tree's new arrivals moved hold at the block's edge: hold repair after
the tree found 482 ends under its margin, where release 2.1's found 331,
and put in 822 buffers, against 512. The block's own cells came to 13,616
in its final netlist, 578 more than release 2.1's 13,038, counted without
taps, fill and the tiles.

4 Figures
=========

The block's figures were recorded by sign-off runs with ``--record``
limited to ``bench``, ``size``, ``placement``, ``power``, ``slack``,
``exceptions``, ``goals``, ``routing``, ``constrained`` and ``levels``,
at commit 27f35ee, after the tile's own sign-off runs at 833 and 909 ps
had passed on release 2.1's tile (SIGNOFF PASS on ``attn_tile_1200`` and
``attn_tile``). They are compared below with release 2.1's (run 036).

=============================  ==============  ==============
Figure                         Release 2.1     This run
=============================  ==============  ==============
Setup at SS, 833 ps            +37.5 ps        +32.1 ps
Setup at SS, 909 ps            +113.5 ps       +108.1 ps
Hold at FF                     +8.3 ps         +8.6 ps
Cell area                      1,880.4 µm²     1,918.0 µm²
Wire length                    74,937.6 µm     75,238.7 µm
Workload power, 833 ps         234.5 mW        234.7 mW
Workload power, 909 ps         214.9 mW        215.1 mW
=============================  ==============  ==============

The pictures ``attn_grad_readme.png`` and ``attn_grad_route.png`` in
``runs/`` were drawn again from this run's final DEF. The block's LEF and
pin-order file written from it equal byte for byte those written by the
same scripts from release 2.1's layout.

