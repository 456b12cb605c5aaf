.. ===========================================================================
.. 023_block_views.rst      Block views against flat timing at the ports
.. ===========================================================================

=========================================
Run 023: Block Views Against Flat Timing
=========================================

1 Run
=====

The chip places the block 64 times and times it on its Liberty views at
SS, TT and FF. Until this run the views were checked only for pins and
arcs. ``make grad-model-compare`` now times the block at its ports twice
at each corner: flat, with the block's routed netlist and every tile's
routed netlist and parasitics, and on the block's view under a wrapper of
the same ports. Both sessions read the functional constraints as the
views were written, without port drivers and with the port delays counted
from the clock at the ``clk`` and ``cfg_clk`` ports. The resets keep no
bound that ignores clock latency, because a view's arc holds the latency
inside it, and are timed as recovery arcs at an input delay of 0. The
worst setup and hold slack of every signal port bit, rise and fall, is
then compared, with a limit of 10 ps, the limit of the tile views.

The layouts were rebuilt from an empty build folder at commit ceaccac
(the release 1.0 design with the corrected limits), and the parasitics
were the hand-off SPEFs, which equal the sign-off's. The flat sessions
took 31 minutes each, most of it in 2,348 path searches.

2 First Comparison
==================

The first comparison failed at every corner:

::

    SS     hold_rise      587    -14.2 ps  key_in_acc[0] (-266.5, -280.7)
    SS     hold_fall      587    -15.8 ps  key_in_kv[53] (-188.9, -204.7)
    SS     setup_rise     587   +344.2 ps  rst_n (838.5, 1182.7)

The ``rst_n`` figure came from the first version of the check, which kept
the reset's bound of 909 ps that ignores clock latency. The view's arc
holds the 422 ps of insertion, so the two sides did not time the same
thing. The check was changed as described in section 1.

The hold arcs of ``key_in_kv`` and ``key_in_acc`` were a real difference
of the views. The same path, timed by the router in the views' own session
and by the sign-off timer on the same netlist, SPEF and constraints, reads
16 ps apart at SS:

::

    router     _12730_/Y (AO32x1_ASAP7_75t_R)   31.3 ps    data arrival 535.4
    sign-off   _12730_/Y (AO32x1_ASAP7_75t_R)   43.7 ps    data arrival 550.4

The router's delay calculation reports ``Inputs that switch together:
delay -14.16`` on this AO32, whose input buffer drives two of its pins.
It takes inputs that carry one signal as switching together, which
shortens early delays, while the sign-off timer takes them one by one.
The views are therefore written with that setting off, for the block's
views only. The tile's views keep the default, which is why they were left
as they are: they meet their own comparison (run 022), and a new tile view
would move the block's layout.

3 Result
========

With the views written again, every corner passes:

======  ===========  ============  ==================================
Corner  Worst setup  Worst hold    Port
======  ===========  ============  ==================================
SS      -5.7 ps      +4.2 ps       ``key_out_acc[21]``
TT      -4.4 ps      +3.1 ps       ``key_out_acc[21]``
FF      -3.4 ps      +2.2 ps       ``key_out_acc[21]``
======  ===========  ============  ==================================

The views read setup up to 5.7 ps worse and hold up to 4.2 ps better
than flat timing. The worst
port is an output of tile 11's key stream, whose path runs through the
tile's own view, so the figure carries the tile views' difference of up
to 4.4 ps (run 022). Of the block's constraints the view session leaves
out the 12 commands that name cells or pins inside the block (its clock
crossings and parameter registers, the tiles' feedthrough pins), which
bound internal paths only.

The check was seen to fail on the views of the first comparison, and on a
flat session that had not finished (``incomplete summary``).

4 Open and Unchecked
====================

- The comparison takes the worst slack at each port. An arc that is not
  the worst at its port is compared only through that port's worst.
- The flat side uses the hand-off SPEFs. The release run compares on the
  sign-off's own SPEFs.
