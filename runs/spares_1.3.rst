.. ===========================================================================
.. spares_1.3.rst : record of the spare-cell insertion of release 1.3
.. ===========================================================================

=====================================
Spare-Cell Insertion Runs (1.3)
=====================================

The plan is ``doc/spares.rst``, and its review is section 6 of
``doc/design_review.rst``. Every run below is the RTL of release 1.2 on four
threads, with the spares inserted by the stage ``5_spares`` after scan
stitching. Figures marked flow are the finish stage's on the open
extractor's parasitics; the others are sign-off's.

1 Runs
======

The runs are given in the following table, in order.

===== ============================================== ============ ========= ====================================
Run   Change                                         Setup SS     Hold FF   Outcome
===== ============================================== ============ ========= ====================================
T13   tile, 16 clusters on the registers' global     +51.6 flow   +2.6 flow every sign-off check that ran
      places                                                                passed (the files changed during
                                                                            the run)
A24   top on T13, 36 clusters on global places,      +75.3 flow   +2.1 flow reach 41.6 um at
      32 um grid, 2 flops a cluster                                         u_seq.bcast_launch[67], goal 30 um
T14   tile, targets on the legalized placement,      +55.1 flow   +2.5 flow sign-off failed electrical: slew
      kept for the later stages                                             328 ps against 320 on ten pins of
                                                                            the scan enable tree
A25   top on T14, legalized placement kept, 28 um    +12.2 flow   +2.2 flow setup goal missed: two delay cells
      grid, no soft-blockage keep-out                                       (81 and 108 ps) on seq_keys[0]
T15   tile: design cells back at their global        +70.5        +2.5      SIGNOFF PASS, 27 passed
      places, scan enable tree repaired for slew
A26   top on T15: the same, one flop a clock, pin    +78.3        +1.4      only the hold goal missed, at the
      clusters on the mid channel                                           output SRAM's data inputs
A27   A26 with the top's final hold margin at 3 ps   +78.3        +2.6      flat hold at FF +1.5 ps, goal +2 ps
A28   A26 with the top's final hold margin at 5 ps   +71.3        +4.6      release 1.3, SIGNOFF PASS, 30 passed
===== ============================================== ============ ========= ====================================

A24's reach miss came from global placement, which left the sequencer's
broadcast registers over a tile; the cluster of that grid cell found rows in
the north strip, and detailed placement then put the registers in the mid
channel, 40 um away. The stage now reads the registers' places on a
legalized copy of the placement. A25 kept that legalized placement for the
later stages, and the tree stage's hold repair padded the port seq_keys[0]
ahead of its port buffer, where A24 had +147 ps of setup on the same end and
no delay cell. The design's cells now return to their global places after
the registers are read, so the later stages start as in release 1.2.

T14's slew fault lay on a net that every mode holds constant: scan enable is
held by case analysis in both modes, so the router's timer gave its tree no
slew and repair_design passed it by, while sign-off measured the slew that
the port's driver gives. The routing stage now repairs that tree once with
the case analysis lifted and a 10% slew margin (two nets repaired in T15).
The fault was not one of the spares', but their placement changed the tree
enough to show it::

    fail slew/func/SS: 10 pins over; worst rebuffer59/A 0.3281 ns (at most 0.32)

A26 passed every check of the top but one goal::

    FAIL  goals        5 of 6 items passed
            fail hold_slack_ns: 0.001427 (at least 0.002)

The end was u_out_buf.u_sram.u_ram/wd_in[43], from u_norm.word_data[43],
which the flow had padded to its final margin of 2 ps and read 0.8 ps better
than sign-off. A27 padded the top's ends to 3 ps at the hold stage: 12 more
hold cells, and sign-off's slack check read +2.56 ps, but flat timing read
+1.5 ps at FF on the port path query_slot[0] to
u_query_buf.beat_count[1][1], whose budget counts from the mean arrival of
the flat block's registers, where the top alone read +3.5 ps. A28 pads to
5 ps: 2,746 hold cells, sign-off's slack check +4.64 ps of hold and +71.3 ps
of setup at SS, flat hold at FF +3.4 ps and flat setup at SS +67.8 ps. The
flat checks now hold the release's goals themselves. A trial that left the
flops out of the mid-channel clusters (whose flops hang 81 to 82 um from
their leaf drivers, section 3) moved the top's setup at SS in the flow from
+77.7 to +51.5 ps on a divider path of the normalizer, below the goal, and
was not kept.

2 Release 1.2 against 1.3
=========================

2.1 Cells and area
------------------

The cells of each final DEF by class are given in the following table
(count and um2). Hold cells are named by the hold repair, clock cells by
the tree, and port buffers by the port buffering; fill and taps are left
out.

============= ================ ================ ================ ================
Class         Tile 1.2 (T12)   Tile 1.3 (T15)   Top 1.2 (A23)    Top 1.3 (A28)
============= ================ ================ ================ ================
design        19,297  2,754.0  19,304  2,752.8  39,891  6,750.9  39,729  6,680.8
clock         180     30.8     179     28.7     519     96.8     365     98.2
port buffers  498     39.5     498     38.8     1,742   164.8    1,722   174.5
hold          193     18.1     174     14.9     2,323   222.3    2,746   253.6
spares        none             400     37.6     none             1,151   108.3
total         20,168  2,842.4  20,555  2,872.7  44,475  7,234.9  45,713  7,315.4
============= ================ ================ ================ ================

The spares take 1.32% of the tile's own standard-cell area and 1.50% of the
top's (``make spares``). Without them the top's cells take 7,207.1 um2 and
the tile's 2,835.2 um2. The top's clock cells are fewer by name only: the
tree builder named the local trees' cells differently, and their area is
within 1.4 um2.

2.2 Timing
----------

Sign-off's worst slack of each mode and corner, in ps, is given in the
following table (1.2 first, then 1.3).

=========== ================ ================ ================ ================
Check       Top SS           Top FF           Tile SS          Tile FF
=========== ================ ================ ================ ================
setup func  +58.8 / +71.3    +273.6 / +279.7  +74.2 / +70.5    +126.2 / +124.7
hold func   +14.4 / +19.9    +2.2 / +4.6      +18.7 / +16.9    +2.5 / +2.5
setup shift +969.6 / +951.8  +1,076.0 /       +5,133.0 /       +5,500.7 /
                             +1,067.7         +5,131.6         +5,498.1
hold shift  +14.4 / +19.9    +2.2 / +4.6      +18.7 / +16.9    +2.5 / +2.5
=========== ================ ================ ================ ================

At TT the top read +199.9 / +207.0 ps of setup and +6.7 / +10.4 ps of hold,
and the tile +107.2 / +106.0 and +8.3 / +8.4 ps. The 1.3 figures are those
of the release run of T15 and A28 (runs/release_1.3.rst), whose layout is
that of the runs above.

2.3 Power, clock and routing
----------------------------

The power, clock and routing figures are given in the following table
(sign-off's).

================================ ============ ============ ============ ============
Figure                           Tile 1.2     Tile 1.3     Top 1.2      Top 1.3
================================ ============ ============ ============ ============
power at TT (block for the top)  6.554 mW     6.498 mW     141.81 mW    141.42 mW
clock power                      1.250 mW     1.205 mW     5.118 mW     5.268 mW
spares' power                    none         0.017 mW     none         0.050 mW
clock insertion at SS            150.7 ps     147.7 ps     360.7 ps     356.4 ps
clock skew                       9.5 ps       11.3 ps      26.0 ps      31.6 ps
worst clock-pin slew at TT       25.3 ps      25.5 ps      26.5 ps      41.4 ps
wire length                      102,595 um   102,714 um   268,768 um   275,903 um
vias                             199,233      201,131      385,023      396,538
global-route overflow            0            0            0            0
================================ ============ ============ ============ ============

The spares draw 0.33 mW over the block (0.017 mW in each tile and 0.050 mW
in the top, from sign-off's power of each instance), almost all of it the
spare flops' clock pins; the plan predicted 0.43 mW. The block reads
141.42 mW, 0.39 mW below 1.2, because the tiles and the top's SRAM pins
draw less on the new placement. The top's worst clock-pin slew rose from 26.5
to 41.4 ps (limit 60 ps): six flops of the mid-channel clusters hang at the
end of about 80 um of clock wire, since no ungated leaf runs on the mid
channel (section 3).

3 Reach and Spare Flops
=======================

``make spares`` measured the following on the final DEFs of T15 and A28.

========== ======== ===== ========== ====== =========== ======
Level      Clusters Cells Area (um2) Share  Worst reach Goal
========== ======== ===== ========== ====== =========== ======
attn_tile  16       400   37.6       1.32%  18.6 um     20 um
attn_array 46       1,151 108.3      1.50%  25.4 um     30 um
========== ======== ===== ========== ====== =========== ======

The north-edge pins of the north tiles lie within 15.7 to 18.5 um of a top
cluster, and those of the south tiles within 31.9 to 33.2 um, against the
plan's 40 um for these pins.

Each spare flop hangs on the nearest ungated leaf of its clock
(reports/7_cts_spares.rpt). In the tile the leaf drivers stand 1.5 to 16.3
um from their spare flops. In the top, 39 of the 47 stand within 10 um, two
35 and 39 um away, and six flops of the mid-channel clusters 79 to 82 um
away, at leaves of the north row's local trees. This costs
the worst clock-pin slew above and no hold or setup figure; a fix that uses
one of those six flops should hang it on a new leaf buffer.

An excerpt of the top's spare list (``build/attn_array/reports/spares.csv``,
written by ``scripts/spare_list.tcl``)::

    instance,kind,cell,cluster,x_um,y_um,orientation,status,inputs
    spare_c00_aoi21_0,aoi21,AOI21x1_ASAP7_75t_L,c00,17.064,147.960,N,FIXED,A1=spare_c00_low_1 A2=spare_c00_low_1 B=spare_c00_low_1
    spare_c22_flop_0,flop,SDFHx1_ASAP7_75t_L,c22,345.924,12.960,N,FIXED,CLK=clknet_leaf_10_clk_local_mid_east_near_out D=spare_c22_low_0 SE=spare_c22_low_0 SI=spare_c22_low_0
    spare_c22_flop_1,flop,SDFHx1_ASAP7_75t_L,c22,347.274,12.960,N,FIXED,CLK=clknet_leaf_1_ring_clk D=spare_c22_low_0 SE=spare_c22_low_0 SI=spare_c22_low_0

4 Checks Seen to Fail
=====================

Each new or changed own check was run once on a bad input, in a scratch
folder, and failed as follows.

================================ ===================================== ==============================================
Check                            Bad input                             Result
================================ ===================================== ==============================================
floorplan (spares)               tile placed DEF with one spare input  ``FAIL spare_c05_nand2_1/B is open``
                                 taken off its tie net
floorplan (spares)               a spare output joined to a design net ``FAIL spare_c07_aoi21_0/Y drives _02492_,
                                                                       not open``
floorplan (spares)               a second flop on clk in one cluster   ``FAIL cluster c05 holds 2 flops on clk, not 1``
reach                            tile final DEF with cluster c00       ``FAIL g_row[1].arg_q[4]$_DFF_P_ 27.70 um from
                                 removed                               the nearest flop, beyond 20.0 um``
reach (tile pins)                top DEF with the mid-channel clusters south tiles at 81.9 to 92.1 um, SPARES FAIL
                                 removed
spare area                       clusters c00 to c04 removed           ``FAIL spare share 0.91% outside 1.0% to 2.0%``
hold cells                       a spare input on a hold cell's output ``FAIL 1 hold buffers reach spare cells``
scan shift                       a design flop cut off its chain       ``flip-flops on chains 2456, in the netlist
                                                                       2457``, SCAN FAIL
spare list                       no output file named                  ``FAIL OUT names no file``
================================ ===================================== ==============================================

The scan shift check also passed a copy of the tile netlist with
spare_c05_flop_0 joined to a chain by hand (15 unused and 1 used spare flop,
2,458 flops on chains and in the netlist), where the count by name had
failed it (review S3).

5 Mutant 101
============

The probe bench's snapshot run (``+test=snapshot +seed=13``) reads CYCLES
and GROUPS in turn, one ring message a ring_clk cycle, across twelve changes
of the snapshot: eight group dones, two ring resets and two rst_n. It holds
every read, at the ports alone, to the value before or after the change, and
no read to an older snapshot than an earlier one (the Attention Array
Interface, section 4). The expected CYCLES is counted from the accepted
start to the sampled seq_done. Each kind of change is read once starting on
CYCLES and once on GROUPS, since only a CYCLES read followed by a GROUPS read
in the two ring cycles before the copy can show a register running ahead of
the snapshot. On the RTL the run passes in 0.23 s, with 6 of the 12 changes
first seen on a CYCLES read. On a copy with mutant 101 (the CYCLES copy
loaded in every ring_clk cycle) exactly those six reads return a new CYCLES
after an old GROUPS::

    ERROR 660150: GROUPS 00000000 in read 33 at the done of round 0 is older than CYCLES 000000e1 in read 32

and the run fails in both simulators. The mutant check, where no probe
binds, now catches 101: the top's whole draw is 30 of 30 and the control
draw 17 of 20 (85%), with 94, 96 and 106 left (A26). The release bar counts
the top's own bench alone, which reads 80.0% in control, as in 1.2.

6 Not Checked
=============

- The spares were not exercised by a real fix: no metal-only change was
  routed on this base, so the routing room of section 5 of the plan rests on
  the global route's overflow and the routed tie nets of every spare pin.
- The flow-against-sign-off hold correlation of release 1.2 was not run
  again; A26 showed 0.8 ps at an SRAM pin, which the margin covers.
- The leakage and dynamic power of the spares at SS and FF.
