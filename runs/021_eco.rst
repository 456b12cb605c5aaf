.. ===========================================================================
.. 021_eco.rst      Timing ECO stage on the routed levels
.. ===========================================================================

=============================
Run 021: Timing ECO Stage
=============================

1 Stage
=======

The flow had no step between detailed routing and the final stage, so a
routed database that met timing narrowly could only be improved by a new
run from an earlier stage. Run 018 left the tile with 3.5 ps of hold at FF
on the paths from the ``dsin`` ports to the ``dsout`` registers, the
thinnest slack of either level. A timing ECO now runs on each level's
routed and filled database (``flow/scripts/eco.tcl``, ``mk/eco.mk``, the
router's commands in ``tools/hooks/eco_repair.tcl``):

#. The database is written as DEF and extracted by OpenROAD with the
   platform's via resistances, as the sign-off extracts it, and timed at
   SS and FF in one session with one SPEF for each corner.
#. If any end has less than 10 ps of setup slack or 8 ps of hold slack,
   the router repairs setup and hold on its own extraction, routes the
   nets that the repair touched, extracts again and takes back a round
   that loses. Otherwise the database is copied unchanged and the log
   says so.
#. The result is extracted and timed as in the first step, and
   ``reports/5_4_eco.txt`` lists both sets of figures, with the router's
   violation count (a check of the routed database without routing) and
   the cell count without taps and fill.

The stage writes ``5_route.odb``, which the final stage reads, so ``make``
runs it between routing and the final stage and CI runs it with the flow
of each level. The flow check fails a finished level without a whole ECO
table, or with negative slack after the ECO. The constraints are read
after the parasitics, because their port delays refer to the mean clock
arrival as timed at that moment. Read the other way round, the tile's
worst hold read 0.5 ps instead of 3.2 ps.

2 Margins
=========

The margins were chosen on run 018's routed tile (the same database that
the flow rebuilds at commit 82c4ea0). Each trial below is the router's
repair with the setup and hold margins given, timed afterwards on the
sign-off's extraction. The figures before the ECO are setup +29.6 ps and
hold +3.2 ps, with 41,877 cells.

==========  ==========  =========  ===========  =========  ==========
Setup aim   Hold aim    Hold       Resized      Setup      Hold
(ps)        (ps)        buffers    cells        after      after
==========  ==========  =========  ===========  =========  ==========
0           6           67         105          +29.1      +6.4
0           8           165        131          +23.7      +10.5
10          8           165        131          +23.7      +10.5
0           10          319        169          +8.6       +11.5
10          10          319        169          +18.1      +8.4
==========  ==========  =========  ===========  =========  ==========

The router's extraction read the worst hold end 0.4 to 1.6 ps above the
sign-off's in these trials (4.4 against 3.2 ps before the ECO, 10.9
against 10.5 ps after the 8 ps aim). An aim of 10 ps took twice the
buffers of 8 ps and spent setup on the same ``dsin`` port paths that it
padded for hold: with no setup aim they fell to +8.6 ps, and with a
10 ps setup aim hold stopped at +8.4 ps. The stage therefore aims at
10 ps of setup and 8 ps of hold.

3 Results
=========

The stage ran in a trial of ``make signoff`` at commit f974e7e (no
``--record``), in a build folder that held run 018's databases up to
routing, so that both levels were taken through the ECO, the final stage
and the whole sign-off again. CI at commit b5cea6d built both levels from
empty and gave the same tables. The tile's table:

::

    ECO of attn_tile, setup margin 10 ps, hold margin 8 ps
    Figure                               Before      After
    Setup WNS, ps                          29.6       23.7
    Hold WNS, ps                            3.2       10.5
    Ends under the setup margin               0          0
    Ends under the hold margin               18          0
    Router violations                         0          0
    Cells without taps and fill           41877      42042

The block, on the tile's new views, had nothing under the margins, and its
log says so:

::

    ECO: setup slack is at least 10 ps and hold slack at least 8 ps, so the database is unchanged
    Setup WNS, ps                          99.7       99.7
    Hold WNS, ps                           11.4       11.4

The sign-off figures before and after the ECO are listed below. The tile
gained 165 hold buffers and no router violations, its drop, area and
power barely moved, and the block's hold rose with the tile's views.

======================================  ===============  ===============
Figure                                  Run 018          Run 021
======================================  ===============  ===============
Tile setup, SS (sign-off)               +29.6 ps         +23.6 ps
Tile hold, FF (sign-off)                +3.5 ps          +10.5 ps
Tile placed cells, taps aside           41,877           42,042
Tile cell area                          5,809.6 µm²      5,816.5 µm²
Tile power (stream run)                 21.26 mW         21.25 mW
Block setup, SS (sign-off)              +103.8 ps        +108.1 ps
Block hold, FF (sign-off)               +8.9 ps          +11.4 ps
Block drop, VDD                         1.34%            1.34%
Flat setup, SS                          +31.1 ps         +31.1 ps
Flat hold, FF                           +9.3 ps          +10.1 ps
Views against flat, SS / TT / FF        4.4 / 3.7 /      4.4 / 3.6 /
                                        2.9 ps           2.9 ps
======================================  ===============  ===============

The tile's views still agree with flat timing within 4.4 ps. The worst
pins of the comparison are ``kout_acc`` outputs, as in run 018, not the
``dsin`` inputs that the ECO buffered. The tile passed its whole sign-off
(28 checks, DRC and LVS included). The block passed every check but
``goals``, whose new aspect-ratio goal names a figure that the sign-off
command does not record (section 4).

4 Open and unchecked
====================

The block's aspect-ratio goal divides ``width_um`` by ``height_um``. The
sign-off command's help names these as figures of its placement check,
but version 1.6d records ``die_width_um`` and ``die_height_um`` instead,
so the goal reads no figure and the check ends in an error:

::

    ERROR goals        3 of 4 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; it has ...

A goal in the project's configuration that computes ``width_um`` from
``die_width_um`` was tried and is not seen by the locked goal. The item
stands in ``signoff/pending`` as a fault of the command, and the
floorplan check now holds the outline to the goal's bounds of 5.7 to 6.3
(6.02:1, seen to fail on a DEF widened to 6.39:1).

Correction (run 024). The goal misnamed its figures in the limits. The
command records the die's width and height as ``die_width_um`` and
``die_height_um``, as its help lists them, and the corrected goal reads
those and passes. It was not a fault of the command.

The ECO repairs in the functional mode only. Shift-mode slack was judged
by the sign-off afterwards and passed. The margin trials ran on the
tile only, since the block had nothing under the margins.
