.. ===========================================================================
.. 018_end_to_end.rst      End-to-end sign-off runs and the tile views
.. ===========================================================================

===========================================
Run 018: End-to-End Sign-Off of Both Levels
===========================================

1 First end-to-end run
======================

``make signoff SIGNOFF_FLAGS=--record`` was run at commit b21b346 from an
empty build folder. It rebuilt both levels to GDS, ran the sign-off
command on the tile and then on the block, wrote the hand-off views and
ran the project's own checks. The timing scripts were changed at commits
1587406 and f0ed0ed while the sign-off runs were going, and the checks
step read them as committed there. Its last lines:

::

    tile-layout    PASS
    tile-signoff   PASS
    SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    grad-layout    PASS
    grad-signoff   FAIL  see build/signoff_logs/grad-signoff.log
    SIGNOFF FAIL attn_grad (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    handoff        PASS
    tile-check     FAIL  see build/signoff_logs/tile-check.log
    grad-check     FAIL  see build/signoff_logs/grad-check.log
    checks-sim     PASS
    checks         FAIL  see build/signoff_logs/checks.log
    lanes2         PASS
    signoff: 6 passed, 4 failed

The tile passed its whole run with the same figures as run 007, and its
row of ``runs/signoff.csv`` did not change. The block's run passed every
check but ``levels``, which failed only on its own pending row:

::

    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row attn_grad:levels: remove the row

The row was removed and the block's figures were recorded (commit
cfe9e19). ``tile-check`` and ``grad-check`` stopped because ``make
signoff`` did not write the placed DEFs that they read. The layout steps
of ``make signoff`` now write them, and both checks then passed (9 of 9
and 11 of 11). Of the own checks, ``model-compare`` failed and the others
passed.

2 Tile views against flat timing
================================

Run 014 compared each tile pin's slack property in flat timing with the
views' and found up to 40.2 ps between them. Traced at FF, the two sides
agreed by path search. The cause is now known. With reconvergence
pessimism removal on, the timer's slack property of a pin inside a tile
reads up to 34 ps above the worst path through the pin. With it off, the
property equals a path search through the pin, to 0.001 ps on the 42
checks traced (tile 5 at FF). A search per pin takes about 1.3 s in the
flat session, so searching all 5,568 pins at three corners would take
about 12 hours.

The comparison therefore takes every pin's slack with the removal off,
in both sessions, and searches every 97th pin by name (58 pins) path by
path with it on and off. The check fails where a sampled pin's table
value differs from its path search, and where views and flat differ by
more than 10 ps in either table.

The first such comparison, with each session's constraints as read,
found all pins within 10.0 ps but tile 11's east outputs, which differed
by up to 22.3 ps at SS. Their paths end at the block's ``key_out`` ports,
whose output delays count from the register nearest the mean clock
arrival. Flat timing picks a tile register there (399.3 ps at SS), and
timing on the views, which hide the tiles' registers, picks a top
register (388.0 ps). The flat pin table is now taken in a session of its
own whose port delays count from the views' register, so that port paths
differ only by the views. The flat session's own choice is printed
beside it.

The checks step of the first end-to-end run gave:

::

    SS       ports     5568 setup     -10.3 ps  g_tile[11].u_tile/kout_acc[37]
    SS       ports     5568 hold       +9.7 ps  g_tile[11].u_tile/kout_acc[37]
    SS       sample      58 setup      -8.2 ps  g_tile[11].u_tile/kin_load
    TT       ports     5568 setup      -7.1 ps  g_tile[11].u_tile/kout_acc[37]
    FF       ports     5568 setup      -5.3 ps  g_tile[4].u_tile/kout_acc[37]
      SS: setup slack through g_tile[11].u_tile/kout_acc[37] differs by -10.3 ps in the ports table, limit 10 ps
    FAIL model-compare

The path through ``kout_acc[37]`` of tile 11 at SS reaches the pin 12.3 ps
later on the views than in flat timing. About 5.5 ps of that came from the
views' parasitics. The views were written from the router's own
extraction, which holds 11% more capacitance than the sign-off's. The
tile's SPEF is now extracted by OpenROAD with the platform's via
resistances, which reproduces the sign-off's SPEF of the tile byte for
byte (apart from the header). A slow view written from it, timed at SS
against the same flat table, differs by 4.4 ps at most (setup and hold,
tile 11's ``kout_acc[21]``).

3 Second end-to-end run
=======================

``make signoff SIGNOFF_FLAGS=--record`` was run again at commit f64860c,
from an empty build folder, with the new extraction, the comparison of
section 2 and the tile testbench's new checks (an idle tile's stream
outputs hold still, and the run ``flush``). It took about two hours on
the machine's 15 cores: the tile's sign-off 19 minutes, the block's 74.
Commit ad4fb34, which followed while it ran, changes only the
specification's text. Every step passed:

::

    tile-layout    PASS
    tile-signoff   PASS
    SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    grad-layout    PASS
    grad-signoff   PASS
    SIGNOFF PASS attn_grad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff        PASS
    tile-check     PASS
    grad-check     PASS
    checks-sim     PASS
    checks         PASS
    lanes2         PASS
    signoff: 10 passed, 0 failed

The new views changed the block's synthesis and layout a little. The
figures of both runs are listed below. Slacks, drop and mutants are the
sign-off's, and the comparison is ``make model-compare``'s.

==========================================  ===================  ================
Figure                                      First run            Second run
==========================================  ===================  ================
Tile sign-off                               PASS                 PASS
Tile mutants caught                         26 of 30             30 of 30
Block sign-off                              FAIL (levels row)    PASS
Block setup slack, SS                       +65.4 ps             +103.8 ps
Block hold slack                            +11.1 ps             +8.9 ps
Block supply drop, VDD / VSS                1.34% / 1.19%        1.34% / 1.19%
Block mutants caught                        26 of 30             26 of 30
Top cells without taps (synthesis)          9,520                9,509
Top cells without taps (placed)             12,560 (a)           12,547
Views against flat, worst, SS / TT / FF     -10.3 / -7.1 /       -4.4 / -3.7 /
                                            -5.3 ps              -2.9 ps
Block global route, overflow at its end     4 tracks (a)         3 tracks
Block detailed route, violations            0 (a)                0
==========================================  ===================  ================

(a) Counted in run 017, whose committed flow inputs the first run
repeated. They were not counted again in the first run.

The supply drop of 1.34% is the same in both runs on the grid of run 017,
which read 0.53% there. The difference was not traced. These are the
first runs in which the tile had a passing whole run of its own on this
machine. With the tile's own 0.23%, the two levels add up to 1.57%,
against the requirement's 2%.

The other own checks of the second run are listed below.

======================================  ===========  ==========================================
Check                                   Limit        Result
======================================  ===========  ==========================================
Flat setup, SS / TT / FF                0            +31.1 / +210.3 / +260.8 ps
Flat hold, SS / TT / FF                 0            +27.2 / +15.6 / +9.3 ps
Tile insertion and skew, SS             380, 60 ps   190.8 ps, 8.0 ps
Block insertion and skew, SS            650, 120 ps  422.0 ps, 27.3 ps
SLVT share, tile / top / block          25%          9.8% / 0.5% / 9.5%
Idle power against full load, TT        15%          6.27% (18.06 of 288.24 mW)
======================================  ===========  ==========================================

The block's last check lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  grid         7 of 7 items passed, 192 s
    PASS  placement    4 of 4 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 202 s
    PASS  slack        48 of 48 items passed, 209 s
    PASS  crossings    6 of 6 items passed, 210 s
    PASS  corners      11 of 11 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  sdc          23 of 23 items passed, 326 s
    PASS  rtl          6 of 6 items passed, 397 s
    PASS  power        4 of 4 items passed, 397 s
    PASS  routing      6 of 6 items passed, 444 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 686 s
    PASS  macros       7 of 7 items passed, 687 s
    PASS  bench        14 of 14 items passed, 727 s
    PASS  gatesim      20 of 20 items passed, 778 s
    PASS  mutants      2 of 2 items passed, 2833 s
    PASS  drc          3 of 3 items passed, 4213 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

4 Open and unchecked
====================

Four mutants of the block survive: tile 10's root clock gate held open
(two draws), a slot flag of the dS collector set early, and the decoding
of a subnormal factor in the accumulate lanes. Their effects were traced
in scratch copies of the RTL. A held gate moves tile 10's stream data for
four more edges, which reach ``key_out`` only while ``key_out_valid`` is
low. The flag matters only when position 3's dS arrives after the other
eleven of its key, which the row's fixed timing never gives. A subnormal
factor never reaches the decoder, which a formal proof on a copy of the
rounding stage showed, but the result queue behind it was only argued
about. The tile testbench catches the held gate at the tile's ports. No
block test catches these four, and the block testbench was not changed.

The comparison searches 58 of the 5,568 pins path by path with
reconvergence pessimism removal on. The other pins are compared with it
off, where a pin's table value was seen to equal its path search. The comparison was seen to fail on edited tables (a sampled pin whose
table value differs from its search, a pin 20 ps apart, another reference
register), and the new extraction script on a settings file without via
resistances. The error for a missing reference in the flat pin session
was not provoked. The GDS was not checked
beyond the sign-off's ``drc``, which judges 227 of the block's 1,134
windows.
