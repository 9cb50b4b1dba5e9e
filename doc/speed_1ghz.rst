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

This plan takes the worst paths of a trial at 1 GHz, sorts them by class,
names the cause of each and the fix at that cause, and predicts the slack,
power, threshold mix, utilization and hold cells of the release.
``runs/speed_2.0.rst`` records the runs, and ``doc/design_review.rst``
(section 8) the review of this plan.

1 Budgets at 1.0 ns
===================

1.1 Top
-------

The top's port budgets stay in ns, as the specification gives them, so
every port path loses the whole 176 ps by which the period shrinks. A stream
input, with 530 ps outside, keeps 435 ps inside the block after 35 ps of
uncertainty, and a start, done, ready or reset port, with 590 ps, keeps
375 ps. These budgets count from the mean clock arrival at the registers.
With the specification's 5% of on-chip variation on about 370 ps of clock
insertion at SS, a register clocked near the mean loses a further 30 to
40 ps against the reference register outside the common part of the tree.

The crossings between clk and ring_clk are bounded to one core period,
1,000 ps. Their longest path is under 200 ps.

1.2 Tile
--------

The tile's budgets are derived again for the hop of 965 ps (1,000 ps less
the 35 ps of setup uncertainty), of which each side of the boundary takes
about half. They are given in the following table, with the time that each
leaves inside the tile.

========================== ========= ========= =============================================
Port                       1.4 (ps)  2.0 (ps)  Inside the tile at 1 GHz
========================== ========= ========= =============================================
key_in, value_in,           600       500      465 ps from the pin to its register, which
bcast_in, rst_n (input)                        stands at the pin
key_out, value_out,         600       500      465 ps for clock to output and the drive
bcast_out (output)                             across the tile (73 um)
score_in (input)            200       200      765 ps for the row adder behind score_in
score_out (output)          950       800      165 ps for the launching register, its pin
                                               buffer and its clock, up to 35 ps behind
                                               the mean
scan, shift mode            4,000     4,000    scan shift stays at 100 MHz
========================== ========= ========= =============================================

A row hop needs under 300 ps on each side, so 500 ps on both sides stays
within the 965 ps of the hop, with the wire across the 8.1 um mid channel.
The score hop needs the launch (165 ps) and the adder (765 ps), 930 ps
before the 4 um channel, and the 35 ps left of the hop must carry that
channel's wire and the difference between the two tiles' clock arrivals.

The first trial kept score_out at 850 ps, which left 115 ps for the launch.
The launching register's clock arrives 33 ps after the mean that the budget
counts from, and the tile read -27.5 ps at global route on score_out (run
T16), while score_in kept +35 ps with its 200 ps. The budget of 800 ps moves
that time to the launch.

2 Trial
=======

Synthesis of the folded RTL at 1.0 ns, then the whole layout flow of both
levels on 1.4's floorplan, outline and pins, with scan flops, clock gates,
spares, the 5% on-chip variation and the uncertainty: tile run T17, top
run A29, placed and with its clock tree, and top run A30, the same top with
the stitch fix of section 3.2, routed and finished (``runs/speed_2.0.rst``,
section 2). The one-cycle loops are held
to 600 ps in synthesis, 60% of the period, as 706 ps was at 850 MHz.

Every setup path was read by ``scripts/speed_paths.tcl`` at SS, one line
per endpoint, after placement with ideal clocks, after the clock tree on
placement wires, and on the finished layout with its extraction. The worst
of each class follows.

2.1 Tile (T17)
--------------

The tile's classes are given in the following table. Slacks are in ps at
SS, after the tree on placement wires and on the finished layout.

============================== ======== ======== ==================================================================
Class                          Tree     Finish   Worst path
============================== ======== ======== ==================================================================
score_out port                 +19.7    +28.5    ``g_row[0].score_q[*]`` to ``score_out[*]``
row adder                      +57.8    +73.2    ``g_pe[*].pe.product_q`` to ``g_row[*].row_sum_q``
score_in port                  +57.8    +76.4    ``score_in[*]`` through the row adder to ``score_q``
PV multiply                    +61.5    +80.7    ``data_q`` or ``rst_n_q`` to ``g_pe[*].pe.pv_q``
bcast_out port                 +78.0    +106.0   ``g_row[0].op_q`` to ``bcast_out``
accumulator loop               +85.4    +104.2   ``select_q`` to ``accumulator_q`` (the loop itself
                                                 +148.2 flat in all 16 instances)
QK multiply                    +87.3    +105.7   ``query_q`` to ``product_q``
key_out, value_out ports       +153.1   +164.3   ``value_q`` to ``value_out``
clock gate enables             +240.2   +210.9   ``rst_n_q`` to ``clock_gate.icg/ENA``
key_in, value_in, bcast_in     +254.4   +254.4   pin to pin register
============================== ======== ======== ==================================================================

2.2 Top (A29, A30)
------------------

The top's classes are given in the following table, timed on the tile's
slow view, with the tile-to-tile hops between its timing arcs. Flat timing
(``make flat-timing``) gives the loops in every instance and the hops
through both tiles.

============================== ======== ======== ======== ======================================================
Class                          Placed   Tree     Flat     Worst path
============================== ======== ======== ======== ======================================================
scan outputs, functional mode  +30.1    -39.1    +71.0    ``u_entry...value_stage[3][63]`` to ``scan_out[35]``
                                                          over 424 um
normalizer divider             +14.4    -15.5    +70.6    ``u_div_east.g_stage[8].minus_digits`` to
                                                          ``quotient`` (27-bit carry chain)
seq_keys, seq_start, seq_slot  +56.1    -9.2     +1.7 to  ``seq_keys[0]`` to ``u_seq.keys_left[13]``;
                                                 +3.7     ``seq_start`` to ``u_seq.values_left``
rst_n to the SRAMs' ce_in      +127.0   +15.8    +1.7     ``rst_n`` through hold cells to
                                                          ``u_query_buf.u_sram.u_ram/ce_in``
query stream                   +108.1   +5.6     +8.2     ``query_valid`` to ``u_query_buf.beat_data``
key_valid, value_valid         +61.7    +39.1    +39.1    ``value_valid`` to ``u_seq.group_value_scale``
edge unit, not in the loop     +39.9    +29.8    +81.6    ``g_edge[*].u_edge.west_1`` to ``sum_2``
out_ready, out stream          +105.5   +76.0    +79.5    ``out_ready`` to ``u_out_buf.drain_ready``
ready outputs                  +185.1   +113.7   +154.2   ``u_seq.key_ready`` to ``key_ready``
running_sum loop               +143.6   +165.1   +189.8   ``g_edge[*].u_edge.sum_shift_6`` to ``running_sum``
running_max loop               +207.4   +202.8   +209.8   ``candidate_4`` to ``running_max``
score across the channel       +231.4   +200.4   +62.4    ``g_tile[k+1]`` score_out to ``g_tile[k]`` score_in
                                                          (flat: to the adder behind it)
rows into the tiles            +258.0   +242.9   +342.5   ``u_entry.key_flag`` to ``g_tile[*]`` key_in
p broadcast and its shift      +486.0   +454.4   +453.8   ``bcast_out`` to the next tile's ``bcast_in``
SRAM read data                 +656.8   +673.6   +656.8   ``rd_out`` to ``fill_data``
accumulator loop, 16 tiles     n/a      n/a      +148.2   every instance alike
============================== ======== ======== ======== ======================================================

The tables of this section were sorted by an earlier form of the class
rules. ``runs/speed_2.0.rst`` gives the same runs' classes as
``scripts/speed_classes.py`` sorts them, where a class can hold other
members (the tile's input class reads +265.7 ps there). The placed and tree
columns are A29's. The flat column is A30's: flat
timing's figure for the loops and the score hop, and the finished top's own
timing for the rest. Sign-off's slack check of A30 read +9.0 ps of setup
(``query_slot[1]`` to ``u_query_buf.beat_count``) and -2.9 ps of hold at FF
in the functional mode, from rst_n to the query SRAM's ce_in. Flat timing
read +2.7 ps of setup.

3 Causes and Fixes
==================

3.1 Tile
--------

The score_out port is the tile's only class that missed, and only while
its budget left 115 ps for the launch (section 1.2). Its cause was the
budget, against a clock that reaches the launching register 33 ps after
the mean. The fix is the budget of 800 ps, which leaves +28.5 ps. Every
other class of the tile has 70 ps or more on the finished layout, and the
accumulator loop, whose RTL stays one cycle, has +148.2 ps in every
instance, so the tile needs no RTL change, no sizing beyond the flow's
repair and no change of its clock.

3.2 Top
-------

**Scan outputs in the functional mode.** Cause: wire. The stitch cuts the
location-ordered path into chains and ends each where its stretch ends, so
chain 35 ended at the east edge, 424 um from its scan_out pin in the middle
of the south edge. The last flop drives that pin in the functional mode too,
under the port's budget of 590 ps, and the repair needed nine buffers. Fix:
each chain ends at whichever end of its stretch lies nearer its scan_out
pin (``flow/scripts/5_scan_stitch.tcl``). The chains keep their members and
lengths, so their polarity stays. Predicted slack: above +200 ps, as the
other chains' ends read.

**Normalizer divider.** Cause: cell choice. Synthesis built the 27-bit
conversion of the quotient from its signed digits as a chain of full adders,
which its own estimate met by 0.7 ps, and which the tree's skew took below
zero. The flow's repair after the tree and at global route sizes and
buffers it to +70.6 ps on the finished layout. Fix: none beyond the repair.
An RTL change would add a cycle of latency for a path that closes.

**Start and sequencer inputs (seq_keys, seq_start, seq_slot).** Cause:
logic depth on a port path, as at 850 MHz. seq_keys is incremented by one
before it loads keys_left and values_left, and seq_start selects the load,
in about 200 ps of logic, and the port leaves 375 ps less the on-chip
variation of the clock. Hold cells that pad the same inputs at FF take a
further 40 to 80 ps at SS. The finished trial A30 read +1.7 to +3.7 ps, and
A33 reads +3.9 ps from seq_start to ``u_seq.values_left[1]``, whose last
gate, an RVT AO331, drives 20 um to the hold buffer beside the register
(88 ps at SS). Fix:
none in the RTL while the class meets. The fallback is to take the
increment off the port path with no cycle changed: keys_left and values_left
would load seq_keys itself and the stream would end when the count passes
zero. seq_start selects the load, and registering it would cost a cycle
against the interface's timing.
The flow's setup repair at the tree and at global route aims 50 ps beyond
0, and the final hold stage pads only what misses its margin. Predicted
slack: 0 to +10 ps on sign-off's extraction.

**rst_n to the SRAMs' ce_in.** Cause: a narrow window between setup and
hold at a macro pin. The rst_n pin gates both SRAMs' chip enable, so that
they stay off while it is low. The SRAM needs 50 ps of hold at every corner
and the input's hold budget is 0 ps from the mean, so the path is padded to
about 110 ps at FF. At SS that is about 270 ps, where the budget and the
SRAM's 50 ps of setup leave about 280 ps. The hold repair pads with whole RVT buffers and delay
cells, whose delay at SS is about twice their delay at FF, and stops where
the next one would not fit the setup slack. On A30 it stopped short: the
flow's finish read the end at +5.1 ps, but sign-off's slack check read
-2.9 ps of hold at FF in the functional mode, with 27 ps of setup left at SS
(a second read of A31 in one session, as sign-off reads it). Fix: the hold
stage pads an end that its repair leaves under the margin with one SLVT
delay cell (HB1xp67 to HB4xp67), whose delay is 18.4 ps at SS for 10.9 ps at
FF, stepped up while setup at SS keeps 5 ps (``flow/scripts/8_hold.tcl``).
The cell goes at the input of the buffer that drives the end: at the SRAM
pin itself, on A32, the weak cell drove the pin's 5.4 fF and took 45 ps at
SS, and setup fell to -3.7 ps. Predicted slack: +5 to +15 ps of setup and
+5 to +10 ps of hold. Run A33 reads +11.7 ps of setup on the finished layout
and +7.0 ps of hold in the hold stage.

A34, with the spare leaf buffers of section 3.3, gave the repair another
tree, and its RVT padding left this end at +0.2 ps of setup with no room
for the delay cell. The window is set by the ratio of a cell's delay at SS
to its delay at FF, about 2.0 for the RVT buffers and delay cells that the
repair chose and 1.7 for SLVT. The top now pads hold with SLVT cells alone
(``hold_barred_cells``), which also lowers the cost of the hold cells on the
sequencer's inputs. A35 reads +14.5 ps of setup at the output SRAM's ce_in,
the top's worst end, and every class at +14.5 ps or more, for 2,985 hold
cells.

**Query stream, valid inputs, out stream, ready outputs.** Cause: logic
depth and the port budgets, which the period no longer pads. Each meets
with 8 ps or more on the finished trial. Fix: none.

**Edge units and their loops.** The running_max and running_sum loops keep
+189.8 ps or more flat, since synthesis holds them to 600 ps. The rest of
the edge unit reads +81.6 ps. Fix: none.

**Tile hops, score across the channel, rows and the p broadcast.** Cause:
none limiting. The score hop reads +62.4 ps flat in the slowest instance
(tile 0, with the longest wire to the edge unit), the rows +342.5 ps and
the p broadcast +453.8 ps. Fix: none.

**SRAM read data, clock gate enables.** +656.8 ps and +210.9 ps. Fix:
none.

3.3 Spare flops
---------------

Six spare flops of the top's mid-channel clusters hang 78 to 83 um from the
leaf buffers that they join after the tree is built, since no ungated leaf
runs on the mid channel. Their clock pins read 40.5 ps of slew at TT, where
the design's own flops read at most 34.7 ps (trial A29, ``make
clock-tree-tt``). Cause: wire, from the nearest leaf to a cluster that no
leaf serves. Fix: a spare flop farther than 20 um from every ungated leaf
gets a leaf buffer of its own (``flow/scripts/spares.tcl``). That gives
eight flops a buffer, the six and two at 35 and 41 um. The clock tree check
now fails where a spare flop's clock pin sees more slew than the worst of
the design's own flops. Predicted slew: under 20 ps at TT.

The first form of the fix put a BUFx4 beside each flop, on the leaf's net.
That added about 80 um of wire to a live leaf and made the eight flops the
latest sinks of the tree, 45 ps behind their leaf, and the flat skew at SS
rose from 39.2 to 72.9 ps on A33. The buffer, now a BUFx6f, stands beside
the leaf's driver and shares its input, so the flop's clock arrives with
the leaf's and the leaf keeps its load. A34 reads 35.1 ps of skew at SS,
and A35 26.5 ps of spare flop slew at TT against 28.0 ps for the design's
own flops.

3.4 No RTL change
-----------------

No class needs a change of the RTL: the only paths within 10 ps of zero are
port paths whose logic the interface fixes, and the loops keep over 140 ps.
The rules for RTL changes therefore have nothing to govern in this plan. A
later change would keep every statement of the interface, pass the locked
bench, keep the loops one cycle with no multicycle path or retiming across
them, keep the group of 1,024 keys within 1,300 cycles, and name the report
that gives its reason in its commit.

4 Threshold Mix and Sizing
==========================

Sizing, buffering and SLVT are left to the flow's repair, within the 35% cap.
Synthesis maps to LVT and SLVT, and the layout's repairs take RVT where a
path has time. On the finished trial the SLVT share is 8.5% in the tile and
7.4% at the top (cells without fill and taps). The prediction is 7 to 10%
at both levels on the final layouts, far under the cap.

The SLVT hold padding of section 3.2 came after that prediction. It takes
the top's final share to 13.2% on A35 (6,269 of 47,671 cells), with 3.6%
placed, and leaves the tile at 8.5%. SLVT leakage is about 3.6 nW per delay
cell at TT, under 0.02 mW for all of them.

5 Clock
=======

The clock tree stays as built for 1.4: hand-built trunks, local trees
padded to the tile's insertion, and the SRAMs on leaves of their own. Flat
insertion on the trial is 417.0 ps at SS and 263.6 ps at FF, with 39.2 and
28.2 ps of skew, under the limits of 595 ps and 100 ps. The spare leaf
buffers of section 3.3 add one buffer to eight spare flops' clocks, beside
their leaves' drivers. A35 reads 312.3 ps of insertion and 26.9 ps of skew
at TT (``make clock-tree-tt``).

6 Predictions
=============

The power prediction below was stated before the first sign-off run at
1 GHz (commit 4074ab0). The rest of the table was written after the trial
sign-off of A30 and before the final runs.

Block power at TT on the workload scales with the clock for the logic, and
not for the two SRAMs, whose power sign-off fixes at 4.0 mW each. Of 1.4's
141.41 mW, 133.41 mW is logic, which gives 156.9 mW at 1 GHz. The trial's
own cells grew by 1.6% at the top (7,435.4 against 7,315.4 um2) and by 2.0%
in the tile (2,929.0 against 2,872.7 um2), which adds about 2% of the logic's
power. The prediction is 168 mW, within 3 mW, under the goal of 175 mW.

The predictions are given in the following table, with the figures of 1.4
beside them.

================================ ================= ================= =================
Figure                           1.4 (850 MHz)     Prediction 2.0    Goal or limit
================================ ================= ================= =================
Setup at SS, tile                +70.5 ps          +25 to +50 ps     at least 0
Setup at SS, top and flat        +71.3, +67.8 ps   0 to +10 ps       at least 0
Hold at FF, top and flat         +4.6, +3.4 ps     +2 to +6 ps       at least +2 ps
Accumulator loop, flat           +154.5 ps         +140 to +150 ps   at least 0
Block power at TT, workload      141.41 mW         168 mW, within 3  175 mW
SLVT share, tile and top         5.9%, 3.2%        7 to 10% each     35%
                                 (placed)
Utilization, tile, final         66.2%             67 to 68%         reported
Top's own cells, final           7,315.4 um2       7,430 to 7,460    reported
Hold cells, top and tile         2,746 and 174     2,800 to 3,000,   4,000 and 300
                                                   190 to 230
Static IR drop, top and tile     0.96%, 0.20%      1.15%, 0.24%      1.5%, 0.5%
Clock insertion, flat, SS        406.9 ps          410 to 420 ps     595 ps
Spare flop clock-pin slew, TT    41.4 ps           under 20 ps       the own flops'
                                                                     worst
================================ ================= ================= =================

IR drop follows the current. The logic's current rises by 1.20 times (the
clock's 1.176 and the added cells' 2%) and the SRAMs' stays, which gives the
predictions above from 1.4's figures. The drop was not run on the trial.

7 Flow
======

Both levels keep 1.4's flow and settings, with the fixes of sections 3.2
and 3.3: the chains' ends near their scan outputs, the delay cell of the
hold stage at ends that its repair leaves short, and the spare flops' leaf
buffers. The tile is routed only once its global route is within 25 ps
of the period, as before. The runs, their figures against these
predictions, and what failed on the way are recorded in
``runs/speed_2.0.rst``.
