.. ===========================================================================
.. speed_1ghz.rst : speed plan of the 1 GHz grade
.. ===========================================================================

===========================
Speed Plan: 1 GHz Grade
===========================

Release 2.0 closes the array at 1 GHz, clk at 1.0 ns, on the outline, pins
and floorplan of release 1.4. It takes the place of the 850 MHz part: the
port budgets stay in ns, ring_clk stays at 100 MHz, and the function at the
ports, STATUS.STALL included, is unchanged. ECO 2 is folded into the sources,
so the RTL is release 1.4's.

6 Predictions
=============

The predictions below were stated before the first sign-off run at 1 GHz.

Block power at TT on the workload scales with the clock for the logic, and
not for the two SRAMs, whose power sign-off fixes at 4.0 mW each. Of 1.4's
141.41 mW, 133.41 mW is logic, which gives 156.9 mW at 1 GHz. The trial's
own cells grew by 1.6% at the top (7,435.4 against 7,315.4 um2) and by 2.0%
in the tile (2,929.0 against 2,872.7 um2), which adds about 2% of the logic's
power. The prediction is 168 mW, within 3 mW, under the goal of 175 mW.
