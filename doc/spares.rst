.. ===========================================================================
.. spares.rst : spare cells for metal-only fixes
.. ===========================================================================

===========================================
Spare Cells for Metal-Only Fixes
===========================================

Release 1.3 carries spare cells in the base layers of the tile and the top,
so that a functional fix after tape-out can be made by changing metal and
vias alone. The cells, their places and the fill then stay exactly as taped
out. The spares change the layout, not the function: the RTL and the locked
testbench are those of release 1.2.

This plan derives the spares from the logic that a fix is likely to touch,
states their placement, connection and scan treatment, and predicts their
cost. ``runs/spares_1.3.rst`` records the runs, and
``doc/design_review.rst`` (section 6) the review of this plan.

1 Logic Likely to Be Fixed
==========================

The spares serve the control logic, where a late fix is most likely. The
datapaths (multipliers, adders, dividers and the accumulator loop) are
covered by the bench's bit-exact checks and by equivalence, and a fix there
would need far more cells than a spare cluster holds.

The logic is listed in the following table, with the instance names that the
insertion stage takes as its anchors (``spare_logic`` in each level's
settings).

===== ============================================ ==========================================
Level Logic                                        Instances
===== ============================================ ==========================================
Top   sequencer                                    ``u_seq.*``
Top   register-ring slice, STATUS, GROUPS and      ``u_ring.*``
      CYCLES snapshot path
Top   north entry                                  ``u_entry.*``
Top   edge units                                   ``g_edge*.u_edge.*``
Top   normalizer                                   ``u_norm.*``
Top   output buffer control                        ``u_out_buf.*``
Tile  PE control                                   ``g_row*.g_pe*.pe.select_q*``,
                                                   ``g_row*.g_pe*.pe.drain_shift_q*``,
                                                   ``g_row*.op_q*``, ``g_row*.load_q*``,
                                                   ``g_row*.accumulate_q*``, ``g_row*.drain_*``
Tile  clock-gate enables                           ``g_row*.g_pe*.pe.clock_gate.*``
Tile  key, value and score valid flags             ``*valid_q*``
===== ============================================ ==========================================

2 Fix Cases
===========

The mix of a cluster follows from a handful of fix cases. Each case is
traced from its RTL change to the spare cells that it needs. The kit has no
two-input multiplexer, so a multiplexer is an AO22 with its select's
complement from a spare inverter, and an AND or OR is a NAND2 or NOR2 with a
spare inverter.

==== ===================================================== ======================================================
Case RTL change                                            Spares used
==== ===================================================== ======================================================
T1   One more STATUS bit: a new condition in the           Sequencer cluster: 1 flop (clk) where the condition
     sequencer, taken into an unused bit of the            must be registered. Ring cluster: an AO22 and an
     snapshot. The netlist keeps every bit of              inverter in place of the load gate of that bit's
     snapshot_data and status_copy (bits 3 and 8 to        snapshot flop (an AND2 of its output and the load
     31 load zero), with their load, ring reset and        enable's complement). The copy and the read need no
     read multiplexer, so only the snapshot bit's          spare, and no new crossing arises
     input changes
T2   One more qualifying term on seq_done                  Sequencer cluster: a NAND2 and an inverter; a flop if
     (``ports_open & (state == WRITE) & group_written``    the term must be registered
     and the new term)
T3   A valid flag held one cycle longer (out_valid, the    1 flop for the delayed flag, a NOR2 and an inverter
     entry's accept flag, or a tile's key, value or        for the OR
     score valid flag)
T4   An extra enable term on a PE row's clock gate         Tile cluster: a NAND2 and an inverter ahead of the
     (the ICG's enable ANDed with a new row condition)     ICG's enable, or an AOI22 and an inverter where the
                                                           term has two parts
T5   A changed qualifier of the PE select or of a row      Tile cluster: an AOI21 or OAI21 and an inverter
     operation (``select_q``, ``op_q``)
T6   An inverted or wrong compare bit in the edge unit,    An XOR2, with an OAI21 or AOI21 where the bit joins a
     the normalizer or the output buffer's half select     sum of products
T7   Two sources of a control field swapped by a new       An AO22 and an inverter for each bit
     condition (output buffer, north entry)
T8   A new connection too fast for hold, or too long to    1 or 2 buffers in series
     drive, as any of the above adds one
==== ===================================================== ======================================================

No case needs more than one flop in one place, so a cluster holds one flop
for each clock whose registers lie in its grid cell: one on clk in most
clusters, and one on clk and one on ring_clk at the ring slice, for a
ring-side case such as a new CONTROL bit. The gates cover the largest case
(T4 or T7 with T8: a multiplexer, two inverters, a NAND2 and two buffers)
and a second, smaller case beside it, so that two independent fixes can
meet in one region.

The mix of one cluster is given in the following table. The counts are the
same in every cluster of a level, and the flop's is for each clock of the
cluster.

========= ===================== ====== ====== ==========
Kind      Cell                  Tile   Top    Area (um2)
========= ===================== ====== ====== ==========
flop      SDFHx1_ASAP7_75t_L    1      1      0.365
inverter  INVx2_ASAP7_75t_L     4      4      0.058
buffer    BUFx2_ASAP7_75t_L     2      2      0.073
nand2     NAND2x1_ASAP7_75t_L   3      3      0.087
nor2      NOR2x1_ASAP7_75t_L    3      3      0.087
aoi21     AOI21x1_ASAP7_75t_L   1      1      0.117
oai21     OAI21x1_ASAP7_75t_L   1      1      0.117
aoi22     AOI22x1_ASAP7_75t_L   1      1      0.146
oai22     OAI22x1_ASAP7_75t_L   1      1      0.146
mux2      AO22x1_ASAP7_75t_L    1      1      0.131
xor2      XOR2x2_ASAP7_75t_L    1      1      0.160
tiehi     TIEHIx1_ASAP7_75t_L   1      1      0.044
tielo     TIELOx1_ASAP7_75t_L   1      1      0.044
========= ===================== ====== ====== ==========

The flop is the scan flop that the scan swap uses, so a used spare can join a
chain like any other register. The gates are LVT, the level's main flavour,
and of drive x1 or x2, the smallest that synthesis may use. The tie kinds
give a fix a constant without routing to a far tie cell. Each cluster also
holds the tie cells that hold its spares' inputs low, one for every 12
inputs: 4 in a cluster of either level (41 inputs in the tile, 44 in the
top).

3 Placement
===========

The insertion stage (``flow/scripts/5_spares.tcl``) runs after the scan
chains are stitched on the first global placement, so the spares take no
place on a chain. It finds the registers' places on a legalized placement,
since global placement leaves some registers over macros (the sequencer's
broadcast registers over a tile, which legalization moves into the mid
channel), and then returns the design's cells to their global places, so
that the later stages start as in release 1.2 with only the fixed spares
added. It lays a grid over the bounding box of the level's registers, in
square cells of about ``spare_pitch``. Each cell that holds
registers gets one cluster. The cluster's target is the placed cell nearest
the mean position of the registers and named logic in that grid cell, so a
cluster sits among the logic that it serves and never on a macro.

The cells of a cluster fill rows of about 3 um around the target, flops
first, on sites that no fixed cell, macro halo, hard placement blockage or
region edge takes. The mid channel's soft blockage does not keep them out,
since registers stand there. In the tile, a spare that lies inside a PE region joins
that region's group, and a cluster may reach across the gap between two
regions. Every spare is then fixed and set dont_touch, so detailed placement
moves the design's cells around it, and no repair resizes, moves or buffers
it.

The pitch follows from the reach goals of section 6. A cluster near the
centre of a grid cell of side p leaves every register of that cell within a
Manhattan distance of about p. The tile's 66 um of registers are divided
into 4 x 4 cells of 16.5 um (``spare_pitch`` 17), which leaves 3.5 um of the
20 um goal for the target's offset from the centre and the cluster's own
extent. The top's registers span the 644 um north strip, the 78 um spine and
the mid channel, in cells of about 27 um (``spare_pitch`` 28), which leaves
3 um of the 30 um goal. A pitch of 32 um left 0.2 um on a trial placement,
at the edge units' registers between two columns of clusters. The reach
script measures the result on the final layout.

A fix in the tile changes all sixteen instances, so a fix in one instance is
made at the top, at that instance's pins, with the top's spares. The north
tiles' north-edge pins (key, value and their valid flags) face the north
strip and its clusters. The south tiles' north-edge pins face the mid
channel, so the stage adds a cluster on the mid channel beside each south
tile (``spare_pin_pitch`` 67, one for each tile width) where no grid cluster
is near. The key and value pins span 64 um of the tile's edge, so the
farthest pin lies about 32 um from its cluster, and the goal for these pins
is 40 um. The inner and outer pins face the plain channels, which hold no
cells: a fix on the score, broadcast or drain link of one instance needs a
metal variant of the tile itself. No ungated leaf runs on the mid channel,
so the flops of these clusters hang on leaves of the north row's local
trees, about 80 um away (``runs/spares_1.3.rst``, section 3).

4 Connection
============

4.1 Inputs and outputs
----------------------

Every spare input is tied low through a tie cell of its cluster, on a net of
its own (``spare_cNN_low_K``) that no other cell joins. Every spare output
is left open. A metal-only fix cuts the tie net at a via and joins the input
to its new driver, and joins the output to its loads.

The tie nets are dont_touch, so no repair buffers them, and the spares carry
no timing path, so setup and hold repair never reach them. The hold cells of
the level are counted without them (``make hold-buffers``).

4.2 Clock of the spare flops
----------------------------

Each spare flop's clock pin is on a clock-tree leaf from the start. A flop
whose clock pin is tied is an unclocked register, which sign-off's check of
the constraints rejects, and a fix would then have to route a clock to it
across the placed tree.

The flops stay out of the tree's balancing. They are placed on their clock
port's net, taken off before the tree is built, and after it each joins the
nearest leaf net of its clock that no clock gate stops, as one more load
(``flow/scripts/spares.tcl``). A cluster has one flop for each clock of the
registers in its grid cell: the clusters at the ring slice hang one flop on
ring_clk and one on clk, and every other flop is on clk.

The cost of this choice, predicted from the kit's typical Liberty, is given
in the following table. A spare flop adds 0.49 fF of pin capacitance and a
few um of wire to a leaf that drives about 20 registers, which shifts that
leaf's arrival by well under 1 ps, so insertion and skew stay within the
release 1.2 figures to about 1 ps. Its clock pin draws 1.19 uW of internal
power at 850 MHz and TT with its data input held, plus about 0.2 uW for the
pin and wire on the leaf.

============================= ============ ============ =================
Figure                        Tile, each   Top          Block
============================= ============ ============ =================
Spare flops                   16           48           304
Clock power at TT             0.022 mW     0.067 mW     0.43 mW
Insertion and skew, a leaf    1 ps at most 1 ps at most  1 ps at most
============================= ============ ============ =================

4.3 Scan
--------

The spare flops are not stitched in the base: their scan inputs and scan
enables are tied low with the rest. A fix that puts a spare flop into use
also joins it to the nearest chain by metal: the scan output of the flop
before it on the chain is moved to the spare's scan input, the spare's output
to the next flop's scan input, and its scan enable to the scan_en net. The
spare flop hangs on an ungated leaf, while most chain flops in the PE
regions are behind a PE clock gate, so the new hop's hold differs from its
neighbours' (1.4 ps at FF in the shift mode on a trial hop in the tile). A
spare buffer pads it, and the fix's run gives the hold at the scan inputs at
FF in the shift mode, which must stay at least +2 ps.

The scan shift check counts every flop of the netlist less the unused spare
flops, those whose scan input and scan enable are still on a spare tie net
and whose output is open, and lists them apart by name, with this reason. A
spare flop that a fix joins to a chain is counted with the chain's flops.

5 Routing Room
==============

A fix routes from a spare to logic within the reach goal, 20 um in the tile
and 30 um in the top, and back, so a new net is at most about twice that
long. The tile routes signals on M2 to M6 and the top on M2 to M7, the same
layers as the design's own nets. At 850 MHz and SS a 60 um net on M3 or M4
adds about 10 ps of wire delay to an x1 or x2 gate's 15 to 25 ps, so a fix
that adds one or two gates to a path with 50 ps of slack closes at SS. The
accumulator loop and the edge-unit loops are not in the fix cases.

The clusters stand in rows that the design's cells share, at the densities
of release 1.2, whose global route had no overflow on either level. Each
spare's input pins are already routed to their tie net in the base, which
shows that the router can reach every pin of every spare. The record gives
the global route's overflow and wire length of both releases.

6 Goals and Predictions
=======================

The goals of release 1.3 are given in the following table, with the
figures of release 1.2. Sign-off holds those that it measures as goals of
its configuration. The project's own checks hold the rest: ``make spares``
for the reach and the spare area, ``make hold-buffers`` for the hold cells,
and the flat timing checks.

====================================== ========================= ===============================
Target                                 1.2 figure                Goal
====================================== ========================= ===============================
Spare-cell area, each level            none                      1% to 2% of the level's own
                                                                 standard-cell area
Reach, register to nearest spare of    none                      30 um top, 20 um tile, by
each kind, Manhattan                                             kind, on the final DEF
Reach, north-edge pin of each tile     none                      40 um, to the nearest top
instance to the top's spares                                     cluster
Top standard-cell area with spares     7,234.9 um2               at most 7,400 um2
Block power at TT on the workload      141.81 mW                 at most 142.5 mW
Hold cells                             top 2,323, tile 193       at most 4,000 and 300, spares
                                                                 not counted
Setup at SS, sign-off                  top +58.8, tile +74.2,    no more than 5 ps below
                                       flat +56.8 ps             (+53.8, +69.2, +51.8 ps)
Hold at FF, both modes, sign-off       top +2.2, tile +2.5,      at least +2 ps
                                       flat +2.2 ps
====================================== ========================= ===============================

The spares predicted before the first full run, from the insertion stage on
the first global placement and the kit's typical Liberty, are given in the
following table. The area share is of release 1.2's standard-cell area.

============================= ================== ================== ==================
Figure                        Tile, each         Top                Block
============================= ================== ================== ==================
Clusters                      16                 46                 302
Spare cells with their ties   400                1,151              7,551
Area                          37.6 um2 (1.32%)   108.3 um2 (1.50%)  709 um2
Leakage at TT                 0.4 uW             1.0 uW             7 uW
Power at TT on the workload   0.022 mW           0.068 mW           0.43 mW
============================= ================== ================== ==================

The spares' inputs are constant, so they draw no switching power, and their
power is the spare flops' clock power and leakage. The block is predicted at
141.81 + 0.43 = 142.24 mW at TT, under the 142.5 mW goal, and the top's
standard-cell area at 7,234.9 + 108.3 = 7,343.2 um2, under 7,400 um2. The
placed-cell counts in the README and the size rows give the spares apart
from the design's own cells, and the final utilization is given with and
without them.
