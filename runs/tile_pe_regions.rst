.. ===========================================================================
.. tile_pe_regions.rst : run T3, one region for each PE
.. ===========================================================================

====================
PE Regions (T2, T3)
====================

1 Cause
=======

In run T2 the placer kept each PE fairly compact, but not in its column. PE 0
of row 0, whose key byte enters above the inner edge, stood 23 to 45 um from
that edge, and PE 0 of row 1 stood at the opposite corner of its band:

======== ============= =============
PE       x (um)        y (um)
======== ============= =============
row 0, 0 23.4 to 45.0  57.8 to 65.9
row 0, 7 45.1 to 60.9  55.9 to 66.2
row 1, 0 0.6 to 11.3   2.4 to 19.2
row 1, 7 31.9 to 42.3  11.3 to 24.8
======== ============= =============

The spread is of the 44 accumulator flops of each PE.

2 Fix
=====

Each PE now has a region of its own, column j from the inner edge and row r
from the north. A first attempt that took the cells by name alone failed,
because the netlist names only registers and clock gates: the regions held
those, and the placer found no room for the remaining logic. The regions now
take the named registers and clock gate of each PE and the logic cells of
their fan-in that feed no other PE, 950 to 1,050 cells each. Each region
leaves 12% of its column free on both sides, and a strip between the two
row bands, for the row adder trees, the score chain and repair buffers.

The following table compares the runs.

================================ ========== ==========
Figure                           T2         T3
================================ ========== ==========
Setup WNS at SS                  +46.8 ps   +71.7 ps
Worst accumulator loop path      +231.6 ps  +224.8 ps
Worst slack into an accumulator  +130.2 ps  +106.2 ps
Tightest routing demand          83%        90%
Overflow beyond 115%             0          0
Cell area                        2,729.7    2,744.2
================================ ========== ==========

Every PE now stands in its column (PE 0 of both rows at x 1.0 to 6.0 um, PE 7
at 59.6 to 64.6 um). The accumulator loop was already closed with a wide
margin and keeps it, and the worst path of the tile gains 25 ps.

3 Open
======

The loop slack is measured with ideal clocks on estimated wires. Its figure
for every tile instance comes from flat timing after routing.
