.. ===========================================================================
.. integration.rst      Integration notes of the attention-gradient block
.. ===========================================================================

===========================================
Attention-Gradient Block: Integration Notes
===========================================

1 Deliverables
==============

The block is delivered as a hardened macro with a hardened tile inside
it. ``make handoff`` builds every view under ``build/handoff/`` from a
clean checkout, and the views are listed below.

=====================================  =======================================================================
View                                   Content
=====================================  =======================================================================
``attn_tile.lef``                      Tile abstract: outline, M4 signal pins, M5 power pins
``attn_tile.gds``                      Tile layout
``attn_tile_{slow,typical,fast}.lib``  Tile timing views at SS, TT and FF, one corner a session
``attn_tile.v``                        Tile routed netlist
``attn_tile_*.spef``                   Tile parasitics at each corner, extracted as the sign-off extracts them
``attn_tile_pins.csv``                 Tile pin order: pin, direction, use, edge, layer, offset
``attn_grad.gds``                      Block layout with the twelve tile layouts merged
``attn_grad.v``                        Block routed netlist, tiles as instances of ``attn_tile``
``attn_grad.spef``                     Block parasitics from the router's extraction
``attn_grad_pins.csv``                 Block pin order
``*_func.sdc``, ``*_shift.sdc``        Constraints of each level in each mode
=====================================  =======================================================================

2 Placement in the core
=======================

The block is 806.112 µm wide and 133.92 µm high (run 010). Its key stream,
query load, dS, register and scan ports are on the west edge, ``key_out``
and the clock scan outputs on the east edge, and ``clk`` on the north edge
at x = 409.536 µm. The block routes signals up to M7, so the core's routing
may cross it on M8 and above only where the block's own M8 and M9 straps
leave room. M9 carries the block's power pins.

Blocks of the chip can be chained east to west, with the ``key_out`` of
one feeding the ``key_in`` of the next. ``key_out`` has no ready and its
neighbour must accept every beat. The specification's output budget of
340 ps leaves the neighbour 540 ps.

3 Clocks and resets
===================

``clk`` must reach the north pin with the slew of a ``BUFx4_ASAP7_75t_R``
driver or better. The block's own tree inserts about 370 to 400 ps at the
slow corner (run 010) to its registers, and port budgets count from the
mean arrival at them, so the core's tree should balance the block's
``clk`` pin 380 ps earlier than the registers it talks to. ``cfg_clk`` is
asynchronous to ``clk``.

``rst_n`` and ``cfg_rst_n`` may be asserted at any time and in any order.
The behaviour of each reset alone is given in the interface document
(Attention-Gradient Block: Interface, section 9).

4 Power
=======

The static IR-drop limit of 2% per rail is shared out as 0.5% inside the
tile and 1.5% for the block's grid. The block's drop is computed with
feed points on its M9 straps at a bump pitch that stands in for the
chip's, and is stated in ``runs/``. The chip's bumps must sit no further
apart than that pitch.

The block's idle power (clock running, no keys) is held by the tiles' root
clock gates, which close once a pass has ended and the tile is empty.

5 Programming
=============

A pass is programmed over the register port as follows.

1. Read STATUS until PENDING reads 0.
2. Write KEYS, ROWS, SCALE, DROP_FACTOR, DROP_THRESHOLD, SEED_LO, SEED_HI,
   HEAD, ROW_BASE and KEY_BASE.
3. Write CONTROL.START.
4. Send 17 beats per row on ``query_data``, then 16(N+3) beats on
   ``key_in``.
5. Collect 6N beats of dS on ``ds_data`` and 16(N+3) beats on ``key_out``.

The next pass can be written and started as soon as PENDING reads 0,
while the current pass still runs.

6 Known limits
==============

Both levels are signed off (run 018), and ``signoff/pending`` lists no open
item. Port delays at the block's edge count from the register nearest the
mean clock arrival. Timing on the tile views sees only the top's registers
and picks a top register, which at SS arrives 7.8 ps before the register
that flat timing picks (run 018). Port budgets at the chip level should
allow for that difference.
