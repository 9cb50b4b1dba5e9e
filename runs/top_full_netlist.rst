.. ===========================================================================
.. top_full_netlist.rst : run A7, the top with all its units
.. ===========================================================================

===============================
Top with All Its Units (A6, A7)
===============================

1 Cause
=======

Runs A1 to A6 placed a top whose RTL still lacked the output buffer, the
normalizer and the output SRAM. Once they were added, synthesis of the top
(the same command and settings as the project's synthesis rule, into a
folder of its own) gave 34,795 cells of its own and 5,415.8 um2 of standard
cells, twice the area of A6. On the spine of A6 the floorplan check failed::

    spine_width                   45.91 um
    cell_area                    5415.8 um2
    placement_area               5201.8 um2
    utilization                  104.1 %
    FAIL starting utilization 104.1% above 54.0%

2 Fix
=====

The spine was derived again from the new area: 5,415.8 um2 / 0.54 =
10,029 um2, plus 1,668 um2 for both SRAMs with their halos, over the core
height of 149.58 um, gives 78.2 um, rounded to 78.30 um. The die grows from
621 to 644 um wide and keeps its height of 151.74 um, a ratio of 4.2 to 1.

The following table compares the runs.

================================ ========== ==========
Figure                           A6         A7
================================ ========== ==========
Cells of the top (synthesis)     17,723     34,795
SRAMs                            1          2
Spine width                      45.90 um   78.30 um
Starting utilization             46.2%      53.9%
Flat utilization                 52.0%      52.8%
Setup WNS at SS                  +59.1 ps   +75.0 ps
Hold WNS at FF                   -9.9 ps    -11.4 ps
Overflow after global routing    0          0
Cells after placement            22,049     42,876
Standard cell area after repair  3,621.9    6,906.8
SLVT share                       1.0%       3.7%
================================ ========== ==========

Every check of the floorplan passes in A7: the query SRAM stands at the north
end of the spine in R0 and the output SRAM at the south end in MY, the twelve
plain channels are 4.32 um and empty, and the four clk chains hold 2,648 or
2,649 flops and the ring_clk chain 183. The worst setup paths are still the
score hops between tiles, at +75.0 ps.

3 Open
======

The top's own cell count, 34,795, lies above the limit of 34,000 cells in the
specification's limits, so the size check of sign-off will fail until the
units shrink or the limit is revisited. Placement and repair add 23% to the
top's cells and 27% to its area, part of it the scan flops. The A7 netlist
came from a synthesis into a separate folder. The make flow, rebuilding the
top's synthesis in its own folder, reproduced every figure of A7.
