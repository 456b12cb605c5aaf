.. ===========================================================================
.. design_review.rst      Review findings of the plan and their cover
.. ===========================================================================

=======================================
Attention-Gradient Block: Design Review
=======================================

1 Scope
=======

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it. A second review of the
plan added three cases (R1 to R3). The change of release 1.1, which puts
the tile's register banks behind clock gates of their own and derives the
abutted inputs' hold window from the clock arrivals, was reviewed the same
way (C1 to C5). The keep-rule change of release 1.2, which keeps an
element when its mask draw is at most DROP_THRESHOLD, was reviewed against
the specification and the interface by working every threshold value,
both resets, a write during a pass and the first pass after a reset
through the patched RTL, the patched model and the documents (E1 to E4).
The tile and block testbenches were run on the patched sources, first as
they stand in release 1.1 and then with the change's bench patch.
Release 2.0's 1.2 GHz grade and its spare cells for metal-only ECOs were
reviewed the same way, from the specification and the requirements (G1 to
G5). The budgets of section 8 were recomputed from release 1.2's sign-off
reports and from the first layout at 833 ps, and the spare-cell placement
in progress was run on a copy of that layout's placement.
Each finding below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. A cover marked
"open" has no passing test yet, and its state is listed in
``signoff/pending`` or ``tb/pending``, except where the cover says that it
is not yet listed.

2 Findings
==========

The findings are listed below in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - At the end of a pass, or in a stall of over about 50 cycles, tile 0
       has no valid beat while dS values of later tiles still pass through
       it. A gated dS chain register loses them and the pass never ends.
     - Serious
     - ``wake`` is held from START to the end of the pass, and the dS chain
       register and queue are on the always-on branch.
     - Block bench ``test=stall``; tile bench ``test=idle`` (chain values
       through a gated tile)
   * - S2
     - With every tile gated after a pass, ``wake`` and a core reset reach
       registers that get no clock edge, so the next pass never starts.
     - Serious
     - Reset, wake and position chains and the root gate enable are on the
       always-on branch, and reset opens the gate.
     - Block bench ``test=idle``
   * - S3
     - A START written during a pass, after a read that still showed idle,
       copied new parameters into the running pass.
     - Serious
     - One pending pass in the configuration domain. START or a parameter
       write while one is pending has no effect and sets ERROR. The core
       takes a request only when idle. BUSY reads 1 from the START
       acknowledge.
     - Block bench ``test=registers``
   * - S4
     - A START during a core reset, or a reset shortly after START, left
       the handshake undefined.
     - Serious
     - The core reset reaches the configuration domain as a reset notice,
       which drops the pending request and blocks START until it is
       acknowledged.
     - Block bench ``test=start_reset``
   * - S5
     - Short passes run at about 600 scores per 1000 cycles because of the
       load and drain, while the key rate still reads 750.
     - Serious
     - Passes stay non-overlapped. The specification states the pass time,
       and the bench reports the key rate and the whole-pass rate.
     - Block bench ``test=workload``
   * - S6
     - The registers driving ``key_out`` sit up to 380 ps after the top's
       registers, which uses up the 340 ps output budget.
     - Serious
     - Every register of the block is balanced to one arrival, with about
       200 ps of H-tree and 200 ps inside a tile.
     - ``make grad-clock-report`` on run 012: top's registers 12 ps ahead
       of the tiles' mean at SS; port budgets met in the block's sign-off
       timing
   * - S7
     - Top registers balanced to the tile clock pins were 380 ps early, so
       paths into tile 0 failed hold.
     - Serious
     - As S6, with the skew script comparing the top's registers with the
       tiles' mean.
     - ``make flat-timing`` on runs 007 and 012: flat hold +9.3 ps at FF,
       top's registers 13.4 ps from the tiles' mean at SS
   * - S8
     - A tile model folds in-tile latency into its pin checks, while flat
       timing derates it by 5%, about 19 ps at 380 ps.
     - Serious
     - In-tile insertion near 200 ps, views written one corner a session
       without the clock driver, compared on the first placed tile.
     - ``make model-compare`` on run 018: within 4.4 ps at SS, 3.7 ps at
       TT and 2.9 ps at FF, views written from the sign-off's extraction
   * - M1
     - A product of two E4M3 values needs a sign and a 36-bit magnitude.
     - Minor
     - Stated in the specification.
     - Model test (448 × 448 products)
   * - M2
     - The scalar budget is 28 cycles, not 27.
     - Minor
     - The plan keeps 27, one cycle of margin.
     - Block bench ``test=workload`` (back-to-back keys)
   * - M3
     - A single dS register is overwritten while a key's later chunks still
       need it.
     - Minor
     - A three-entry dS and p' queue read at each key's chunk 0.
     - Block bench ``test=stall``
   * - M4
     - dS = p·(dp' − D) differs from p·(dp − D) when elements are dropped.
     - Minor
     - Kept as the gradient through dropout and stated in the
       specification.
     - Block bench ``test=dropout``
   * - M5
     - Ready and acknowledge registers could take a transfer at the edge
       where a reset asserts.
     - Minor
     - The raw reset forces ``key_in_ready``, ``query_ready`` and
       ``reg_ack`` low, and clears the register file's take enable, so
       that no parameter register is written at that edge.
     - Block bench ``test=core_reset`` and ``test=cfg_reset``, top unit
       bench ``reg_reset``
   * - M6
     - After a short core reset ``key_out`` could carry about 12 beats of
       the aborted pass.
     - Minor
     - ``key_out_valid`` falls within 16 cycles, as stated in the interface.
     - Block bench ``test=core_reset``
   * - M7
     - A status read just after a configuration reset could show a stale
       idle.
     - Minor
     - ``reg_ack`` stays low until the status synchronizers have refilled.
     - Block bench ``test=cfg_reset``
   * - M8
     - A disabled row passing a subnormal running value unchanged made the
       output depend on ROWS.
     - Minor
     - A tile without a row behaves as one with zero products.
     - Block bench ``test=rows``; tile bench ``test=no_row``
   * - M9
     - An E4M3 NaN decoded as 480 in the fixed-point sum.
     - Minor
     - A NaN flag travels with each sum.
     - Model test; block bench ``test=special``
   * - M10
     - At two lanes the second element pair left a tile in cycle 6.
     - Minor
     - Five cycles counted per beat at two lanes.
     - ``make lanes2`` (two-lane copy of the RTL: accumulate pairs, dot
       lanes and block bench runs)
   * - M11
     - Two Threefry rounds in a stage take about 700 ps.
     - Minor
     - One round per stage, SLVT on its adders first.
     - Runs 002 and 003: one round a stage, SLVT on the adders, placed at
       +29 ps
   * - M12
     - Twelve tiles plus the top give about 290,000 cells, below 330,000.
     - Minor
     - Planned sizes corrected after the first synthesis.
     - Run 001 record: 427,079 cells after synthesis
   * - M13
     - The tile's input hold window costs about 700 hold buffers.
     - Minor
     - Counted in the tile's size.
     - Run 007: 1,835 hold buffers in the tile, hold +3.5 ps at FF
   * - M14
     - Skew with OCV derates across 500 ps of divergent path would exceed
       120 ps.
     - Minor
     - Skew is measured on propagated arrivals without derates.
     - ``make clock-check`` and ``make grad-clock-report``: 8.0 ps in the
       tile and 44.0 ps across the block at SS, without derates
   * - M15
     - A 48 µm tile is off the M5 and site grids.
     - Minor
     - Widths and placements are multiples of 0.432 µm, heights of 0.27 µm.
     - Floorplan check script
   * - M16
     - ``scan_en`` and ``test_mode`` are not registered at the tile edge.
     - Minor
     - Stated as buffered feedthroughs, bounded as port-to-port paths.
     - Tile port budgets in its sign-off
   * - R1
     - The core holds ``key_in_valid`` low for 200 cycles after beat
       16N − 1. The last dS is sent before the last 48 dK/dV beats arrive,
       and a pass that ended then would gate the tiles and lose them.
     - Serious
     - The pass ends only when all 16(N+3) beats have been accepted and
       have left tile 11 and the last dS beat has been sent.
     - Block bench ``test=stall``
   * - R2
     - A core reset of 2 ns with a pass pending is not seen by
       ``cfg_clk``, and the START handshake deadlocks.
     - Serious
     - A reset notice in the core stays set until the configuration domain
       acknowledges it. The notice drops the pending request.
     - Block bench ``test=start_reset`` (a 2 ns core reset with a pass
       pending, then a pass that must run)
   * - R3
     - A configuration reset alone could start a pending pass with cleared
       parameters, and BUSY was undefined.
     - Serious
     - Parameter registers have no reset. A taken or running pass
       continues, an untaken one is dropped, and BUSY shows the core's
       state.
     - Block bench ``test=cfg_reset``
   * - C1
     - The hold bound of the abutted inputs, recomputed with a reference
       spread of 10% of a 190.8 ps insertion, is -27.5 ps at SS, above
       the input minimum of -25 ps.
     - Serious
     - The spread is the timer's, early and late, at the reference
       register, which also holds the cells' early and late delays. On the
       gated block it reads 38.5 ps at SS and 20.0 ps at FF, for bounds of
       -6.4 and -10.7 ps. The specification now says so and gives the
       figures of the gated block.
     - ``make flat-timing`` (hold at SS and FF with every tile's netlist);
       specification 8.3
   * - C2
     - The gated tree raises the tile's insertion above the 200 ps of the
       setup budget, which would take the views past 10 ps of flat timing
       and the variation share past 40 ps.
     - Moderate
     - The tile's insertion is 230.2 ps at SS with 21.0 ps of skew. The
       views are held to flat timing by measurement (within 1.5 ps at the
       tile's ports and 2.4 ps at the block's in run 030), and the tile
       meets setup with its port budgets in its sign-off.
     - ``make model-compare``, ``make clock-check``; tile sign-off
       ``slack``
   * - C3
     - Bank gates save nothing while the root gate is closed, so the idle
       share of full-load power rises by at least 12%.
     - Moderate
     - None needed while the share stays under 15%. It is measured on the
       gated build.
     - ``make idle-power``
   * - C4
     - With ``test_mode`` as the bank gates' test enable, every gate is
       open in a capture cycle, so no fault in an enable's logic is seen
       by scan.
     - Minor
     - The bank gates take ``scan_en`` as their test enable. They are open
       in shift and follow their enables in capture.
     - ``make scan-tile`` (every chain shifts); tile sign-off ``rtl`` and
       ``equiv``
   * - C5
     - Text left from the earlier plan: the 70 ps hold window, the
       operand store's multiplexers, the tile's area table and the
       corners of the tree figures.
     - Minor
     - Corrected in the specification.
     - Specification 4.1, 4.3, 7.1 and 8.3
   * - E1
     - The testbench package's pass parameters default to a
       DROP_THRESHOLD of 0, which kept every element in release 1.1 and
       keeps one in 256 in release 1.2. With release 1.1's benches every
       run still passes against the model, but the cases that need kept
       elements lose them. Block ``test=special`` keeps 61 of 4,680
       elements instead of 4,641, and its score-tie, gradient-rounding
       and infinite-difference passes keep 1 of 192, 3 of 372 and 0 of
       192. The tile's ``stream`` run, whose window gives the full-load
       power, keeps 1 of 72. A dp' truncated instead of rounded then
       passes block ``test=special`` at three of six seeds.
     - Moderate
     - The bench patch of release 1.2 makes 255 the default and maps the
       thresholds of the workload and special runs to 255 − T, which
       keeps the same share as release 1.1.
     - Block ``test=special`` with the bench patch: 4,629 of 4,680 kept,
       and the truncated dp' fails at each of six seeds. Tile ``stream``
       keeps 72 of 72.
   * - E2
     - ``make eco-src`` copies ``rtl/``, ``tb/`` and ``model/`` only, so
       the model self-test and the unit tests run on release 1.1 alone.
       On the patched model the self-test fails 27 of 300 checks, because
       its hand-worked cases follow the old rule (a draw of 0x59 dropped
       at threshold 0x5A, every element kept at 0, the mixed case at
       0x40). Release 1.2 thus has no self-test of its model.
     - Minor
     - Release 2.0 takes the rule into its sources, and the self-test
       follows it. The draw of 0x59 is kept at thresholds 0x59 and 255
       and dropped at 0x58 and 0, and the mixed pass is compared at eleven
       thresholds (0, 1, 255, the draws 0x36, 0x37, 0x9d and 0xad, and
       the thresholds one above or below them). Its expected values come
       from a calculation written in the self-test from section 2 of the
       specification, which reproduces release 1.1's 25 hand-worked mixed
       values when run with the old rule.
     - ``make model-test``: 597 checks pass in Verilator and the
       simulator, and a copy of the model with release 1.1's rule fails
       254 of them.
   * - E3
     - DROP_THRESHOLD written while a pass runs. The register file
       refuses parameter writes until PENDING clears on the synchronized
       acknowledge, about two ``cfg_clk`` cycles after the core has copied
       the parameters at ``start``. A tile loads its threshold only from
       parameter word 0x03 of the load, so the running pass keeps its
       value under either rule, as the interface states.
     - Minor
     - None needed, and the new rule changes nothing there. Release 1.1's
       ``registers`` run wrote the same threshold for both passes, so it
       could not show such a write.
     - Interface, sections 7.3 and 7.5; block ``test=dropout`` with the
       bench patch (1 written while a pass of 254 runs, 77 refused while
       a pass is pending)
   * - E4
     - A core or configuration reset, and the first pass after it.
       Neither reset changes DROP_THRESHOLD, and a core reset leaves the
       tile's copy as it was. Every pass stores the copy from parameter
       word 0x03 before its first score, so the first pass after either
       reset uses the value that the register holds when the core takes
       the pass. The old direction plays no part, and after power-up the
       value is unknown under both rules until it is written.
     - Minor
     - None needed. The interface states both resets and the write
       before the first START.
     - Interface, sections 7.5, 9.1 and 9.2; block ``core_reset``,
       ``start_reset`` and ``cfg_reset`` and tile ``reset`` with the bench
       patch, whose first pass after each reset has draws on both sides
       of the threshold
   * - G1
     - The first tile layout at 833 ps has 36,683 cells and 5,446.0 µm² of
       cells without taps and fill, counted as the sign-off counts them (the
       same count gives release 1.2's 36,091 cells and 5,353.7 µm²). At a pitch
       of 14.28 µm the tile gets 4 by 9 spare groups, and the spare-cell
       script, run on a copy of that layout's placed design, added 360 cells
       and 38.8 µm² (1.079 µm² a group). The tile then holds 5,484.9 µm² of
       cells, 34.9 µm² over the cell-area aim of 5,450 µm² that the 1.2 GHz
       tile sign-off checks. Its 37,043 cells stay under the aim of 38,000.
     - Serious
     - The aim stays. The tile's hold repair may use the kit's delay cells
       (HB1xp67 to HB4xp67), which the flow barred with every other weak
       cell, and keeps 13 ps of hold margin. With the spare groups the
       tile holds 36,481 cells and 5,412.2 µm² (run 033).
     - Sign-off goals at 833 ps, attn_tile_1200 (cell area and placed
       cells), in run 033's record run and the release run.
   * - G2
     - The spare flops take the net of the tile's clock port, which is the
       always-on branch ahead of the root gate. On the placed tile at
       833 ps that net holds the root gate and 102 always-on registers,
       all placed within 27 µm of the west edge, and the spares add 36
       flops over the whole tile, 18 of them about 10 to 25 µm east of the
       last of those registers. Of the 6,274 registers 6,172 are gated,
       so a fix in a gated bank gets a flop that takes every clk edge,
       ignores the bank's enable and keeps clocking while the root gate is
       closed, against section 4.3. Its clock pin cannot simply be moved.
       The clock reaches the root gate's output at 47.1 ps and the
       registers at 228.0 ps (release 1.2 tile sign-off at SS), and
       122 of the 319 leaf nets of the first layout at 833 ps already
       drive 24 sinks, the fanout limit.
     - Moderate
     - Each spare flop takes the clock net of most registers around its
       group, read before the tree is built, so it stands behind the same
       gate and the tree builder balances it with them. In the tile 25
       spare flops are behind the root gate and 11 behind bank gates. A
       fix that needs an enable builds its hold multiplexer from the
       group's gates (specification, section 7.3).
     - ``make tile-check`` (every spare flop clocked), sign-off
       ``clocks`` and ``constrained`` of attn_tile_1200, and ``make
       checks`` (clock tree and idle power) in the release run.
   * - G3
     - The spare flop is a DFFHQNx1, which has no scan input, while every
       register of the tile is an SDFH scan flop on one of the eight
       chains. A fix
       that takes a spare flop adds a register that shift can neither load
       nor unload, so faults in its input and output cones go untested.
       The scan checks count SDFH cells only (chains intact, lengths as
       counted, every scan flop chained), so they still pass and the loss
       is not seen.
     - Moderate
     - None in release 2.0. The spare flop stays a DFFHQNx1, and a
       register added by a metal change is left out of the chains, which
       section 7.3 of the specification states. An SDFHx1 spare would let
       a fix stitch it by metal, at 0.07 µm² more a group, and is left for
       the next base revision.
     - Open as a known limit (README). ``make checks-sim`` reports the
       spares that lie on no chain and fails on a chain that reaches
       one.
   * - G4
     - The spare flops of the top take only clk, the clock with the most
       registers. The top has 265 ``cfg_clk`` registers (the register file
       and its synchronizers) beside 2,300 clk registers (release 1.2
       block sign-off), and the register file is where S3, S4, R2, R3 and
       M7 lay. A fix there that needs a register has no spare flop on its
       clock.
     - Minor
     - The top's spare flops take the clock of most registers around
       their group, so the group nearest the register file has its flop
       on ``cfg_clk``.
     - ``make grad-check`` (spare groups of the top, every spare flop
       clocked).
   * - G5
     - Section 3.3 gives the rate over whole passes as 80% of the key rate
       at N = 64. Its own formula gives 1,024 key cycles in
       16 · 67 + 280 = 1,352 cycles, which is 76%, or about 568 scores
       per 1000 cycles. The 98% at N = 1024 is right.
     - Minor
     - 76% in section 3.3.
     - Block bench ``test=workload`` (``pass_scores_per_kcycle`` 683.3
       for passes of 96, 256 and 256 keys, where the formula gives 681.1)
