.. ===========================================================================
.. top_first_route.rst : runs A8 to A11, the top from clock tree to GDS
.. ===========================================================================

==================================
First Routed Top (A8 to A11)
==================================

1 Clock Tree
============

The clock of the top is built by its own script. A root buffer under the clk
pin drives a branch point in the spine, midway in height between the two
trunks, so that both trunk roots get the same wire. Each trunk runs 2 um above
the clock pins of its tile row, one in the north strip and one in the mid
channel. Each side of a trunk is a binary tree over its four tile pins: a
repeater, a split buffer midway between the two pairs of tiles, and a tap
buffer midway between the two pins of each pair. Every path from the clk pin
to a tile pin passes six buffers and the same length of wire, so the near
tiles are padded to the far ones by construction.

The registers of the top are grouped by the tap that they stand nearest, the
spine's registers by the near tap of the trunk in their half. Each group gets
a twin of its tap buffer on the same split net, the tree builder adds a local
tree below it, and pads at its root bring the group to the arrival of the tile
pins plus the tile's own insertion, which the slow view of the tile gives at
its clock pin. Both SRAMs hang on a leaf buffer of their own beside the
nearest leaf of their group, after the tree is built. The groups of the
routed run are given in the following table.

============================ ========== ====== ===================
Group                        Registers  Pads   Mean arrival at SS
============================ ========== ====== ===================
north strip, west far        646        4      389.3 ps
north strip, east far        659        4      387.9 ps
north, west near (spine)     1,970      2      396.0 ps
north, east near (spine)     1,390      1      391.9 ps
mid, west near (spine)       2,883      1      390.6 ps
mid, east near (spine)       3,045      1      391.6 ps
============================ ========== ====== ===================

The target was 389.7 ps: the tile pins at 236.3 ps and the tile's insertion of
153.4 ps at their slew. The trunk reached the tile pins within 3.9 ps of each
other on placement wires, and within 10.3 ps (222.1 to 232.3 ps) after
extraction. The ring clock has a tree of its own of 6 buffers.

2 Placed Tile View (A8)
=======================

A8 built the same trunk on the view of the placed tile, whose clock pin still
carried every flip-flop of the tile (474 fF) and no insertion. Two such pins
made each tap stage slow, the tile pins arrived at 447 to 605 ps, and hold
repair stopped at its limit of buffers after 9,062 of them::

    setup_wns               -47.8 ps
    setup_tns              -497.9 ps
    hold_wns_ss            -101.0 ps
    hold_wns_ff            -199.1 ps

The run was set aside and the top waited for the views of the routed tile,
whose clock pin has 5.4 fF and whose view gives about 150 ps of insertion
at the slew that the trunk delivers.

3 Congestion at the Query SRAM (A9)
===================================

A9 ran on the routed tile's views. The clock tree stage met setup by 11.5 ps
and repaired hold to 10 ps at FF with 6,787 buffers, most of them on the
1,344 port registers of the key, value and query streams, whose minimum input
delay is 0. Global routing left an overflow of 228 tracks in 66 gcells, all
within x 356 to 361 um and y 141 to 152 um, which is the corner above and
east of the query SRAM::

    violation type: Horizontal congestion
        srcs: ... net:query_data[240] ... net:seq_keys[12] ... net:seq_slot[1]
        comment: capacity:30 usage:41 congestion:11
        bbox = (359.6700, 151.0500) - (360.2400, 151.7400)

The north centre pins were spread over the whole spine, so about a fifth of
them stood above the SRAM, whose obstruction covers M1 to M4. Their wires
could leave only sideways through the 2 um between the SRAM and the die edge.
Detailed routing did not converge there: after 41 iterations it still swung
between 20 and 64 violations, and it was stopped.

The fix keeps the north centre pins over the part of the spine that the query
SRAM leaves free, and the south centre pins likewise clear of the output
SRAM. A10 also puts a buffer on every switching port before the tree, as the
clock tree stage now does for both levels.

4 Trunk Nets and Hold Margin (A10 to A11)
=========================================

A10 routed with no violation, and the flow read +33.2 ps of setup at SS and
+4.0 ps of hold at FF. Sign-off, reading its own extraction of A10, put the
top's registers at a mean of 258.9 ps at SS, where the flow had placed them
at about 390 ps. Its paths showed no wire on the trunk: each trunk net was
loaded by its buffer pins alone, and its parasitics were dropped on reading::

    [WARNING STA-1652] .../parasitics/SS.spef line 433204,
        pin clk_trunk_mid_west_repeater1:36 not found.

Each trunk net had the name of the buffer that drives it, so the nodes of
the net in the parasitics file read as pins of the buffer. The nets now end
in _out. With that alone, sign-off read a mean arrival of 356.7 ps and a
skew of 21.9 ps at SS, and one hold miss of 0.5 ps at FF, from key_valid to
u_seq.key_pipe[0]. A11 repairs hold to 15 ps in place of 10, for about 2,900
more hold buffers, and the flow then reads +7.8 ps at FF after routing.

5 Results
=========

The following table compares the runs. Slacks are the flow's own: A8 and A9
after the clock tree on placement wires, A10 and A11 on extracted parasitics
of the finished layout. Setup is at SS and hold at FF.

=============================== ========== ========== ========== ==========
Figure                          A8         A9         A10        A11
=============================== ========== ========== ========== ==========
Tile view                       placed     routed     routed     routed
Hold margin of the repairs      10 ps      10 ps      10 ps      15 ps
Setup WNS at SS                 -47.8 ps   +11.5 ps   +33.2 ps   +32.0 ps
Setup TNS at SS                 -497.9 ps  0          0          0
Hold WNS at FF                  -199.1 ps  +10.0 ps   +4.0 ps    +7.8 ps
Hold WNS at SS                  -101.0 ps  +28.3 ps   +27.2 ps   +36.0 ps
Global route overflow           not run    228        0          0
Detailed route violations       not run    stopped    0          0
Cells of the top                n/a        n/a        49,122     51,981
Standard cell area (um2)        n/a        n/a        7,529.7    7,748.7
=============================== ========== ========== ========== ==========

In A11 the top holds 51,981 cells of its own: 40,641 after placement, about
1,730 port buffers, about 390 clock buffers and 9,449 hold buffers, most of
them on the 1,344 port registers of the key, value and query streams, whose
minimum input delay is 0. The SLVT share is 1.6%.

The insertion delay and skew of clk in A11 are given in the following table,
read by the flow on its extraction, with the tile's insertion taken from its
views at each tile pin. Early and late arrivals carry the 5% derates, so the
spread between them holds about 35 ps of derate at SS and 20 ps at FF on top
of the tree's own skew. The tile clock pins themselves lie between 222.5 and
233.2 ps at SS.

=================================== ============== ==============
Figure                              SS             FF
=================================== ============== ==============
Earliest flop, tile flops included  319.9 ps       201.7 ps
Latest flop or SRAM                 408.1 ps       255.7 ps
Spread, derates included            73.0 ps        46.8 ps
ring_clk, earliest to latest        58 to 74 ps    34 to 42 ps
=================================== ============== ==============

6 Sign-off of A11
=================

The first whole sign-off run of the top ran on A11, after the tile's own run
had passed on the same tile GDS. Every layout, timing, power and deck check
passed on its items, and the run failed only on the rows of the open list
that these passes made stale::

    PASS  routing (router_violations 0), lvs, grid, placement, macros
    PASS  drc     258 rules on 208 of 1040 windows, no marker outside the
                  rules that stock blocks break
    PASS  clocks  latency 357.2 ps, skew 22.6 ps, port skew 13.3 ps,
                  clock slew 28.0 ps at TT
    PASS  ir      VDD 1.42%, VSS 1.07% (at most 1.5%), both at the query SRAM
    PASS  levels  the tile's run says PASS
    OPEN  slack   hold/shift: -10.5 ps at TT, scan_in[36] to
                  u_ring.u_control_ack_sync.first_stage
    OPEN  crossings, rtl, record

Functional setup is +42.6 ps at SS and hold +4.3 ps at FF. The power run
counts each of the sixteen tiles with the 6.57 mW of the tile's own run and
each SRAM with 4 mW, 143.7 mW in all, of which 117.9 mW in macros, and the
drop run loads the grid with the same figures.

7 Open
======

The routing stage's repair of slew and capacitance on global-route wires did
not return on the top, at any corner count and with or without the trunk's
rules, while it takes seconds on placement wires. A10 and A11 therefore
repaired them on placement wires before global routing, in a copy of the
routing stage, so their routed databases are not yet rebuilt by the
committed flow.

The clock tree stage repairs hold in the functional mode alone, where scan
enable is held low, so the shift-mode path from scan_in[36] keeps its miss.
scan_out[36] leaves the ring_clk chain but is timed on clk in the functional
constraints, which the crossing check reports.

The drop run feeds each rail over the 26 pin shapes of the grid on M9, not
over the bumps of the plan's model, and reaches 1.42% of the 1.5% allowed.

The GDS was merged with the tile's LEF named by its full path. Given as a
relative path, the reader looks for it beside the DEF, makes an empty tile,
and places every mirrored tile one tile width to the west.
