.. ===========================================================================
.. own_checks.rst : flat timing and clock tree of the routed array
.. ===========================================================================

=========================================
Flat Timing and Clock Tree (T6, A10, A13)
=========================================

1 Runs
======

The project's own flat checks read the routed top with all sixteen copies of
the routed tile of run T6, each with its extracted parasitics, in one session
for each corner (``make flat-timing clock-tree``). They ran first on the top
of run A10 and again on runs A12 and A13, the tops that the committed flow
rebuilds (runs/top_signoff.rst); A13 is the one signed off. They pass at SS
and FF on every run, and the tables give A10 and A13. On the placed top of run A7, before the top had a clock tree, the same
checks had failed with 9,490 ps of insertion and 919 ps of skew at SS and hold
misses of -18.1 ps at FF.

The scan shift simulation of the routed netlists (``make scan-shift``) passes
a pattern through all 37 chains of A12 and A13 (32 in the tiles of 1,228 and 1,229
flip-flops, four of the top on clk of 2,648 and 2,649, and chain 36 on
ring_clk of 183), with no SRAM chip enable high during the shift. The
four-state run (``make xcheck``) passes on the RTL and on the routed netlists
of A12 and A13.

2 Loops
=======

The worst slack of the accumulator loop is the same to 0.2 ps in every tile
instance, because every tile is the same layout and the top's trunk clocks
them within 10 ps of each other. The figures of each corner are given in the
following table.

====================================== ============ ============ ============ ============
Figure                                 A10, SS      A10, FF      A13, SS      A13, FF
====================================== ============ ============ ============ ============
Accumulator loop, worst of 16 tiles    +150.0 ps    +643.4 ps    +150.0 ps    +643.4 ps
Accumulator loop, best of 16 tiles     +150.1 ps    +643.6 ps    +150.1 ps    +643.6 ps
Running maximum, worst of 4 rows       +321.5 ps    +743.0 ps    +353.8 ps    +741.6 ps
Running sum, worst of 4 rows           +326.4 ps    +713.8 ps    +177.6 ps    +646.4 ps
Setup WNS, flat                        +31.1 ps     +261.0 ps    +26.7 ps     +271.9 ps
Hold WNS, flat                         +28.4 ps     +6.0 ps      +28.4 ps     +10.4 ps
====================================== ============ ============ ============ ============

The loop slack of each of the sixteen instances on A13 at SS is given in the
following table (tile t stands on side t / 8, row (t / 4) mod 2, rank
t mod 4 + 1, as the plan numbers them); at FF every instance reads +643.4 ps,
or +643.6 ps at rank 4.

==== ===== ===== ==== ============
Tile Side  Row   Rank Loop at SS
==== ===== ===== ==== ============
0    west  north 1    +150.0 ps
1    west  north 2    +150.0 ps
2    west  north 3    +150.0 ps
3    west  north 4    +150.1 ps
4    west  south 1    +150.0 ps
5    west  south 2    +150.0 ps
6    west  south 3    +150.0 ps
7    west  south 4    +150.1 ps
8    east  north 1    +150.0 ps
9    east  north 2    +150.0 ps
10   east  north 3    +150.0 ps
11   east  north 4    +150.1 ps
12   east  south 1    +150.0 ps
13   east  south 2    +150.0 ps
14   east  south 3    +150.0 ps
15   east  south 4    +150.1 ps
==== ===== ===== ==== ============

3 Clock
=======

Insertion is the latest arrival with the 5% late derate, and skew the spread
of the arrivals midway between early and late, from the clk pin to every
flip-flop and SRAM clock pin.

========================== ========= ========= ========= ========= ============
Figure                     A10, SS   A10, FF   A13, SS   A13, FF   Limit
========================== ========= ========= ========= ========= ============
clk insertion              393.3 ps  246.1 ps  395.4 ps  247.6 ps  595 ps
clk skew                   19.1 ps   13.8 ps   22.7 ps   14.7 ps   100 ps
ring_clk insertion         73.2 ps   42.3 ps   73.2 ps   42.2 ps   595 ps
========================== ========= ========= ========= ========= ============

Run A10 was routed with a copy of the routing stage that repairs slew and
capacitance before global routing (Layout Runs, record of the first routed
top). That step is now part of the committed routing stage, which rebuilt the
top as runs A12 and A13. On A12 the flat figures were +38.2 ps of setup and
+28.4 ps and +10.4 ps of hold, with 392.2 ps of insertion and 17.5 ps of
skew at SS.

4 Excerpt
=========

From ``build/checks/flat/flat-timing-ss.log`` of A13::

    worst accumulator loop: 150.0 ps in tile 1
    check     WNS (ps)      TNS (ps)     failing  worst endpoint
    setup         26.7           0.0           0  u_seq.value_ready$_SDFF_PP0_/D
    hold          28.4           0.0           0  g_tile[11].u_tile/g_row[0].g_pe[0].pe.pv_q[17]$_SDFF_PP0_/SI
    flat timing SS: pass

From ``build/checks/flat/clock-tree-ss.log`` of A13::

    clock      insertion (ps)       limit   skew (ps)       limit
    clk                 395.4       595.0        22.7       100.0
    ring_clk             73.2       595.0         1.5       100.0
    clock tree SS: pass
