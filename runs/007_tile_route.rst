.. ===========================================================================
.. 007_tile_route.rst      Tile reshaped, clocked, routed and timed
.. ===========================================================================

==============================
Run 007: Tile Routed to GDS
==============================

1 Floorplan
===========

The tile is now 60.48 x 133.92 um (140 x 0.432 um by 496 rows), die and
core alike, which brings the block of twelve tiles to 806.1 x 133.92 um, an
aspect ratio of 6.02. The core of 8,099.5 um2 keeps the area of run 003.
The derivation stands in ``flow/attn_tile/config.mk``. The 232 pin pairs
lie on M4 at 0.528 um spacing, each east output at the height of its west
input, and clk is on the west edge at 66.972 um. The run takes the RTL of
commit a7748a4, whose tile sources equal those of commits 12d5aab and
afaa909.

2 Flow
======

The flow now repairs at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast one (FF, 0.77 V) for hold, with margins of 10 ps over the
constraints' own uncertainty. The tree is built with BUFx12f, BUFx8 and
BUFx6f in LVT, 24 registers a leaf at most, and clock wires estimated with
M5's resistance. Port delays refer to the mean clock arrival once the tree
stands, so the constraints are read again after the tree and before the
repair. Detailed routing started with global routing at +24 ps and no
overflow. Rows are filled with fillers of each threshold, without decaps.

The taller outline placed at -79 ps (ideal clocks, both corners), against
+29 ps in the old outline. The worst paths ran from ``u_dot.total_3[0][0]``
through slew buffers on long wires. The repair after the tree took the
tile to +12.7 ps and added 1,696 hold buffers, mostly behind the inputs,
whose minimum delay of -70 ps places the hold buffers of abutted paths in
this tile, and on the scan chains.

The table below compares the stages.

=================  =========  =========  ==========  ===========  ======
Stage              Setup      Hold       Cell area   Utilization  Cells
                   (ps)       (ps)       (um2)
=================  =========  =========  ==========  ===========  ======
Placement          -79.2      -76.2      5,587       69.0%        39,111
Clock tree         +12.7      +10.0      5,824       71.9%        --
Global route       +24.1      --         5,853       72.3%        --
Routed, sign-off   +29.6      +3.5       5,853       72.3%        41,877
=================  =========  =========  ==========  ===========  ======

Cell area counts taps, and cells count neither taps nor fill. The routed
tile has 299 clock buffers, 3,541 repair buffers, 3,780 repair inverters
and 9.8% of its cells in SLVT.

A trial with a hold margin of 20 ps (run 008) added 2,942 hold buffers in
place of 1,835 and reached global routing at +15.9 ps and 73.3%. The
closest hold ends at sign-off are the inputs to the always-on dS registers,
whose window already covers the skew and variation between tiles, so the
margin of 10 ps stays.

3 Sign-off
==========

``signoff run signoff/attn_tile.toml --only slack,electrical,clocks``
passed all three checks:

::

    PASS  electrical   19 of 19 items passed, 422 s
    PASS  slack        30 of 30 items passed, 423 s
    PASS  clocks       10 of 10 items passed, 868 s
    figures: period_ns=0.909 setup_slack_ns=0.029555 hold_slack_ns=0.003496

The worst setup path at SS runs from ``u_store.q_row[256]`` to
``u_stream.in_acc[35]``, and the worst hold path at FF from ``dsin_valid``
to ``u_always_on.dsout_data[10]``. The slacks of each corner are listed
below, with the register clock arrivals of the same run.

======  =========  =========  =========  =========  ==========
Corner  Setup      Hold       Arrival    Skew       Clock slew
        func (ps)  (ps)       mean (ps)  (ps)       (ps)
======  =========  =========  =========  =========  ==========
SS      +29.6      +27.2      179.6      9.1        --
TT      +80.1      +15.6      129.1      11.5       26.5
FF      +97.5      +3.5       101.3      12.5       --
======  =========  =========  =========  =========  ==========

Shift mode has at least 3,597 ps of setup slack and the hold slacks of
func. The skew is from ``make tile-timing``, which agrees with sign-off's
slacks within 2 ps. Sign-off's largest skew is 13.3 ps and its port skew
8.4 ps.

The detailed router ended with 0 violations in its fifth pass, on
170,661 um of wire (M2 36,148, M3 61,749, M4 44,485, M5 28,277). The
routed tile is drawn in ``attn_tile_route.png``.

4 Whole sign-off
================

The first whole run failed four checks. The bench passed with a pending
row left over from before the testbench, so the row went. The rtl check
found 184 registers of the dot lanes whose next states differ from the
RTL:

::

    FAIL  rtl          4 of 5 items passed, 1749 s
            fail registers: 184 of 6274 registers' next states differ from
            the RTL: u_dot.row_carry_2[0][0], u_dot.row_carry_2[0][10], ...

They are the carry-save row registers (``row_sum_2``, ``row_carry_2``,
``row_ones_2``) and the sign registers ahead of them, among which the
symmetric merge lets synthesis trade bits. The routed netlist was proved
equal to the RTL with ``scan_en`` at 0 (``make equiv-tile`` on
``6_final.odb``), and the registers are listed under ``[[retimed]]`` in the
tile's sign-off configuration. The bench caught 22 of 30 mutants, short of
85%, and the record check had no row yet.

The second whole run, with ``--record``, passed all but the mutants'
pending row, which nothing failed under any more:

::

    PASS  rtl          6 of 6 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 1772 s
    FAIL  mutants      2 of 3 items passed, 1892 s
            fail pending/*: nothing fails under the pending row
            attn_tile:mutants: remove the row
    figures: synth_cells=34802 die_area_um2=8099.5 cell_area_um2=5809.6
      wire_length_um=1.7066e+05 power_mw=21.263 period_ns=0.909
      setup_slack_ns=0.029555 hold_slack_ns=0.003496

The bench then caught 26 of 30 mutants (86.7%) and all 20 in control.
Power on the workload is 21.3 mW. DRC ran the flow's deck on 36 of the
die's 98 windows.

The third whole run, with the row removed, signed the tile off:

::

    PASS  mutants      2 of 2 items passed, 1819 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults

The sign-off runs read the RTL of the working tree, which moved to commit
eb51035 during them. Its tile synthesizes to a netlist identical to that of
a7748a4 byte for byte, so the layout stands for it.

5 Not checked
=============

The scan chains were not flushed in simulation, and the block has not yet
been placed with the new outline and the routed views.
