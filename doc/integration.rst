.. ===========================================================================
.. integration.rst      Integration notes of the attention-gradient block
.. ===========================================================================

===========================================
Attention-Gradient Block: Integration Notes
===========================================

1 Deliverables
==============

The block is delivered as a hardened macro that contains twelve copies of
a hardened tile, and the chip places it once per compute core. ``make
handoff`` writes every view into ``build/handoff/``. It checks the timing
views of both levels against their LEFs first and copies nothing if a
check fails.

Release 1.2 changes the keep rule of the dropout mask by an ECO on release
1.1's routed tile (Attention-Gradient Block: Specification, section 4.5).
Its views are written from the ECO's builds (``build/attn_tile_eco`` and
``build/attn_grad_eco``) by its release run (run 032), which rebuilt
release 1.1 and applied the ECO from an empty build folder at commit
9c8fcbb, and ``make handoff`` checked them there. Every view of release 1.1 was written by its release run (run 030),
which rebuilt both levels from an empty build folder at commit 3742418.
Those views are run 027's byte for byte, apart from the date lines.

The views are listed below with their corner or mode, the run that wrote
release 1.1's and what release 1.2 changes. The corners SS, TT and FF are
named ``slow``, ``typical`` and ``fast`` in the file names, and the modes
``func`` and ``shift``.

================================  ==========================================================  ============  ===========  ======================
View                              Content                                                     Corner, mode  Release 1.1  Release 1.2
================================  ==========================================================  ============  ===========  ======================
``attn_grad.lef``                 Block abstract: outline, signal pins, M9 power pins         --            run 030      unchanged
``attn_grad_<corner>.lib``        Block timing view, one corner a session                     SS, TT, FF;   run 030      written again from the
                                                                                              func                       new tile views
``attn_grad_<corner>.spef``       Block parasitics, extracted as the sign-off extracts them   SS, TT, FF    run 030      extracted again
``attn_grad.gds``                 Block layout with the tile's layout merged                  --            run 030      new tile layout merged
``attn_grad.v``                   Block routed netlist, tiles as instances of ``attn_tile``   --            run 030      unchanged
``attn_grad_pins.csv``            Block pin order: pin, direction, use, edge, layer, offset   --            run 030      unchanged
``attn_grad_<mode>.sdc``          Block constraints                                           func, shift   source       unchanged
``attn_tile.lef``                 Tile abstract: outline, M4 signal pins, M5 power pins       --            run 030      unchanged
``attn_tile_<corner>.lib``        Tile timing view, one corner a session                      SS, TT, FF;   run 030      new
                                                                                              func
``attn_tile_<corner>.spef``       Tile parasitics, extracted as the sign-off extracts them    SS, TT, FF    run 030      new
``attn_tile.gds``                 Tile layout                                                 --            run 030      new
``attn_tile.v``                   Tile routed netlist                                         --            run 030      new
``attn_tile_pins.csv``            Tile pin order                                              --            run 030      unchanged
``attn_tile_<mode>.sdc``          Tile constraints                                            func, shift   source       unchanged
================================  ==========================================================  ============  ===========  ======================

In release 1.2 the tile's layout, netlist, parasitics and three timing
views are new, because the ECO adds four cells and routes the changed nets
again. The block's database is release 1.1's. Its GDS merges the new tile
layout, its three timing views are written again from the new tile views,
and its parasitics are extracted again from the same database. The LEF
and pin order of both levels, the block's netlist and the constraints do
not change, and those written again must equal release 1.1's apart from
their date lines. A chip that has placed release 1.1 therefore takes
release 1.2 without a change to its floorplan or routing, and must read
the new GDS, timing views and parasitics.

The kit has one set of extraction rules, so the three SPEF files of a
level hold the same values under the names of their corners. In release
1.1 each level's SPEF equals the sign-off's own SPEF of run 030 at every
corner apart from its date line, and the block's holds 15,966 nets and
11.02 pF. In run 018's layout the router's extraction, which earlier
hand-offs delivered, held 11% more capacitance than the sign-off's.

The timing views are written in the functional mode, from the functional
constraints without their port drivers, and hold only the ports' arcs.
The checks of release 1.1's block views gave the figures below (run 030).
Every port of the LEF has a pin of the same direction in each view, and
the clock-to-output range shrinks from SS to TT to FF at every output.
Release 1.2's block views passed the same checks in run 032.

==========================================  ===================  ===================  ===================
Figure (release 1.1, run 030)               SS                   TT                   FF
==========================================  ===================  ===================  ===================
Pins, timing groups                         589, 1,172           589, 1,172           589, 1,172
Ports with arcs                             585                  585                  585
Clock to output, over the tables            217.5 to 1024.4 ps   155.4 to 712.2 ps    119.5 to 536.0 ps
``clk`` tree arcs, early to late            357.2 to 444.1 ps    269.2 to 335.4 ps    217.7 to 276.4 ps
``cfg_clk`` tree arcs, early to late        95.9 to 106.7 ps     73.9 to 82.8 ps      61.5 to 69.2 ps
==========================================  ===================  ===================  ===================

The four ports without arcs have none by design. ``reg_addr[1:0]`` select
nothing (Attention-Gradient Block: Interface, section 7.1), and
``scan_en`` and ``test_mode`` are held at 0 in the functional mode.

The GDS holds every cell that it uses, with the kit's cell names and its
database unit of 0.25 nm. Release 1.1's holds 256 cells under
``attn_grad`` (run 030).

2 Placement
===========

The block of releases 1.1 and 1.2 (run 027) is 771.12 µm wide and
128.52 µm high, 476 rows of 0.27 µm, so both its north and south edges lie
on a ground rail. It was built and checked in R0 only. Its outline lies
on the grid of 0.432 µm sites and 0.27 µm rows, and it should be placed on
that grid, so that its pins meet the chip's tracks. Its pins are listed
below, with offsets from its south-west corner.

=========================================  =====  =====  ================================  ==========
Pins                                       Edge   Layer  Offset (µm)                       Pitch (µm)
=========================================  =====  =====  ================================  ==========
Every signal but those below (387 pins)    West   M4     y = 0.348 to 111.516              0.336
``key_out_*``, ``scan_out`` (201 pins)     East   M4     y = 14.172 to 128.508             0.528
``clk``                                    North  M7     x = 392.656                       --
``VSS``, ``VDD`` (143 and 142 straps)      --     M9     x = 2.3 and 5.0, full height      5.4 a rail
=========================================  =====  =====  ================================  ==========

Signal pins reach 0.192 µm into the outline. The east pins stand at the
heights of tile 11's pins and the west pins do not, so two blocks chained
east to west are joined by routing between them, never by abutment.

The block routes signals up to M7 and its grid on M8 and M9, and its LEF
obstructs every layer from M1 to M9 over the whole outline. The chip's
signals must therefore route around the block, and only the kit's Pad
layer above M9 is open. The M9 straps are 1.6 µm wide, VSS and VDD in turn
every 2.7 µm, and they are the block's power pins. The LEF gives no halo.
The channels between the tiles and the strip at the east end are
placement keep-outs inside the block and ask nothing of the chip.

3 Power
=======

The static drop limit of 2% per rail is shared out as 0.5% inside the tile
and 1.5% for the block's grid. Release 1.1 reads 0.35% in the tile and
1.26% (8.82 mV) in the block's grid with the pattern below (run 030), so
the two levels add up to 1.61%. The block drew 245.2 mW at full load and
13.69 mW idle at TT in the own idle-power check (run 030), or 2.47 W/mm²
over its outline at full load, and 216.4 mW over the sign-off's workload.
Release 1.0 read 0.23% and 1.34% (run 018).

The block's drop counts each tile at the power of the tile's own sign-off
run, so the block's figure holds only once that run has passed on the same
tile layout (run 020). On release 1.0's layout, with each tile at its
power in the full-load window of the workload, 23.53 mW instead of its
21.26 mW average, the block's grid dropped 1.48% on VDD (run 020); that
trace was not repeated on release 1.1.

Release 1.2 adds four cells to each tile and keeps both grids. Its release
run (run 032) read the tile at 17.57 mW and 0.35% of drop, and the block
at 216.4 mW and 1.26% of drop, as release 1.1's.

The block's drop is computed with a stand-in bump pattern, because the
chip's pattern is not known. The pattern is given as the ``[power]``
sources of the block's sign-off configuration and is summed up below.

==========================  ====================================================
Item                        Stand-in pattern
==========================  ====================================================
Bump                        16 µm square
Pitch along a row           43.2 µm, 18 VDD and 17 VSS bumps a row
Rows                        four, 33.48 µm apart, at y = 14.04 (VDD),
                            47.52 (VSS), 81.00 (VDD) and 114.48 µm (VSS)
Bump centres in x           VDD 10.8 + 43.2k µm (k = 0 to 17),
                            VSS 32.4 + 43.2k µm (k = 0 to 16)
Bumps a rail                36 VDD and 34 VSS, written by
                            ``scripts/power_sources.py`` from the routed DEF
Feed                        every M9 strap of the rail wholly under the bump
                            (two or three), at three points over its height
==========================  ====================================================

The figures end at the bumps, so the drop in the bumps, the package and
any grid above M9 is not counted. An offset of the chip's bumps in x
changes little, because a 16 µm bump covers at least two M9 straps of its
rail wherever it lands. Bumps that are farther apart on a rail, or
smaller, raise the drop, and only 0.16% of the block's 1.5% is left. In
that case the chip's bump positions, in the block's coordinates, must
replace the stand-in sources, and the sign-off's drop check must be run
again on the block.

4 Clocks
========

The block has two clocks, which are asynchronous to each other. ``clk``
enters on M7 at the north edge and drives a balanced H-tree to the twelve
tiles and the top's registers. ``cfg_clk`` enters at the west edge and
drives the register port. Both must be driven with the slew of a
``BUFx4_ASAP7_75t_R`` or better, and the constraints assume a clock slew
of 50 ps at the pins.

The insertion delays of release 1.1 (run 030) are listed below. They run
from the ``clk`` pin to the registers, the tiles' registers included, on
the sign-off's parasitics joined at the tiles' pins.

=============================  ===============  ===============  ===============
Figure (run 030, flat)         SS               TT               FF
=============================  ===============  ===============  ===============
Block, earliest register       411.2 ps         305.2 ps         241.6 ps
Block, mean                    431.6 ps         321.9 ps         260.1 ps
Block, latest register         449.1 ps         334.6 ps         274.3 ps
Block skew                     37.9 ps          29.3 ps          32.7 ps
Tile alone, insertion, skew    229.6, 20.7 ps   163.5, 14.8 ps   129.2, 16.9 ps
=============================  ===============  ===============  ===============

Release 1.2 keeps the clock trees of both levels. Its release run
(run 032) gave the same figures at every corner.

Port budgets count from the block's mean register arrival. The chip's
tree should therefore reach the block's ``clk`` pin about 430 ps (SS)
before it reaches the registers that talk to the block's ports. The
timing views carry this delay in their clock tree arcs. ``cfg_clk`` has
about 100 ps of insertion at SS (section 1), and the register port's
budgets are wide enough that its balance is not critical.

5 Resets
========

``rst_n`` resets the core and the tiles, and ``cfg_rst_n`` the register
port. Each is asserted asynchronously and released through a two-stage
synchronizer, and they may be asserted and released in any order. The
behaviour of each is given in the interface document (Attention-Gradient
Block: Interface, section 9).

Both clocks must run for a reset to be released, and ``clk`` must run for
the core reset to reach the tiles, which it does one tile a cycle. At
power-up both resets are asserted while the clocks start. Once both are
released, STATUS.CORE_RESET reads 1 until the configuration domain has
acknowledged the core reset, and the first START must wait for it to read
0 (section 6). ``key_in_ready`` and ``query_ready`` rise no earlier than
18 ``clk`` cycles after ``rst_n`` rises.

6 Programming
=============

A pass is programmed over the register port. Registers and outcomes are
given in the interface document (Attention-Gradient Block: Interface,
sections 6 and 7).

1. Read STATUS until CORE_RESET and PENDING read 0. A START while
   CORE_RESET reads 1 has no effect and sets no ERROR.
2. Write KEYS, ROWS, SCALE, DROP_FACTOR, DROP_THRESHOLD, SEED_LO, SEED_HI,
   HEAD, ROW_BASE and KEY_BASE.
3. Write CONTROL.START, then read STATUS. ERROR set means that a write
   since ERROR was last cleared was refused. It is cleared by writing
   STATUS with bit 3 set.
4. Send 17 beats per row on ``query_data``, then 16(N+3) beats on
   ``key_in``.
5. Collect 6N beats of dS on ``ds_data`` and the key beats on
   ``key_out``.

The next pass can be written and started as soon as PENDING reads 0,
while the current pass still runs.

From release 1.2 DROP_THRESHOLD is encoded differently (Attention-Gradient
Block: Interface, section 7.5). For a keep probability P from 1/256 to 1,
software writes the value below.

=======  ======================  ========================
Release  Element kept when       DROP_THRESHOLD for P
=======  ======================  ========================
1.2      draw <= DROP_THRESHOLD  round(256 P) - 1
1.1      draw >= DROP_THRESHOLD  256 - round(256 P)
=======  ======================  ========================

Software written for release 1.1 must change its encoding, and nothing
else of the programming changes. A value T1 of release 1.1 becomes
255 - T1 on release 1.2 for the same keep probability, but the mask is not
the same, so the results equal release 1.1's only when every element is
kept. The ID register reads the same on both releases, so the software
must be built for the release that the chip contains. DROP_THRESHOLD has
no reset value and must be written before the first START after power-up.

7 Neighbours' budgets
=====================

The block's constraints leave the time below to the logic outside each
port in the functional mode, counted from the block's mean register
arrival (Attention-Gradient Block: Specification, section 8.2). For an
input it is the latest that the data may reach the pin, and for an output
what the receiver may spend from the pin to its register, setup included.
The earliest figure is 0 ps at every port, so a sender must hold its data
until its own clock edge and a receiver must need no hold time after it.

=========================================================  ========  ============  =========
Ports                                                      Clock     Outside (ps)  Load (fF)
=========================================================  ========  ============  =========
``key_in_valid``, ``key_in_kv``, ``key_in_acc``            clk       320           --
``key_in_ready``                                           clk       320           5
``key_out_*``                                              clk       340           5
``query_valid``, ``query_data``                            clk       450           --
``query_ready``, ``ds_*``                                  clk       450           10
``scan_in``, ``scan_en``, ``test_mode``                    clk       450           --
``scan_out``                                               clk       450           10
``scan_cfg_in``                                            cfg_clk   450           --
``scan_cfg_out``                                           cfg_clk   450           10
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``    cfg_clk   4,000         --
``reg_rdata``, ``reg_ack``                                 cfg_clk   4,000         10
=========================================================  ========  ============  =========

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``. In the
shift mode every port has 4,000 ps. ``rst_n`` and ``cfg_rst_n`` have no
budget, because each is synchronized inside.

``key_out`` has no ready, so its receiver must accept every beat. Two
blocks chained directly, ``key_out`` of one into ``key_in`` of the next,
were timed in OpenSTA on the hand-off build's views, with both ``clk``
pins on one net and no wire between the blocks. Setup was met by 182.9 ps
at SS and hold by 118.4 ps at FF, which bounds the wire and the clock
skew between two chained blocks.

8 What the views leave out
==========================

The LEF and the Liberty views describe the block at its ports only. They
leave out the items below, which are covered elsewhere or not at all.

==========================================  ===============================================
Item                                        Covered by
==========================================  ===============================================
Internal timing, crossings, exceptions      the block's sign-off (run 030 for release 1.1)
Shift-mode timing                           ``attn_grad_shift.sdc`` on netlist and SPEF
Scan chain order and lengths                the block's netlist
Power, leakage and power states             the netlists and SPEF, figures in section 3
Noise and crosstalk delay                   not covered by the views
Clock gates inside (one a tile, one in      their delay is in the clock tree arcs, their
the top)                                    enables are internal
Antenna information                         not needed, the kit has no antenna rules
Routing over the block                      none, every metal layer is obstructed
==========================================  ===============================================

The block contains no latches besides those inside its clock gates. Its
views are written from the tile's views, not from the tile's netlist, so
they carry the tile views' difference from flat timing, at most 1.5 ps at
SS on the layout of release 1.1 (run 028).

Each port arc of the block's views is compared with flat timing of the
block, every tile as its routed netlist, by ``make grad-model-compare``.
The flat side reads one SPEF in which ``scripts/timing/merge_spef.py``
joins the block's nets and the tiles' at the tiles' pins; read one SPEF
at a time, the timer lost part of the tile's wire on every net across a
tile's edge (run 028). Both sides take the functional constraints without
port drivers, with port delays counted from the clock at the ``clk`` and
``cfg_clk`` ports, as the chip sees them. The resets, whose bounds ignore
clock latency, are compared as recovery arcs at an input delay of 0. The
worst difference of setup or hold slack, rise or fall, at any of the 587
signal port bits is 2.4 ps at SS, 2.0 ps at TT and 1.5 ps at FF on the
layout of release 1.1 (run 028), against a limit of 10 ps. With the
earlier reading the same layout gave 11.1 ps at SS (run 027), and release
1.0.1 gave 5.7 ps at SS (run 023). The views are written with the router's inputs timed one
by one, as the sign-off timer times them; with its default they read up
to 15.8 ps pessimistic on the hold arcs of ``key_in_kv`` and
``key_in_acc`` (run 023). On release 1.2 (run 032) the tile's views were
within 1.5 ps of flat timing at every tile port, and the block's views
within 2.4 ps at every block port.

9 Known limits
==============

Release 1.1 (tag ``v1.1``) passed the sign-off at both levels with
``--release`` in run 030, and release 1.0.1 (tag ``v1.0.1``) in run 029.
Release 1.2 (tag ``v1.2``) passed the sign-off at both levels with
``--release`` on its ECO configurations in run 032, after the ECO of run
031. The hand-off has the limits below.

- Release 1.2's views are made from release 1.1's routed databases by the
  keep-rule ECO, so its hand-off needs a build of release 1.1 in the same
  build folder first.

- The block's constraints name their port drivers unconditionally, so the
  views are written from a copy without them. In the hand-off build a
  slow view written from the constraints as they stand came out
  byte-identical, so with the present router the copy changes nothing.
- The router warns that the views leave out the exceptions that end at
  internal cells (``-to``). Those are the block's clock crossings, which
  have no port arcs.
- Port delays at the block's edge count from the register nearest the
  mean clock arrival. Timing on the tile views may pick another register
  than flat timing: in run 018 it arrived 7.8 ps earlier at SS, while in
  run 030 both picked the same register at every corner. Port budgets at
  the chip level should allow for that.
- The drop figures hold for the stand-in bump pattern only (section 3).
- ``make handoff`` ran from an empty build folder in run 030, whose
  view checks gave release 1.1's figures of section 1.
