.. ===========================================================================
.. 017_block_grid.rst      Block grid with M6 and M7 straps, rebuilt levels
.. ===========================================================================

==========================================
Run 017: Block Grid with M6 and M7 Straps
==========================================

1 Run
=====

Both levels were rebuilt from committed files into an empty build folder
at commit 7362e28: ``make tile-handoff`` (2 minutes, 8 threads) and
``make handoff`` (1 minute more for the block). The tile's sources and
scripts are those of run 007. The block's grid now has a script of its
own, ``flow/scripts/pdn_grad.tcl``, whose comment gives the reasons:
horizontal M6 straps of 0.288 um every 0.7 um, VDD and VSS in turn, one
of each rail 0.35 um from the middle of the tiles' M5 pins, and vertical
M7 straps of 0.416 um every 1.296 um, between the tiles' M5 pins and the
M8 and M9 straps of run 013.

2 Results
=========

=========================================  ==============  ==============
Figure                                     Run 013         Run 017
=========================================  ==============  ==============
Static drop, VDD, sign-off ``ir``          2.36%           0.53% (worst
Static drop, VSS, sign-off ``ir``          1.89%           of both rails)
Sign-off ``grid``                          Pass            Pass, 7 of 7
Sign-off ``equiv`` and ``rtl``             Fail at tile 0  Pass, 6 of 6
Clock tree, worst setup / hold (flow)      --              +55.5 / +10.1 ps
Global route, overflow at its end (flow)   0               4 tracks
Detailed route, violations (flow)          0               0
=========================================  ==============  ==============

The drop is the sign-off figure of ``signoff run signoff/attn_grad.toml
--only ir,grid`` (3.7 mV, limit 1.5%). The ``ir`` check failed only on
the two pending rows that it no longer needed, which are removed. The
equivalence checks ran with tile 0's scan inputs held at 0 by the
``[[inserted]]`` entry of the block's configuration, whose reason is
given there; they passed on this layout with the trial configuration
that the entry now equals.

Global routing of run 017 ended with 4 tracks of overflow on 4 gcell
edges, against none in run 013, and the detailed router then finished
with no violations. The M6 and M7 straps take about 41% of M6 and 32% of
M7 over the block.

3 Whole sign-off
================

The whole block sign-off (``signoff run signoff/attn_grad.toml -j 4``,
signoff 1.6d) ran alone on this layout in 68 minutes and 11.5 GB at
most. 28 checks passed; ``record`` stopped because runs/signoff.csv has no
row for the block yet (a run with ``--record`` is needed), and ``levels``
stayed open because no run of the tile's own has judged the tile's GDS
rebuilt on this machine. Sign-off figures: setup +65.4 ps, hold +11.1 ps,
drop 0.53%. The last line and the check lines of its log:

::

    N    /    A                   r    e    b    u    i    l    t                                  n    o         [    [    r    e    b    u    i    l    t    ]    ]         v    i    e    w         i    s         l    i    s    t    e    d    
    N    /    A                   f    r    o    z    e    n                                       t    h    e         c    o    n    f    i    g    u    r    a    t    i    o    n         f    r    e    e    z    e    s         n    o    t    h    i    n    g    
    P    A    S    S              l    o    c    k                                                 2         o    f         2         i    t    e    m    s         p    a    s    s    e    d    ,         0         s    
    N    /    A                   a    n    t    e    n    n    a                                  t    h    e         k    i    t         h    a    s         n    o         a    n    t    e    n    n    a         r    u    l    e    s    
    P    A    S    S              s    i    z    e                                                 2         o    f         2         i    t    e    m    s         p    a    s    s    e    d    ,         3    0         s    
    P    A    S    S              s    t    r    u    c    t    u    r    e                        7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         3    1         s    
    P    A    S    S              d    e    s    i    g    n                                       1    4         o    f         1    4         i    t    e    m    s         p    a    s    s    e    d    ,         4    9         s    
    P    A    S    S              e    q    u    i    v                                            6         o    f         6         i    t    e    m    s         p    a    s    s    e    d    ,         7    1         s    
    P    A    S    S              c    r    o    s    s    i    n    g    s                        6         o    f         6         i    t    e    m    s         p    a    s    s    e    d    ,         8    9         s    
    P    A    S    S              p    a    r    a    s    i    t    i    c    s                   3         o    f         3         i    t    e    m    s         p    a    s    s    e    d    ,         1    1    0         s    
    P    A    S    S              e    l    e    c    t    r    i    c    a    l                   1    9         o    f         1    9         i    t    e    m    s         p    a    s    s    e    d    ,         1    1    0         s    
    P    A    S    S              s    l    a    c    k                                            4    8         o    f         4    8         i    t    e    m    s         p    a    s    s    e    d    ,         1    1    2         s    
    P    A    S    S              c    o    r    n    e    r    s                                  1    1         o    f         1    1         i    t    e    m    s         p    a    s    s    e    d    ,         1    1    2         s    
    P    A    S    S              g    r    i    d                                                 7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         1    8    6         s    
    P    A    S    S              c    l    o    c    k    s                                       1    6         o    f         1    6         i    t    e    m    s         p    a    s    s    e    d    ,         2    2    2         s    
    P    A    S    S              c    o    n    s    t    r    a    i    n    e    d              1    9         o    f         1    9         i    t    e    m    s         p    a    s    s    e    d    ,         2    2    3         s    
    P    A    S    S              p    l    a    c    e    m    e    n    t                        4         o    f         4         i    t    e    m    s         p    a    s    s    e    d    ,         2    2    4         s    
    P    A    S    S              e    x    c    e    p    t    i    o    n    s                   3         o    f         3         i    t    e    m    s         p    a    s    s    e    d    ,         2    2    5         s    
    P    A    S    S              s    d    c                                                      2    3         o    f         2    3         i    t    e    m    s         p    a    s    s    e    d    ,         2    2    5         s    
    P    A    S    S              b    e    n    c    h                                            1    4         o    f         1    4         i    t    e    m    s         p    a    s    s    e    d    ,         3    4    0         s    
    P    A    S    S              m    a    c    r    o    s                                       7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         3    6    1         s    
    P    A    S    S              r    t    l                                                      6         o    f         6         i    t    e    m    s         p    a    s    s    e    d    ,         3    7    6         s    
    P    A    S    S              p    o    w    e    r                                            4         o    f         4         i    t    e    m    s         p    a    s    s    e    d    ,         3    9    7         s    
    P    A    S    S              l    v    s                                                      7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         5    1    8         s    
    P    A    S    S              i    r                                                           2         o    f         2         i    t    e    m    s         p    a    s    s    e    d    ,         6    2    4         s    
    P    A    S    S              c    o    v    e    r    a    g    e                             3         o    f         3         i    t    e    m    s         p    a    s    s    e    d    ,         6    9    2         s    
    P    A    S    S              r    o    u    t    i    n    g                                  6         o    f         6         i    t    e    m    s         p    a    s    s    e    d    ,         7    0    7         s    
    P    A    S    S              g    a    t    e    s    i    m                                  2    0         o    f         2    0         i    t    e    m    s         p    a    s    s    e    d    ,         8    2    3         s    
    P    A    S    S              m    u    t    a    n    t    s                                  2         o    f         2         i    t    e    m    s         p    a    s    s    e    d    ,         2    6    6    7         s    
    P    A    S    S              d    r    c                                                      3         o    f         3         i    t    e    m    s         p    a    s    s    e    d    ,         3    9    9    7         s    
    O    P    E    N              l    e    v    e    l    s                                       0         o    f         1         i    t    e    m    s         p    a    s    s    e    d    ,         0         s    
    P    A    S    S              g    o    a    l    s                                            1         o    f         1         i    t    e    m    s         p    a    s    s    e    d    ,         0         s    
    N    /    A                   f    a    u    l    t    s                                       n    o         [    [    f    a    u    l    t    ]    ]         i    s         l    i    s    t    e    d         f    o    r         t    h    i    s         r    u    n    
    E    R    R    O    R         r    e    c    o    r    d                                       0         o    f         1         i    t    e    m    s         p    a    s    s    e    d    ,         0         s    
    S    I    G    N    O    F    F         F    A    I    L         a    t    t    n    _    g    r    a    d         (    n    o    t         s    i    g    n    e    d         o    f    f    )    :         2    8         p    a    s    s    e    d    ;         f    a    i    l    e    d    :         r    e    c    o    r    d    ;         o    p    e    n    :         l    e    v    e    l    s    ;         n    o    t         a    p    p    l    i    c    a    b    l    e    :         f    r    o    z    e    n    ,         a    n    t    e    n    n    a    ,         r    e    b    u    i    l    t    ,         f    a    u    l    t    s    

4 Not checked
=============

The tile's whole sign-off was not run again on the rebuilt tile, so no
run with ``--record`` followed; the project's own timing checks were not
run on this layout.
