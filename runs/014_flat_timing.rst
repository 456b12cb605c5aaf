.. ===========================================================================
.. 014_flat_timing.rst      Flat timing, tile views and clocks, routed
.. ===========================================================================

=====================================
Record 014: Flat Timing of the Block
=====================================

1 Inputs
========

The three timing checks were run on the routed levels for the first time.
The tile is that of run 007, with the netlist and parasitics of its whole
sign-off run ``tile_whole3`` (the netlist equals that of ``tile_whole2``
and of the flow's folder). The block is that of run 012, with the netlist
and parasitics of the sign-off run ``grad_timing``. The tile's views are
``attn_tile_{slow,typical,fast}.lib`` as run 007 wrote them. All inputs
were copied to ``build/checks/routed/in`` and the checks were run as:

::

    make flat-timing model-compare clock-check CHECKS_INPUTS=routed \
      CHECKS_TILE_NETLIST=build/checks/routed/in/tile/final.v \
      CHECKS_GRAD_NETLIST=build/checks/routed/in/grad/final.v \
      CHECKS_TILE_SPEF=build/checks/routed/in/tile/%.spef \
      CHECKS_GRAD_SPEF=build/checks/routed/in/grad/%.spef \
      CHECKS_TILE_VIEW=build/checks/routed/in/tile/attn_tile_%.lib

A flat session takes 16 to 22 minutes and 7.2 GB. Two of the first three
were stopped by the machine's memory limit and were run again.

2 Results
=========

Flat timing passes. Its slacks are listed below (ps), beside those of the
same block timed on the tile views.

======  ==========  ==========  ==========  ==========
Corner  Flat setup  Flat hold   View setup  View hold
======  ==========  ==========  ==========  ==========
SS      +31.1       +27.2       +100.6      +39.5
TT      +196.0      +15.6       +201.9      +21.5
FF      +250.4      +9.3        +253.2      +11.1
======  ==========  ==========  ==========  ==========

The flat setup slack at SS lies inside every tile, from
``u_scalar.u_exp2.base_3[0]`` to ``u_scalar.probability_held[22]``, a
path that the views leave out. The tile's own worst setup slack at
sign-off is +29.6 ps (run 007).

The clock check passes. Its figures are listed below (ps). Insertion is
counted from the block's clock port, on arrivals without derates.

======  ===============  ===========  ===============  ===========  ===================
Corner  Tile insertion   Tile skew    Block insertion  Block skew   Top to tiles' mean
======  ===============  ===========  ===============  ===========  ===================
SS      190.8            8.0          408.0            31.6         -13.4
TT      139.9            10.9         313.7            33.8         +10.7
FF      111.8            12.4         260.6            35.9         +8.4
======  ===============  ===========  ===============  ===========  ===================

The comparison of views and flat timing fails at every corner, on the 5,568
signal pins of the twelve tiles:

::

    SS   5568 setup  -23.1 ps  g_tile[5].u_tile/kout_load
    SS   5568 hold   -40.2 ps  g_tile[5].u_tile/dsin_data[2]
    TT   5568 setup  -15.9 ps  g_tile[5].u_tile/kout_load
    TT   5568 hold   -31.3 ps  g_tile[5].u_tile/dsin_data[15]
    FF   5568 setup  -10.8 ps  g_tile[5].u_tile/kout_load
    FF   5568 hold   -25.8 ps  g_tile[5].u_tile/dsin_data[15]

3 Cause
=======

The differences are uniform over the tiles and grow with the corner, and
the views read less slack than flat timing. The two worst pins at FF were
traced by path reports in both sessions. They show that the flat side of
the comparison does not measure the path through the pin. In flat timing a
tile pin is hierarchical, and the check takes the slack property of the
first leaf pin behind it. That property is 27 ps above the slack of the
worst path through the same pin, while the views' leaf pin agrees with its
path report. The figures at FF are listed below (ps).

===================================  ========  ============  =========  =====================
Pin, check                           Views     Flat, path    Flat, pin  Views less flat path
===================================  ========  ============  =========  =====================
``dsin_data[15]`` of tile 5, hold     172.25    170.90        198.08     +1.4
``kout_load`` of tile 5, hold         125.75    123.93        124.23     +1.8
``kout_load`` of tile 5, setup        632.71    636.26        643.47     -3.6
===================================  ========  ============  =========  =====================

The views themselves were checked against the routed tile timed alone with
the sign-off parasitics at FF. Their clock-to-output arcs carry no derate,
and the block's 5% is applied to them once, as sign-off does: the early arc
to ``dsout_data[15]`` reads 189.9 ps where the tile alone gives 188.6 ps
without derates. Their hold arcs carry the tile's derates, -14.2 ps
against -13.7 ps. The views omit the clock driver and use the propagated
clock. They are written from the router's own extraction, which holds 11%
more capacitance than sign-off's (29.10 pF against 26.25 pF), but this
moves the arcs above by 1.3 ps at most.

4 Open
======

The check still fails, so the pending list needs ``model-compare`` with a
worst difference of -40.2 ps (hold at SS, ``g_tile[5].u_tile/dsin_data[2]``).
The fix is to take the flat side from a path search through each tile pin
instead of a pin's slack property. It was not made here, because a
search per pin on 5,568 pins in a flat session of 160,000 cells has not
been timed. Only two pins were traced, at FF alone. The views were not
rebuilt, and the rule that registers on port paths lie within 30 ps of
their level's mean arrival is not checked.
