.. ===========================================================================
.. 019_block_mutants.rst      Probes and a proof for the block's mutants
.. ===========================================================================

===================================
Run 019: Block Mutant Survivors
===================================

1 Survivors
===========

The sign-off's mutant check of run 018 left four of the block's 30 drawn
mutants uncaught. They are listed below as the check reported them.

======  ==================================  ====================================================
Mutant  Place                               Change
======  ==================================  ====================================================
15      ``rtl/attn_tile.sv:122``            Tile 10's ``kin_load`` stuck at 1 in ``kin_active``,
                                            so its root gate never closes
16      ``rtl/attn_ds_collector.sv:103``    Bit 0 of ``write_slot[3]`` inverted in the slot 5
                                            flag's set term
23      ``rtl/attn_accum_factor.sv:28``     Case arm ``7'b01?????`` never matches, in tile 6's
                                            dS decoder
28      ``rtl/attn_clock_gate.sv:12``       Tile 10's gate enable stuck at 1 at the cell's pin
======  ==================================  ====================================================

The RTL is that of the freeze. Nothing under ``rtl/`` or in the layout was
changed. The tests and the proof below are new, and each mutation was
applied to a scratch copy of the RTL in the build folder.

2 Root clock gate
=================

Mutants 15 and 28 hold tile 10's root gate open. The tile's stream
registers then move for four more edges once it is idle, and that data
reaches ``key_out`` only while ``key_out_valid`` is low, so no port of the
block shows it. The block bench now binds a probe to every instance of the
gate cell and, in the ``idle`` run, fails on any gated edge from 48 cycles
after the pass's last beat (or a core reset's release), which is 32 edges
after the tile went quiet. The gate cell keeps its instance in the
hierarchical RTL, in the flattened RTL that the mutant check simulates and
in the tile models of the sign-off's netlist runs, where a net of the tile
would not keep its name.

The first version placed the probes in the bench of the design file. The
sign-off's design check refused it:

::

    fail bench/inside: 2 places where the bench reaches inside the design:
         tb/attn_grad_tb.sv:1782 bind ICGx1_ASAP7_75t_R, tb/attn_grad_tb.sv:1784 bind attn_tile

The probes were therefore moved to a file of their own,
``tb/attn_grad_probes.sv``, which ``make bench-grad`` compiles in and
the bench of the design file does not. The sign-off runs the probed
bench's ``idle`` run as a second bench (``[[extra_bench]]`` in
``signoff/attn_grad.toml``), which counts for its coverage and mutant
checks but not at a release. A mark bound to the top tells the bench
whether the probes are compiled in, so that a probe which finds fewer than
twelve gates fails the run instead of passing it. Without the file, the
bench prints that the gates are not watched.

On the unmutated RTL the last gated edge comes 12 cycles after a pass's
last beat and 15 cycles after a core reset's release:

::

    root gates after the first pass: last gated edge 12 cycles after the quiet point, none expected from 48
    root gates after a core reset of an idle block: last gated edge 15 cycles after the quiet point, none expected from 48

3 dS collector flag
===================

Mutant 16 sets position 3's flag of slot 5 when position 3 writes slot 4,
one key early, and never at slot 5's own write. The value itself is still
written at the right time. The early flag matters only when position 3's
value of the slot's key arrives after all eleven others, which the row
never gives.

The probed bench now watches every tile's westward dS output in every run.
The value of position p must leave each tile ahead of the value of position
p+1 for the same key, and the gaps are printed. The specification had
given the gap as exactly 6 cycles. The first version of the probe held it
to that and failed on the unmutated RTL:

::

    12 dS values out of the row's order, the first at 798.557 ns:
    attn_grad_tb.dut.g_tile[3].u_tile.u_ds_order_watch: position 4 5 cycles after position 3, 6 expected

Positions 0 to 3 of a key wait one cycle on the chain behind positions 8
to 11 of the key three keys earlier, and in ``stall`` bubbles give a gap of
4. The probe now checks the order alone, and the specification gives the
gaps. Every run shows 5 to 6 cycles, and ``stall`` 4 to 6.

No input at the block's ports moves position 3 behind position 11, which
would take a wait of 48 cycles on a chain that carries eight values a key
east of tile 3, so no port test was added. Two scratch runs show what the
order means. With position 3's results held back 60 cycles in its
always-on queue, the block's outputs stay correct and only the order probe
fails, in every run. With the mutant added on top, ``ds_data`` is wrong:

::

    MISMATCH at 906.728 ns: pass 0 key 5 dS beat 1 (rows 2, 3): got ...0000ba31, expected ...f142ba31

4 Subnormal factor decode
=========================

Mutant 23 changes how the accumulate lanes decode a subnormal dS. Section
2.4 of the specification makes dS and p' zero below 2^-126, and run 018
had proved this for a copy of the rounding stage in a scratch folder, with
the result queue behind it only argued about. ``make proof-flush`` now
proves it with SymbiYosys (``tests/formal/attn_flush_proof.sby``, engine
``abc pdr``) on the BF16 rounding stage, the p' register and the
three-entry result queue as the tile wires them. Rounding inputs, pushes
and pops are free. Every register starts free, the reset holds for the
first two edges and no result is pushed in the first three, as the scalar
unit's reset valid pipeline gives. Both halves of the queue's head must
not be subnormal from the third edge on.

The proof passes in 0.13 s. It failed on two bad inputs, each a scratch
copy with one change: the rounding stage without the flush below 2^-126,
and the queue without the reset of its fill state.

::

    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion attn_flush_proof._witness_.check_assert_attn_flush_proof_sv_85_19 at attn_flush_proof.sv:85.7-85.29 step 3
    make: *** [mk/proof.mk:13: proof-flush] Error 1

The decoding is never used, so mutant 23 stays a survivor with the proof
as its reason.

5 Mutants on scratch copies
===========================

The four mutations, and the delay of section 3, were applied to one scratch
copy of the RTL, each behind a plusarg of its own, and the probed bench was
built from it with the options of ``make bench-grad``. Mutants 15 and 28
hold tile 10's gate open through the tile's ``kin_position``, and mutant 23
changes the arm in every decoder of every tile, a superset of the drawn
one. Each run was judged as ``make bench-grad`` judges it.

The verdicts before and after are listed below. The sign-off's column is
its mutant check of section 6, on the drawn mutants.

==================  ============  ================================  ========================  ====================
Mutant              Run 018       Scratch copy, probed bench        Sign-off, this run        Reason
==================  ============  ================================  ========================  ====================
15, gate held       survived      caught, ``idle`` (BENCH FAIL)     caught, second bench      Root gate probe
                                                                    ``idle``
28, gate held       survived      caught, ``idle`` (BENCH FAIL)     caught, second bench      Root gate probe
                                                                    ``idle``
16, slot flag       survived      survives, 10 of 10 runs pass      survived                  Order probe only
23, subnormal arm   survived      survives, 10 of 10 runs pass      survived                  ``make proof-flush``
none                all pass      10 of 10 runs pass                all pass                  Unmutated RTL
==================  ============  ================================  ========================  ====================

The held gate fails each of the four idle windows of the ``idle`` run:

::

    MISMATCH at 1458.945 ns: after the first pass: 600 edges of gated clocks in 600 idle cycles,
    the first at 914.000 ns from attn_grad_tb.dut.g_tile[10].u_tile.u_gate.u_cell.u_gate_watch

The commands were run from the project's root, with RUN each of the ten
runs and MUTANT one of ``mutant15``, ``mutant16``, ``mutant23``,
``mutant28`` and ``late3`` (section 3) or none:

::

    S=build/scratch/mut
    taskset -c 8-10 verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
      -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module attn_grad_tb -Mdir $S/obj -o attn_grad_tb \
      $S/rtl/attn_pkg.sv $S/rtl/attn_exp2_table_pkg.sv $(ls $S/rtl/*.sv | grep -v 'attn_pkg\|exp2_table_pkg') \
      tests/models/ICGx1_ASAP7_75t_R.sv model/attn_model_pkg.sv tb/attn_tb_pkg.sv tb/attn_grad_tb.sv \
      tb/attn_grad_probes.sv
    taskset -c 8-10 $S/obj/attn_grad_tb +verilator+seed+1 +test=RUN +MUTANT +period_ns=0.909
    make bench-grad-verilator BENCH_CPUS=8-10 BENCH_THREADS=3
    make bench-grad-sim BENCH_CPUS=8-10
    make proof-flush PROOF_CPUS=8-10

``make bench-grad`` on the committed RTL passed all ten runs in Verilator
and in the simulator, with the rate figures unchanged (750.0 and 683.3).

6 Sign-off
==========

The sign-off runs of this section took the worktree at commit fd97732,
but for coverage and the netlist runs, which took it at commit 94af572,
before the change to the order probe's reset of section 6.
``taskset -c 8-10 signoff run signoff/attn_grad.toml --only lock,design,bench -j 3
--out build/so_bench`` gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        14 of 14 items passed, 88 s
    SIGNOFF PARTIAL attn_grad (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

``taskset -c 8-10 signoff run signoff/attn_grad.toml --only mutants -j 3
--out build/so_mutants`` drew the same 50 mutants as run 018 and took
1020 s (884 s at commit 94af572, with the same verdicts):

::

    PASS  mutants      2 of 2 items passed, 1020 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 16 (all): rtl/attn_ds_collector.sv:103: bit 0 of 'write_slot[p]' inverted ...
            note: survivor 23 (all): rtl/attn_accum_factor.sv:28: the case match for '7'b01?????: begin' ...
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

It catches 28 of 30 (93.3%, bar 85%) and 20 of 20 in control. Mutants 15
and 28 fail the second bench's ``idle`` run on the flattened RTL, where
the probe finds the gate of tile 10 by its cell:

::

    MISMATCH at 1458.945 ns: after the first pass: 600 edges of gated clocks in 600 idle cycles,
    the first at 914.000 ns from attn_grad_tb.dut.g_tile[10].u_tile.u_gate.u_cell.u_gate_watch

With no mutant on, that run passes and prints that the order probe has no
tile to bind to.

``taskset -c 8-10 signoff run signoff/attn_grad.toml --only coverage,gatesim
-j 3 --out build/so_cov`` ran on the synthesized and final netlists of run
018, copied into the build folder, since the second bench now counts for
coverage and the bench file changed:

::

    PASS  coverage     3 of 3 items passed, 228 s
            note: lines: 97.6% by the design's own bench alone, which is what binds at a release
            note: branches: 98.1% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      20 of 20 items passed, 233 s

The netlist runs take the bench of the design file, which prints that the
probes are not compiled in. The lines that coverage misses include the
subnormal arms of the factor decoder, as the proof of section 4 expects.

The probed bench was then built once by hand on the flattened final
netlist of that run (``build/scratch/netlist``), where the tiles are their
RTL models, and run as the netlist check runs it, from all ones and from
three random starts. The first version failed the ``idle`` run from the
third random start:

::

    MISMATCH at 3935.970 ns: 2 dS values out of the row's order, the first at 2.273 ns:
    attn_grad_tb.dut.u_g_tile[9].u_tile.u_ds_order_watch: tag 0 at position 9

The order probe had armed on a random reset bit at the first edge and
judged random chain contents before the reset arrived. It now arms only
after 16 edges of reset, which random bits on the 14 registers of the
reset chain cannot give, and every run then passed from all four starts
on the netlist, with both probes watching all twelve tiles. The sign-off's
own netlist runs still take the bench without probes.

7 Open and unchecked
====================

The probes run in ``make bench-grad`` (Verilator and the simulator, all ten
runs) and in the sign-off's second bench (``idle`` only). The sign-off's
bench and netlist runs take the port-only bench, as its rules require, so
the probes ran on a netlist only in the hand-built runs of section 6. In
the flattened RTL of the mutant check the gate probe runs and the order
probe has no tile to bind to, which the bench prints. At a release the
second bench does not count, and the held gate is then again caught only by
the tile testbench.

Mutants 16 and 23 remain survivors. The order that the first depends on
is checked in every run of ``make bench-grad``, and the second is covered
by the committed proof. The scratch copy applies mutant 23 to every
decoder, where the hierarchical RTL shares one module, and holds mutants
15 and 28 to tile 10 by its position input. The tile testbench was not run
again, since none of its files changed. The whole sign-off was not run,
and neither was ``make signoff``.
