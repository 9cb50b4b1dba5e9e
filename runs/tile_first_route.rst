.. ===========================================================================
.. tile_first_route.rst : runs T4 to T6, the tile from clock tree to GDS
.. ===========================================================================

==================================
First Routed Tile (T4, T5, T6)
==================================

1 Runs
======

The tile was placed again as in T3, on the netlist that synthesis gives
after the accumulator shifter was rewritten (18,211 cells), and taken on
through the clock tree, routing, fill and the GDS merge. One tree from the clk pin feeds
the 2,457 flip-flops and the 16 PE clock gates. It has 180 buffers of the
sized set on a target skew of 30 ps, with clock wires estimated on M5. Every
run routed with no overflow and left no router violation, and the placement
before it met setup.

The clock tree of T6 is given in the following table. The slowest and fastest
arrivals carry the 5% late and early derates, so the spread between them
holds about 16 ps of derate on top of the tree's own skew.

============================== ========== ==========
Figure                         SS         FF
============================== ========== ==========
Fastest flop                   134.1 ps   77.5 ps
Slowest flop                   171.7 ps   97.9 ps
Spread, derates included       37.6 ps    20.4 ps
Mean arrival (sign-off)        151.2 ps   87.1 ps
============================== ========== ==========

The tree builder reported 161.7 to 164.6 ps of latency before the derates,
against the specification's 250 ps of insertion and 40 ps of skew for the
tile tree.
Sign-off measured a skew of 9.6 ps between registers that share a path, and
put every port register within 3.4 ps of the mean arrival.

2 Hold Margin (T4 to T5)
========================

T4 repaired hold to 8 ps at FF on placement and global route wires. After
detailed routing and extraction only 7.6 ps were left, on the pin registers
of key_in::

    key_in[4] (in)                       83.3
    hold2579/Y (BUFx2_ASAP7_75t_R)       99.5
    hold2580/Y (BUFx4_ASAP7_75t_R)      116.1
    key_q[4]$_DFF_P_/CLK                102.6   (arrival 94.6, uncertainty 8.0)
    slack (MET)                           7.6

Flat timing reads hold inside a tile 4 to 6 ps worse than the tile alone, so
7.6 ps leaves too little. T5 repairs to 12 ps, which leaves about 11 ps
after routing for 187 more hold buffers.

3 Port Buffers (T5 to T6)
=========================

The whole sign-off run of T5 passed every layout and timing check but the
electrical one::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 92 ports meet logic with no buffer or pad
            between: bcast_in[14], bcast_in[16], bcast_in[31], bcast_in[32],
            bcast_in[33] and 87 more

Ports whose net already held a hold or repair buffer passed, and the others
met a gate or a flip-flop directly. The clock tree stage now puts an LVT
buffer (BUFx4) on every input and output first, 242 and 256 of them, and the
clock and scan_en, which case analysis holds, are left to their trees. Power
and the static drop could not be judged in the run of T5, because the bench
of the top was not complete then.

4 Results
=========

The figures of the three runs are compared in the following table. Slacks are
those of the routed tile with extracted parasitics, setup at SS and hold at
FF, as the flow reads them and, for T5 and T6, as sign-off reads them.

=============================== ============ ============ ============
Figure                          T4           T5           T6
=============================== ============ ============ ============
Hold margin of the repairs      8 ps         12 ps        12 ps
Setup WNS at SS, flow           +14.9 ps     +36.5 ps     +37.4 ps
Hold WNS at FF, flow            +7.6 ps      +11.2 ps     +10.4 ps
Setup WNS at SS, sign-off                    +48.1 ps     +47.0 ps
Hold WNS at FF, sign-off                     +10.9 ps     +9.2 ps
Hold buffers                    704          891          733
Port buffers                    0            0            498
Cell area (sign-off)                         2,852.5 um2  2,881.2 um2
Router violations, DRC          0            0, 0         0, 0
Unbuffered ports                             92           0
=============================== ============ ============ ============

5 Sign-off of T6
================

The second whole run, on T6, passed every check of the layout, the timing
and the logic, with the bench now complete. Its verdict stays FAIL only
because rows of the pending list named checks that pass, and the record of
signed-off figures is still empty::

    PASS  routing      6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: 13703 markers lie in 11 rules that stock blocks break too
    PASS  lvs          7 of 7 items passed
    OPEN  record       runs/signoff.csv has no row for attn_tile

The main figures of that run are given in the following table.

=============================== ==============
Figure                          T6
=============================== ==============
Power in the workload run       6.57 mW
Static drop, VDD and VSS        0.19% (1.36 mV)
Clock power                     1.25 mW
Placed cells                    20,741
Utilization                     66.9%
Wire length                     103,500 um
=============================== ==============

6 Open
======

The kit has no antenna rules, so the antenna check has nothing to judge. The
loop slack of each tile instance and the hold across tile edges come from
flat timing at the top, which this record does not cover.
