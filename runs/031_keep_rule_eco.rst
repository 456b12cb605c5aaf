.. ===========================================================================
.. 031_keep_rule_eco.rst      Keep-rule ECO of the routed tile, release 1.2
.. ===========================================================================

==================================================
Run 031: Keep-Rule ECO of the Routed Tile
==================================================

1 Change
========

Release 1.2 keeps a dropout element when its draw is at most
DROP_THRESHOLD, where release 1.1 kept it when the draw was at least the
threshold. In the RTL this is the tile control's comparator, patched from
``mask_draw >= threshold`` to ``threshold >= mask_draw``
(``eco/01_rtl_keep_rule.patch``). The patch was applied to a copy of
release 1.1's sources and synthesized with release 1.1's settings, and
the routed tile of release 1.1 (its final database, after the timing ECO)
was changed by ``flow/scripts/eco_keep_rule.tcl`` to match. The run used
commit 13f40c1 on the release 1.1 layout rebuilt from v1.1's sources.

2 Comparator cone
=================

The cone is the fan-in of ``u_scalar.keep_held`` back to registers. In
the routed netlist of release 1.1 it holds 62 cells, and starts at the 64
bits of ``u_mask.current``, the three bits of ``u_mask.key_index``, the
eight threshold bits of ``u_store.threshold``, the scalar unit's valid
delay and ``keep_held`` itself. Synthesis merged the draw's byte select
(``current[8*key_index +: 8]``) into the comparator, so the cone is the
select and the comparator together. Every flop is a scan flop with only
an inverted output, so each threshold bit enters on its flop's QN net.

The cells of the cone are listed below by kind.

=======================================  =====  ==========================================
Cells                                    Count  Role
=======================================  =====  ==========================================
OR3x1, OR3x2                             8      key index decode
INVx1, INVx2                             14     key index, threshold and draw polarity,
                                                valid and held flag
OA222x2, OA332x1, OA22x2, OA211x2,       32     byte select of the draw and the
OA331x1, AND3x1                                 comparison's terms
AO32x1, OAI21x1, NAND2x1                 6      comparison and the last select terms
AO332x1                                  1      hold mux of ``keep_held``
BUFx3                                    1      repair buffer on the valid delay
Total                                    62
=======================================  =====  ==========================================

Synthesis of the patched RTL gives a cone of 54 cells of another shape,
and 48 fewer cells in the whole tile. It serves as the reference of the
equivalence proof, not as a layout.

3 Edits
=======

Where a draw bit stands on a net of its own with the polarity of the
threshold bit, the cone's pins on the two nets are exchanged. That holds
for bits 1 to 5, whose byte select ends in a gate of its own. The
threshold bit's inverter then takes the draw bit, so its output serves
the pins that read the true threshold bit.

Three bits need more than that, so the change is not metal-only:

- Bit 0. The select's last two terms and the threshold bit share one
  OA331 gate, so the draw bit stands on no net. The gate takes the
  inverted threshold bit, a new NAND3 gives the draw bit, and the bit's
  AO32 term becomes the draw bit and the inverted threshold bit. The
  threshold bit's inverter is then free.
- Bits 6 and 7. The draw bit stands in true polarity and the threshold
  bit inverted, and neither has a net of the other polarity. Each needs a
  true threshold bit and an inverted draw bit. Bit 6's true threshold bit
  comes from the inverter freed at bit 0, and the other three inversions
  are new inverters.

The changes are counted below.

===============================  =============================================
Item                             Change
===============================  =============================================
Pins moved on existing cells     31 (17 for bits 1 to 5, 4 for bit 0, 1 on the
                                 freed inverter, 5 for bit 6, 4 for bit 7)
Cells added                      4: ``eco_keep_nand_draw0`` (NAND3x1),
                                 ``eco_keep_inv_draw6``, ``eco_keep_inv_draw7``,
                                 ``eco_keep_inv_threshold7`` (INVx1)
Cells removed, moved, resized    none; 12 filler cells were taken out where
                                 the new cells stand (the sign-off does not
                                 count fill)
Nets routed again                23 (8 threshold, 8 draw and select nets,
                                 3 inner nets of bit 0, 4 new)
Layers touched                   M1 to M4 and V1 to V3 on those nets, and one
                                 V4 via on M5 (net ``_05862_``)
Base layers                      the four new cells, 0.59 to 1.30 um from the
                                 gates they drive
===============================  =============================================

The new cells sit on runs of fillers whose widths add up to the cell's
exactly, so no other cell moved and no gap was left. The nets were routed
incrementally (global routing from the changed nets, then detailed
routing), and the router ended with no violation. The tile's abstract is
unchanged: ``attn_tile.lef`` and the pin order of release 1.2 are equal to
release 1.1's byte for byte.

4 Checks
========

The routed netlist was simulated at the cone before the sign-off: over
20,000 random draws and thresholds, with ties and neighbours weighted in,
release 1.1's netlist gives ``draw >= threshold`` and the changed one
``draw <= threshold`` in every case. The sign-off's ``equiv`` then proved
the changed netlist equal to the synthesized patched RTL (5 of 5 items),
and ``rtl`` matched it with the patched RTL.

Timing was read on the tile's own extraction of each corner
(``make tile-timing``), before and after.

==========================================  ============  ============
Figure, functional mode                     Release 1.1   Release 1.2
==========================================  ============  ============
Setup WNS at SS                             +32.0 ps      +32.0 ps
Hold WNS at SS                              +27.4 ps      +27.7 ps
Setup WNS at FF                             +104.7 ps     +104.7 ps
Hold WNS at FF                              +8.2 ps       +8.2 ps
``keep_held`` setup slack at SS             +158.6 ps     +143.3 ps
``keep_held`` hold slack at FF              +35.2 ps      +41.2 ps
==========================================  ============  ============

The comparator path lost 15.3 ps of its setup slack to the added
inverters and still has over four times the tile's worst slack, so no
repair followed the change.

5 Sign-off
==========

Each level's ECO configuration was run whole with ``--record``, at commit
2e8d98f with the benches of ``eco/03_tb_keep_rule.patch``, the tile on
cores 0 to 3 and the block beside it on cores 4 to 7. The tile gave
SIGNOFF PASS (28 checks, ``frozen`` 6 of 6, ``goals`` 9 of 9). The block
passed every check but ``power``, ``ir``, ``levels`` and ``goals``, which
need the tile's finished run and found none while the two ran side by
side. Those four were run again once the tile had passed (``--only
power,ir,levels`` with ``--record``) and passed. The frozen block passed
9 of 9 items: nothing of it differs from release 1.1's routed database.

The sign-off's worst slack at each corner of the functional mode, over
register and port paths, is compared below (ps) with release 1.1's, which
``--only slack`` runs of the frozen configurations gave on the same build.

=======================  ===============  ===============  ===============  ===============
Corner                   Tile 1.1         Tile 1.2         Block 1.1        Block 1.2
=======================  ===============  ===============  ===============  ===============
SS setup, hold           +32.4, +27.4     +32.4, +27.6     +63.9, +41.1     +63.9, +41.1
TT setup, hold           +91.7, +17.5     +91.7, +17.5     +172.3, +22.3    +172.3, +22.3
FF setup, hold           +104.8, +8.2     +104.8, +8.2     +228.8, +10.4    +228.8, +10.4
=======================  ===============  ===============  ===============  ===============

The other figures are compared with release 1.1's release run (run 030)
below. The own checks of release 1.2 come from its release run (run 032).

=====================================  =================  =================
Figure                                 1.1 (run 030)      1.2
=====================================  =================  =================
Tile placed cells                      36,087             36,091
Tile workload power                    17.57 mW           17.57 mW
Block workload power                   216.4 mW           216.4 mW
Drop, tile and block                   0.35%, 1.26%       0.35%, 1.26%
Flat setup (SS), hold (FF)             +32.4, +6.4 ps     +32.4, +7.3 ps
Tile views against flat timing         1.5 ps             1.5 ps
Block views against flat timing        2.4 ps             2.4 ps
Idle against full load (TT)            5.58%              5.58%
Mutants, tile                          30/30              30/30, control 19/20
Mutants, block                         27/30              27/30 by its own bench
                                                          (28 with probes),
                                                          control 20/20
=====================================  =================  =================

The tile's surviving control mutant 107 holds ``enable_held`` open at
every edge, which changes no output. ``make probe-hold`` binds a probe
into the scalar unit that fails whenever a held key flag changes while
``in_valid`` is low. It passes every tile bench run on the design and
fails every run on a copy with that mutant (``tests/cases/
scalar_hold_mutant.patch``). The sign-off's mutant runs cannot take such
a probe, so the survivor stays in its count.

6 Not done
==========

The change is not metal-only: four cells were added, so the tile's base
layers changed and ``[frozen]`` keeps placement but not ``base_layers``.
No spare cells had been placed in release 1.1. The model's self-test was
not rewritten for the new rule (``model-test-eco`` in
``signoff/pending``).
