.. ===========================================================================
.. specification.rst      Specification of the attention-gradient block
.. ===========================================================================

=======================================
Attention-Gradient Block: Specification
=======================================

1 Design
========

The attention-gradient block (``attn_grad``) computes the backward pass of
attention for twelve query rows at a time. It contains a control top and
twelve copies of one hardened tile (``attn_tile``) in a single row, on
ASAP7 at 1.2 GHz or 1.1 GHz, without SRAM macros. Keys stream in at the
west edge, cross every tile and leave at the east edge. Each tile holds
one query row, forms s = q·k and dp = dO·v for every key that passes,
recomputes the probability p, regenerates the dropout mask, returns dS to
the top and adds its share into the running dK and dV that travel with
the key. The top loads the query rows, collects dS, serves the register
port and controls the tiles' clocks. Ports, protocols and registers are
given in the interface document (Attention-Gradient Block: Interface).

The sizing parameter is ``LANES``, the number of elements of k and of v
that a tile takes in each cycle. It is 4, the top of its range of 2 to 4.

This document describes release 2.0, a new layout with the ports and
registers of release 1.2. It has two speed grades, 1.2 GHz and 1.1 GHz,
both at SS, 0.63 V and 100 C, and both grades are judged on the same
layout. The keep rule of the dropout mask (section 2.4) is part of its
sources (section 4.5). Section 8 derives the budgets of both grades and
plans the 1.2 GHz grade from the sign-off figures of release 1.2.

2 Numerics
==========

This section fixes every result bit. The reference model
(``model/attn_model_pkg.sv``) implements it, and the RTL must equal the
model bit for bit. The keep rule of section 2.4 is part of both. Release
1.2 first brought it in as a patch to the sources of release 1.1 and as an
ECO on the routed tile (run 031).

2.1 Formats
-----------

E4M3 follows the OCP FP8 definition: sign, 4-bit exponent with bias 7,
3-bit mantissa, subnormals for exponent field 0 (value m/8 · 2^-6), no
infinity, and S.1111.111 is NaN. The largest magnitude is 448. FP32 and
BF16 are the IEEE 754 binary32 format and its upper 16 bits. The quiet NaN
written by the block is 0x7FC00000 in FP32 and 0x7FC0 in BF16.

2.2 Dot products
----------------

s = Σ q[e]·k[e] and dp = Σ dO[e]·v[e], over e = 0 to 63. Each product of
two E4M3 values is exact as a sign and a 36-bit magnitude with its least
significant bit at 2^-18, and the 64 products are summed exactly in a
43-bit two's-complement integer in units of 2^-18. The sum is converted
once to FP32 with round to nearest, ties to even. A zero sum gives +0. If
any operand of a dot product is NaN, the result is the quiet NaN.

2.3 Probability
---------------

The FP32 operations of this section treat subnormal inputs as zero of the
same sign. The exponent argument is formed in fixed point with 24
fractional bits:

- a = floor(SCALE · s · 2^24), of the exact product, and
  b = floor(L · 2^24), each saturated to the range -2^32 to 2^32 - 1,
- x = a - b, saturated to the same range.

If SCALE, s or L is NaN or infinite, p is the quiet NaN. Otherwise, with
n = floor(x / 2^24) and f = x mod 2^24, the table index is i = f[23:18]
and the interpolation fraction r = f[17:6]. The table holds
T0[i] = round(2^(i/64) · 2^23) for i = 0 to 63 and T0[64] = 2^24, and the
slope T1[i] = T0[i+1] - T0[i]. The significand is

    m = T0[i] + floor(T1[i] · r / 2^12),

which lies in [2^23, 2^24). Then p = m · 2^(n-23) as FP32, +∞ when
n > 127 and +0 when n < -126.

2.4 Mask and dS
---------------

An element is kept when the mask draw of its key (section 2.6) is at most
DROP_THRESHOLD. A threshold T therefore keeps an element with probability
(T + 1)/256: 255 keeps all of them and 0 keeps one in 256. Release 1.1
kept an element when the draw was at least DROP_THRESHOLD, with
probability (256 - T)/256, so that 0 kept all of them and 255 kept one in
256. With keep = 1:

- dp' = fp32_mul(dp, DROP_FACTOR) and p' = bf16_mul(p, DROP_FACTOR).

With keep = 0, dp' = +0 and p' = +0. Then

- t = fp32_add(dp', -D),
- dS = bf16_mul(p, t).

dS is the gradient through dropout. It equals p·(dp - D) in exact terms
whenever every element is kept and DROP_FACTOR is 1. A tile whose
position is not below ROWS has no row: its dS and p' are +0 and its q and
dO count as zero in section 2.5.

``fp32_mul`` and ``fp32_add`` round to nearest, ties to even. ``bf16_mul``
forms the exact product of two FP32 values and rounds it once to BF16,
nearest, ties to even. All three treat subnormal inputs as zero of the
same sign, give a zero of the result's sign when the exact result's
magnitude is below 2^-126, give ±∞ when the rounded magnitude is 2^128 or
more, and give the quiet NaN for a NaN input, ∞·0 and ∞ - ∞. An exact zero
sum is +0, except that (-0) + (-0) is -0.

2.5 Stochastic-rounding accumulate
----------------------------------

Each tile updates each running value a (BF16) of dK and dV by one product
P, dS·q[e] for dK and p'·dO[e] for dV. P is exact, and NaN for an infinite
and a zero factor. A subnormal a counts as zero. With S = a + P exactly:

- If a or P is NaN, or the sum is ∞ - ∞, the result is the quiet NaN.
  Otherwise an infinite operand gives that infinity.
- If S = 0, the result is +0.
- Otherwise, with E = floor(log2 abs(S)) and u = 2^(E-15), Q = floor(abs(S) / u)
  is a 16-bit integer in [2^15, 2^16). With the 8-bit draw d (section 2.6),
  M = floor((Q + d) / 2^8), which lies in [2^7, 2^8]. The magnitude is
  M · 2^(E-7).
- A magnitude below 2^-126 gives +0, and one of 2^128 or more gives ±∞.
  Otherwise the result carries the sign of S.

The eight bits below the last kept bit of the result are thus summed with
the draw, and the magnitude is truncated. Bits of S below u affect Q only
through the borrow of a subtraction, which an implementation keeps with a
sticky bit. A tile without a row applies the rule with P = +0, so its
output never depends on ROWS.

2.6 Random draws
----------------

Both generators use Threefry-2x32 with 20 rounds and the key
(k0, k1) = (SEED_LO, SEED_HI). The rotation constants are 13, 15, 26, 6,
17, 29, 16 and 24, and the key schedule adds 0x1BD11BDA ^ k0 ^ k1 as the
third key word, injected every four rounds. Byte b of an output (x0, x1)
is byte b of the 64-bit value {x1, x0}. The known-answer vectors are:

==========================  ==========================  ==========================
Counter (x0, x1)            Key (k0, k1)                Output (x0, x1)
==========================  ==========================  ==========================
0x00000000, 0x00000000      0x00000000, 0x00000000      0x6b200159, 0x99ba4efe
0xffffffff, 0xffffffff      0xffffffff, 0xffffffff      0x1cb996fc, 0xbb002be7
0x243f6a88, 0x85a308d3      0x13198a2e, 0x03707344      0xc4923a9c, 0x483df7a0
==========================  ==========================  ==========================

With row = ROW_BASE + position and key = KEY_BASE + j for key j of the
pass (32 bits, wrapping):

- Mask draw of key j: byte (key mod 8) of the output at counter
  ({0, HEAD[14:0], row[15:0]}, key div 8).
- Rounding draws of chunk c of key j: the output at counter
  ({1, HEAD[14:0], row[15:0]}, {key[27:0], c[3:0]}). Byte e (0 to 3) rounds
  dK element 4c+e and byte 4+e rounds dV element 4c+e.

Every draw depends only on its indices, whatever bubbles the stream holds.

3 Stream and pipeline
=====================

3.1 Beats and slots
-------------------

A key travels in 16 beats of four k and four v elements. Its running dK
and dV travel in the beats of the key three slots later (48 beats), so a
pass of N keys takes 16(N+3) beats. Inside the block the stream is free
running: a beat moves one stage every cycle and an empty slot is a cleared
valid bit. Backpressure exists only at ``key_in_ready``.

3.2 Latencies
-------------

Each half of a beat crosses a tile in exactly five cycles: the input port
register, three stages and the output port register. The top adds one
register ahead of tile 0, so a beat accepted at edge n leaves the block
after edge n+60.

Chunk 15 of key j enters a tile 33 beats before chunk 0 of its dK/dV. The
dot lanes take three cycles to the final sums and two to the FP32
rounding, and the scalar unit has 27 cycles, one fewer than the 28
available, from its FP32 inputs to the dS and p' queue. The queue has three
entries, because with a stall after key j+2 the results of keys j, j+1 and
j+2 are all waiting. The accumulate lanes read an entry at the key's dK/dV
chunk 0 and hold it for its 16 chunks.

At two lanes a key beat is still a single cycle on ``kin`` and ``kout``,
and the cycle after it carries no key beat. The tile presents the beat to
its lanes in two cycles, elements 0 and 1 first and elements 2 and 3
second. For the second presentation the input port register holds dK/dV
elements 2 and 3, and k/v elements 2 and 3 are read from the next stage.
The accumulate lanes write the second pair from their last stage straight
into the output port register and keep the first pair one cycle in their
result register, so the whole beat, with all four dK and dV elements
updated, leaves five cycles after it entered. The dot lanes finish one
cycle later than at four lanes. This costs nothing, because the 33 beats
between chunk 15 of a key and chunk 0 of its dK/dV take at least 66
cycles.

3.3 Rate
--------

At four lanes a tile takes a key every 16 cycles, and the block produces
twelve score elements per 16 cycles (750 per 1000 cycles) while keys
stream. The time of a pass, given in the interface document
(Attention-Gradient Block: Interface, section 6), counts the load of about
210 beats and the drain, so the rate over whole passes is 98% of the key
rate at N = 1024 and 76% at N = 64. Passes do not overlap, which keeps one
row store per tile.

At two lanes a tile takes two cycles for each beat, the top takes
parameter, query and key beats at most every second cycle, and the
five-cycle crossing is kept.

4 Tile
======

4.1 Units
---------

The tile contains the units below. The plan's estimates are given beside
the cells of the first synthesis (run 001, a build that keeps the units
apart, at four lanes).

===================  ==================================================================  ======  ======
Unit                 Function                                                            Plan    Run 001
===================  ==================================================================  ======  ======
Operand store        q and dO (64 E4M3 each), L, D, pass parameters                      2,000   3,984
Dot lanes            Exact E4M3 products into two 43-bit sums, FP32 rounding             3,000   4,874
Scalar unit          x, p = exp2(x), mask, dS and p' in BF16                             4,500   5,281
Mask generator       Threefry-2x32-20, one round a cycle, one evaluation for eight keys  1,000   1,663
Rounding generator   Threefry-2x32-20 unrolled, one round a stage                        7,500   9,262
Accumulate lanes     dK and dV update with stochastic rounding and flush to zero         5,500   10,901
Stream registers     Five-cycle k/v and load path, valid bits                            1,000   1,199
Always-on control    Reset, wake and position chains, dS chain and queue, gate enable      400     359
Result queue         Three-entry dS and p' queue                                            --     370
Tile control         Load decode, beat counter, pass state                                 600     154
===================  ==================================================================  ======  ======

The flat synthesis of the tile gives 34,802 cells and 6,274 registers,
and the top 9,455 cells. The planned sizes are therefore about 35,000
cells a tile and 9,500 for the top, or about 430,000 for the block after
synthesis and about 480,000 placed. The accumulate lanes are twice their
estimate, because each of the eight elements aligns, adds and normalizes a
16-bit exact sum with its own draw, and the operand store held every word
behind a write-enable multiplexer until its words were put behind clock
gates (section 4.3).

The sizing rule would bring the block nearest 330,000 cells at two lanes.
``LANES`` stays at 4, because the specification's goal of 750 scores per
1000 cycles is met only at four lanes, and the two-lane rate is half of it.

4.2 Generators
--------------

The rounding generator is a 20-stage pipeline of one round each, with the
key injections between stages. It advances only when a dK/dV beat takes
its draw, so its registers hold the next draws and no FIFO is needed. It is
primed during the query load. At two lanes it is half unrolled: ten
stages of two rounds each, one round a cycle, give one evaluation every
two advances, and the upper draw bytes are kept for the beat's second
presentation. The mask generator evaluates one counter in about 21 cycles
and keeps the current and the next group of eight keys. KEY_BASE is a
multiple of eight, so groups never straddle a pass start.

The two-lane tile of a trial synthesis has 32,804 cells against 38,784 at
four lanes (15% fewer, 18% less area), less than the plan's 30%, because
the operand store, the scalar unit and the mask generator do not scale
with the lane count.

4.3 Clocking
------------

Each tile has an always-on clock branch ahead of its root clock gate. It
clocks the reset, wake and position chain registers, the dS chain register
with its queue, and the root gate's enable. The root gate is open while the
tile is in reset, while ``wake`` is set, or while any valid beat, load
beat or queued result is inside. In test mode the gate is open.

Behind the root gate, each bank of registers that loads under one enable
has a clock gate of its own, and its registers take their inputs at every
edge of the gated clock, without a multiplexer that holds their value. A
bank is gated where it holds at least 8 bits and its enable is a register
or a few gates from registers. Every gate is an instance of
``attn_clock_gate``, takes ``gated_clk`` as its clock, so that the root
gate still stops the whole tile, and takes ``scan_en`` as its test
enable. The gated banks at four lanes are listed below.

==================  =============================  ======  =====  =======================================================
Unit                Bank                           Bits    Gates  Enable
==================  =============================  ======  =====  =======================================================
Operand store       Parameter words 0 to 3         200     4      ``param_write[i]``, registers of the tile control
Operand store       q and dO words, L and D        1,088   17     ``row_write[w]``, registers of the tile control
Rounding generator  Stages, one gate a stage       1,280   20     ``take`` or ``filling``, two registers, one gate
Rounding generator  Counter                        32      1      ``start`` or ``take`` or ``filling``
Mask generator      Engine words x0 and x1         64      1      ``start``, ``swap`` or ``running``
Mask generator      Next group                     29      1      ``start`` or ``swap``
Mask generator      Current group of draws         64      1      ``swap``
Scalar unit         Held probability               32      1      Bit 8 of the valid delay line
Total                                              2,789   46
==================  =============================  ======  =====  =======================================================

``swap`` is the deepest enable: it decodes ``done``, ``current_valid``,
``key_index`` and the dot lanes' valid bit in a few gates. A gate's clock
pin lies about 100 ps up the tree from the registers behind it, and its
latch needs about 75 ps of setup at SS, so an enable must settle some
175 ps before the registers' edge, which leaves over half the period to
the enables listed. The routed tile meets every gate's enable with at
least 226 ps of setup slack at SS (the mask engine's gate) and 72 ps of
hold slack at FF (a parameter word's gate). The tree builder balances the
registers behind each gate against the rest of the tree (section 8.4).

At two lanes the rounding generator has ten stage gates, its counter gate
opens at every second advance, a gate holds the draw bytes kept for the
second presentation, and the input port register's dK/dV elements 2 and 3
are a gated bank whose enable is the inverse of the register
``in_first``.

Banks that are not gated keep their multiplexers: the always-on queue of
dS values, which is on the branch ahead of the root gate, the result
queue, whose free entries load in every cycle, so that a gate would stay
open while the queue is not full, and enables of fewer than 8 bits
(the beat counter, the scalar unit's keep and row bits, the dot lanes'
half-beat bit).

In ``shift`` ``scan_en`` is 1 and opens every bank gate, and ``test_mode``
opens the root gate, so every scan flop takes every shift edge. In a
capture cycle ``scan_en`` is 0 and each bank gate follows its enable, so
the enables' logic is tested by scan as the multiplexers were. In
``func`` both are 0.

Release 1.1 adds these gates, the hold window of section 8.3 and a
placement that keeps no cells of its early timing repair. Against release
1.0.1 they take the placed tile after the timing ECO from 42,042 to
35,921 cells and from 5,816.5 to 5,347.9 µm² of cells (run 026). The
tile's tree grows from 190.8 to 230.2 ps of insertion to its latest
register and from 7.9 to 21.0 ps of skew at SS, inside the limits of
section 8.4.

4.4 dS chain
------------

Each tile returns one dS per key on a westward chain of one always-on
register per tile. A tile writes its dS, tagged with its position, into a
four-entry queue and moves the head of the queue into the chain register
in every cycle in which the slot arriving from the east is empty. Eleven
tiles east of tile 0 send eleven values per 16 cycles, so at least five
slots in 16 are free and the queue never fills.

4.5 Keep rule
-------------

The keep decision compares the 8-bit mask draw with the tile's copy of
DROP_THRESHOLD in the tile control, and the element is kept when the draw
is at most the threshold (section 2.4). The comparator is an 8-bit
magnitude compare in the tile control's RTL. It is synthesized, placed and
routed with the rest of the tile, and the tile's netlist must be
equivalent to the RTL.

Release 1.1 kept an element when the draw was at least the threshold.
Release 1.2 changed the rule by an ECO on release 1.1's routed tile, which
exchanged the comparator's operands on 31 pins, added four cells in former
filler sites and left the tile's abstract unchanged (run 031).

5 Top
=====

The top contains the stream port registers, the pass sequencer, the query
loader, the dS collector, the register file with its crossing, the reset
synchronizers, the tile control chain and its own clock gate. The dS
collector keeps the values of eight keys by position and sends the six
beats of a key once its twelve values have arrived, keys in order. A
value's key follows from its order, since each position's values reach the
collector in key order.

The pass ends when all 16(N+3) beats have been accepted, the last of them
has left tile 11, and the last dS beat has been sent. Only then does the
sequencer clear ``wake``, so no tile gates its clock while a beat of the
pass is still outside or inside the row.

6 Clocks, resets and modes
==========================

``clk`` runs at 1.2 GHz (0.833 ns) in the 1.2 GHz grade and at 1.1 GHz
(0.909 ns) in the 1.1 GHz grade. ``cfg_clk`` runs at 100 MHz in both. The
two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
at 1.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The core reset travels to the tiles on the
always-on chain, one tile per cycle, and reset opens each tile's root
gate. The behaviour of each reset alone is given in the interface
document, section 9.

The crossings between the domains are the START request and acknowledge,
the core's busy state, the reset notice, its acknowledge and the notice's
held flag, each a single bit through a two-stage synchronizer, and the
parameter registers, which
the core copies only while the request it has synchronized is high, so
they are held data qualified by that synchronizer.

Scan chains are kept within one clock domain. Eight ``clk`` chains start at
the west edge, pass the top's registers and then every tile, and end at
the east edge. One ``cfg_clk`` chain starts and ends at the west edge.
The kit has no scan flop with an asynchronous clear, so the registers
that have one, among them the reset synchronizers, ``reg_ack`` and the
register file's take enable, stay off the chains, as do the crossing
synchronizers' stages.

7 Floorplan
===========

7.1 Tile
--------

The tile is 57.456 µm wide and 128.52 µm high (133 sites of 0.432 µm by
476 rows of 0.27 µm). Its outline follows from the placed tile of release
1.1, with its register banks behind clock gates, and from the block's
aspect ratio of about 6:1. The placed cells and taps take 5,006 µm²
(run 026), which at 68% asks for a core of 7,362 µm². With the top's west
region of 2,498 µm², eleven channels and an east strip of 5.184 µm each, a
block of aspect ratio 6 needs a core height h with
(12 · 7,362 + 2,498) / h + 62.2 = 6 h, so h = 128.3 µm. An even number of
rows ends the tile on the ground rail at both edges, and 476 rows give
128.52 µm. The width is then 7,362 / 128.52 = 57.28 µm, or 133 sites. The
outline of release 1.0 (60.48 by 133.92 µm) was sized from the first
synthesis, before the gates.

Signal pins are on M4 along the west and east edges, 0.528 µm apart, and
every east output lies at the height of the west input of the same name.
The clock pin is on the west edge at mid-height. The tile routes signals
on M2 to M5, has M1 and M2 rails and M5 straps every 5.184 µm, and the M5
straps are its power pins. Its eight scan chains run from west to east,
each in its own band of rows.

7.2 Block
---------

The block is 771.12 µm wide and 128.52 µm high, an aspect ratio of 6.00.
From the west it holds the top's logic in 19.44 µm, then the twelve
tiles in R0, with 5.184 µm channels between them and a 5.184 µm strip at
the east end for the east port buffers. The tiles are not mirrored,
because every tile's east edge feeds the next tile's west edge. Channels
and strip are soft keep-outs that hold only clock buffers, taps and the
east port logic.

``clk`` enters on M7 on the north edge, above the channel between tiles 5
and 6. A balanced H-tree on M6 and M7, with its buffers in the channels,
drives the twelve tile clock pins and the top's registers, and the tree
builder completes the leaf nets. No wire of the H-tree spans more than one
tile pitch: a buffer further from its parent is reached through repeaters
in the channels between them, and siblings take the same number, so that
every path through a level passes the same number of cells. Top signals
route up to M7.

Horizontal M6 straps of 0.288 µm, 1.4 µm apart on each rail with VDD and
VSS in turn, cross every tile's M5 power pins with a via at each crossing.
Vertical M7 straps of 0.416 µm, 2.592 µm apart on each rail, join them to
M8 straps of 0.9 µm every 2.8 µm and M9 straps of 1.6 µm every 5.4 µm. M9
carries the block's power pins. The block's static drop counts each tile
at the power of the tile's own sign-off run, so the block's figure holds
only once that run has passed on the same tile layout (run record 020).

7.3 Spare cells
---------------

The tile and the top carry groups of spare cells, so that a later change
can be made in the metal layers alone. The groups are placed after global
placement and the scan stitch (``flow/scripts/spares.tcl``), and are
legalized with the other cells. Every spare instance is named
``spare_g<NN>_<kind>``.

Each group contains the cells listed below, all RVT.

=========  =====================  ==========  ==========
Kind       Cell                   Width (µm)  Area (µm²)
=========  =====================  ==========  ==========
tie        TIELOx1_ASAP7_75t_R    0.162       0.044
inv1       INVx1_ASAP7_75t_R      0.162       0.044
inv2       INVx2_ASAP7_75t_R      0.216       0.058
nand2      NAND2x1_ASAP7_75t_R    0.324       0.087
nand3      NAND3x1_ASAP7_75t_R    0.594       0.160
nor2       NOR2x1_ASAP7_75t_R     0.324       0.087
aoi21      AOI21x1_ASAP7_75t_R    0.432       0.117
oai21      OAI21x1_ASAP7_75t_R    0.432       0.117
buf        BUFx2_ASAP7_75t_R      0.270       0.073
flop       DFFHQNx1_ASAP7_75t_R   1.080       0.292
Total                             3.996       1.079
=========  =====================  ==========  ==========

The kinds cover the keep-rule change of release 1.2, which needed one
NAND3 and three inverters (run 031), and the usual repairs: a hold
multiplexer from the AOI21 or OAI21, a polarity change, a buffer and a
register. RVT keeps leakage low and adds nothing to the SLVT share.

The groups lie on a grid of 14.28 µm, the tile's height over nine, in
each region of free row space, with macros and placement blockages taken
out. The tile gets 4 by 9 groups at 14.36 by 14.28 µm. The top gets 9, in
one column of its west region, and none in the channels or the east
strip, which hold only clock buffers, taps and port buffers. A grid point
is within half the grid's diagonal of every cell that it serves, 10.1 µm
in the tile and 12.1 µm in the top, and the floorplan check requires
every logic cell outside the keep-outs to lie within 14.28 µm of a
group. The groups hold about 1% of the cells, as listed below (run 033).

======================  ======  ======  ========  ========
Level                   Groups  Cells   Of cells  Of area
======================  ======  ======  ========  ========
Tile                    36      360     0.99%     0.72%
Top, own cells          9       90      0.69%     0.52%
Block, with 12 tiles    441     4,410   --        --
======================  ======  ======  ========  ========

Every input of a group is tied low by the group's TIELO cell (17 loads,
inside the fanout limit of 24), and every output is left open. Gates,
ties and tie nets are dont_touch, so repair, resizing and buffer removal
keep them. Spare flops are not dont_touch, because the tree builder stops
at a dont_touch register. The spares stand in the standard rows and take
their supply from the rails like any other cell, so they need nothing of
the power grid.

Each spare flop takes the clock net of most registers around its group,
read before the clock tree is built, so it sits behind the same clock
gate and the tree builder balances it with them. In the tile 25 spare
flops are behind the root gate and 11 behind bank gates. In the top 8 are
behind the top's root gate and the one nearest the register file is on
``cfg_clk``. The tile's clock tree therefore has 6,310 sinks, 36 more than
its registers. A used spare flop keeps its neighbours' gating, and a hold
multiplexer from the group's gates gives it an enable.

No spare is on a scan chain, and the spare flop has no scan input, so a
register added by a metal change is left out of the chains. The scan
check fails when a chain reaches a spare, and reports the spares that lie
on no chain. The own checks count the spares as listed below.

====================  ====================================================
Check                 Spares
====================  ====================================================
Placed cells, area    Counted, as the sign-off counts them
SLVT share            Left out of the count, which the check states
Scan chains           Must lie on no chain, and are reported apart
Floorplan             Whole groups, none on a chain, every flop clocked,
                      every logic cell within one pitch of a group
Clock tree            Spare flops are sinks, held to the tree's limits
====================  ====================================================

8 Budgets
=========

Every number in the timing constraints of the two levels follows from the
clocks of section 6 and the specification's limits, as derived below. In
the derivations P is the clk period of the grade, 833 ps at 1.2 GHz and
909 ps at 1.1 GHz. The layout is made at 833 ps and judged at both
periods, so on that layout a register-to-register path has 76 ps more
slack at 909 ps than at 833 ps. The tile's port delays were set for the
planned clock tree, and section 8.3 checks them against the tree of
release 1.1 as measured. Times are at the slow corner unless stated.

8.1 Clocks and margins
----------------------

The clocks and their margins are listed below. The edge before the tree is
the ideal clock slew used until the clock tree is built.

=========  ==========  ==========  ===========  ===========  ===========  ===========
Clock      func,       func,       shift (ps)   Setup        Hold         Edge before
           1.2 GHz     1.1 GHz                  margin (ps)  margin (ps)  tree (ps)
           (ps)        (ps)
=========  ==========  ==========  ===========  ===========  ===========  ===========
clk        833         909         10,000       30           8            50
cfg_clk    10,000      10,000      10,000       30           8            50
=========  ==========  ==========  ===========  ===========  ===========  ===========

The setup margin, 3.6% of the clk period at 833 ps and 3.3% at 909 ps,
stays at 30 ps in both grades. It covers the cycle-to-cycle jitter of the
clock source and what the derates leave of the tree's variation. A hold
check compares a clock edge with itself, so jitter cancels there, and the
hold margin of 8 ps only guards against modelling error.
Every cell and net delay is derated by 5% early and late at every corner.
The design rules are the same at both levels and in both modes:

- Data slew at most 150 ps, 18% of the clk period at 833 ps (16.5% at
  909 ps) and well inside the cells' characterized range of 320 ps. The
  limit is kept at the shorter period, because it guards the cells'
  tables rather than the cycle. The worst data slew of release 1.2's
  tile was 106.8 ps (run 032), 43.2 ps inside it.
- Clock slew at most 75 ps at every corner. Sign-off holds clock pins to
  60 ps at the typical corner, and slews at the slow corner are about 1.4
  times those at typical, so 75 ps there keeps about 54 ps at typical.
  The sign-off's electrical check holds clock pins to the data limit of
  150 ps only, so ``slew-check`` holds every pin of each level's clock
  networks to 75 ps, in both modes at SS, TT and FF (section 9).
- Fanout at most 24. The leaf clusters of the clock trees are held to it as
  well.

8.2 Block ports
---------------

Port delays count from the mean clock arrival at the top's registers. Every
input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``. The delays
outside the block are listed below. The minimum delay is 0 ps for every
port, and the load is 10 fF except where given.

========================================================  ========  ==========  ==========
Ports                                                     Clock     func (ps)   shift (ps)
========================================================  ========  ==========  ==========
``key_in_valid``, ``key_in_kv``, ``key_in_acc``           clk       320         4,000
``key_in_ready`` (5 fF in func)                           clk       320         4,000
``key_out_*`` (5 fF in func)                              clk       340         4,000
``query_*``, ``ds_*``                                     clk       450         4,000
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``     clk       450         4,000
``scan_cfg_in``, ``scan_cfg_out``                         cfg_clk   450         4,000
``reg_*``                                                 cfg_clk   4,000       4,000
========================================================  ========  ==========  ==========

The key stream meets an adjacent neighbour, the query load and dS meet core
buffers farther off, and the register port takes 40% of its period. The
neighbours' delays do not shrink with the period, so they are the same in
both grades. In ``shift`` every port takes 40% of the shift period.
``rst_n`` and ``cfg_rst_n`` have no input delay and are bounded as given
in section 8.6.

The delay left inside the block for a port path is P - 30 ps less the
outside delay, so every clk port path loses the whole 76 ps at 833 ps.
The worst path of each port group in release 1.2's block sign-off is
listed below with its margin at 833 ps. A path's delay is the inside
delay at 909 ps less its slack there, and its margin at 833 ps is that
slack less 76 ps (run 032).

=========================  =======  ========  ========  ===========================================  ========  ==========
Port group                 Outside  Inside,   Inside,   Worst path (run 032)                         Path      Margin at
                           (ps)     909 (ps)  833 (ps)                                               (ps)      833 (ps)
=========================  =======  ========  ========  ===========================================  ========  ==========
Key stream in              320      559       483       ``key_in_valid`` to the sequencer's chunk     435.8     47.2
``key_in_ready``           320      559       483       Sequencer's ``key_closed`` to the port        195.3     287.7
Key stream out             340      539       463       Tile 11's ``kout_acc`` to ``key_out_acc``     351.3     111.7
Query load                 450      429       353       ``query_valid`` to the loader's selects       365.1     -12.1
``query_ready``            450      429       353       Loader's ``query_closed`` to the port         192.8     160.2
dS                         450      429       353       Collector's ``ds_data`` to the port           286.5     66.5
Scan ports in ``func``     450      429       353       Tile 11's ``scan_out`` to the port            281.6     71.4
Register port (cfg_clk)    4,000    5,970     5,970     ``reg_req`` to a seed register                899.6     5,070.4
=========================  =======  ========  ========  ===========================================  ========  ==========

Only the query load lacks time at 833 ps. Eleven of the loader's twelve
position selects and one word select fall short, by 12.1 ps at most. Of
the 266.1 ps from ``query_valid`` to the worst select, 98.5 ps are three
hold buffers, while that select has 52.7 ps of hold slack at FF (run
032). The buffer next to the pin also serves ``kin_load``, whose hold
slack at FF is 16.0 ps. The layout at 833 ps moves the hold delay onto
the branches that need it and sizes the two gates that fan
``query_valid`` out, which needs no change of the RTL. The selects can
also take a later clock, within the 30 ps of section 8.4.

8.3 Tile ports
--------------

A signal between abutted tiles leaves a register in one tile and enters a
register in the next, over the channel between them. This holds for
``kout`` to ``kin`` and ``scan_out`` to ``scan_in`` eastward, and for
``dsout`` to ``dsin`` westward. The period less the setup margin, 803 ps
at 833 ps and 879 ps at 909 ps, is shared along such a path as below, for
the clock tree of release 1.1 as measured (run 030).

====================================================  ========  ========  ==========================================
Share                                                 1.2 GHz   1.1 GHz   Basis
                                                      (ps)      (ps)
====================================================  ========  ========  ==========================================
Sending tile, from its mean clock edge to its pin     361.5     399.5     half of what the gap leaves
Wire across the channel                               5         5         at most 10 µm on M4
Skew between tile clock pins                          30        30        H-tree, section 8.4
Variation on the divergent clock path                 45        45        5% early and late on 449.1 ps at each end
Receiving tile, from its pin to setup                 361.5     399.5     half of what the gap leaves
Total                                                 803       879
====================================================  ========  ========  ==========================================

The divergent path at each end is bounded by the whole path from the
block's clock root to its latest register, 449.1 ps in flat timing
(run 030), because adjacent tiles may share none of the H-tree. Of this,
229.6 ps lie inside the tile, from its clock pin to its latest register
(run 030), and the remaining 219.5 ps in the H-tree. A late derate of 5%
at the sending end and an early one at the receiving end give 22.5 ps at
each end, 45 ps in all. A tile's share is then (P - 30 - 80)/2, which is
(803 - 80)/2 = 361.5 ps at 833 ps and (879 - 80)/2 = 399.5 ps at 909 ps.
The output delay is the neighbour's share and the 80 ps between the
tiles, 80 + 361.5 = 441.5 ps at 833 ps and 479.5 ps at 909 ps, and the
input delay is the same. The clock terms do not depend on the period, so
the 76 ps between the grades falls on the two tiles, 38 ps each. The
first budget assumed 200 ps of H-tree and 200 ps inside the tile, which
gave 40 ps of variation, 402 ps a tile and port delays of 477 ps.

The constraints of releases 1.1 and 1.2 kept the port delays of 477 ps,
which left each tile 402 ps, 2.5 ps more than its share, so two tiles
that each used their whole 402 ps would overrun the path by 5 ps. The
constraints of release 2.0 take the shares above at both periods. The
1.1 GHz sign-off configuration still states port delays of 477 ps, and
the constraints' 479.5 ps are 2.5 ps stricter. On the routed design of
release 1.1 the 477 ps held, for the reasons below.

- The budget charges 52.0 ps to the H-tree: 30 ps of skew and 22.0 ps of
  variation on its 219.5 ps. The hold table below reads the tile clock
  pins from the timer with the derates and without credit for the shared
  path. Abutted paths run both ways between adjacent tiles, so its worst
  term at SS, read for the same two tiles the other way round, bounds a
  sending tile's late pin arrival against the receiving tile's early one
  at 44.9 ps. With that figure, the clock terms and the wire take
  44.9 + 23.0 + 5 = 72.9 ps, where 23.0 ps is the variation on the
  tiles' 229.6 ps. This is 2.1 ps inside the 75 ps that the constraints
  of 477 ps left between two tiles, and 7.1 ps inside the 80 ps of the
  shares above, at both periods.
- The tile's sign-off meets the 477 ps with at least 32.4 ps of setup
  slack at SS (run 030). No port path of the routed tile takes more than
  369.6 ps, which is 29.9 ps inside its share.
- Flat timing of the block at SS, which times every abutted path on its
  own clock arrivals with the derates, meets setup by 32.4 ps (run 030).

No run record holds the terms of the hold table. Release 1.2 kept both
levels' clock trees and every placed cell of release 1.1, so the reasoning
above carried over to it. Its release run (run 032) gave the tile +32.4 ps
of setup at SS in its sign-off and the block +32.4 ps in flat timing.

At 833 ps a tile keeps 361.5 ps. The bound of 369.6 ps above exceeds it
by 8.1 ps. The worst port path that release 1.2's tile sign-off reports
is ``dsin_valid`` to a ``dsout`` data register, 402 - 35.6 = 366.4 ps,
which lacks 4.9 ps, and ``kin_position`` to its ``kout`` register takes
363.5 ps and lacks 2.0 ps (run 032). Every other port path fits, the
next with 0.5 ps to spare. A port path's slack at 833 ps is its slack
against 477 ps less 40.5 ps, because the period falls by 76 ps and the
neighbour's delay by 35.5 ps. Of the 320.7 ps from ``dsin_valid`` to the
register, 98.3 ps are three hold buffers for the input minimum below
(run 032). These are the paths on which hold at FF and setup at SS trade
against each other (section 8.8), so their gates are sized first. If they
still lack time, the input minimum is raised toward the bound that the
hold table gives on the new layout.

Release 2.0 is laid out again. Its worst port path takes 334.1 ps, 27.4 ps
inside the 361.5 ps share (run 033). Its block tree reaches the latest
register in 484.5 ps (section 8.4), so the variation term is 48.4 ps
rather than 45 ps and a tile's share would be 359.8 ps, which the port
paths still fit. Flat timing of the block at 833 ps, which times every
abutted path on its own clock arrivals, meets setup by 30.8 ps at SS and
hold by 5.5 ps at FF (run 034). The terms of the hold table below were
not read again on release 2.0, and flat timing stands as the proof of
the input minimum. None of these figures depends on the period, and the
same layout serves both grades.

For hold, the sending tile holds its outputs until its own mean clock edge
(output minimum 0 ps), and the receiving tile mends hold from an input
minimum d, counted from its own mean edge. Tile A sends and tile B
receives. A's guarantee counts from the late clock at its reference
register, and B's input from the early clock at its reference register,
so d holds in the block when

::

    d <= (L_A,early - L_B,late) + (R_late - R_early)

where L is the block tree's arrival at a tile's clock pin and R the
arrival at the tile's reference register, the register nearest the mean
arrival that the constraints pick (section 8.7). Each is read from the
timer, early and late, with the 5% of OCV, so the spread of R also holds
the cells' own early and late delays. No credit is taken for the clock
path that the two tiles share, and the hold uncertainty of 8 ps stays in
each tile. The terms on the routed block of release 1.1 are listed below.

======  ==========================  ================  ===================  ========
Corner  Worst L_A,early - L_B,late  Pair (A to B)     R_late - R_early     Bound
======  ==========================  ================  ===================  ========
SS      -44.9 ps                    tile 1 to tile 0  38.5 ps              -6.4 ps
FF      -30.7 ps                    tile 1 to tile 0  20.0 ps              -10.7 ps
======  ==========================  ================  ===================  ========

The input minimum is -25 ps, 14 ps below the tighter bound, in both
grades, because hold does not depend on the period. It places every hold
buffer of an abutted path in the receiving tile, and flat timing of the
block at SS and FF, with every tile's netlist and parasitics, is its
proof (``make flat-timing``). The earlier budget of
-70 ps added the whole 30 ps of skew and 40 ps of variation of the first
setup budget, which the clock arrivals do not reach.

In ``shift`` the neighbour takes 6,000 ps outside each port, which leaves
each tile 3,970 ps and 2,030 ps between them, well over the gap of 80 ps.
The hold window stays at -25 ps, because the clock tree is the same. Every
tile input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF, a neighbour's input across the channel.

8.4 Clock trees
---------------

The insertion delay and skew of the trees are budgeted below, beside the
figures of release 1.1 (run 030) and release 2.2 (run 038) at SS. Insertion runs from the clock root
to the latest register. Skew is measured on propagated arrivals without
derates, at each corner.

==============================  ==========  ==========  ============  ============
Budget                          Target      Limit       Release 1.1   Release 2.2
                                (ps)        (ps)        (ps)          (ps)
==============================  ==========  ==========  ============  ============
Insertion, inside a tile        200         380         229.6         254.7
Insertion, block root to pin    200         --          --            --
Insertion, block root to flop   400         650         449.1         510.9
Skew, inside a tile             60          60          20.7          13.1
Skew, among tile clock pins     30          --          --            --
Skew, across the block          90          120         37.9          32.1
==============================  ==========  ==========  ============  ============

The tile's tree has been 29.6 ps over its target since its register
banks went behind clock gates (section 4.3), which takes the block's tree
49.1 ps over its own. In release 2.0 the spare flops and the delay cells
of hold repair take the tile to 254.7 ps and the block to 484.5 ps, and
in release 2.2 the repeaters of the block's trunk take the block to
510.9 ps. Both stay inside their limits, and section 8.3 uses the measured figures. The clock check reads arrivals at registers only,
so the tile clock pins have no figure of their own.

A tile's timing view folds the tile's own insertion into its pin arcs. A
view that carried this delay without the 5% derate that flat timing puts
on it would differ from flat timing by 5% of the insertion, 11.5 ps at
229.6 ps, over the specification's limit of 10 ps between the views and
flat timing. The views are written on the propagated tree, and their
clock-to-output arcs hold the tile's insertion without derates. The
block's timer derates each arc once, as flat timing derates the tree, so
the 5% falls on both sides (run 014). The views differ from flat timing by
at most 1.5 ps at the tile's ports and 2.4 ps at the block's at SS
(run 028, and again in run 030), and by 1.2 ps and 1.9 ps in release 2.0
(run 034). The limit is therefore met by
measurement, not by a bound on the insertion.

The top's registers are balanced to the mean arrival at the tiles'
registers, not to the tile clock pins. Registers on port paths must lie
within 30 ps of the mean arrival of their level.

8.5 Test controls
-----------------

At the block, ``scan_en`` and ``test_mode`` are held by case analysis, at 0
in ``func`` and at 1 in ``shift``. A tile's timing view passes no constant
from them to ``scan_en_out`` and ``test_mode_out``, so the held value is
stated again at those pins of every tile. Scan chains are still timed in
``func``, because a scan flop's scan input is checked whatever its enable.

Inside a tile both are static inputs with no clock. Each feedthrough is
bounded at 150 ps, so a change of ``scan_en`` reaches the last of the twelve
tiles within 1.8 ns, a fifth of a shift cycle. Their paths to the tile's
registers and clock gates are bounded at one clk period, and their hold
is not checked. In ``shift`` the tile holds both at 1, as the block does.

8.6 Exceptions
--------------

Every timing exception of both levels is listed below with its bound. None
has a hold check, because each starts at an asynchronous input or in the
other clock domain. A bound of one period keeps each transfer within the
cycle on which the handshakes of the interface document (Attention-Gradient
Block: Interface, sections 8 and 9) count. P is the clk period of the
grade, 833 ps or 909 ps.

=======================================================  ===========  ===========  ==============================================
Paths                                                    func (ps)    shift (ps)   Reason
=======================================================  ===========  ===========  ==============================================
From ``rst_n``                                           P            10,000       Asynchronous assertion, released through its
                                                                                   synchronizer, also the path that closes
                                                                                   ``key_in_ready`` and ``query_ready``
From ``cfg_rst_n``                                       10,000       10,000       As ``rst_n``, also the paths to ``reg_ack``
                                                                                   and to the register that enables a take
``cfg_clk`` to the core's synchronizer                   P            10,000       START request and notice acknowledge,
                                                                                   single bits
``clk`` to the status synchronizer                       P            10,000       START acknowledge, busy and reset notice,
                                                                                   single bits
Parameter registers to ``clk``                           P            10,000       Held while a request is pending, copied at a
                                                                                   take two clk edges after the synchronized
                                                                                   request
Tile feedthroughs of ``scan_en`` and ``test_mode``       150          held         Buffered feedthrough, section 8.5
Tile ``scan_en``, ``test_mode`` to registers and gates   P            held         Static test controls, section 8.5
=======================================================  ===========  ===========  ==============================================

The bounds of one period lose 76 ps at 833 ps, and the feedthroughs keep
their 150 ps. In release 1.2 the tightest bound of one period was the
tile's ``scan_en`` to a row word's clock gate, with 314.5 ps of slack at
909 ps and so 238.5 ps at 833 ps, and the tightest feedthrough kept
68.4 ps (run 032).

8.7 Constraint files
--------------------

Each level has one constraint file for each mode, listed below.

==========  ======  ==================================
Level       Mode    File
==========  ======  ==================================
attn_tile   func    ``constraints/attn_tile_func.sdc``
attn_tile   shift   ``constraints/attn_tile_shift.sdc``
attn_grad   func    ``constraints/attn_grad_func.sdc``
attn_grad   shift   ``constraints/attn_grad_shift.sdc``
==========  ======  ==================================

Synthesis and the layout flow read the functional file. The flow sources it
again once the clock tree is built, with ``::clock_tree_built`` set to 1,
and port delays then refer to the register nearest the mean clock arrival.
The tile's timing views are written with ``::timing_views`` set to 1, which
leaves out the port drivers that a view would otherwise count into every
arc.

8.8 Timing ECO
--------------

Each level's routed database passes through a timing ECO before the final
stage (``make tile-eco``, ``make grad-eco``). It times the database at SS
and FF on parasitics extracted as the sign-off extracts them, and repairs
only when an end has less than 10 ps of setup slack or 8 ps of hold slack
over the constraints' margins. The repair runs on the router's extraction,
routes the nets it touched and takes back a round that loses. The database
is then extracted and timed again, and ``reports/5_4_eco.txt`` gives both
sets of figures. With nothing under the margins the database passes
unchanged, and the ECO log says so.

The setup margin is the flow's own. The hold margin is 8 ps. On the
router's extraction the tile's worst hold ends read 0.4 to 1.6 ps above
the sign-off's, and an aim of 8 ps gave 10.5 ps at sign-off, about the
10 ps that the flow aims at after the clock tree. The worst hold ends of
the tile are the ``dsin`` ports into the ``dsout`` registers, and delay
added there for hold at FF costs setup at SS on the same paths. An aim of
10 ps took 319 buffers instead of 165 and left those paths 8.6 ps of setup
(run 021).

8.9 Setup at 1.2 GHz
--------------------

Release 1.2's routed tile, timed by its sign-off at 909 ps (run 032),
shows what each class of paths lacks at 833 ps before release 2.0 is laid
out. On the same layout a register-to-register slack falls by 76 ps and a
port path's by 40.5 ps (section 8.3). The worst path of each class is
listed below. Its data delay runs from the launching register's clock pin,
or from the port, to the capturing register's input, with the late
derate.

====================  ==============================================  ========  ========  ========  ========  ========
Class                 Worst path (run 032)                            Data      Slack,    Slack,    Ends      SLVT
                                                                      delay     909 ps    833 ps    short at  cells on
                                                                      (ps)      (ps)      (ps)      833 ps    the path
====================  ==============================================  ========  ========  ========  ========  ========
Accumulate lanes      Lane 3 dK, ``element_frac_1`` to                821.5     32.4      -43.6     236       6 of 25
                      ``difference_2``
Rounding generator    ``seed_hi`` to round 0's ``x1`` add             782.2     38.1      -37.9     131       20 of 28
Dot lanes             ``first_delay`` to ``total_3``                  800.2     39.1      -36.9     17        9 of 26
Scalar unit           Product's ``b_significand_1`` to ``partial_2``  788.6     39.1      -36.9     53        8 of 26
Mask generator        ``x1_select_q`` to ``x1``                       770.6     53.3      -22.7     30        10 of 25
Abutted ports         ``dsin_valid`` to a ``dsout`` data register     320.7     35.6      -4.9      2         3 of 10
Operand store         Stream stage to a row word                      657.3     159.6     83.6      0         2 of 18
====================  ==============================================  ========  ========  ========  ========  ========

The add chains from one round of the rounding generator to the next are
as long as its seed paths, 791.1 ps with 38.2 ps of slack and 12 SLVT
cells of 28. The tile control, the result queue, the always-on registers
and the stream registers keep at least 134.7 ps at 833 ps. In all, 469
of the tile's ends lack setup at 833 ps, by 7,952.6 ps together. How far
they fall short is listed below.

====================  ========  ========  ========  ========
Class                 Short     Over      Over      Over
                                10 ps     20 ps     30 ps
====================  ========  ========  ========  ========
Accumulate lanes      236       167       86        33
Rounding generator    131       85        53        18
Scalar unit           53        46        22        10
Mask generator        30        17        1         0
Dot lanes             17        13        9         2
Abutted ports         2         0         0         0
====================  ========  ========  ========  ========

At the block, the query load of section 8.2 is the only clk path that
lacks time at 833 ps. The top's sequencer and its stall and enable
fan-out keep at least 32.9 ps: ``query_valid`` to the sequencer's
``key_phase`` had 108.9 ps at 909 ps, the loader's ``parameter_phase`` to
its ``kin_acc`` registers 117.1 ps and ``key_in_valid`` to the
sequencer's ``chunk`` 123.2 ps (run 032). Flat timing of the block is set
by the tiles' paths. Its +32.4 ps at 909 ps, equal to the tile's worst
slack (run 032), becomes -43.6 ps at 833 ps on the same layout.

The plan for each class follows from these figures.

- The mask generator, the abutted ports and the top's paths lack at most
  22.7 ps on few ends. Placement at 833 ps, sizing and Vt are expected to
  close them.
- The dot lanes and the scalar unit lack up to 36.9 ps, and their worst
  paths hold 17 and 18 cells that are not SLVT. Placement, sizing and Vt
  are expected to close them. The scalar unit has one spare cycle of the
  28 that section 3.2 gives it, so a stage added to it would not change
  the tile's latency.
- The rounding generator lacks 37.9 ps on 131 ends, and its seed paths
  already hold 20 SLVT cells of 28, so Vt has the least left to give
  there. It may need RTL. An added stage would change when its draws are
  ready, which must still suit the latencies of section 3.2.
- The accumulate lanes lack the most, 43.6 ps on 236 ends, although only
  6 cells of 25 on their worst path are SLVT. Their near path forms the
  product rows, their sum and both differences in one stage. The lanes
  lie inside the five-cycle crossing of section 3.2, so an RTL change
  must move logic between their existing stages, or else lengthen every
  beat's crossing of the tile and the block's latency. They may need RTL
  all the same.

A class that still lacked more than 15 ps after the first layout's timing
ECO would have taken an RTL change. The first layout at 833 ps met every
class at both levels by placement, sizing and Vt, so no RTL change was
made (run 033). On release 2.0's layout the worst class is the
accumulate lanes at +30.4 ps and the worst tile path an abutted input at
+27.4 ps, and the block's query load meets 833 ps by 48.4 ps (run 033). A
layout that meets 833 ps has 76 ps more on every register-to-register
path at 909 ps, and 38 ps more on each tile port path.

8.10 SLVT share
---------------

The specification limits SLVT cells to 25% of the cells at each level.
Release 1.2 had 4,684 SLVT cells of the tile's 36,091 (13.0%) and 56,238
of the block's 445,965 (12.6%) (run 032). The twelve tiles hold 97% of
the block's cells, so the tile's share sets the block's. At 25% the tile
could hold 9,022 SLVT cells, 4,338 more than release 1.2.

Repair at 833 ps may take the tile to 20% of its cells, about 7,220 at
release 1.2's count, or some 2,530 more than it had. The last 5%, about
1,800 cells, is kept in reserve for the timing ECO and for late fixes,
which serve both grades on one layout. The 2,530 cells give the 469 short
ends about five each, while their worst paths hold 7 to 19 cells that are
not SLVT, so swaps go first to cells shared by many short ends, after
placement and sizing. Leakage was 0.05 mW of the tile's 17.57 mW (run
032), so the swaps change the power aims below very little.

Release 2.0 met 833 ps with 14.6% SLVT cells in the tile (5,284 of its
36,121 cells without spares) and 14.2% in the block (run 034), so the
reserve above was not touched. The spare cells are RVT and are left out
of the count.

8.11 Power and supply drop
--------------------------

The power of the workload scales with the clock at equal activity.
Release 1.2's tile drew 17.57 mW and the block 216.4 mW in their sign-off
workloads at 909 ps (run 032). At 833 ps these scale to 17.57 · 909/833 =
19.17 mW and 216.4 · 909/833 = 236.2 mW. The aims of release 2.0 add 5%
for the repair cells, at most 20.1 mW for the tile and 248 mW for the
block. Judged at 909 ps, a tile at its aim draws 20.1 · 833/909 =
18.4 mW, inside the 19.1 mW aim that release 1.2 kept (run 032).

The static drop is linear in the current, and at the block's peak the
tiles give 9.36 of 9.37 mV (run 020), so the block's drop follows the
tiles' power. The drop at 1.2 GHz is estimated below from release 1.2's
figures. The load-window row scales the aims by 23.53/21.26, the ratio of
a tile's power in the full-load window to its average that run 020
measured on release 1.0's layout.

==============================================  ========  ========
Case                                            Tile      Block
==============================================  ========  ========
Release 1.2 at 909 ps (run 032)                 0.35%     1.26%
Same layout at 833 ps, times 909/833            0.38%     1.38%
Power aims, times 20.1/17.57                    0.40%     1.44%
Power aims in the full-load window              --        1.60%
Limit                                           0.5%      1.5%
==============================================  ========  ========

The tile keeps 0.10% at its aim, and its grid stays as it is. The block
would keep only 0.06% at its aims, so its drop was measured on the routed
block of release 2.0 before the grid was changed. It drew 234.5 mW
at 833 ps in its sign-off workload, each tile at its own 19.04 mW, and
dropped 1.367% (9.57 mV), 0.13% inside its limit (run 033). The block's
grid therefore stays as release 1.1 drew it. Release 2.2's block, whose
clock trunk has more repeaters, drew 234.7 mW and dropped 1.370%
(9.59 mV) at 833 ps (run 038). The full-load window was not measured,
and on the ratio of run 020 it would reach about 1.52%, so a
chip that must hold the drop of that window takes it from its own power
analysis.

9 Verification
==============

The reference model (``model/attn_model_pkg.sv``) implements section 2
with exact wide integers and computes its own exp2 table from real
arithmetic, while the RTL reads the generated table package. Its self-test
(``make model-test``) holds the three Threefry known-answer vectors, 64
products of 448 × 448, and hand-worked cases of every operation. Its
mixed pass of twelve positions is compared at eleven thresholds, around
each draw and at 0, 1 and 255, with a calculation of its own written from
section 2, so that the keep rule is checked against something other than
the model (597 checks in all).

Each arithmetic unit has a unit testbench that compares it bit for bit
with the model over thousands of random and special operands
(``make unit-dot unit-scalar unit-round unit-mask unit-accum``), and the
tile and top have smoke tests (``make unit-tile unit-top``). A unit
testbench of the top writes each parameter register in the cycle where
``cfg_rst_n`` falls, at six points of that cycle, and reads the earlier
value back after the release (``make unit-top``).

The tile testbench (``tb/attn_tile_tb.sv``) and the block testbench
(``tb/attn_grad_tb.sv``) are written from this specification and the
interface document and check every output against the model. Their runs
are listed below. Every run starts from both resets and ends in
``BENCH PASS``.

=================  ================================================================================
Block run          Content
=================  ================================================================================
``workload``       Back-to-back passes of 96, 256 and 256 keys, rate figures, load and idle windows
``stall``          Bubbles, a 300-cycle stall mid-pass and a 200-cycle stall after beat 16N − 1
``dropout``        Thresholds 0, 77, 128 and 255 with several factors
``special``        NaN, zeros, subnormals, extremes and rounding ties in every operand and row
``rows``           ROWS below 12 with subnormal running values, and N of 1, 2 and 3
``core_reset``     Core reset alone in mid-traffic, first access and pass after it
``start_reset``    START during a core reset, resets 0 to 20 ns after START, a 2 ns reset
``cfg_reset``      Configuration reset alone in mid-traffic and with a pass pending
``registers``      Every outcome of the register table, START and writes during a pass
``idle``           Passes after every tile has gated its clock, core reset after idling
=================  ================================================================================

The tile testbench drives the tile ports as the top does, with runs
``stream``, ``short``, ``dropout``, ``no_row``, ``special``, ``reset``,
``idle``, ``stall`` and ``flush``. In ``flush`` L is -0 or a negative
subnormal, and D places one key's dS on a rounding tie, so a b of one unit
instead of zero would change dS. In every run, once the tile has seen 32
edges with ``kin_wake`` and ``kin_reset`` low and no beat, ``kout_kv`` and
``kout_acc`` must hold still, because the stream registers are then without
a clock. The ``workload`` run prints the rate while keys stream
(``scores_per_kcycle``, 750.0 in the bench runs of this commit) and over
whole passes (``pass_scores_per_kcycle``, 683.3), and the times of a
full-load and an idle window for the power checks.

Some logic of the block cannot be seen at its ports. The block testbench
watches it with probes that ``tb/attn_grad_probes.sv`` binds into the
design, and ``make bench-grad`` compiles them in. The bench of the design
file keeps to the ports, as the sign-off requires, so the sign-off runs the
probed bench's ``idle`` run as a second bench, which counts for its
coverage and mutant checks. The sign-off's runs on netlists take the bench
without probes.

In the ``idle`` run, no clock gate may give an edge from 48 cycles
after the last beat of a pass on ``key_out`` or ``ds_data``, or after the
release of a core reset. Wake and reset leave tile i i cycles after tile 0,
which is at most 4 cycles after that point, so the limit is 32 edges after
the last beat, load, queued dS, wake or reset in the tile. The probe is
bound to the gate cell, which keeps its instance in the flattened RTL of
the mutant check and in the tile models of the netlist runs. It watches
the gates of the register banks too, which stand behind the root gate and
are quiet with it. A tile whose root gate stays open moves its stream
data for four more edges once it is idle, and that data reaches
``key_out`` only while ``key_out_valid`` is low, so the tile testbench
also checks the gate at the tile's ports.

In every run, the value of position p must leave each tile westward, and so
reach the dS collector, ahead of the value of position p+1 for the same
key. The gap is 6 cycles, less where a value waits for a free slot on the
chain. Positions 0 to 3 of a key wait one cycle behind positions 8 to 11 of
the key three keys earlier, which leaves 5 cycles between positions 3 and
4, and bubbles in the key stream give 4. The collector itself needs only
each position's values in key order. A slot flag of position 3 set one key
early, which is a surviving mutant, changes nothing while position 3 is
never the last of its key. No input at the block's ports changes the order,
because position 3 would have to wait 48 cycles while the chain east of
tile 3 carries eight values a key, so that mutant stays uncaught. The order
probe is bound to the tile and is absent where the design is one flattened
module.

The accumulate lanes decode subnormal dS and p' values, but section 2.4
makes both zero below 2^-126. ``make proof-flush`` proves with SymbiYosys
(``tests/formal/attn_flush_proof.sby``) that the BF16 rounding stage, the
p' register and the result queue never present a subnormal value to the
decoders, for any rounding inputs and any pushes and pops, from the third
edge after a reset of at least two edges begins, as no result is pushed in
those edges. The decoding is therefore never used, and its mutant stays
uncaught by any test.

Both levels are judged by the sign-off command. The project's own checks
cover what the command does not measure:

====================================  ==========================================  ==========================
Check                                 Limit                                       Target
====================================  ==========================================  ==========================
Scan shift, final netlists            Every chain intact, lengths as counted      ``scan-tile``, ``scan-grad``
Four-state reset                      No control output unknown after reset       ``xcheck-tile``, ``xcheck-grad``
Flat timing against the tile models   Within 10 ps at every tile port             ``flat-timing``, ``model-compare``
Insertion and skew                    380 and 60 ps in a tile, 650 and 120 ps     ``clock-check``
Clock-path slew                       75 ps on each clock pin, both levels        ``slew-check``
SLVT share                            At most 25% of cells at each level          ``slvt-share``
Idle power                            At most 15% of full load                    ``idle-power``
Utilization, channels, pins, layers   68%, channels at most 10 µm                 ``tile-check``, ``grad-check``
Two-lane build                        Unit and block runs at LANES = 2            ``lanes2``
====================================  ==========================================  ==========================

10 Risks
========

The main risks and how they are handled are listed below.

===========================================  ===============================================================
Risk                                         Handling
===========================================  ===============================================================
32-bit add chains in the rounding generator  One round a stage, SLVT cells first on its adders, RTL prepared
                                             for 833 ps (section 8.9)
Accumulate lanes at 833 ps                   Vt and sizing first, RTL that moves logic between their stages
                                             prepared (section 8.9)
Block drop at 1.2 GHz                        Straps widened after the drop's split is measured (section 8.11)
Enables reaching twelve gated tiles          Wake and reset pipelined one tile a cycle on always-on branches
Hold between abutted tiles                   Register-to-register ports, balanced tile clock pins, a 25 ps
                                             input hold window derived from the clock arrivals
Tile models against flat timing              Views on the propagated tree, one corner a session, compared
                                             with flat timing at every port
Bit-exact stochastic rounding                Exact sum with a sticky bit, unit tests against the model
Pass overhead at short N                     Per-pass rate stated and measured by the bench
Block larger than planned                    Sizes corrected from the first synthesis, LANES kept at 4
===========================================  ===============================================================
