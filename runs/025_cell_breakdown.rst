.. ===========================================================================
.. 025_cell_breakdown.rst      Tile cells and area by unit and kind
.. ===========================================================================

====================================
Run 025: Tile Cell Breakdown
====================================

1 Run
=====

The tile was built from an empty build folder at commit 6850ed5 (release
1.0 and its two later commits, which change neither the tile's sources
nor its flow) with ``make signoff-tile-layout FLOW_CPUS=8-9
FLOW_THREADS=2``. The build gave the figures of runs 021 and 022: 34,802
cells at synthesis, 41,877 cells before the timing ECO and 42,042 after
it, setup +23.7 ps and hold +10.5 ps on the ECO's extraction, and
5,816.5 µm² of cell area. Its netlists were then broken down by ``make
tile-breakdown`` at commit bd5e14d, whose two commits since 6850ed5 add
only the breakdown's script and make target. The reports are ``reports/breakdown_synth.txt``,
``breakdown_final.txt`` and ``breakdown_hold.txt`` in the tile's build
folder.

The synthesized netlist is ``1_synth.v`` and the netlist after the ECO is
``6_final.v``. Area is the LEF size of each cell. Taps and fill are not
in ``6_final.v`` and are counted from ``6_final.def``: 1,490 taps
(43.4 µm²) and 82,165 fillers, with no decap.

2 Rules
=======

``scripts/cell_breakdown.py`` reads a flat netlist and the cell LEFs, which
give each cell's size and pin directions. Each cell takes the first kind
in the table below that fits it.

===========================  ===================================================
Kind                         Cell
===========================  ===================================================
Flops                        ``DFF*``, ``SDF*`` and latches
Clock gates                  ``ICG*``
Hold buffers                 Instance named ``hold*``
Enable multiplexers          Drives a flop's D and takes that flop's QN as an
                             input, through buffers and inverters only
Repair cells                 Instance named ``rebuffer*``, ``remap*`` or
                             ``load_slew*``
Port buffers                 Instance named ``input*``, ``output*`` or
                             ``*__buffer``
Clock-tree cells             Instance named ``clkbuf*``
Inverters after flops        Inverter whose input is a flop's QN
Inverters, other             Any other inverter
Other logic                  Every other cell
===========================  ===================================================

A cell's unit is the prefix of its instance name before the first dot
(``u_stream.kv_stage[0][22]`` is in ``u_stream``). An unnamed cell takes
the unit of the nearest flop or clock gate that its output reaches, ties
going to the first name, and a cell that reaches none is counted under
``ports``. An inverter after a flop therefore counts in the unit that
reads the flop.

The enable multiplexer rule passes any number of buffers and inverters,
because the repair splits nets with buffers and with pairs of inverters.
With buffers only after the multiplexer and at most one inverter on the
feedback, the routed netlist showed 2,563 multiplexers against 2,629 at
synthesis. With repeaters passed on both sides the counts are 2,663 and
2,660. Of the 5,316 AO32 cells at synthesis, 2,595 drive a D pin
directly and 2,163 of those take their own flop's output back. A
multiplexer that the repair remapped keeps its kind (48 ``remap*``
cells, 6.3 µm²).

3 Cells and Area by Kind
========================

The table below compares the two netlists by kind. Shares are of the
cell area of each netlist.

=========================  =========  =========  =====  =========  =========  =====  =========
Kind                       Synthesis  Synthesis  Share  After ECO  After ECO  Share  Change
                           cells      µm²               cells      µm²               µm²
=========================  =========  =========  =====  =========  =========  =====  =========
Flops                      6,274      1,830.2    38.3%  6,274      2,287.6    39.3%  +457.4
Clock gates                1          0.3        0.0%   1          0.3        0.0%   0.0
Enable multiplexers        2,663      318.0      6.7%   2,660      318.2      5.5%   +0.2
Inverters after flops      4,607      204.8      4.3%   4,108      185.2      3.2%   -19.6
Inverters, other           3,404      152.1      3.2%   3,440      163.6      2.8%   +11.5
Hold buffers               0          0.0        0.0%   2,000      174.8      3.0%   +174.8
Repair cells               0          0.0        0.0%   5,721      402.6      6.9%   +402.6
Port buffers               0          0.0        0.0%   450        36.1       0.6%   +36.1
Clock-tree cells           0          0.0        0.0%   299        46.0       0.8%   +46.0
Other logic                17,853     2,272.8    47.6%  17,089     2,202.2    37.9%  -70.6
Total                      34,802     4,778.2           42,042     5,816.5           +1,038.3
=========================  =========  =========  =====  =========  =========  =====  =========

The layout added 1,038.3 µm² (21.7%) to the synthesized tile. The repair
cells break down by name as follows.

==================  ======  ======  ===============================================
Name                Cells   µm²     Cells
==================  ======  ======  ===============================================
``rebuffer*``       4,958   317.0   3,703 inverters (196.6 µm²), 1,255 buffers
``remap*``          746     84.1    669 logic cells and 77 inverters, besides the
                                    48 multiplexers above
``load_slew*``      17      1.5     Buffers
==================  ======  ======  ===============================================

The numbered cells of synthesis (``_NNNNN_``) fell from 28,527 to 27,240
in the layout, and their area by 85.4 µm², where the repair replaced
them.

4 Cells and Area by Unit
========================

The table below compares the units. The last column is the cell count of
``make tile-units``, which synthesizes the units apart (38,097 cells in
all, 49 of them at the top level), as a check of the flat attribution.
It ranks the units in the same order.

=============  =========  =========  =========  =========  ========  ==========
Unit           Synthesis  Synthesis  After ECO  After ECO  Change    Units kept
               cells      µm²        cells      µm²        µm²       cells
=============  =========  =========  =========  =========  ========  ==========
u_accum        10,253     1,288.8    11,368     1,468.4    +179.6    10,901
u_round        7,988      1,114.3    9,490      1,317.6    +203.3    9,262
u_scalar       5,087      699.2      5,753      811.1      +111.9    5,281
u_store        3,937      598.0      4,503      742.3      +144.3    3,984
u_dot          4,026      557.1      4,763      652.2      +95.1     4,874
u_stream       996        193.1      2,782      395.7      +202.6    1,199
u_mask         1,498      198.2      1,681      225.6      +27.4     1,663
u_always_on    338        51.1       714        90.3       +39.2     359
u_queue        347        52.1       372        61.6       +9.5      370
u_ctrl         98         15.5       149        21.6       +6.1      154
u_gate         2          0.3        4          0.5        +0.2      1
ports          232        10.4       463        29.7       +19.3     --
=============  =========  =========  =========  =========  ========  ==========

The area after the ECO of each unit of more than 50 µm², by kind, is
listed below in µm². The inverters of both kinds are taken together.

=============  ======  ======  ======  ======  ======  ======  ======  ======
Unit           Flops   Enable  Inver-  Hold    Repair  Port    Clock   Other
                       mux     ters                            tree    logic
=============  ======  ======  ======  ======  ======  ======  ======  ======
u_accum        455.0   0.0     98.3    6.3     83.4    0.2     16.4    808.8
u_round        480.4   148.8   82.5    2.8     123.4   0.0     6.7     473.0
u_scalar       312.6   4.1     49.4    1.9     55.3    0.1     5.2     382.5
u_store        469.6   131.2   46.8    5.3     47.9    0.0     4.8     36.6
u_dot          205.4   0.2     25.8    0.5     52.1    0.1     6.9     361.2
u_stream       216.2   0.0     15.3    135.6   11.6    15.2    0.3     1.5
u_mask         64.2    15.2    12.5    1.0     16.5    0.0     0.7     115.5
u_always_on    37.2    8.4     4.6     21.3    4.9     1.7     3.8     8.3
u_queue        36.1    9.5     3.8     0.0     2.3     0.0     0.7     9.1
=============  ======  ======  ======  ======  ======  ======  ======  ======

5 Hold Buffers
==============

The routed tile holds 2,000 ``hold*`` buffers, from the repair after the
clock tree and from the ECO (165 by the ECO's table). Their names do not
tell the two apart. Each buffer is traced back to the nearest port or
register and forward to the nearest register pin, which gives the
classes below.

==================================  =======
Start to end                        Buffers
==================================  =======
Input port to register D            1,603
Register to scan input (SI)         328
Input port to scan input (SI)       50
Register to register D              19
==================================  =======

The largest groups by start and end bus are listed below. A ``[*]``
stands for the bit index.

======================================================  =======  ====
Path                                                    Buffers  Ends
======================================================  =======  ====
``kin_acc[*]`` to ``u_stream.in_acc[*]``                915      128
``kin_kv[*]`` to ``u_stream.kv_stage[0][*]``            446      64
``dsin_data[*]`` to ``u_always_on.dsout_data[*]``       69       16
``u_store.q_row[*]`` to ``u_store.q_row[*]`` (SI)       25       25
``dsin_tag[*]`` to ``u_always_on.dsout_tag[*]``         24       4
``kin_position[*]`` to ``u_always_on.position[*]``      23       4
``dsin_valid`` to ``u_always_on.dsout_tag[*]``          22       4
``u_store.do_row[*]`` to ``u_store.do_row[*]`` (SI)     20       20
======================================================  =======  ====

The path from ``kin_acc[0]`` is timed at FF on the sign-off's extraction
(``attn_tile_fast.spef``) and reads as follows in ``breakdown_hold.txt``.

::

    Fanout    Cap   Slew  Delay   Time   Description
                           92.9   92.9   clock network delay (propagated)
                          -70.0   22.9 v input external delay
         1    0.5    6.4    0.5   23.4 v kin_acc[0] (in)
         1    4.3   15.4   16.2   39.6 v input39/Y (BUFx2_ASAP7_75t_R)
         1    1.0    6.1   17.3   56.9 v hold9079/Y (BUFx2_ASAP7_75t_R)
         1    1.2    6.3   12.8   69.6 v hold9080/Y (BUFx2_ASAP7_75t_R)
         1    0.5    4.6   11.9   81.5 v hold9081/Y (BUFx2_ASAP7_75t_R)
         1    1.1    7.1   16.4   97.9 v hold9082/Y (BUFx4_ASAP7_75t_R)
         1    0.5    6.4   16.7  114.7 v hold9083/Y (BUFx4_ASAP7_75t_R)
         1    0.6    6.6   16.5  131.2 v hold9084/Y (BUFx4_ASAP7_75t_R)
         1    0.7    6.7   16.6  147.8 v hold9085/Y (BUFx4_ASAP7_75t_R)
                    6.7    0.1  147.9 v u_stream.in_acc[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                147.9   data arrival time

                          109.9  109.9   clock network delay (propagated)
                            8.0  117.9   clock uncertainty
                            0.0  117.9   clock reconvergence pessimism
                                 117.9 ^ u_stream.in_acc[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            6.4  124.3   library hold time
                                 124.3   data required time
                                  23.6   slack (MET)

The path from ``kin_kv[22]`` passes seven hold buffers (``hold8197`` to
``hold8203``, six BUFx4 and one HB1xp67) and meets hold by 21.3 ps. A
session with the same inputs, run once by hand, read the hold slack of
every D pin of ``u_stream.in_acc*`` (129 ends) as 20.2 to 30.9 ps
(median 24.5 ps), and of ``u_stream.kv_stage[0]`` (64 ends) as 20.4 to
29.2 ps (median 24.0 ps). The worst hold end of the tile is
``u_round.stage_x0[7][29]``, a scan input, at 10.5 ps.

6 Findings
==========

The flops are the largest kind at both stages. The scan swap from
DFFHQNx1 (0.292 µm²) to SDFHx1 (0.365 µm²) adds 457.4 µm², the largest
single growth from synthesis to the layout, as the outline estimate of
``flow/attn_tile/config.mk`` foresaw.

Other logic is 2,202.2 µm² after the ECO. Its largest cells are 1,955
full adders (399.1 µm²), 3,023 AO32 cells that are not enable
multiplexers (352.6 µm²) and the XOR and XNOR cells of the arithmetic
units. u_accum holds 808.8 µm² of it, u_round 473.0 µm² and u_scalar
382.5 µm².

The repair cells are the largest addition of the layout at 402.6 µm².
Most of their area is the 3,703 inverters of ``rebuffer*`` (196.6 µm²).
u_round carries the most repair area (123.4 µm²), ahead of u_accum
(83.4 µm²).

Hold buffers take 174.8 µm², 3.0% of the tile, against the outline
estimate of 137 µm². 80% of them (1,603) pad the abutted input ports to
their first registers, and 1,361 sit on ``kin_acc`` and ``kin_kv`` alone,
seven a bit. The first registers of these ports are clocked 17 to 18 ps
after the mean arrival that their input delay refers to, so that each
bit needs about 100 ps at FF from its -70 ps input delay, and a BUFx2 or
BUFx4 gives 12 to 17 ps. These ends hold 20 to 31 ps of slack after
routing, about one buffer a bit above the 10 ps margin of the repair
after the clock tree and the 8 ps aim of the ECO. BUFx4 makes
up 1,093 of the hold buffers (111.6 µm²) and the delay cells HB1xp67 and
HB2xp67 only 293. A further 378 buffers pad scan hops into SI pins. u_stream
doubles its area in the layout, 135.6 µm² of it hold buffers.

Enable multiplexers take 318 µm² at both stages, 2,663 of them for 6,274
flops. u_round (148.8 µm²) and u_store (131.2 µm²) hold 88% of that area,
and the tile has one clock gate.

Flops have only a QN output, and at synthesis 4,607 inverters take a
flop's QN directly (204.8 µm², 4.3%). After the layout 4,108 remain
(185.2 µm²).

7 Checks and Open Items
=======================

The breakdown stops on a netlist line that it cannot read. It was seen to
fail with exit code 1 on copies of ``1_synth.v`` with an unfinished pin
list, with a statement that is not a cell (``always @(posedge clk) x <=
y;``), with a cell that no LEF holds, with a pin that the cell lacks and
with a bus range of ``[63:x]``, and on ``6_final.v`` with
``3_place.def`` as its DEF (5,321 cells differ). The hold report's make
rule was seen to fail on a port that the tile lacks.

The following were not checked or are weak:

* The sign-off was not run on this build. Its ECO table equals that of
  runs 021 and 022, and so do its cell counts.
* Hold buffers of the repair after the clock tree and of the ECO share
  the ``hold*`` prefix, so they are not counted apart here.
* The start of a hold buffer is the nearest port or register upstream. A
  buffer behind logic with several such inputs is listed under the first
  by name ("and N more" in the report).
* An enable multiplexer whose feedback passes through logic other than
  repeaters is counted as other logic.
* Units of unnamed cells follow the nearest register downstream, so the
  inverters after the ``u_stream`` flops, for example, count in the units
  that read them. The flat counts are 1% (u_store) to 36% (u_ctrl) below
  those of ``make tile-units`` for every unit but u_gate, because that
  synthesis keeps the units apart.
* Power was not measured in this run.
