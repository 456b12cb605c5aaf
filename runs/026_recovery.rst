.. ===========================================================================
.. 026_recovery.rst      Tile area and power recovery for release 1.1
.. ===========================================================================

================================
Run 026: Tile Area and Power
================================

1 Run
=====

The chip places the block 64 times, so each cell of the tile stands 768
times on the die. Run 025 showed where the tile's cells go after the
timing ECO of release 1.0: 2,660 enable multiplexers (318 µm²) that hold
register values, 2,000 hold buffers (175 µm²), 1,603 of them on the
abutted inputs, and 5,721 repair cells (403 µm²), of which the timing-
driven global placement had kept 4,389 from a repair at 30% overflow.
Each cause was taken on in turn, and each trial rebuilt the tile from
synthesis to the routed and ECO'd database. The figures below are the
flow's and the breakdown's (``make tile-breakdown``) after the ECO.

2 Trials
========

The trials are listed below against the rebuild of release 1.0 (commit
6850ed5). Slacks are the ECO table's, on the sign-off's extraction.

=====  ==========================================  ======  =========  ======  =====  =======  ======
Trial  Change                                      Cells   Area µm²   Setup   Hold   Hold     Repair
                                                                      ps      ps     buffers  cells
=====  ==========================================  ======  =========  ======  =====  =======  ======
--     release 1.0 rebuilt                         42,042  5,816.5    +23.7   +10.5  2,000    5,721
A      hold window of -25 ps instead of -70 ps     41,116  5,732.0    +30.3   +7.8   1,119    5,567
B      no cells kept from the placement's repair   41,052  5,768.7    +20.2   +9.5   1,962    3,963
C      A and B                                     40,406  5,714.7    +34.7   +9.8   991      4,758
D      C without port buffers                      41,089  5,750.3    +30.4   +10.3  1,350    5,577
E      C with the register banks behind gates      35,960  5,364.2    +24.7   +10.0  1,538    3,984
F      E on the outline of 57.456 x 128.52 µm      35,921  5,347.9    +28.1   +10.3  --       --
G      F with scan_en on the bank gates            36,087  5,353.5    +32.0   +8.2   1,574    4,338
=====  ==========================================  ======  =========  ======  =====  =======  ======

Trial A takes the abutted inputs' hold window from the clock arrivals that
adjacent tiles see (specification 8.3). The window of -70 ps added the
whole setup allowance for skew and variation, and the hold repair padded
every input bit with about seven buffers. Trial B stops the timing-driven
global placement from keeping the buffers and inverters of its repair at
30% overflow. The later repairs then act on a settled placement. Setup
after the clock tree opens at -144 ps instead of -92 ps, and the repair
there adds 3,176 buffers against 1,029, so B alone saves 990 cells but
only 48 µm². Trial D was rejected: without port buffers the repair adds
more cells inside than the 448 buffers it saves.

Trial E puts the register banks that load under one enable behind clock
gates of their own, 46 in all (specification 4.3). The enable multiplexers
fall from 2,660 to 187 and the inverters after flops from 4,108 to 2,619,
since a gated register no longer feeds its own output back. The tree grows
by 46 gated branches (clock-tree cells 299 to 425). E alone, from release
1.0's flow, gave 38,383 cells, 5,478.0 µm² and 17.80 mW.

On the outline of release 1.0 the placed tile of E filled 61.9% of the
core, outside the floorplan check's 68 ± 3%. Trial F shrinks the tile to
133 sites by 476 rows, 67.8% placed, and the top's west region to 19.44
µm for 67.9% at the new height. The block is 771.12 x 128.52 µm, 6.00:1.
Trial G takes the review's finding C4 (``scan_en`` as the bank gates'
test enable) and is the design of release 1.1.

3 Release 1.1 Design
====================

The figures of trial G, built from the sources of commit 84998c6 from an empty build
folder, are listed below against release 1.0.1. The sign-off figures are
those of ``signoff run --record`` on that build.

===========================================  ============  ============  ==============
Figure                                       1.0.1         1.1 (G)       Aim
===========================================  ============  ============  ==============
Tile placed cells after the ECO              42,042        36,087        at most 38,000
Tile cell area                               5,816.5 µm²   5,353.5 µm²   at most 5,450
Tile workload power (sign-off)               21.25 mW      17.57 mW      at most 19.1
Tile synthesized cells                       34,802        29,998        --
Tile outline                                 8,099.5 µm²   7,384.2 µm²   --
Tile setup, hold (sign-off)                  +23.6, +10.5  +32.4, +8.2   at least 0
Block cells with its tiles                   517,195       see run 027   at most 470,000
===========================================  ============  ============  ==============

On trial F's build the own checks read: flat setup +30.6 ps (SS) and hold
+1.8 ps (FF), tile insertion and skew 230.2 and 21.0 ps at SS, block
449.9 and 38.2 ps flat, tile views within 7.2 ps of flat timing, SLVT
11.4% (tile) and 11.1% (block), idle power 5.63% of full load (13.72 of
243.71 mW). The worst flat hold path runs from ``query_data[61]`` into
``u_loader.kin_kv[61]``: its input delay counts from the register nearest
the mean arrival, which in flat timing is now a tile register 49 ps ahead
of the top's loader registers.

Function on the RTL of trial G: tile bench, coverage 96.3% of lines and
96.6% of branches, 30 of 30 mutants and 19 of 20 control mutants; block
bench, coverage 97.6% and 98.0%, 28 of 30 mutants with the probes' bench.
The tile's control survivor (``u_scalar.in_valid`` stuck at 1 in the
keep and enable hold of the scalar unit) changes no output that the
locked bench reads, and the bench is not changed.

4 Open and Unchecked
====================

- Flat hold at FF is +1.8 ps, on a top path whose margin depends on the
  register that the constraints pick as reference, not on the tiles'
  hold window.
- The tile's insertion of 230 ps exceeds the 200 ps that the setup budget
  of specification 8.3 assumes. Setup and the views' agreement are
  measured, not derived.
- Trials B and D were single builds; the repair's sensitivity to seed and
  settings was not measured.
