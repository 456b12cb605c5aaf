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

RESULTS
