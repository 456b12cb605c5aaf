.. ===========================================================================
.. 033_closure_1200.rst      Closure of both levels at 1.2 GHz
.. ===========================================================================

=====================================
Run 033: Closure of Both Levels at 1.2 GHz
=====================================

1 Starting point
================

Release 2.0 is laid out at 833 ps and judged at 833 and 909 ps. The
constraints take the period from ``PERIOD`` (833 ps unless set), the
tile's abutted port delays follow it as section 8.3 of the specification
shares the period (441.5 ps at 833 ps), and the RTL is release 1.2's with
the keep rule in its sources. Release 1.2's routed tile, timed at 833 ps,
lacked up to 43.6 ps in the accumulate lanes and 469 ends in all
(specification, section 8.9). The runs below used commits a13f777 (first
layout) and f18d387 (second layout), on 8 threads pinned to cores 0 to 7.

2 First layout at 833 ps
========================

The flow was run unchanged from synthesis at 833 ps. Synthesis and repair
work to the clock that the constraints give, so every class that release
1.2 left short at 833 ps was met by placement, sizing and Vt alone. No
class was short after the clock tree, and no RTL change was made. The
tile's sign-off run at 833 ps (``signoff run signoff/attn_tile_1200.toml``
into a trial folder) passed every check but ``record``, with the figures
below.

::

    setup_slack_func_SS_ns 0.026922   hold_slack_func_FF_ns 0.009408
    power_mw 19.271                   ir_drop_pct 0.435
    placed_cells 36683                cell_area_um2 5446.02
    mutants_percent 100.0             control_mutants_percent 95.0

The block, on the tile's new views, met 833 ps with +20.1 ps of setup and
+10.5 ps of hold after its timing ECO (``reports/5_4_eco.txt``).

3 Spare cells and the area aim
==============================

The spare groups of specification section 7.3 add 360 cells and 38.8 µm²
to the tile, which would take it from 5,446.0 to about 5,485 µm² of cells,
over the aim of 5,450 µm² (design review G1). The tile's hold repair was
the largest lever. It held 1,420 buffers of 123.8 µm², BUFx2 and BUFx4 on
the abutted inputs (about 900 ends, whose input minimum of -25 ps asks
for delay in the receiving tile) and on the scan inputs. The ideas below
were judged on the routed tile, each from the stage that it changes, with
the ECO stage's extraction.

=========================================  ========  ========  ========  ==========  ==========
Change (tile, without spares unless said)  Cells     Area      Setup     Hold at FF  Kept
                                                     (µm²)     (ps)      (ps)
=========================================  ========  ========  ========  ==========  ==========
First layout                               36,683    5,446.0   +26.6     +9.4        baseline
Power recovery after the tree              36,708    --        +24.1     +9.0        no change
Hold margin 5 ps in the flow               36,522    5,418.7   +25.7     +8.7        no
Delay cells HB1xp67 to HB4xp67 allowed     36,232    5,378.5   +25.2     +6.8        with margin
Delay cells, hold margin 13 ps, spares     36,481    5,412.2   +27.3     +8.4        yes
=========================================  ========  ========  ========  ==========  ==========

The router already sizes every cell for slack and area together, so its
power recovery after the tree took back each of its rounds. A smaller
hold margin saved 27 µm², too little for the spares. The platform bars
every weak cell with the pattern ``*xp*``, which also bars its delay cells.
With only those freed, hold buffers fell from 1,420 to 1,239 and the
tile's area by 67.5 µm², but one hold end read 6.8 ps at the ECO's
extraction against 8.6 ps at the router's, under the ECO's margin, and the
ECO left it. A hold margin of 13 ps in the flow took the worst end back
to +8.4 ps. A first try with the pattern ``[A-GI-Z]*xp*`` freed every
weak cell instead, because the list is evaluated as Tcl, and raised the
SLVT share to 19%. It was discarded, and the cells are now barred by
their leading letters.

4 Second layout
===============

The tile was laid out again with the spares, the delay cells and the
13 ps hold margin, and the block on its views. The worst setup slack of
each class of paths at SS is listed below from the flow's timing of the
routed tile (``reports/6_timing_func_slow.txt``, ``class_setup_ps``),
against release 1.2's at 833 ps.

====================  ==================  ==================  ===================================================
Class                 Release 1.2 at      Release 2.0         Worst end of release 2.0
                      833 ps (ps)         (ps)
====================  ==================  ==================  ===================================================
Accumulate lanes      -43.6               +30.4               ``u_accum.g_lane[1].u_dk.difference_2[4]``
Rounding generator    -37.9               +37.3               ``u_round.g_full.g_round[16].x1[30]``
Dot lanes             -36.9               +45.5               ``u_dot.g_total[0].u_round.result[27]``
Scalar unit           -36.9               +42.1               ``u_scalar.u_product.partial_2[0][14]``
Mask generator        -22.7               +38.6               ``u_mask.x1[12]``
Abutted ports         -4.9                +27.4               ``dsin`` to ``u_always_on.dsout_data[5]``
Operand store         +83.6               +77.4               ``u_store.g_row[2].do_word[29]`` (scan input)
====================  ==================  ==================  ===================================================

The tile's worst path is now an abutted input, ``dsin`` into the
``dsout`` registers, at +27.4 ps against its 361.5 ps share. At the block
the query load, which the plan expected to lack 12.1 ps, meets 833 ps by
48.4 ps (``query_data[45]`` to ``u_loader.kin_kv[45]``). The top's
sequencer and its stall and enable fan-out keep over 500 ps at the
block's level, and its worst hold end is a query load input at +8.9 ps at
FF. The figures of the sign-off runs with ``--record`` on this layout are
below.

=========================  ============  ============
Figure                     Tile          Block
=========================  ============  ============
Setup at SS, 833 ps        +27.3 ps      +48.4 ps
Hold at FF                 +8.1 ps       +8.9 ps
Placed cells               36,481        13,113
Cell area                  5,412.2 µm²   1,879.3 µm²
Workload power, 833 ps     19.04 mW      see run 034
Router violations          0             0
=========================  ============  ============

The tile has 14.5% SLVT cells (5,284 of 36,481) and 6,310 clock sinks,
its 6,274 registers and 36 spare flops. Its mean clock arrival at SS went
from 209.9 to 240.4 ps between the two layouts, with 11.9 ps of skew, in
the flow's own timing.

5 Not done
==========

No RTL change was needed, so none was prepared. The top keeps the flow's
barred list, because it has no area aim and its hold repair is small.
The full-load window's drop, which section 8.11 estimated from release
1.0's ratio at 1.60%, was not measured. The sign-off judges the average
workload power.
