.. ===========================================================================
.. own_checks.rst : flat timing and clock tree of the routed array
.. ===========================================================================

====================================
Flat Timing and Clock Tree (T6, A10)
====================================

1 Run
=====

The project's own flat checks read the routed top of run A10 with all sixteen
copies of the routed tile of run T6, each with its extracted parasitics, in
one session for each corner (``make flat-timing clock-tree``). Both pass at SS
and FF. On the placed top of run A7, before the top had a clock tree, the same
checks had failed with 9,490 ps of insertion and 919 ps of skew at SS and
hold misses of -18.1 ps at FF.

2 Loops
=======

The worst slack of the accumulator loop is the same to 0.1 ps in every tile
instance, because every tile is the same layout and the top's trunk clocks
them within 10 ps of each other. The figures of each corner are given in the
following table.

====================================== ============ ============
Figure                                 SS           FF
====================================== ============ ============
Accumulator loop, worst of 16 tiles    +150.0 ps    +643.4 ps
Accumulator loop, best of 16 tiles     +150.1 ps    +643.6 ps
Running maximum, worst of 4 rows       +321.5 ps    +743.0 ps
Running sum, worst of 4 rows           +326.4 ps    +713.8 ps
Setup WNS, flat                        +31.1 ps     +261.0 ps
Hold WNS, flat                         +28.4 ps     +6.0 ps
====================================== ============ ============

3 Clock
=======

Insertion is the latest arrival with the 5% late derate, and skew the spread
of the arrivals midway between early and late, from the clk pin to every
flip-flop and SRAM clock pin.

========================== ============ ============ ============
Figure                     SS           FF           Limit
========================== ============ ============ ============
clk insertion              393.3 ps     246.1 ps     595 ps
clk skew                   19.1 ps      13.8 ps      100 ps
ring_clk insertion         73.2 ps      42.3 ps      595 ps
========================== ============ ============ ============

Run A10 was routed with a copy of the routing stage that repairs slew and
capacitance before global routing (Layout Runs, record of the first routed
top), so these figures come from a database that the committed flow does not
yet rebuild.
