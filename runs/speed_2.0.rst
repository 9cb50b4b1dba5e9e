.. ===========================================================================
.. speed_2.0.rst : record of the 1 GHz speed grade runs
.. ===========================================================================

=============================
1 GHz Speed Grade Runs (2.0)
=============================

The plan is ``doc/speed_1ghz.rst``, and its review is section 8 of
``doc/design_review.rst``. Every run below is the RTL of release 1.4, with
ECO 2 folded into the sources, synthesized and laid out at 1.0 ns on the
floorplan, outline and pins of 1.4. Figures marked flow are the layout
flow's own, on the open extractor's parasitics; the others are sign-off's.
The slack classes come from ``scripts/speed_paths.tcl``, which lists every
endpoint's worst setup path at SS, sorted by ``scripts/speed_classes.py``.

1 Runs
======

The runs are given in the following table, in order.

===== ================================================= ============ ========== =====================================
Run   Change                                            Setup SS     Hold FF    Outcome
===== ================================================= ============ ========== =====================================
T16   tile at 1.0 ns, score_out budget 850 ps           -27.5 flow   n/a        stopped before detailed routing:
                                                        (global                 score_out missed
                                                        route)
T17   T16 with the score_out budget at 800 ps           +49.1        +2.4       every check passed but the record
                                                                                (figures of 1.4)
A29   top at 1.0 ns on T17, placed and clock tree       -39.1 flow   n/a        stopped after the tree: scan_out[35]
                                                        (tree)                  and six far spare flops
A30   A29 with the chains' ends near their scan_out     +9.0         -2.9       hold missed at the query SRAM's ce_in
      pins and a leaf buffer beside each far spare
      flop, routed and finished
A31   A30 with HB1xp67 SLVT among the repair's hold     +3.7 flow    +0.6 flow  no change at ce_in: the repair never
      cells                                                                     chose the cell
A32   A31 with one SLVT delay cell at short hold ends,  -3.7 flow    +5.1 flow  setup missed at ce_in: the delay
      placed at the end's pin                                                   cell drove the pin's 5.4 fF
A33   A32 with the delay cell at the input of the       +3.9 flow    +5.1 flow  flat skew at SS 72.9 ps: the spare
      end's driving buffer                                                      flops' buffers made late sinks
A34   A33 with each spare leaf buffer beside its        +0.2 flow    +5.1 flow  skew 35.1 ps; setup at ce_in left
      leaf's driver, on the driver's input                                      +0.2 ps by RVT hold padding
A35   A34 with the top's hold padded by SLVT cells      +14.7        +5.0       SIGNOFF PASS, 29 passed
      alone
===== ================================================= ============ ========== =====================================

Every layout met the rule that placed timing at SS, with everything in,
lies within 5% of the period (-50 ps) before the first route: A29 placed
at +14.4 ps (the normalizer divider) and T17 at +46.7 ps, and A35 places at
+23.7 ps with no overflow::

    setup_wns                23.7 ps
    hold_wns                -22.6 ps
    cells                   42446
    overflow_tracks             0

T16's score_out miss came from its budget. The launching register's clock
arrives 33 ps after the mean arrival that the budget counts from, and 850 ps
of a 965 ps hop left 115 ps for the launch, its pin buffer and that late
clock. score_in kept +35 ps with its 200 ps, so the budget of score_out
became 800 ps. T17 reads +28.5 ps there in the flow, and sign-off read +49.1
ps for the whole tile::

    figures: synth_cells=18921 cell_area_um2=2929 power_mw=7.7484 period_ns=1
             setup_slack_ns=0.049091 hold_slack_ns=0.002365

A29's chain 35 ended at the east edge, 424 um from its scan_out pin, since
the stitch ended each chain where its stretch ended. The last flop drives
that pin in the functional mode as well, within the port's 590 ps budget,
and read -39.1 ps after the tree with nine repair buffers. Each chain now
ends at whichever end of its stretch lies nearer its scan_out pin, with the
same members and length, and A30 reads +71.0 ps there.

A29's six mid-channel spare flops hung 78 to 83 um from the leaf buffers
that they joined after the tree, with 40.5 ps of clock-pin slew at TT
against 34.7 ps for the design's own flops. A spare flop farther than 20 um
from every ungated leaf got a BUFx4 leaf buffer of its own beside it, on
that leaf's net. Eight flops got one (the six, and two at 35 and 41 um), and
A30 reads 32.8 ps against 35.4 ps. That form added 80 um of wire to a live
leaf and made the eight flops the latest sinks, 45 ps behind their leaf,
and A33's flat skew at SS rose to 72.9 ps (``make clock-tree-ss``)::

    clk                 453.6       595.0        72.9       100.0

The buffer, now a BUFx6f, stands beside the leaf's driver and shares its
input, so the flop's clock arrives with the leaf's. A34 reads 409.5 ps of
insertion and 35.1 ps of skew at SS, and its spare flops 37.1 ps of slew
at SS against 38.1 ps for the design's own.

A30's sign-off failed hold at FF in the functional mode at one end::

    fail hold/func/FF: u_query_buf.u_sram.u_ram/ce_in -0.0029 ns (at least 0)

The rst_n pin gates both SRAMs' chip enable. The SRAM asks 50 ps of hold,
and the input's hold budget is 0 ps from the mean, so the repair pads that
path with whole RVT buffers, each about twice as slow at SS as at FF, and
stops where the next one would not fit the setup slack. A31 left the end at
+0.6 ps with 27.3 ps of setup, read in one session as sign-off reads it.
The hold stage now pads such an end with one SLVT delay cell (HB1xp67 to
HB4xp67, 18.4 ps at SS for 10.9 ps at FF), stepped up while setup at SS
keeps 5 ps. In A32 the cell stood at the SRAM pin and drove its 5.4 fF,
which took 45.2 ps at SS, and setup fell to -3.7 ps. In A33 it stands at the
input of the buffer that drives the pin::

    fine     u_query_buf.u_sram.u_ram/ce_in    HB1xp67_ASAP7_75t_SL   hold    7.0 setup   15.1 ps
    repaired setup     3.3 ps  hold ss   20.1  hold ff    5.1  hold ss_shift   20.1  hold ff_shift    5.1

A34's new tree gave the repair other ends, and its RVT padding left the
query SRAM's ce_in at +0.2 ps of setup, with no room for the delay cell.
The window at that pin is set by the ratio of a cell's delay at SS to its
delay at FF: about 2.0 for the RVT buffers and delay cells that the repair
chose, and 1.7 for SLVT (HB4xp67 87.1 against 41.5 ps in RVT and 52.5
against 30.1 ps in SLVT, at 10 ps of slew and 0.72 fF). The top's hold
repair now pads with SLVT cells alone, and A35 reads +14.5 ps of setup and
+5.0 ps of hold at FF in the finish report, with every class of paths at
+14.5 ps or more::

    routed   setup    14.5 ps  hold ss    9.6  hold ff   -6.9  hold ss_shift    9.6  hold ff_shift   -6.9
    repaired setup    14.5 ps  hold ss   20.2  hold ff    5.1  hold ss_shift   20.2  hold ff_shift    5.1

A35 was built twice, on four threads and on eight, to the same final DEF.

2 Paths by Class
================

The worst setup path of each class at SS is given in the following tables,
on the trial and on the final layouts. Slacks are in ps.

2.1 Tile
--------

The tile's classes are given in the following table. T16 and T17 differ in
the score_out budget alone.

================================== ============ ============ =========================================================
Class                              T16, route   T17, final   Worst path of T17
================================== ============ ============ =========================================================
score_out port                     -27.5        +28.5        ``g_row[0].score_q[0]`` to ``score_out[0]``
row adder                          n/a          +73.2        ``g_row[0].g_pe[2].pe.product_q[1]`` to ``row_sum_q[22]``
score_in port                      +35          +76.4        ``score_in[0]`` to ``g_row[0].score_q[43]``
PV multiply                        n/a          +80.7        ``rst_n_q`` to ``g_row[1].g_pe[7].pe.pv_q[25]``
accumulator loop                   n/a          +104.2       ``select_q[2]`` to ``accumulator_q[35]``
QK multiply                        n/a          +105.7       ``query_q[7]`` to ``product_q[24]``
bcast_out port                     n/a          +106.0       ``g_row[0].op_q[0]`` to ``bcast_out[1]``
key_out, value_out ports           n/a          +164.3       ``value_q[40]`` to ``value_out[40]``
clock gate enables                 n/a          +210.9       ``rst_n_q`` to ``g_pe[6].pe.clock_gate.icg/ENA``
key_in, value_in, bcast_in, rst_n  n/a          +265.7       ``scan_in[1]`` to ``g_pe[3].pe.pv_q[7]``
================================== ============ ============ =========================================================

T16 was read at global route for its two port classes alone.

2.2 Top
-------

The top's classes are given in the following table, timed on the tile's
slow view: A29 after placement with ideal clocks and after the tree, and
A30, A33 and A35 on the finished layout. Flat timing gives the loops in every
instance (section 3).

================================== ========= ========= ========= ========= ========= ===========================================
Class                              A29       A29       A30       A33       A35       Worst path of A35
                                   placed    tree      final     final     final
================================== ========= ========= ========= ========= ========= ===========================================
seq_keys, seq_start, seq_slot      +56.1     -9.2      +1.7      +3.9      +43.5     ``seq_keys[6]`` to ``u_seq.values_left[9]``
rst_n to the SRAMs' ce_in          +127.0    +15.8     +1.7      +11.7     +14.5     ``rst_n`` to ``u_out_buf.u_sram`` ce_in
query stream                       +108.1    +5.6      +8.2      +39.2     +47.2     ``query_valid`` to ``beat_data[22]``
key_valid, value_valid             +61.7     +39.1     +39.1     +56.0     +69.5     ``key_valid`` to ``u_seq.credits_used[2]``
scan outputs, functional mode      +30.1     -39.1     +71.0     +57.1     +73.8     ``g_tile[8]`` scan_out[1] to ``scan_out[17]``
normalizer divider                 +14.4     -15.5     +70.6     +65.1     +67.0     ``u_div_east.g_stage[5]`` to ``g_stage[6]``
out_ready, out stream              +105.5    +76.0     +79.5     +70.5     +87.7     ``out_ready`` to ``u_out_buf.read_half``
edge unit, not in the loops        +39.9     +29.8     +81.6     +71.5     +104.7    ``west_1[0]`` to ``sum_2[37]``
running_sum loop                   +143.6    +165.1    +189.8    +152.6    +149.0    ``sum_shift_6[3]`` to ``running_sum[23]``
ready outputs                      +185.1    +113.7    +154.2    +156.0    +115.7    ``u_seq.key_ready`` to ``key_ready``
score across the channel           +231.4    +200.4    n/a       +201.2    +200.3    ``g_tile[2]`` to ``g_tile[1]`` score_in[0]
running_max loop                   +207.4    +202.8    +209.8    +209.8    +193.4    ``candidate_4[1]`` to ``running_max[2]``
tile inputs from the spine         +258.0    +242.9    +342.5    +329.6    +331.8    ``u_entry.key_flag`` to ``key_in_valid``
p broadcast and its shift          +486.0    +454.4    +453.8    +455.0    +454.0    ``g_tile[13]`` to ``g_tile[14]`` bcast_in
SRAM read data                     +656.8    +673.6    +656.8    +671.9    +671.4    ``u_out_buf.u_sram`` rd_out[4]
================================== ========= ========= ========= ========= ========= ===========================================

The classes of A29 and A30 were sorted by an earlier form of the rules,
which was not kept, so a class may hold other members there. A30's column
is the flow's finish report, but for its two loop rows, which are flat
timing's loop figures; its score hop was read flat alone (+62.4 ps into the
adder behind score_in). The finish report read +1.7 ps at ce_in, where a
second read of A31 in one session gave +27.3 ps. The classes of A33 and A35
come from the script at this commit.

3 Figures against 1.4 and the Plan
==================================

The figures of the final layouts are given in the following table, with
those of release 1.4 and the plan's predictions.

================================ ================= ================= ================= ================================
Figure                           1.4 (850 MHz)     Plan              2.0               Run
================================ ================= ================= ================= ================================
Setup at SS, tile                +70.5 ps          +25 to +50 ps     +49.1 ps          tile sign-off, T17
Setup at SS, top                 +71.3 ps          0 to +10 ps       +14.7 ps          top sign-off, A35
Setup at SS, flat                +67.8 ps          0 to +10 ps       +13.4 ps          flat timing, T17 with A35
Hold at FF, tile                 +2.5 ps           +2 to +6 ps       +2.4 ps           tile sign-off, T17
Hold at FF, top                  +4.6 ps           +2 to +6 ps       +5.0 ps           top sign-off, A35
Hold at FF, flat                 +3.4 ps           +2 to +6 ps       +2.5 ps           flat timing, T17 with A35
Accumulator loop, flat           +154.5 ps         +140 to +150 ps   +148.2 ps         flat timing, T17 with A35
Edge loops, flat                 +200.6 ps         over +140 ps      +177.3 ps         flat timing, T17 with A35
Block power at TT, workload      141.41 mW         168 mW, within 3  166.9 mW          top sign-off, A35
Tile power at TT, workload       6.50 mW           n/a               7.75 mW           tile sign-off, T17
SLVT share, tile and top         5.9%, 3.2%        7 to 10% each     8.5%, 13.2%       final DEFs, T17 and A35
Tile utilization, final          66.2%             67 to 68%         67.5%             ``make final-utilization``, T17
Top's own cells, final area      7,315.4 um2       7,430 to 7,460    7,478.7 um2       top sign-off, A35
Hold cells, top and tile         2,746 and 174     2,800 to 3,000,   2,985 and 205     ``make hold-buffers``, A35, T17
                                                   190 to 230
Static IR drop, top and tile     0.96%, 0.20%      1.15%, 0.24%      1.03%, 0.25%      sign-off, A35 and T17
Clock insertion, flat, SS        406.9 ps          410 to 420 ps     409.2 ps          flat clock check, T17 with A35
Spare flop clock-pin slew, TT    41.4 ps           under 20 ps       26.5 ps           flat clock check, T17 with A35
================================ ================= ================= ================= ================================

Every goal of the grade is met. Against the plan, the top's setup
(+14.7 ps) and SLVT share (13.2%) lie above the predicted ranges, and its
cell area 19 um2 above, because the SLVT hold padding of A35 came after the
predictions. The spare flops' worst clock-pin slew at TT, 26.5 ps, missed
the predicted 20 ps, but stays under the 28.0 ps of the design's own flops,
which is the goal. The top's drop, 1.03% on VDD and 0.79% on VSS, lies under
the predicted 1.15%.

4 What Failed
=============

T16 missed score_out by 27.5 ps at global route, and was not routed. A29
missed setup on scan_out[35] and its spare flops' clock slew was over the
design's own. A30 missed hold at ce_in by 2.9 ps in sign-off, though the
flow's finish report of the same layout read +5.1 ps, and A32 missed setup
at ce_in by 3.7 ps. Adding HB1xp67 SLVT to the repair's hold cells before
A32 changed nothing: the repair never chose it. A34's
RVT hold padding left +0.2 ps of setup at the query SRAM's ce_in.
