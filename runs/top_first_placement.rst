.. ===========================================================================
.. top_first_placement.rst : runs A1 to A5, the first placements of the top
.. ===========================================================================

======================================
First Placements of the Top (A1 to A5)
======================================

1 South edge (A1 to A2)
=======================

Run A1 placed the south tiles 1.08 um above the die edge and spread the
output, ring and spine scan pins over 120 um of the south edge, past the
spine and under tiles 4 and 12. Their wires had to run sideways under the
tiles in the margin, and the router's estimate found the tightest place at
x 279 to 282 um, y 0 to 2 um, at 132% of what detailed routing fills with
ease and 209 tracks beyond 115% in all. The fix keeps those pins under the
spine and leaves a south strip of 2.16 um. In A2 the tightest place moved to
the west edge beside the mid channel (x 0 to 2 um, y 66 um), where the ties
of the outer tiles' score inputs run in a margin of 1.08 um, with 94 tracks
beyond 115%.

2 Spine and side margin (A3)
============================

The spine of A1 and A2, 55.08 um, had been sized from the synthesized area of
the top, 3,475 um2. That figure includes the query SRAM (702 um2), which the
spine also counts through its halo. From the 2,787.3 um2 of standard cells
alone the spine comes to 45.90 um. Run A3 took that width and a side margin of
2.16 um, and the overflow fell to 21 tracks. The logic of the spine then
spread into the mid channel east of the spine, which the plan keeps for the
clock trunk of the south row and the hops between the tile rows.

3 Mid channel (A4, A5)
======================

A soft blockage now covers the mid channel on both sides of the spine. It
keeps the spine's logic out and still lets buffers in. Run A4 then missed
setup on the score hops between tiles, through the placed tile's timing
model:

======================================== ======== ======== ========
Endpoint                                 Required Actual   Slack
======================================== ======== ======== ========
g_tile[4].u_tile/score_in[44]            221.74   227.25   -5.52
g_tile[5].u_tile/score_in[44]            221.74   227.18   -5.45
g_tile[12].u_tile/score_in[44]           221.73   227.16   -5.43
======================================== ======== ======== ========

These paths run from a register at the score_out pin of one tile across the
4.32 um channel into the row adder of the next. The capturing tile's model
asked for 919.3 ps of setup at score_in, which leaves 221.7 ps for the
launching tile's clock-to-output and the channel. Run A5 read the views of
the tile with PE regions (run T3), whose path from score_in through the row
adder is shorter: the model asks for 833.7 ps, and the same hop from tile 5
to tile 4 meets with 75.5 ps to spare. The hop arrives at 231.8 ps, of which
114.9 ps is the tile's clock-to-output and 99.7 ps two repair buffers in the
channel.

4 Figures
=========

The following table gives the figures of each run.

==================================== ====== ====== ====== ====== ======
Figure                               A1     A2     A3     A4     A5
==================================== ====== ====== ====== ====== ======
Spine width (um)                     55.08  55.08  45.90  45.90  45.90
South strip (um)                     1.08   2.16   2.16   2.16   2.16
Side margin (um)                     1.08   1.08   2.16   2.16   2.16
Setup WNS at SS (ps)                 +8.8   +9.1   +9.1   -5.5   +75.5
Setup TNS at SS (ps)                 0      0      0      -19.3  0
Tracks beyond 115%                   209    94     21     22     18
Standard cell area (um2)             3,693  3,722  3,720  3,673  3,620
==================================== ====== ====== ====== ====== ======

In A5 the starting utilization of the spine is 46.2% with one SRAM, 53.6%
once the output SRAM takes its place, and 52.0% counted flat. The SLVT share
of the top's own cells is 1.0%.

5 Open
======

The netlist of the top still lacks the output buffer, the normalizer and the
output SRAM, so the floorplan check fails on the SRAM count, and the spine
must be derived again when they arrive. The tile paths across the channel
were judged through a timing model of a placed tile with an ideal clock; the
flat timing after the clock tree and routing decides them. No run has been
routed, so no DRC count exists yet.
