.. ===========================================================================
.. runs.rst      Decisive runs of the physical flow
.. ===========================================================================

==========================
Physical Flow: Run Record
==========================

1 Runs
======

Each decisive run of the flow is listed below. All runs take the RTL of
commit 12d5aab (``make flow-snapshot``) at the SS corner (0.63 V, 100 C),
with a 0.909 ns clock, 5% early and late derates and 30 ps of setup
uncertainty, under ideal clocks. Slacks are in ps. Overflow is the global
routing estimate of ``check_routability``: the share of the die that asks
for more than 100% of its tracks. Run 007 takes the RTL of commit a7748a4,
whose tile equals that of 12d5aab, on the outline of 60.48 x 133.92 um.
Its clock tree and routed rows are on propagated clocks, with hold at the
fast corner, its routed slacks are sign-off's, and its DRC is the detailed
router's count. Run 008 repeats it to global routing with a hold margin of
20 ps. The routed tile of run 007 passes the whole sign-off. Runs 009 to
012 take the block to GDS on the routed tile of run 007, with the RTL of commits a2ed229, 5205038, 222d348 and 7f4f9ba; their
slacks after the tree are the flow's and their routed slacks sign-off's. Area is the
standard-cell area with taps, utilization is taken over the area open to
cells, and cells are placed instances without taps and tiles. Run 013
repeats run 012 from the floorplan with the supply grid of
``013_block_ir.rst``; its slacks are sign-off's. Run 018 is the second
end-to-end run of ``make signoff`` at commit f64860c, with the frozen RTL
and the tile of run 007 whose views were written from the sign-off's
extraction. Its clock tree row is the flow's, its routed row the
sign-off's, and its DRC is the detailed router's count. Run 021 takes the
routed levels of run 018 through the timing ECO at commit f974e7e, and its
rows are the sign-off's, with the router's violation count after the ECO. Run 033
lays release 2.0 out at 833 ps, first without and then with the spare
groups; its rows are the sign-off's at 833 ps, and area and cells
include the spares but no taps. Run 034 is release 2.0's release run on
the same settings, from an empty build folder. Run 022 is
the release run at commit 0f9fd39 from an empty build folder, with the
sign-off's slacks. Run 031 changes the routed tile of release 1.1, as run
030 rebuilt it, by the keep-rule ECO of release 1.2; its row is the
sign-off's, with the router's violation count after the ECO.

=====  ======  ==========  ======  =======  ======  ========  ===  =========  =====  ======  ===============================
Run    Level   Stage       WNS     TNS      Hold    Overflow  DRC  Area um2   Util   Cells   Record
=====  ======  ==========  ======  =======  ======  ========  ===  =========  =====  ======  ===============================
001    tile    synthesis   0       --       --      --        --   4,778      --     34,802  ``001_first_synthesis.rst``
001    block   synthesis   3       --       --      --        --   1,354      --     9,455   ``001_first_synthesis.rst``
002    tile    placement   -33.2   -424.5   -91.3   0%        --   5,639      69.6%  40,045  ``002_tile_placement.rst``
003    tile    placement   +29.2   0        -65.4   0%        --   5,580      68.9%  39,042  ``002_tile_placement.rst``
004    block   placement   +80.1   0        -21.3   0%        --   1,967      68.5%  10,936  ``003_block_placement.rst``
005    block   placement   +114.3  0        +11.9   0%        --   1,965      68.6%  10,866  ``003_block_placement.rst``
006    block   placement   +144.3  0        +6.5    0%        --   1,963      68.5%  10,788  this table
007    tile    placement   -79.2   -589.0   -76.2   0%        --   5,587      69.0%  39,111  ``007_tile_route.rst``
007    tile    clock tree  +12.7   0        +10.0   --        --   5,824      71.9%  --      ``007_tile_route.rst``
007    tile    routed      +29.6   0        +3.5    0%        0    5,853      72.3%  41,877  ``007_tile_route.rst``
008    tile    gl. route   +15.9   0        --      0%        --   5,937      73.3%  --      ``007_tile_route.rst``
009    block   clock tree  +88.7   0        +10.1   --        --   --         --     --      ``009_block_route.rst``
009    block   routed      --      --       --      0%        51   --         --     --      ``009_block_route.rst``
010    block   placement   +140.0  0        -4.3    0%        --   2,041      69.0%  10,764  ``009_block_route.rst``
010    block   clock tree  +58.0   0        +10.0   --        --   --         --     --      ``009_block_route.rst``
010    block   routed      +86.9   0        +12.3   0%        0    2,193      73.4%  12,457  ``009_block_route.rst``
011    block   clock tree  +79.1   0        +10.0   --        --   --         --     --      ``009_block_route.rst``
011    block   routed      --      --       --      0%        0    --         --     --      ``009_block_route.rst``
012    block   clock tree  +89.0   0        +10.0   --        --   --         --     --      ``009_block_route.rst``
012    block   routed      +99.6   0        +11.1   0%        0    2,167      72.9%  12,076  ``009_block_route.rst``
013    block   routed      +70.0   0        +10.4   --        0    --         --     --      ``013_block_ir.rst``
018    block   clock tree  +107.0  0        +10.0   --        --   --         --     --      ``018_end_to_end.rst``
018    block   routed      +103.8  0        +8.9    --        0    2,207      --     12,547  ``018_end_to_end.rst``
021    tile    ECO         +23.6   0        +10.5   --        0    5,816      72.3%  42,042  ``021_eco.rst``
021    block   routed      +108.1  0        +11.4   --        0    1,841      --     12,691  ``021_eco.rst``
022    tile    routed      +23.6   0        +10.5   --        0    5,816      72.3%  42,042  ``022_release.rst``
022    block   routed      +108.1  0        +11.4   --        0    1,841      --     12,691  ``022_release.rst``
031    tile    keep ECO    +32.4   0        +8.2    --        0    --         --     36,091  ``031_keep_rule_eco.rst``
033    tile    routed      +26.9   0        +9.4    --        0    5,446      74.3%  36,683  ``033_closure_1200.rst``
033    tile    routed      +27.3   0        +8.1    --        0    5,412      73.9%  36,481  ``033_closure_1200.rst``
033    block   routed      +48.4   0        +8.9    --        0    1,879      --     13,113  ``033_closure_1200.rst``
034    tile    routed      +27.3   0        +8.1    --        0    5,412      73.9%  36,481  ``034_release_20.rst``
034    block   routed      +48.4   0        +8.9    --        0    1,879      --     13,113  ``034_release_20.rst``
=====  ======  ==========  ======  =======  ======  ========  ===  =========  =====  ======  ===============================

The synthesis slacks are the synthesis tool's own estimate of the layout.
Run 006 repeats the flow of run 005 on the RTL of commit afaa909, whose
top has 9,519 cells; the tile is unchanged there and places as in run 003.

2 Layouts
=========

The pictures are drawn from the build of release 1.2's release run
(run 032) by ``make pictures``. ``attn_tile_place.png`` and
``attn_grad_place.png`` show the placed tile and block, whose placement
release 1.2 keeps from release 1.1. ``attn_tile_route.png`` shows the
routed tile after the keep-rule ECO, with its flops and clock gates in
yellow and its clock nets in red, and ``attn_grad_route.png`` and the
README's ``attn_grad_readme.png`` the routed block. All are drawn without
the power grid.

3 Other records
===============

The records below cover runs that are not stages of the flow.

============================  ==============================================================
Record                        Content
============================  ==============================================================
``014_flat_timing.rst``       Flat timing and the tile views against it on runs 007 and 012
``015_idle_power.rst``        Idle power of the block against full load, 6.25% at TT
``016_block_signoff.rst``     Block sign-off by groups on runs 012 and 013
``017_block_grid.rst``        Block grid with M6 and M7 straps: supply drop 0.53% without
                              the tiles' power
``018_end_to_end.rst``        End-to-end sign-off: both levels SIGNOFF PASS, tile views
                              within 4.4 ps of flat timing
``019_block_mutants.rst``     Block bench probes: both held-gate mutants caught, 28 of 30
``020_supply_drop.rst``       Block supply drop traced: 1.34% with the tiles' own power,
                              1.48% at their load-window power
``021_eco.rst``               Timing ECO stage: tile hold +3.5 to +10.5 ps, block unchanged
``022_release.rst``           Release run 1.0: tile SIGNOFF PASS, block open on its
                              aspect-ratio goal only (a fault of the limits)
``023_block_views.rst``       Block views against flat timing at the ports: within 5.7 ps
                              once the router times joint inputs one by one
``024_release_101.rst``       Release run 1.0.1: tile SIGNOFF PASS, block failing only
                              record on the newly measured aspect ratio
``025_cell_breakdown.rst``    Tile cells and area by unit and kind, synthesis and ECO:
                              hold buffers 3.0%, 80% of them on abutted inputs
``026_recovery.rst``          Tile recovery: hold window, placement repair, bank clock
                              gates, new outline; 36,087 cells, 5,353.5 um2, 17.57 mW
``027_release_11.rst``        Release run 1.1: tile SIGNOFF PASS, block failing only ir on
                              bump points of the old outline
``028_flat_parasitics.rst``   Flat timing on one SPEF joined at the tiles' pins: block views
                              within 2.4 ps of flat timing, tile views within 1.5 ps
``029_release_101.rst``       Release run 1.0.1 repeated at 9448eaa: both levels SIGNOFF
                              PASS with --release, every own check passing; tag v1.0.1
``030_release_11.rst``        Release run 1.1 repeated at 3742418: both levels SIGNOFF PASS
                              with --release, every own check passing; tag v1.1
``031_keep_rule_eco.rst``     Keep-rule ECO of the routed tile for release 1.2: 31 pins
                              moved, 4 cells added, 23 nets routed again, abstract unchanged
``032_release_12.rst``        Release run 1.2 at 9c8fcbb: both ECO configurations SIGNOFF PASS
                              with --release, every own check passing; tag v1.2
``033_closure_1200.rst``      Release 2.0 laid out at 1.2 GHz: every path class met without
                              RTL change, spare groups fitted to the tile's area aim
``034_release_20.rst``        Release run 2.0 at 8a5f84f: four configurations and every own
                              check, the block's 1.2 GHz run repeated at 1222c03 for its record
``035_block_relayout.rst``    Block laid out again for release 2.1: take enable cleared by the
                              configuration reset, fill without decaps, scan on final netlists
``036_release_21.rst``        Release run 2.1 at 4062436: four configurations SIGNOFF PASS with
                              --release and every own check in one run; tag v2.1
``037_trunk_slew.rst``        Block clock trunk with no wire over one tile pitch: worst clock
                              pin 62.6 ps against 75, was 106.3 ps; own clock-path slew check
``038_release_22.rst``        Release run 2.2 at 51873a7: four configurations SIGNOFF PASS with
                              --release and every own check in one run; tag v2.2
``rtl_freeze.rst``            RTL freeze at commit 3eff9b6, coverage of both levels
``signoff.csv``               Main figures of both levels' recorded sign-off runs
============================  ==============================================================
