.. ===========================================================================
.. interface.rst      Ports, protocols and registers of attn_grad
.. ===========================================================================

=====================================
Attention-Gradient Block: Interface
=====================================

1 Overview
==========

The block ``attn_grad`` has two clocks. ``clk`` (1.2 GHz, or 1.1 GHz in
the 1.1 GHz grade) runs the key stream, the query load, the dS output and
the twelve tiles. ``cfg_clk`` (100 MHz) runs the register port. The two clocks are asynchronous. Every
signal of a group is sampled or driven on the rising edge of the group's
clock. Port widths do not depend on ``LANES``.

This document describes release 2.0, which has the ports and registers
of release 1.2. Against release 1.1 only the meaning of DROP_THRESHOLD
changes (section 7.5). Every port and every other register is as in
release 1.1.

2 Block ports
=============

The block's ports are listed below. "Edge" is the side of the outline on
which the pin is placed.

==================  =====  ====  ========  ===================================================
Port                Dir    Bits  Clock     Edge and function
==================  =====  ====  ========  ===================================================
clk                 in     1     --        North, above the channel between tiles 5 and 6
cfg_clk             in     1     --        West, configuration clock
rst_n               in     1     --        West, core reset, active low, asynchronous assert
cfg_rst_n           in     1     --        West, configuration reset, active low
key_in_valid        in     1     clk       West, key stream beat valid
key_in_ready        out    1     clk       West, key stream beat accepted
key_in_kv           in     64    clk       West, k (bits 31:0) and v (bits 63:32) chunk
key_in_acc          in     128   clk       West, dK (bits 63:0) and dV (bits 127:64) chunk
key_out_valid       out    1     clk       East, key stream beat valid
key_out_kv          out    64    clk       East, k and v chunk, passed unchanged
key_out_acc         out    128   clk       East, updated dK and dV chunk
query_valid         in     1     clk       West, query load beat valid
query_ready         out    1     clk       West, query load beat accepted
query_data          in     64    clk       West, query row data
ds_valid            out    1     clk       West, dS beat valid
ds_data             out    32    clk       West, two dS values in BF16
reg_req             in     1     cfg_clk   West, register request
reg_write           in     1     cfg_clk   West, 1 for a write
reg_addr            in     12    cfg_clk   West, byte address
reg_wdata           in     32    cfg_clk   West, write data
reg_rdata           out    32    cfg_clk   West, read data, valid with reg_ack
reg_ack             out    1     cfg_clk   West, request acknowledged
scan_en             in     1     --        West, scan shift enable
test_mode           in     1     --        West, test mode (clock gates open)
scan_in             in     8     clk       West, scan chain inputs
scan_out            out    8     clk       East, scan chain outputs
scan_cfg_in         in     1     cfg_clk   West, configuration scan chain input
scan_cfg_out        out    1     cfg_clk   West, configuration scan chain output
==================  =====  ====  ========  ===================================================

Scan flip-flops and chains are inserted by the flow. In the RTL
``scan_in`` passes to tile 0, whose scan outputs are low, so ``scan_out``
reads 0, and ``scan_cfg_in`` is unread with ``scan_cfg_out`` at 0.

3 Key stream
============

3.1 Beats
---------

A key carries 64 elements of k and 64 of v in FP8 E4M3. It travels in 16
beats, chunk ``c`` = 0 to 15 of a key holding elements ``4c`` to ``4c+3``.
The running dK and dV of a key travel three key slots behind it, so a pass
of N keys takes 16(N+3) beats. Beat ``b`` of a pass has chunk ``c = b mod
16`` and slot ``j = b div 16``. Its fields are laid out as follows.

===============  ==========  ===================================================
Field            Bits        Content
===============  ==========  ===================================================
key_in_kv        8e+7:8e     k element 4c+e of key j, e = 0 to 3 (slot j < N)
key_in_kv        32+8e+7:..  v element 4c+e of key j (slot j < N)
key_in_acc       16e+15:16e  dK element 4c+e of key j-3, BF16 (slot j >= 3)
key_in_acc       64+16e+..   dV element 4c+e of key j-3, BF16 (slot j >= 3)
===============  ==========  ===================================================

The k/v half of the last 48 beats and the dK/dV half of the first 48 beats
carry no data. The block passes such a half to ``key_out`` unchanged.

3.2 Handshake
-------------

A beat is accepted at a rising edge of ``clk`` where ``key_in_valid`` and
``key_in_ready`` are both high. A sender may withdraw or change a beat
until it is accepted, and it may hold ``key_in_valid`` low for any number
of cycles between beats. ``key_in_ready`` is high only during the key
phase of a pass (section 6) and only for the pass's 16(N+3) beats. At
``LANES`` = 2 it is high at most every second cycle, so a beat is never
accepted in the cycle after another. A beat keeps the form of section 3.1
and the latency below, and ``key_out_valid`` is likewise never high in two
consecutive cycles.

``key_out`` has no ready. A beat accepted at rising edge n that carries
data in either half (slot j < N or j >= 3) is driven on ``key_out`` with
``key_out_valid`` high in the cycle that follows rising edge n+60.
``key_out_kv`` equals the accepted ``key_in_kv``. ``key_out_acc`` holds the
updated dK and dV for beats with slot j >= 3 and the accepted
``key_in_acc`` otherwise. ``key_out_valid`` is low in every other cycle,
and the data ports then hold no defined value. Only a pass of fewer than
three keys has beats that carry neither half (slots N to 2). They are
accepted but leave no beat on ``key_out``, because they hold neither a key
for the next block nor a partial sum for the accumulation buffer. A block
whose ``key_out`` feeds another block's ``key_in`` must run passes of at
least three keys, because the next block would otherwise miss the beats of
those slots and never end its pass.

4 Query load
============

After START is taken the block takes 17 beats for each of the ROWS query
rows, row 0 first. A beat is accepted at a rising edge where
``query_valid`` and ``query_ready`` are both high. A sender may withdraw or
change a beat until it is accepted.

=========  ================================================================
Beat       ``query_data`` content
=========  ================================================================
0 to 7     q elements 8w to 8w+7 of the row, E4M3, element 8w+i in bits 8i+7:8i
8 to 15    dO elements 8(w-8) to 8(w-8)+7, same layout
16         L in bits 31:0 and D in bits 63:32, FP32
=========  ================================================================

``query_ready`` is high only while the loader still expects beats of the
current pass.

5 dS output
===========

For every key of a pass the block sends six beats on ``ds_data`` with
``ds_valid`` high. Beat m (0 to 5) holds dS of row 2m in bits 15:0 and of
row 2m+1 in bits 31:16, in BF16. Keys are sent in order, key 0 first, and
a pass sends exactly 6N beats. The six beats of key j are sent within 98
cycles after the cycle in which its chunk 15 is accepted (99 at two
lanes), whatever the input does after it. A row at or above ROWS sends +0.
The beats of one key need not be in consecutive cycles. There is no ready,
and ``ds_data`` holds no defined value while ``ds_valid`` is low.

6 Pass sequence
===============

A pass runs in four phases.

1. Take. The core takes the pending START request (section 8) while idle,
   copies the parameters and sets BUSY. ``wake`` is sent to the tiles.
2. Load. Four parameter beats, then 17 beats for each row, enter the tile
   row. ``query_ready`` is high during the row beats.
3. Keys. ``key_in_ready`` is high until 16(N+3) beats have been accepted.
4. Drain. The pass ends once the last accepted beat has left tile 11 (60
   cycles) and the last dS beat has been sent. ``wake`` then clears.

From the first ``query_ready`` to the last output beat, a pass of N keys
with senders at full rate takes about 16(N+3) + 280 cycles at four lanes
and 32(N+3) + 470 at two, where query beats are also taken at most every
second cycle.

7 Register port
===============

7.1 Protocol
------------

A request is taken at each rising edge of ``cfg_clk`` at which ``reg_req``
is high and ``reg_ack`` is low. ``reg_ack`` is high for exactly one cycle,
the cycle after the request was taken, and ``reg_rdata`` is valid in that
cycle (zero after a write). The requester holds ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high and no
acknowledge has been seen. A requester that keeps ``reg_req`` high after
``reg_ack`` makes a new request, taken in the cycle after the acknowledge.

Registers are 32 bits wide at byte addresses that are multiples of 4.
Address bits 1:0 are ignored. A read of an unlisted address returns zero
and a write to one is ignored without error.

7.2 Register map
----------------

The registers are listed below. Parameter registers (KEYS to KEY_BASE)
have no reset value.

=======  ===============  ======  =========  ======================================================
Address  Name             Access  Reset      Fields
=======  ===============  ======  =========  ======================================================
0x000    ID               RO      --         31:16 0x4147, 15:8 tile count (12), 7:0 LANES
0x004    CONTROL          WO      --         0 START (write 1 to request a pass)
0x008    STATUS           R/W1C   0          0 BUSY, 1 PENDING, 2 CORE_RESET, 3 ERROR (write 1 clears)
0x010    KEYS             RW      none       15:0 N, keys in the pass (1 to 65535)
0x014    ROWS             RW      none       3:0 query rows in the pass (1 to 12)
0x018    SCALE            RW      none       31:0 FP32 softmax scale, in base-2 units
0x01C    DROP_FACTOR      RW      none       31:0 FP32 factor applied to kept elements
0x020    DROP_THRESHOLD   RW      none       7:0 T, an element is kept when its draw is at most T
0x024    SEED_LO          RW      none       31:0 Threefry key word 0
0x028    SEED_HI          RW      none       31:0 Threefry key word 1
0x02C    HEAD             RW      none       14:0 head index for the generators
0x030    ROW_BASE         RW      none       15:0 query row index of position 0
0x034    KEY_BASE         RW      none       31:3 key index of key 0 (bits 2:0 read as zero)
=======  ===============  ======  =========  ======================================================

Unused bits read as zero, and CONTROL reads as zero.

7.3 START, PENDING, BUSY and ERROR
----------------------------------

The configuration domain holds at most one pending pass. The outcome of
each write is given below, in order of precedence.

====================================================  ==================================================
Write                                                 Outcome
====================================================  ==================================================
CONTROL.START while CORE_RESET reads 1                No effect
CONTROL.START while PENDING reads 1                   No effect, ERROR set
CONTROL.START with KEYS = 0, ROWS = 0 or ROWS > 12    No effect, ERROR set
CONTROL.START otherwise                               PENDING and BUSY set from the acknowledge cycle
Parameter register while PENDING reads 1              No effect, ERROR set
Parameter register otherwise                          Written
STATUS with bit 3 set                                 ERROR cleared
====================================================  ==================================================

A START written while a pass runs is queued as the pending pass. The core
takes the pending request only when it is idle, so the parameters of a
running pass never change. If the START was acknowledged at least one
``cfg_clk`` cycle and three ``clk`` cycles before the last output beat of
the running pass, ``query_ready`` of the queued pass rises within 7 cycles
after the cycle of that beat (12 at two lanes). PENDING clears within 5
``cfg_clk`` cycles after the core takes the request. BUSY reads 1 while a
pass is pending, taken or running, and clears within 4 ``cfg_clk`` cycles
after the pass ends. A read of STATUS in the cycle after the START
acknowledge returns BUSY = 1.

7.4 Ordering
------------

Register requests are served one at a time in the order taken, so two
requests never meet on one register. A START and the end of a running
pass can meet at the core: the request is taken at the first idle cycle
after the end, and its pass runs after the running one. A core reset and
a pending request meet in the configuration domain: the reset drops the
request (section 9).

7.5 Dropout threshold
---------------------

DROP_THRESHOLD sets the keep rule of the dropout mask. Each element of a
pass has an 8-bit mask draw (Attention-Gradient Block: Specification,
sections 2.4 and 2.6). Release 2.0 keeps the rule of release 1.2, which
is compared with that of release 1.1 below.

============================  ===========================  ===========================
Item                          Releases 1.2 and 2.0         Release 1.1
============================  ===========================  ===========================
Element kept when             draw <= T                    draw >= T
Keep probability              (T + 1)/256                  (256 - T)/256
T = 0                         one element in 256 kept      every element kept
T = 255                       every element kept           one element in 256 kept
T for keep probability P      round(256 P) - 1             256 - round(256 P)
============================  ===========================  ===========================

P ranges from 1/256 to 1, and no value drops every element. A value
written for release 1.1 selects another mask on releases 1.2 and 2.0. The
value T1 of release 1.1 becomes 255 - T1 for the same keep probability,
but the two rules keep different elements, so the results match release
1.1's only when every element is kept (T = 255 on releases 1.2 and 2.0,
0 on release 1.1). The ID register reads the same on releases 1.1, 1.2
and 2.0, so software cannot tell them apart from the block.

The register's address, width and access are those of release 1.1, and
so are DROP_FACTOR and the draws. Like every parameter register it has no
reset value. A write while PENDING reads 1 is refused and sets ERROR
(section 7.3). A write while a pass runs is accepted and applies from the
next pass taken, because the core copies the parameters when it takes a
pass and the running pass keeps its copy.

Neither reset changes DROP_THRESHOLD. A configuration reset leaves the
parameter registers as they are (section 9.2), and a core reset does not
reach them. After power-up the register holds an unknown value, so it must
be written before the first START. The first pass after any reset uses the
value that the register holds when the core takes that pass, and the tiles
receive it in the last parameter word of the load (section 10).

8 Start handshake
=================

START crosses to ``clk`` by a four-phase request and acknowledge. The
configuration domain raises the request. The core takes it when it is
idle, has seen the request low since its own reset, and has no reset
notice outstanding. It then copies the parameters, starts the pass and
raises the acknowledge. The configuration domain clears the request on
the synchronized acknowledge, and the core clears the acknowledge once it
sees the request low. A new request is raised only after the acknowledge
is seen low.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Its assertion forces ``key_in_ready`` and ``query_ready``
low at once, so no beat is taken at the edge where the reset arrives. The
reset travels to the tiles one tile per cycle. A running pass is
abandoned. ``ds_valid`` falls at the first rising edge of ``clk`` after
the assertion, so the beat on the port when the reset arrives is the last.
``key_out`` may still carry beats with ``key_out_valid`` high for up to 16
cycles after the assertion. Their data is not defined. ``key_in_ready``
and ``query_ready`` stay low until 16 cycles after the synchronized
release (at least 18 cycles after ``rst_n`` rises), when the last tile is
out of reset.

A core reset of any width sets a reset notice in the core that stays set
until the configuration domain has returned a synchronized acknowledge.
While the notice is seen, STATUS.CORE_RESET reads 1 and START has no
effect. A pending request is dropped without a pass, and PENDING and BUSY
clear within one ``clk`` cycle and 5 ``cfg_clk`` cycles after ``rst_n``
falls. CORE_RESET clears within 12 ``cfg_clk`` cycles and 11 ``clk`` cycles
after the later of the rises of ``rst_n`` and ``cfg_rst_n``. The core
takes no request until the notice has cleared and it has seen the request
low. Register accesses are served as usual during a core reset.

9.2 Configuration reset
-----------------------

``cfg_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Its assertion forces ``reg_ack`` low at once, and no
request is taken at the edge where the reset arrives. At the first
rising edge of ``cfg_clk`` after the assertion it clears the request,
ERROR and the acknowledge of the reset notice. The parameter registers are
left unchanged. No request is taken at the first four rising edges of
``cfg_clk`` after ``cfg_rst_n`` rises, so that the status synchronizers
have refilled. A request present in the first cycle after the release is
held by the requester and taken at the fifth edge.

A pass that the core is running, or has already taken, continues. A
pending pass that the core has not taken is dropped. The core sees the
request low two or three ``clk`` cycles after it clears and may take it
until then, so the pending pass also starts if the running one ends up to
one ``cfg_clk`` cycle and two ``clk`` cycles after the assertion. It then
runs with the pending parameters, which the reset does not change, and
BUSY reads 1. BUSY after the release is always the core's state.

10 Tile ports
=============

Each tile ``attn_tile`` has the ports below. Stream and dS ports are
registered inside the tile. Its signal pins are on M4 on the west and east
edges, and every east output lies at the same offset as the west input of
the same name that it feeds.

================  =====  ====  ====  ============================================================
Port              Dir    Bits  Edge  Function
================  =====  ====  ====  ============================================================
clk               in     1     W     Tile clock
kin_kv            in     64    W     k/v chunk, or load word
kin_acc           in     128   W     dK/dV chunk, or load address
kin_kv_valid      in     1     W     k/v half valid
kin_acc_valid     in     1     W     dK/dV half valid
kin_load          in     1     W     Load beat
kin_wake          in     1     W     Wake, always-on chain
kin_reset         in     1     W     Reset, active high, always-on chain
kin_position      in     4     W     Position of this tile
kout_*            out    same  E     Same fields, to the next tile
dsin_valid        in     1     E     dS chain slot valid
dsin_data         in     16    E     dS value, BF16
dsin_tag          in     4     E     Position that produced the value
dsout_*           out    same  W     Same fields, to the previous tile or the top
scan_en           in     1     W     Scan enable
test_mode         in     1     W     Test mode
scan_en_out       out    1     E     Buffered scan_en
test_mode_out     out    1     E     Buffered test_mode
scan_in           in     8     W     Scan chain segment inputs
scan_out          out    8     E     Scan chain segment outputs
================  =====  ====  ====  ============================================================

``kin_kv``, ``kin_acc``, ``kin_kv_valid``, ``kin_acc_valid`` and
``kin_load`` reach ``kout_*`` exactly five cycles later. ``kin_wake`` and
``kin_reset`` reach ``kout_*`` one cycle later. ``kout_position`` is the
registered ``kin_position`` plus one. The dS chain moves one tile a cycle.

A key beat is a cycle with ``kin_kv_valid`` or ``kin_acc_valid`` high and
``kin_load`` low. At ``LANES`` = 2 the cycle after a key beat must have
``kin_kv_valid`` and ``kin_acc_valid`` low, and the data ports are not read
in that cycle. The beat itself has the same form as at four lanes: all four
elements of each field are on the ports in its one cycle, and ``kout_acc``
carries all four updated dK and dV elements five cycles later, in the
cycle in which ``kout_kv`` carries the beat's k and v. Load beats may follow
each other in consecutive cycles.

A load beat (``kin_load`` high) carries a word in ``kin_kv`` and its
address in ``kin_acc[7:0]``, with the target position in
``kin_acc[11:8]`` for row words.

========  ========  ==============================================================
Address   Target    ``kin_kv`` content
========  ========  ==============================================================
0x00      all       31:0 SCALE, 63:32 DROP_FACTOR; starts a pass in the tile
0x01      all       31:0 SEED_LO, 63:32 SEED_HI
0x02      all       14:0 HEAD, 31:16 ROW_BASE, 63:32 KEY_BASE (bits 34:32 zero)
0x03      all       7:0 DROP_THRESHOLD, 11:8 ROWS; the last parameter word
0x20+w    one       Row word w (0 to 16) of the tile at ``kin_acc[11:8]``, as in section 4
========  ========  ==============================================================
