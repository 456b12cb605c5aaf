.. ===========================================================================
.. 028_flat_parasitics.rst      Flat timing on parasitics joined at the tiles' pins
.. ===========================================================================

==================================================
Run 028: Flat Timing on Joined Parasitics
==================================================

1 Cause
=======

Release 1.1's release run (run 027) failed ``make grad-model-compare``:
the block's views read setup 11.1 ps worse than flat timing at SS on
``key_out_acc[63]``, and the tile's views were 7.8 ps off flat timing on
tile 11's ``kout_acc[63]``, both on the same path. The path was timed on
run 027's release build (at commit 2d2c60b), flat and on the tile's
views, with the port constraints of ``make grad-model-compare``, at SS:

=====================================  ===========  ============
Item on the path                       Flat         Tile views
=====================================  ===========  ============
Clock at tile 11's ``clk`` pin         209.5 ps     209.5 ps
Net at the tile's pin, capacitance     4.90 fF      6.71 fF
Arrival at ``hold4627/A`` (block)      550.9 ps     555.8 ps
Slew there                             26.7 ps      34.4 ps
Slack at ``key_out_acc[63]``, fall     -182.9 ps    -190.8 ps
=====================================  ===========  ============

The tile's output buffer drives 6.11 fF of the tile's own wire to its
pin (the tile's SPEF, and the view's pin capacitance), and the block adds
0.09 fF of wire and a hold buffer's pin. The view session counts all of
it. The flat session counted 4.39 fF of wire: it read the block's SPEF
and then each tile's SPEF with ``read_spef -path``, and the timer keeps a
single network for a net that crosses a tile's edge, so that the tile's
network replaced the block's and lost the part at the tile's port node.
The difference lay in the flat reference, not in the views.

2 Change
========

``scripts/timing/merge_spef.py`` writes one flat SPEF of the block from
the block's SPEF and the tile's SPEF (commit 3742418). Each net that
crosses a tile's edge becomes one network under the block net's name: the
block's node at the tile's pin and the tile's node at its port become one
internal node, the tile's nodes are renumbered apart, and every tile name
gets its instance path. The eight tile outputs whose block net has no
wire keep their network under the block net's name, found in the block's
netlist. ``block.tcl`` and ``ports.tcl`` read that SPEF in every flat
session (``flat``, ``pins``, ``ports_flat``); ``mk/checks_timing.mk``
writes it once a corner (about 40 s, 723 MB).

On run 027's layout the joined SPEF gives the net 6.20 fF of wire, and the
path above reads -190.4 ps flat against -190.8 ps on the tile's views.

The script was seen to fail on bad input: on a tile SPEF whose last net
has no ``*END`` (``last net has no *END``), and on a block SPEF with a
``*RES`` line of three items (``unparsed *RES line``), each with exit
status 1. Its first version passed the second case silently, and the
check of each parasitic line was added then.

3 Before and After
==================

The own timing checks were run on run 027's release build (the sign-off's
netlists and SPEFs of both levels, the tile's and block's views) with the
commit before the change (in run 027) and with the change, at
``CHECKS_CPUS=8-14``:

==========================================  ====================  ====================
Check, worst figure                         Before (run 027)      After
==========================================  ====================  ====================
``model-compare``, tile ports, SS           -7.8 ps setup         -1.5 ps hold
``model-compare``, tile ports, TT           -5.7 ps setup         -1.1 ps
``model-compare``, tile ports, FF           -4.6 ps setup         -1.0 ps
``grad-model-compare``, SS                  -11.1 ps (FAIL)       -2.4 ps
``grad-model-compare``, TT                  -7.4 ps               -2.0 ps
``grad-model-compare``, FF                  -5.3 ps               -1.5 ps
``flat-timing``, setup and hold at SS       +32.4, +27.4 ps       +32.4, +27.4 ps
``flat-timing``, setup and hold at FF       +233.8, +6.4 ps       +233.8, +6.4 ps
``clock-check``, flat block at SS           449.1 ps, 37.9 ps     449.1 ps, 37.9 ps
Flat session (``flat_SS``)                  282 s                 292 s
Port session (``ports_flat_SS``)            1,923 s               1,861 s
==========================================  ====================  ====================

The worst flat paths lie inside the levels and do not change. The commit
message of 3742418 says that a flat session reads its parasitics in half
the time; that came from two unlike trial sessions, and the check
sessions above took about as long as before.

4 Open
======

- The tile views' comparisons of runs 018 and 022 and the block views'
  of runs 023, 024 and 027 read the nets across a tile's edge with part
  of the tile's wire missing, so their flat side was fast on those nets.
  Release 1.0.1 (commit 9448eaa) keeps that reading; its figures were not
  measured again.
- ``CHECKS_INPUTS=place`` joins the placed stand-ins in the same way; it
  was not run after the change.
