.. ===========================================================================
.. 001_first_synthesis.rst      First full synthesis of tile and block
.. ===========================================================================

==============================
Run 001: First Full Synthesis
==============================

1 Run
=====

The tile was synthesized on its own and the block top with the tile as a
black box timed by the placed tile's slow view (``make tile-synth
grad-synth``, RTL of commit 12d5aab). Both use the LVT, RVT and SLVT
libraries at SS, same-polarity registers, register policy keep and the
functional constraints of ``constraints/``. DFFHQx4 and the scan flops are
barred, and each level keeps its one instantiated clock gate.

2 Results by level
==================

The figures of each level are given below.

======  ======  =========  =========  ============  =====  =====  =====
Level   Cells   Registers  Area um2   Slack (est.)  SLVT   LVT    RVT
======  ======  =========  =========  ============  =====  =====  =====
Tile    34,802  6,274      4,778      0 ps          8.0%   20.0%  72.0%
Top     9,455   2,556      1,354      +3 ps         1.7%   0.3%   98.0%
======  ======  =========  =========  ============  =====  =====  =====

The plan put the tile at about 26,000 cells, and it came out at 34,802. The
whole block holds 12 x 34,802 + 9,455 = 427,079 cells after synthesis and
about 480,000 after scan, taps aside, against about 330,000 planned.

3 Results by unit
=================

Cells by unit come from a second build that keeps the units apart
(``make tile-units grad-units``), so the totals lie above the flat builds
by 9% in the tile and equal them in the top. The tile's units compare with
the plan as follows.

===================  ============  ======  =======
Unit                 Instance      Cells   Planned
===================  ============  ======  =======
Accumulate lanes     u_accum       10,901  5,500
Rounding generator   u_round       9,262   7,500
Scalar unit          u_scalar      5,281   4,500
Dot lanes            u_dot         4,874   3,000
Operand store        u_store       3,984   2,000
Mask generator       u_mask        1,663   1,000
Stream registers     u_stream      1,199   1,000
Always-on control    u_always_on   359     400
dS queue             u_queue       370     (in always-on)
Tile control         u_ctrl        154     600
Root clock gate      u_gate        1
Tile level           --            49
Total                              38,097  25,500
===================  ============  ======  =======

The top's units are listed below.

===================  ============  ======
Unit                 Instance      Cells
===================  ============  ======
dS collector         u_collector   6,540
Query loader         u_loader      1,688
Register file        u_reg_file    985
Pass sequencer       u_sequencer   202
START crossing       u_start_sync  25
Reset synchronizers  u_*_reset     8
Clock gate           u_gate        1
Top level            --            11
Total                              9,460
===================  ============  ======

4 Notes
=======

A first synthesis priced the leakier thresholds at 0.15 and gave 4.7%
SLVT; run 002 shows the price that the flow keeps. The accumulate lanes and
the operand store are twice their plan, and the dS collector holds two
thirds of the top.
