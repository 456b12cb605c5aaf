.. ===========================================================================
.. 015_idle_power.rst      Idle power of the block against full load
.. ===========================================================================

==================================
Run 015: Idle Power
==================================

1 Result
========

With the clock running and no keys, the block draws 6.25% of its full-load
standard-cell power at the typical corner, against a limit of 15%. The
figure is composed from twelve copies of the routed tile of run 007 and the
top of run 012, each simulated as a netlist in the simulator and timed in
OpenSTA with its typical parasitics. ``make idle-power`` prints the
windows and the verdict below (2 min 39 s on four CPUs).

::

    Window     From, to (ns)             Own cells   Internal  Switching    Leakage      Clock Annotated
    tile_load  285.881 to 1208.516       23.527 mW  15.045 mW   8.436 mW   0.046 mW   3.415 mW    99.99%
    tile_idle  648.572 to 1176.701        1.410 mW   1.011 mW   0.330 mW   0.069 mW   0.150 mW    99.99%
    top_load   2650.190 to 6140.750       5.824 mW   4.188 mW   1.633 mW   0.002 mW   1.684 mW   100.00%
    top_idle   10484.861 to 11393.861     1.097 mW   0.724 mW   0.371 mW   0.003 mW   0.480 mW   100.00%
    Block, 12 tiles and the top: load 288.151 mW, idle 18.018 mW
    Idle against full load: 6.25%, limit 15%
    PASS idle-power

2 Method
========

The tile's routed netlist runs the tile testbench. The load window of the
``+test=stream`` run opens at the first k/v beat and closes when wake first
falls, which spans the first pass of 48 keys with 20% bubbles (1,015
cycles, 816 with a beat). The idle window of the ``+test=idle`` run opens
twenty cycles after the first pass has drained and closes when wake rises
again (581 cycles, none with a beat). It follows a pass so that the
datapath holds known values instead of the netlist's X start. The top's
netlist runs the block testbench's ``+test=workload`` with the tiles as
netlists, and its own nets are dumped over the windows that the testbench
prints (``load_start_ns`` to ``load_end_ns`` and ``idle_start_ns`` to
``idle_end_ns``). In its power session the tiles are the typical timing
view, so the top's own cells are the groups outside the macro group.

Each dump holds the nets of one level. ``scripts/power/vcd_saif.py``
counts their toggles and their time at 0, 1 and X inside the window and
writes them onto every cell pin that the nets reach, because OpenSTA takes
activity on pins and leaves nets alone. The block figures are

    load = 12 x tile load + top load, idle = 12 x tile idle + top idle.

The inputs are listed below. They were copied into
``build/checks/power/inputs`` and named on the command line, because the
default sign-off folder of the tile holds no parasitics.

==========================  ===============================================================
Input                       Source
==========================  ===============================================================
Tile netlist                routed tile of run 007 (sign-off copy, ``layout/final.v``)
Tile parasitics, TT         that sign-off's ``parasitics/TT.spef``
Top netlist                 routed block of run 012 (``build/signoff/grad_timing``)
Top parasitics, TT          that sign-off's ``parasitics/TT.spef``
Tile timing view, TT        ``build/attn_tile/attn_tile_typical.lib``
Libraries                   ASAP7 NLDM, TT, RVT, LVT and SLVT
Constraints                 ``attn_tile_func.sdc`` and ``attn_grad_func.sdc``, propagated clocks
==========================  ===============================================================

::

    make idle-power CHECKS_CPUS=0-3 \
      CHECKS_TILE_NETLIST=build/checks/power/inputs/attn_tile.v \
      CHECKS_GRAD_NETLIST=build/checks/power/inputs/attn_grad.v \
      CHECKS_TILE_SPEF=build/checks/power/inputs/attn_tile_%.spef \
      CHECKS_GRAD_SPEF=build/checks/power/inputs/attn_grad_%.spef \
      CHECKS_TILE_VIEW=build/checks/power/inputs/attn_tile_%.lib

The tile annotates 162,608 of its 162,618 pins. The ten left are outputs
without a load, nine of them CON pins of half adders. The top annotates
every pin.

3 Where the Idle Power Goes
===========================

The tile's root gate closes in the idle window, and its clock power drops
from 3.415 to 0.150 mW. What is left is mostly the abutted inputs, as
listed below. The tile testbench keeps random data on ``kin_kv`` and
``kin_acc`` while their valid bits are low, and it keeps dS traffic on the
chain in 11 (later 4) of every 16 slots. These reach the hold buffers and
the always-on chain registers.

==================================  =========  =======
Cells (tile idle window)            Power mW   Cells
==================================  =========  =======
Hold buffers                        0.790      1,835
Always-on dS chain registers        0.153      102
Clock tree and root gate            0.150      300
Input buffers                       0.127      218
Others                              0.190      39,422
==================================  =========  =======

In the block's idle window no tile makes dS and the top holds the chain's
data, so the tile figure overstates block idle. The top's idle power is
mostly its clock trunk to the tile pins (0.480 mW), which no gate stops.

4 Checks on the Figure
======================

The top's load figure agrees with sign-off's figure for run 012 (5.27 mW over
the whole workload, 260.43 mW less 255.16 mW for the tiles). The tile's
load figure also agrees with sign-off's 21.26 mW for the whole stream run,
reset and drain included. Setting the top's idle power equal to its load
power gives 7.89%. Taking sign-off's 21.26 mW as the tile's load gives 6.9%.

The check was seen to fail on bad input in three ways:

- The top's window file was written with load and idle swapped. The sum
  stayed at 8.03%, but the level check failed with
  ``top: idle window 5.824 mW, not below the load window's 1.097 mW``.
- With the default inputs it failed with ``missing input
  build/signoff/attn_tile/parasitics/TT.spef``.
- A dump cut short ended the conversion with ``the dump stops before the
  window closes at 1176.701 ns``.

5 Not Checked
=============

Activity comes from a simulation without cell delays, so glitch power is
left out. The tiles run in their own testbench, not inside the block. A
dump of all twelve tiles in the block's windows had reached 1.4 GB
halfway through the load window and was stopped. Every tile counts with
the stream run at position 5 for load and the idle run at position 11 for
idle. Only the typical corner is computed.
