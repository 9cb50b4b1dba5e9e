.. ===========================================================================
.. top_first_route.rst : runs A8 to A10, the top from clock tree to GDS
.. ===========================================================================

=====================================
First Routed Top (A8, A9, A10)
=====================================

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
repair stopped at its buffer limit::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
    inserting 9062 buffers
    hold_wns_ff             -199.1 ps

The run was set aside and the top waited for the views of the routed tile,
whose clock pin has 5.4 fF and whose view gives 146.7 to 177.7 ps of
insertion.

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

4 Results
=========

The following table compares the runs. Slacks are the flow's own: A8 and A9
after the clock tree on placement wires, A10 on extracted parasitics of the
finished layout. Setup is at SS and hold at FF.

=============================== ============ ============ ============
Figure                          A8           A9           A10
=============================== ============ ============ ============
Tile view                       placed       routed       routed
Setup WNS at SS                 -47.8 ps     +11.5 ps     +33.2 ps
Setup TNS at SS                 -497.9 ps    0            0
Hold WNS at FF                  -199.1 ps    +10.0 ps     +4.0 ps
Hold WNS at SS                  -101.0 ps    +28.3 ps     +27.2 ps
Global route overflow           not run      228          0
Detailed route violations       not run      stopped      0
Cells of the top                n/a          n/a          49,122
Standard cell area              n/a          n/a          7,529.7 um2
=============================== ============ ============ ============

In A10 the top holds 49,122 cells of its own: 40,641 after placement, about
1,730 port buffers, about 390 clock buffers and 6,590 hold buffers. The SLVT
share is 1.7%.

The insertion delay and skew of clk in A10 are given in the following table,
read on the extracted layout with the tile's insertion taken from its views
at each tile pin. Early and late arrivals carry the 5% derates, so the spread
between them holds about 35 ps of derate at SS and 20 ps at FF on top of the
tree's own skew.

=================================== ============== ==============
Figure                              SS             FF
=================================== ============== ==============
Earliest flop, tile flops included  319.2 ps       201.1 ps
Latest flop or SRAM                 405.9 ps       254.0 ps
Spread, derates included            71.5 ps        45.5 ps
ring_clk, earliest to latest        58 to 74 ps    34 to 42 ps
=================================== ============== ==============

5 Open
======

The routing stage's repair of slew and capacitance on global-route wires did
not return on the top, at any corner count and with or without the trunk's
rules, while it takes seconds on placement wires. A10 therefore repaired them
on placement wires before global routing, in a copy of the routing stage, so
its routed database is not yet rebuilt by the committed flow.

The clock tree stage repairs hold in the functional mode alone, where scan
enable is held low. In the shift mode one path misses hold at all three
corners of sign-off, from scan_in[36] to the first flop of chain 36, by
10.0 ps at SS.

The GDS was merged with the tile's LEF named by its full path. Given as a
relative path, the reader looks for it beside the DEF, makes an empty tile,
and places every mirrored tile one tile width to the west.
