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

Release 2.2 changes the block alone. No wire of its clock trunk spans
more than one tile pitch, so that every clock pin stays within the
constraints' 75 ps on clock paths, and the block's clock tree and routing
are new. Its RTL and placement are release 2.1's, and the tile is release
2.0's. Release 2.2's views were written by its release run, run 038, from
an empty build folder, and ``make handoff`` checked them there. The
figures in these notes are from runs 033 and 034 for the tile, whose
layout is unchanged, and from runs 037 and 038 for the block, unless
another run is named. Releases 1.1 (tag ``v1.1``, commit 3742418), 1.2
(tag ``v1.2``, commit 9c8fcbb), 2.0 (tag ``v2.0``, commit 1222c03) and
2.1 (tag ``v2.1``, commit 4062436) stay as released. Each is reproduced
by checking out its tag and running ``make signoff`` there.

The views are written at 1.2 GHz, from the functional constraints with
``PERIOD`` at 833 ps. Liberty arcs do not depend on the period, so the
same views serve the 1.1 GHz grade (section 4).

The views are listed below with their corner or mode and the run that
wrote each release's. Release 2.2 takes the views marked "as 2.0" from
release 2.0, whose release run (run 034) wrote them, and those marked
"as 2.1" from release 2.1 (run 036). The corners SS, TT
and FF are named ``slow``, ``typical`` and ``fast`` in the file names,
and the modes ``func`` and ``shift``.

================================  ==========================================================  ============  ============  ============
View                              Content                                                     Corner, mode  Release 2.1   Release 2.2
================================  ==========================================================  ============  ============  ============
``attn_grad.lef``                 Block abstract: outline, signal pins, M9 power pins         --            as 2.0        as 2.0
``attn_grad_<corner>.lib``        Block timing view, one corner a session                     SS, TT, FF;   run 036       new, run 038
                                                                                              func
``attn_grad_<corner>.spef``       Block parasitics, extracted as the sign-off extracts them   SS, TT, FF    run 036       new, run 038
``attn_grad.gds``                 Block layout with the tile's layout merged                  --            run 036       new, run 038
``attn_grad.v``                   Block routed netlist, tiles as instances of ``attn_tile``   --            run 036       new, run 038
``attn_grad_pins.csv``            Block pin order: pin, direction, use, edge, layer, offset   --            as 2.0        as 2.0
``attn_grad_<mode>.sdc``          Block constraints                                           func, shift   new source    as 2.1
``attn_tile.lef``                 Tile abstract: outline, M4 signal pins, M5 power pins       --            as 2.0        as 2.0
``attn_tile_<corner>.lib``        Tile timing view, one corner a session                      SS, TT, FF;   as 2.0        as 2.0
                                                                                              func
``attn_tile_<corner>.spef``       Tile parasitics, extracted as the sign-off extracts them    SS, TT, FF    as 2.0        as 2.0
``attn_tile.gds``                 Tile layout                                                 --            as 2.0        as 2.0
``attn_tile.v``                   Tile routed netlist                                         --            as 2.0        as 2.0
``attn_tile_pins.csv``            Tile pin order                                              --            as 2.0        as 2.0
``attn_tile_<mode>.sdc``          Tile constraints                                            func, shift   as 2.0        as 2.0
================================  ==========================================================  ============  ============  ============

The outlines, the pin placement and the LEF pin order are those of
release 1.1, with the tile at 57.456 by 128.52 µm and the block at 771.12
by 128.52 µm (section 2). The block's LEF and pin-order file that run
038 wrote equal byte for byte those written from release 2.1's layout,
rebuilt from commit 98abe88 (run 037), and the tile's views are release
2.0's. A chip that has placed release 2.1 therefore keeps its floorplan
and its routing to the block, and must read the block's netlist, timing
views, parasitics and GDS of release 2.2 again.

The sign-off runs with ``--record`` gave the figures below, for the tile
from run 033 and for the block from run 037. The block's figures count
its own cells, without the tiles. At 909 ps the block's setup slack was
+108.1 ps.

===============================  ============  ============
Figure                           Tile          Block
===============================  ============  ============
Setup at SS, 833 ps              +27.3 ps      +32.1 ps
Hold at FF                       +8.1 ps       +8.6 ps
Placed cells                     36,481        13,616
Cell area                        5,412.2 µm²   1,918.0 µm²
===============================  ============  ============

The kit has one set of extraction rules, so the three SPEF files of a
level hold the same values under the names of their corners. Both levels
deliver the sign-off's extraction. On run 018's layout the router's
extraction, which earlier hand-offs delivered, held 11% more capacitance
than the sign-off's.

The timing views are written in the functional mode, from the functional
constraints without their port drivers, and hold only the ports' arcs.
``make handoff`` requires every port of the LEF to have a pin of the same
direction in each view, and the clock-to-output range to shrink from SS
to TT to FF at every output. Four ports of the block have no arcs by
design. ``reg_addr[1:0]`` select nothing (Attention-Gradient Block:
Interface, section 7.1), and ``scan_en`` and ``test_mode`` are held at 0
in the functional mode. Release 2.2's block views hold 589 pins and 1,172
timing groups, 585 ports with arcs, at every corner, as in release 2.1,
and its tile views 465 pins, all with arcs (run 038).

The GDS holds every cell that it uses, with the kit's cell names and its
database unit of 0.25 nm.

2 Placement
===========

The block is 771.12 µm wide and 128.52 µm high, as in releases 1.1 and
1.2 (run 027), 476 rows of 0.27 µm, so both its north and south edges lie
on a ground rail. It was built and checked in R0 only. Its outline lies
on the grid of 0.432 µm sites and 0.27 µm rows, and it should be placed on
that grid, so that its pins meet the chip's tracks. Its pins are listed
below, with offsets from its south-west corner as release 1.1 placed them
(run 027).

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
and 1.5% for the block's grid. The power grids of both levels are drawn
by the scripts and settings of release 1.2. The figures of release 2.2's
release run (run 038) are listed below.

==========================================  ==============  ==============
Figure (run 038)                            1.2 GHz         1.1 GHz
==========================================  ==============  ==============
Tile workload power                         19.04 mW        17.45 mW
Tile static drop                            0.369%          0.339%
Block workload power, tiles included        234.7 mW        215.1 mW
Block static drop                           1.370%          1.253%
==========================================  ==============  ==============

At 1.2 GHz the block keeps 0.13% of its 1.5% (9.59 mV of drop), against
0.24% for release 1.2 at 909 ps (run 032). The specification had
estimated 1.44% at the power aims of the 1.2 GHz grade
(Attention-Gradient Block: Specification, section 8.11).

The block's drop counts each tile at the power of the tile's own sign-off
run, so the block's figure holds only once that run has passed on the same
tile layout (run 020). In the full-load window of the workload a tile
draws more than its average, 23.53 mW against 21.26 mW on release 1.0's
layout, and the block's grid then dropped 1.48% on VDD (run 020). That
window was not measured on releases 2.0, 2.1 and 2.2.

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
smaller, raise the drop, and release 2.2 leaves only 0.13% of the block's
1.5% at 1.2 GHz (run 038). In that case the chip's bump positions, in the block's coordinates, must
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

Release 2.2 has two speed grades, both judged at SS, 0.63 V and 100 C on
the one layout. Their clocks and sign-off configurations are listed below.

=========  ==========  ===========  ==========  ========================================
Grade      ``clk``     ``cfg_clk``  Scan shift  Sign-off configurations
=========  ==========  ===========  ==========  ========================================
1.2 GHz    833 ps      100 MHz      100 MHz     ``attn_tile_1200``, ``attn_grad_1200``
1.1 GHz    909 ps      100 MHz      100 MHz     ``attn_tile``, ``attn_grad``
=========  ==========  ===========  ==========  ========================================

The functional constraints take the ``clk`` period from ``PERIOD``, which
is 833 ps unless it is set, and the 1.1 GHz configurations set it to 909.
The layout is made at 833 ps, so on it a register-to-register path has
76 ps more slack at 909 ps. The tile's port delays follow the period
(section 7).

No wire of the block's clock trunk spans more than one tile pitch, and
every clock pin of the block is within the constraints' 75 ps at every
corner. The worst at SS, 62.6 ps, is on the ``clk`` pin's own net, from
the pin to the trunk's root, with the pin driven by a
``BUFx4_ASAP7_75t_R`` as the constraints assume (run 037); a slower
clock at the pin raises it. At SS the tile's tree reaches its latest
register in 254.7 ps with 13.1 ps of skew, and the block's, flat, in
510.9 ps with 32.1 ps of skew (run 038). In the flow's own timing the tile's mean clock arrival at SS rose
from 209.9 ps on run 033's first layout to 240.4 ps on its second, with
11.9 ps of skew. For comparison, release 1.1's block had
the insertion delays below (run 030), from the ``clk`` pin to the
registers, the tiles' registers included, on the sign-off's parasitics
joined at the tiles' pins.

=============================  ===============  ===============  ===============
Figure (release 1.1, run 030)  SS               TT               FF
=============================  ===============  ===============  ===============
Block, earliest register       411.2 ps         305.2 ps         241.6 ps
Block, mean                    431.6 ps         321.9 ps         260.1 ps
Block, latest register         449.1 ps         334.6 ps         274.3 ps
Block skew                     37.9 ps          29.3 ps          32.7 ps
=============================  ===============  ===============  ===============

Port budgets count from the block's mean register arrival. The chip's
tree should therefore reach the block's ``clk`` pin earlier, by the
block's mean insertion, than it reaches the registers that talk to the
block's ports. The timing views carry this delay in their clock tree
arcs. The register port's budgets are wide enough that the balance of
``cfg_clk`` is not critical.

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
   STATUS with bit 3 set. CORE_RESET set means that a core reset has
   dropped the START or abandoned the pass, which is then started again.
4. Send 17 beats per row on ``query_data``, then 16(N+3) beats on
   ``key_in``.
5. Collect 6N beats of dS on ``ds_data`` and the key beats on
   ``key_out``.

The next pass can be written and started as soon as PENDING reads 0,
while the current pass still runs.

From release 1.2 DROP_THRESHOLD is encoded differently (Attention-Gradient
Block: Interface, section 7.5). Releases 2.0, 2.1 and 2.2 carry release 1.2's
keep rule in their own sources, so software programs DROP_THRESHOLD exactly as
for release 1.2. For a keep probability P from 1/256 to 1, software
writes the value below.

=======  ======================  ========================
Release  Element kept when       DROP_THRESHOLD for P
=======  ======================  ========================
2.2      draw <= DROP_THRESHOLD  round(256 P) - 1
2.1      draw <= DROP_THRESHOLD  round(256 P) - 1
2.0      draw <= DROP_THRESHOLD  round(256 P) - 1
1.2      draw <= DROP_THRESHOLD  round(256 P) - 1
1.1      draw >= DROP_THRESHOLD  256 - round(256 P)
=======  ======================  ========================

Software written for release 1.1 must change its encoding, and nothing
else of the programming changes. A value T1 of release 1.1 becomes
255 - T1 on releases 1.2, 2.0, 2.1 and 2.2 for the same keep probability, but
the mask is not the same, so the results equal release 1.1's only when
every element is kept. The ID register reads the same on releases 1.1,
1.2, 2.0, 2.1 and 2.2, so the software must be built for the release that the chip
contains. DROP_THRESHOLD has no reset value and must be written before
the first START after power-up.

7 Neighbours' budgets
=====================

The block's constraints leave the time below to the logic outside each
port in the functional mode, counted from the block's mean register
arrival (Attention-Gradient Block: Specification, section 8.2). For an
input it is the latest that the data may reach the pin, and for an output
what the receiver may spend from the pin to its register, setup included.
The earliest figure is 0 ps at every port, so a sender must hold its data
until its own clock edge and a receiver must need no hold time after it.

The outside budgets are the same in picoseconds at both grades. The time
left inside the block is the period less the setup margin of 30 ps and
the outside budget, so every ``clk`` port path has 76 ps less inside at
1.2 GHz. Both are listed below.

=========================================================  ========  ============  ==========  ==========  =========
Ports                                                      Clock     Outside (ps)  Inside at   Inside at   Load (fF)
                                                                     both grades   1.2 GHz     1.1 GHz
                                                                                   (ps)        (ps)
=========================================================  ========  ============  ==========  ==========  =========
``key_in_valid``, ``key_in_kv``, ``key_in_acc``            clk       320           483         559         --
``key_in_ready``                                           clk       320           483         559         5
``key_out_*``                                              clk       340           463         539         5
``query_valid``, ``query_data``                            clk       450           353         429         --
``query_ready``, ``ds_*``                                  clk       450           353         429         10
``scan_in``, ``scan_en``, ``test_mode``                    clk       450           353         429         --
``scan_out``                                               clk       450           353         429         10
``scan_cfg_in``                                            cfg_clk   450           9,520       9,520       --
``scan_cfg_out``                                           cfg_clk   450           9,520       9,520       10
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``    cfg_clk   4,000         5,970       5,970       --
``reg_rdata``, ``reg_ack``                                 cfg_clk   4,000         5,970       5,970       10
=========================================================  ========  ============  ==========  ==========  =========

The register port's 4,000 ps are 40% of the ``cfg_clk`` period, which is
100 MHz in both grades. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R``. In the shift mode every port has 4,000 ps.
``rst_n`` and ``cfg_rst_n`` have no budget, because each is synchronized
inside.

Inside the block the tiles abut, and the tile's constraints give each
abutted port the neighbouring tile's share and the path between the
tiles. The port delays are 441.5 ps at 833 ps and 479.5 ps at 909 ps
(Attention-Gradient Block: Specification, section 8.3).

``key_out`` has no ready, so its receiver must accept every beat. Two
blocks chained directly, ``key_out`` of one into ``key_in`` of the next,
have not been timed on release 2.2's views. Such a chain must be timed on
the views at the chip's grade, with the wire and the clock skew between
the two blocks.

8 What the views leave out
==========================

The LEF and the Liberty views describe the block at its ports only. They
leave out the items below, which are covered elsewhere or not at all.

==========================================  ===============================================
Item                                        Covered by
==========================================  ===============================================
Internal timing, crossings, exceptions      the block's sign-off at each grade
Shift-mode timing                           ``attn_grad_shift.sdc`` on netlist and SPEF
Scan chain order and lengths                the block's netlist
Power, leakage and power states             the netlists and SPEF, figures in section 3
Noise and crosstalk delay                   not covered by the views
Clock gates inside (one a tile, one in      their delay is in the clock tree arcs, their
the top)                                    enables are internal
Antenna information                         not needed, the kit has no antenna rules
Spare cells                                 the netlists and the GDS, section 9
Routing over the block                      none, every metal layer is obstructed
==========================================  ===============================================

The block contains no latches besides those inside its clock gates. Its
views are written from the tile's views, not from the tile's netlist, so
they carry the tile views' difference from flat timing, at most 1.5 ps at
SS on the layout of release 1.1 (run 028).

Each port arc of the block's views is compared with flat timing of the
block, every tile as its routed netlist, by ``make grad-model-compare``.
The flat side reads one SPEF in which ``scripts/timing/merge_spef.py``
joins the block's nets and the tiles' at the tiles' pins. Read one SPEF
at a time, the timer lost part of the tile's wire on every net across a
tile's edge (run 028). Both sides take the functional constraints without
port drivers, with port delays counted from the clock at the ``clk`` and
``cfg_clk`` ports, as the chip sees them. The resets, whose bounds ignore
clock latency, are compared as recovery arcs at an input delay of 0. The
worst difference of setup or hold slack, rise or fall, at any of the 587
signal port bits is 2.4 ps at SS, 2.0 ps at TT and 1.5 ps at FF on the
layout of release 1.1 (run 028), against the specification's limit of
10 ps. With the earlier reading the same layout gave 11.1 ps at SS
(run 027), and release 1.0.1 gave 5.7 ps at SS (run 023). The views are
written with the router's inputs timed one by one, as the sign-off timer
times them. With its default they read up to 15.8 ps pessimistic on the
hold arcs of ``key_in_kv`` and ``key_in_acc`` (run 023). On release 1.2
(run 032) the tile's views were within 1.5 ps of flat timing at every
tile port, and the block's views within 2.4 ps at every block port.
``make signoff`` runs the same comparisons. On release 2.2 the tile's
views were within 1.2 ps of flat timing and the block's within 1.8 ps
(run 038).

9 Spare cells
=============

The tile and the top carry groups of spare cells, so that a later change
can be made in the metal layers alone. The groups are placed on a grid of
14.28 µm after the scan stitch by ``flow/scripts/spares.tcl``, with
``SPARE_PITCH`` set in both levels' settings, and are legalized with the
other cells. Every spare instance is named ``spare_g<NN>_<kind>``. Each
group contains the ten RVT cells below.

=========  =====================
Kind       Cell
=========  =====================
tie        TIELOx1_ASAP7_75t_R
inv1       INVx1_ASAP7_75t_R
inv2       INVx2_ASAP7_75t_R
nand2      NAND2x1_ASAP7_75t_R
nand3      NAND3x1_ASAP7_75t_R
nor2       NOR2x1_ASAP7_75t_R
aoi21      AOI21x1_ASAP7_75t_R
oai21      OAI21x1_ASAP7_75t_R
buf        BUFx2_ASAP7_75t_R
flop       DFFHQNx1_ASAP7_75t_R
=========  =====================

The groups of each level are counted below (run 033).

======================  ======  ======  ===========
Level                   Groups  Cells   Area
======================  ======  ======  ===========
Tile                    36      360     38.8 µm²
Top, own cells          9       90      --
Block, with 12 tiles    441     4,410   --
======================  ======  ======  ===========

Every input of a group is tied low by the group's TIELO cell, and every
output is left open. Gates and ties are dont_touch, so repair and
resizing keep them. Each spare flop is clocked behind the same clock gate
as the registers around its group, and in the top the one nearest the
register file is on ``cfg_clk``. No spare lies on a scan chain, so a
spare flop that a metal-only change puts to use is outside the scan
chains. ``make tile-check`` and ``make grad-check`` check the groups of
each level, and ``make tile-spares-picture`` draws the tile's groups into
``runs/attn_tile_spares.png``.

10 Known limits
===============

Release 2.2's release run is run 038, which writes its views. Release
1.1 (tag ``v1.1``) passed the sign-off at both levels with ``--release``
in run 030, release 1.2 (tag ``v1.2``) in run 032, release 2.0 (tag
``v2.0``) in run 034 and release 2.1 (tag ``v2.1``) in run 036. The
hand-off of release 2.2 has the limits below.

- The ID register reads the same on releases 1.1, 1.2, 2.0, 2.1 and 2.2,
  so software cannot tell them apart from the block (section 6).
- The sign-off's ``electrical`` check holds clock pins to the data limit
  of 150 ps, not to the constraints' 75 ps on clock paths. The project's
  ``make slew-check`` holds both levels' clock pins to it (section 4).
- The block keeps 0.13% of its 1.5% drop at 1.2 GHz, and the drop of the
  full-load window was not measured (section 3).
- Two blocks chained directly have not been timed on release 2.2's views
  (section 7).
- A spare flop used by a metal-only change is outside the scan chains
  (section 9).
- The block's constraints name their port drivers unconditionally, so the
  views are written from a copy without them.
- The router warns that the views leave out the exceptions that end at
  internal cells (``-to``). Those are the block's clock crossings, which
  have no port arcs.
- Port delays at the block's edge count from the register nearest the
  mean clock arrival. Timing on the tile views may pick another register
  than flat timing: in run 018 it arrived 7.8 ps earlier at SS, while in
  run 030 both picked the same register at every corner. Port budgets at
  the chip level should allow for that.
- The drop figures hold for the stand-in bump pattern only (section 3).
