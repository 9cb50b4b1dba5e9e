.. ===========================================================================
.. recovery_1.2.rst : record of the area and power recovery runs
.. ===========================================================================

==========================================
Runs of the Area and Power Recovery (1.2)
==========================================

The plan is ``doc/recovery.rst``. Every run below is the folded RTL of this
release (ECO 1 in the sources), on four threads. A16 to A19 are trials at the
tree or the global route from one placement of the top (A16's, with the tile
of 1.0, T6); A20 and A21 rebuild the tile and the top from the sources.
Counts are the cells named as hold repair in the stage's DEF; area is the
top's standard cells without fill and taps.

1 Trials at the clock tree
==========================

Hold cells after the tree stage, same placement (A16's):

====== ======================================================= ========== ========= ========= =========
Run    Setting                                                 Hold cells Setup SS  Hold FF   Area
====== ======================================================= ========== ========= ========= =========
A16    release 1.1 flow: margin 15 ps, BUFx2 and BUFx4          8,806      +53.1     +15.0     n/a
A17a   no hold repair (deficits read, section 2)                0          +53.1     -38.1     n/a
A17b   margin 15, delay cells HB1xp67 to HB4xp67 freed          6,396      +53.1     +15.0     n/a
A17c   margin 3                                                 5,548      +53.1     +6.0      n/a
A17d   margin 3, HB4xp67 freed                                  3,027      +53.1     +6.0      n/a
A17e   margin 15, HB4xp67 freed                                 6,368      +53.1     +15.0     n/a
A17f   margin 3, HB1xp67 to HB4xp67 freed                       3,044      +53.1     +6.0      n/a
A18    A17d with a mode per corner and TT in the repair         3,030      +28.0     +6.0      n/a
A19    A17d with a mode per corner, SS and FF in the repair     3,029      +49.6     +6.0      n/a
====== ======================================================= ========== ========= ========= =========

A16 went on to the finish stage: 12,346 hold buffers (data 7,223, scan in
4,444), 7,960.3 um2 of cells, flow hold at FF +12.5 ps. A17a gave the
deficits: at FF 1,356 of 1,517 port registers missed hold (worst -37.6 ps),
and 3,641 of 10,779 scan inputs were under 15 ps, 358 under 5 ps. At SS the
port registers were worse still (-44.9 ps): their padding pays for the
derate of the clock path that they do not share with the reference register.
A18 showed that TT in the repairs costs setup and buys no hold; it stays out
of them. With HB1xp67 to HB4xp67 all freed the repair took mostly HB1xp67 and
HB3xp67, no fewer cells than with HB4xp67 alone, which has the most delay for
its area.

2 Trials at the global route and after
======================================

A19 continued from its tree: the global-route stage added 2,216 cells (mostly
BUFx2) although no end missed its margin. The router's log gave the reason:
``1381 endpoints meet hold too narrowly for coupling and variation``; it pads
them unless told to repair only the ends that miss. With ``-hold_missed_only``
(run A19b) the stage added none: 3,029 cells at the finish, 7,237.3 um2, flow
setup +50.3 ps, hold +3.9 ps (func) and +3.6 ps (shift) at FF, +11.7 at TT,
+21.7 at SS.

Sign-off's slack, clocks and electrical groups on A19b (``signoff run
signoff/attn_array.toml --only slack,clocks,electrical``): all passed; setup
+72.8 ps at SS, hold +21.5, +10.5 and +4.7 ps at SS, TT and FF in both modes,
port skew 14.6 ps, clock skew 25.8 ps. The flow read hold at FF 0.8 ps (func)
and 1.1 ps (shift) below sign-off. Endpoint by endpoint at FF the gap was
still wide on a few register-to-register hops between tap groups (flow minus
sign-off up to +16.4 ps on ``u_norm.u_div_west.g_stage[3].divisor[17]``,
read +4.7 ps by sign-off, +21 by the flow): the two extractions differ by a
tenth in capacitance. That gave the hold stage on the open extractor's
parasitics. On A19b it read FF hold +2.5 ps (sign-off +4.7) and, at its 2 ps
margin, changed nothing; with a 6 ps margin as a test of the stage it added
35 cells and rerouted 70 nets without a routing violation.

3 Full rebuilds
===============

====== =========== ========== ======== ========= =============== ========== ============================
Run    Level       Hold cells Area     Setup SS  Hold SS/TT/FF   Hold stage Note
====== =========== ========== ======== ========= =============== ========== ============================
T8     attn_tile   194        2,834.1  +27.3     +16.5/+8.4/+4.0 no change  reference before parasitics
A20    attn_array  2,829      7,204.8  +129.5    +16.4/+7.1/+1.1 46 cells   reference before parasitics
T9     attn_tile   193        2,833.0  +27.9     +16.7/+8.6/+2.3 no change
A21    attn_array  2,526      7,162.4  +33.9     +17.7/+8.9/+2.5 30 cells
====== =========== ========== ======== ========= =============== ========== ============================

Slacks are the flow's at the finish stage (both modes alike). In T8 and A20
the constraints were read before each stage's parasitics, so the port budgets'
reference register was chosen on a clock tree without wires: A20's tree stage
read a port path at +36.5 ps and the global route the same path at over
+120 ps, with another register as reference. From T9 and A21 on, the
constraints follow the parasitics, as sign-off reads them. A21's hold cells by
pins fed: data 2,118, scan in 334, logic 61, SRAM pins 13 (1,486 HB4xp67,
834 BUFx2, 206 BUFx4); T9's: data 173, scan in 20.

The review of the recovery (design review, section 5) then asked for the
final parasitics from the hold stage's extractor (R1), setup repair that
covers the setup goal (R4), per-corner hand-off constraints with TT (R5), a
shift mode in the tile's flow (R7) and the router's own option in tools/
(R8). Setup repair after the tree and the global route was tried on T9's
placement with a margin of 30 ps (T10a: +46.2 ps of setup on sign-off's
extraction, 2,840.2 um2) and of 50 ps (T10b: +51.7 ps, 2,841.9 um2, 193 hold
cells): the setup goal of the tile needs the margin, and it costs 9 um2 a
tile. With these changes the rebuild gave:

====== =========== ========== ======== ========= =============== ==========
Run    Level       Hold cells Area     Setup SS  Hold SS/TT/FF   Hold stage
====== =========== ========== ======== ========= =============== ==========
T11    attn_tile   194        2,842.0  +52.3     +18.9/+8.5/+2.5 1 cell
A22    attn_array  2,810      7,260.3  +74.6     +17.5/+9.1/+2.3 10 cells
====== =========== ========== ======== ========= =============== ==========

From T11 and A22 on, the finish stage's figures are read on the open
extractor's parasitics of the final layout, as sign-off reads them, and the
shift mode reads the same worst hold as the functional one at each corner at
both levels.

4 Sign-off
==========

T9's whole sign-off (``signoff run signoff/attn_tile.toml -j 8``): 27 checks
passed and the goals failed, ``SIGNOFF FAIL attn_tile``. Setup at SS
+38.0 ps against the goal of +42.0 ps (T6: +47.0 ps), on the adder path from
``g_row[1].g_pe[5].pe.product_q[1]`` to ``g_row[1].row_sum_q[20]``, which
carries no hold cell; hold at FF +2.4 ps (goal +2.0 ps), cell area 2,833 um2,
power 6.51 mW at TT (T6: 6.57 mW). The tile's layout was written again during
the run by a rebuild with unchanged inputs (the stage rules saw a settings
section change), which gave the same hold-cell count; the run is repeated
with the next rebuild. The top's sign-off of A21 has not run.

T11's whole sign-off (``signoff run signoff/attn_tile.toml -j 8``) passed
every check and both goals but the record: setup at SS +74.4 ps (goal
+42.0 ps), hold at FF +2.5 ps (goal +2.0 ps), cell area 2,842 um2, power
6.556 mW at TT; the record check failed because setup had moved from 1.1's
recorded +47.0 ps by more than its 23.5 ps tolerance. The tile and the top
are then run whole with ``--record`` (section 5).

The own checks of A22 with T11 (``make flat-timing clock-tree scan-shift
xcheck``) passed:

- flat timing at SS: setup +74.0 ps, hold +17.5 ps; every accumulator loop
  +226.0 ps or more (1.1: +150.0 ps), edge loops +231.5 ps or more (1.1:
  +185.1 ps); at FF setup +287.1 ps, hold +2.2 ps
  (``u_seq.group_key_scale[1]``), loops +665.3 ps or more;
- clock tree: clk insertion 401.7, 306.2 and 253.1 ps at SS, TT and FF with
  skew 25.0, 20.8 and 19.2 ps (limits 595 and 100 ps); ring_clk 73.1, 53.1
  and 42.3 ps, skew 1.8, 1.7 and 1.7 ps;
- scan shift through all 37 chains (chain 36: 186 flops on ring_clk; 10,779
  top flip-flops on chains, as many as in the netlist; tiles 1,228 and
  1,229 a chain);
- the four-state run of the RTL and both netlists.


5 Sign-off of the Rebuild
=========================

Both levels of A22 with T11 were then run whole with ``--record`` (``signoff
run signoff/attn_tile.toml -j 10 --record``, then ``make tile-run-current``
and ``signoff run signoff/attn_array.toml -j 10 --record``), from the
working build of this commit's flow: ``SIGNOFF PASS attn_tile: 27 passed``
and ``SIGNOFF PASS attn_array: 29 passed``, the record written into
``runs/signoff.csv`` (the ECO top's rows of release 1.1 stay at its commit).
This is not the release run, which followed on T12 and A23 (section 6 and
runs/release_1.2.rst).

============================== ================ ================ ==================
Figure                         1.1              1.2 (A22, T11)   Goal
============================== ================ ================ ==================
Top hold cells                 9,543            2,810            at most 4,000
Tile hold cells                733              194              at most 300
Top cell area                  7,746.1 um2      7,260.3 um2      at most 7,400 um2
Tile cell area                 2,881.2 um2      2,842.0 um2
Top placed cells               51,245           44,804
Top utilization (sign-off)     84.3%            83.8%
Block power at TT              143.44 mW        142.07 mW        at most 143.44 mW
Tile power at TT               6.570 mW         6.556 mW
Top cells' own power           25.49 mW         24.34 mW
SRAMs and tiles (macro power)  117.95 mW        117.73 mW
Top setup at SS                +50.5 ps         +74.8 ps         at least +45.5 ps
Tile setup at SS               +47.0 ps         +74.4 ps         at least +42.0 ps
Top hold SS / TT / FF          +36.2/+19.3/+5.2 +17.6/+9.2/+2.3  FF at least +2.0
Tile hold SS / TT / FF         +28.7/+17.3/+9.2 +18.9/+8.5/+2.5  FF at least +2.0
Flat hold at FF (own check)    +10.4 ps         +2.2 ps          at least +2.0 ps
Flow minus sign-off, FF hold   +5.9 top, +1.2   0.0 top, 0.0     within 2 ps
                               tile             tile
Mutants, top (all, control)    100.0%, 80.0%    100.0%, 80.0%
Mutants, tile (all, control)   96.7%, 70.0%     96.7%, 70.0%
============================== ================ ================ ==================

The row of the top cells' own power gave 30.33 and 29.17 mW at first, sums
over every instance of the power report that also counted the tiles' and
SRAMs' own instance figures (4.83 mW); the figures above are the block's
power less the macro power, as sign-off states both.

The shift mode reads the same figures as the functional one at every corner
on both levels, in the flow and in sign-off (setup in shift mode: +972.4 ps
at SS on the top). Power: the plan predicted about 2 mW less (141.4 mW); the
run gave 1.37 mW less. The hold cells of the top draw 0.47 mW against
1.77 mW in 1.1, and the top's other cells 0.13 mW more; the tiles save
0.013 mW each. The top's clock check read an insertion of 359.3 ps, skew
19.5 ps and port skew 12.0 ps; DRC ran on 208 of 1,040 windows as in 1.1.
The top's hold at FF, +2.3 ps, is the figure that its goal binds closest;
the finish stage's figure is the same.

Which idea gave what, on the same netlist and placement (section 1): the
margin of 15 ps down to 3 ps took 3,258 cells, the delay cell 2,410 at
15 ps and 2,521 more at 3 ps, padding only the ends that miss saved the
2,216 cells of the global route, and the hold stage on sign-off's extraction
added 10 cells where the router's own extraction had left FF hold 2.3 ps
short of sign-off's reading. What failed on the way: TT in the repairs (A18,
25 ps of setup lost), choosing the reference register before the parasitics
(A20, a port path read 90 ps apart from stage to stage), and setup repair to
0 ps (T9, setup 9 ps under T6).

``make handoff`` and ``make handoff-check`` then ran on the same working
build: 38 files with SHA256SUMS, the constraints now one file a mode and a
corner for SS, TT and FF in both forms, and the read-back passed (exit 0; 34
sessions judged and passed, the tile's shift mode in the open timer shown and
not judged as before, the top's abstract and timing views agreeing in the
wrapper). This is a check of the new hand-off, not the release's hand-off.

Endpoint by endpoint at FF in the functional mode (``scripts/hold_correlation.tcl``
on the final layouts and on sign-off's, then ``hold_correlation.py``'s
join), the flow's finish figures against sign-off's, flow minus sign-off:

============ ============= ======================== =============================
Level        Class         all ends: min/median/max ends under 10 ps in the flow
============ ============= ======================== =============================
Top          port register -13.0 / +0.2 / +0.3      37 ends, at most +0.21 ps
Top          scan input    -0.1 / 0.0 / +0.3        311 ends, at most +0.05 ps
Top          register hop  -20.0 / 0.0 / +5.8       24 ends, at most +0.05 ps
Top          SRAM and tile -8.7 / 0.0 / +0.8        49 ends, at most +0.59 ps
Tile         port register -6.3 / -0.4 / +4.9       69 ends, at most -0.39 ps
Tile         scan input    -0.4 / 0.0 / +0.1        205 ends, at most +0.04 ps
============ ============= ======================== =============================

The ends that bind differ by under 0.6 ps between the two, within the hold
stage's margin of 2 ps; the wide gaps are on ends with tens of picoseconds in
hand. SS, TT and the shift mode are compared in section 6.

6 Release Rebuild
=================

The review's R6 asked for the port budgets' reference registers to be
chosen again on the global routes' parasitics. Reading the modes again on
A22's and T11's routed layouts gave the same slack as a session that read
them once on those parasitics, so a second reading replaces the budgets of
the first; keeping the placement's choice read the tile's setup 1.9 ps
better. The same probe showed that the flow took an SRAM's clock pin as the
reference at FF, since the timer flags the SRAMs as memories and not as
macros; sign-off chose a flop there. Both were fixed in the flow (route stage
and constraints/port_reference.tcl), and the tile and the top were rebuilt as
T12 and A23:

====== =========== ========== ======== ========= =============== ==========
Run    Level       Hold cells Area     Setup SS  Hold SS/TT/FF   Hold stage
====== =========== ========== ======== ========= =============== ==========
T12    attn_tile   193        2,842.4  +52.1     +18.7/+8.3/+2.8 no change
A23    attn_array  2,323      7,234.9  +58.8     +14.3/+6.6/+2.2 70 cells
====== =========== ========== ======== ========= =============== ==========

Slacks are the flow's at the finish stage, hold cells those of ``make
hold-buffers``, area sign-off's. A23's hold cells by pins fed: data 1,801,
scan in 367, logic 123 (4 of them also on scan inputs), SRAM pins 32; T12's:
data 172, scan in 21. Against A22, A23 has 487 fewer hold cells and
25.4 um2 less area, and 16 ps less setup at SS, on the port path from
``seq_keys[1]`` to ``u_seq.keys_left[14]``, whose budget counts from the
reference register; the goal of +45.5 ps still holds. The sign-off record
was written again for the figures that moved (the top's wire length by
3.1%, outside the record's 2%).

Sign-off of T12 with A23 (the release run, runs/release_1.2.rst):

============================== ================ ================ ==================
Figure                         1.1              1.2 (A23, T12)   Goal
============================== ================ ================ ==================
Top hold cells                 9,543            2,323            at most 4,000
Tile hold cells                733              193              at most 300
Top cell area                  7,746.1 um2      7,234.9 um2      at most 7,400 um2
Tile cell area                 2,881.2 um2      2,842.4 um2
Top placed cells               51,245           44,475
Top utilization (sign-off)     84.3%            83.8%
Block power at TT              143.44 mW        141.81 mW        at most 143.44 mW
Tile power at TT               6.570 mW         6.554 mW
Top cells' own power           25.49 mW         24.11 mW
SRAMs and tiles (macro power)  117.95 mW        117.70 mW
Top hold cells' power          1.77 mW          0.31 mW
Top setup at SS                +50.5 ps         +58.8 ps         at least +45.5 ps
Tile setup at SS               +47.0 ps         +74.2 ps         at least +42.0 ps
Top hold SS / TT / FF          +36.2/+19.3/+5.2 +14.4/+6.7/+2.2  FF at least +2.0
Tile hold SS / TT / FF         +28.7/+17.3/+9.2 +18.7/+8.3/+2.5  FF at least +2.0
Flat setup at SS (own check)   +38.2 ps         +56.8 ps
Flat hold at FF (own check)    +10.4 ps         +2.2 ps          at least +2.0 ps
Flow minus sign-off, FF hold   +5.9 top, +1.2   0.0 top, +0.3    within 2 ps
                               tile             tile
Mutants, top (all, control)    100.0%, 80.0%    100.0%, 80.0%
Mutants, tile (all, control)   96.7%, 70.0%     96.7%, 70.0%
============================== ================ ================ ==================

Power: the plan predicted about 2 mW less than 1.1 (141.4 mW); the release
gave 1.63 mW less. Flat timing at SS put every accumulator loop at +178.2 ps
or more (1.1: +150.0 ps; A22: +226.0 ps) and the edge loops at +271.2 ps or
more; the clock check read clk insertion of 406.9, 309.1 and 256.1 ps at SS,
TT and FF with skew 33.0, 25.2 and 22.0 ps (limits 595 and 100 ps).

Endpoint by endpoint, in both modes at SS, TT and FF (``scripts/hold_correlation.tcl``
on the final layouts and on sign-off's, then ``hold_correlation.py``), flow
minus sign-off on the ends that the flow reads under 10 ps:

====== ===== ============= ============= ============= =============
Level  Corner port register scan input   register hop  SRAM and tile
====== ===== ============= ============= ============= =============
Top    SS    none          none          none          none
Top    TT    1, -0.12      5, +0.04      none          none
Top    FF    678, +0.02    391, +0.05    84, +0.02     32, +0.06
Tile   SS    none          none          none          none
Tile   TT    1, +0.03      6, +0.03      none          none
Tile   FF    59, +0.40     213, +0.35    none          none
====== ===== ============= ============= ============= =============

Each cell gives the number of such ends and the largest difference in ps
(positive where the flow is the more optimistic); the shift mode gives the
same figures as the functional one. The top's gap at the SRAM pins fell from
0.59 ps on A22 to 0.06 ps once the SRAM clock pin left the candidates. In the
tile at FF the flow's reference register differs from sign-off's: both lie
within 0.02 ps of the mean arrival, but sign-off's early arrival is 0.36 ps
earlier, which inputs launched from it pay in hold; the worst hold at FF
reads +2.8 ps in the flow and +2.5 ps in sign-off.

The finish stage chose sign-off's reference register in 10 of the top's 12
scenes and clocks and in 4 of the tile's 6 (``scripts/reference_report.py``);
the others are at FF, the top's clk within 0.002 ps and the tile's within
0.018 ps of sign-off's in mean arrival.

