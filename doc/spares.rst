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
T1   One more STATUS bit: a new condition in the           Sequencer cluster: 1 flop (clk) for the condition.
     sequencer, captured into snapshot_data with the       Ring cluster: 1 flop (clk) for the snapshot bit, with
     other 95 bits (attn_ring, clk), copied into           an AO22 and an inverter as its load multiplexer; 1
     status_copy on ring_clk, and read through the         flop (ring_clk) for the copy, with an AOI22 and an
     STATUS read multiplexer                               inverter as its multiplexer and a NOR2 for ring_rst;
                                                           a NAND2 and an AOI21 to gate the bit into the read
                                                           value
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

One cluster holds the largest case that falls on one cluster (T1's ring part:
two flops, two multiplexers, three inverters, a NOR2, a NAND2 and an AOI21),
with the cells of a second, smaller case beside it, so that two independent
fixes can meet in one region. The tile needs no second flop in a cluster: its
cases need one flop at most, and every tile register has two clusters within
reach (section 3).

The mix of one cluster is given in the following table. The counts are the
same in every cluster of a level.

========= ================= ====== ====== ==================================
Kind      Cell              Tile   Top    Area (um2)
========= ================= ====== ====== ==================================
flop      SDFHx1_ASAP7_75t_L 1     2      0.365
inverter  INVx2_ASAP7_75t_L 4      4      0.058
buffer    BUFx2_ASAP7_75t_L 2      2      0.073
nand2     NAND2x1_ASAP7_75t_L 3    3      0.087
nor2      NOR2x1_ASAP7_75t_L 3     3      0.087
aoi21     AOI21x1_ASAP7_75t_L 1    1      0.117
oai21     OAI21x1_ASAP7_75t_L 1    1      0.117
aoi22     AOI22x1_ASAP7_75t_L 1    1      0.146
oai22     OAI22x1_ASAP7_75t_L 1    1      0.146
mux2      AO22x1_ASAP7_75t_L 1     1      0.131
xor2      XOR2x2_ASAP7_75t_L 1     1      0.160
tiehi     TIEHIx1_ASAP7_75t_L 1    1      0.044
tielo     TIELOx1_ASAP7_75t_L 1    1      0.044
========= ================= ====== ====== ==================================

The flop is the scan flop that the scan swap uses, so a used spare can join a
chain like any other register. The gates are LVT, the level's main flavour,
and of drive x1 or x2, the smallest that synthesis may use. The tie kinds
give a fix a constant without routing to a far tie cell. Each cluster also
holds the tie cells that hold its spares' inputs low, one for every 12
inputs: 3 in a tile cluster and 4 in a top cluster.

3 Placement
===========

The insertion stage (``flow/scripts/5_spares.tcl``) runs after the scan
chains are stitched on the first global placement, so the spares take no
place on a chain. It lays a grid over the bounding box of the level's
registers, in square cells of about ``spare_pitch``. Each cell that holds
registers gets one cluster. The cluster's target is the placed cell nearest
the mean position of the registers and named logic in that grid cell, so a
cluster sits among the logic that it serves and never on a macro.

The cells of a cluster fill rows of about 3 um around the target, flops
first, on sites that no fixed cell, macro halo, placement blockage or region
edge takes. In the tile, a cluster inside a PE region joins that region's
group. Every spare is then fixed and set dont_touch, so detailed placement
moves the design's cells around it, and no repair resizes, moves or buffers
it.

The pitch follows from the reach goals of section 6. A cluster near the
centre of a grid cell of side p leaves every register of that cell within a
Manhattan distance of about p. The tile's 66 um of registers are divided
into 4 x 4 cells of 16.5 um (``spare_pitch`` 17), which leaves 3.5 um of the
20 um goal for the target's offset from the centre and the cluster's own
extent. The top's registers span the 644 um north strip and the 78 um spine,
in cells of about 31 um (``spare_pitch`` 32), which leaves about 1 um of the
30 um goal at a corner. The reach script measures the result on the final
layout.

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
(``flow/scripts/spares.tcl``). A cluster's flops take the clocks of the
registers in its grid cell, in turn by their share: the clusters at the ring
slice hang one flop on ring_clk and one on clk, and every other flop is on
clk.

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
Spare flops                   16           72           328
Clock power at TT             0.022 mW     0.101 mW     0.46 mW
Insertion delay and skew      +1 ps at most on the leaves that carry one
============================= ============ ============ =================

4.3 Scan
--------

The spare flops are not stitched in the base: their scan inputs and scan
enables are tied low with the rest. A fix that puts a spare flop into use
also joins it to the nearest chain by metal: the scan output of the flop
before it on the chain is moved to the spare's scan input, the spare's output
to the next flop's scan input, and its scan enable to the scan_en net. The
spare flop and the chain's flops share the same leaf clocks, so the new hop
has the hold of any other short hop in the chain, and a spare buffer pads it
where the fix's timing run asks for one.

The scan shift check counts every flop of the netlist less the spare flops,
and lists the spare flops apart by name, with this reason.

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
Clusters                      16                 36                 292
Spare cells with their ties   400                936                7,336
Area                          37.6 um2 (1.32%)   97.6 um2 (1.35%)   699 um2
Leakage at TT                 0.3 uW             0.8 uW             6 uW
Power at TT on the workload   0.022 mW           0.102 mW           0.46 mW
============================= ================== ================== ==================

The spares' inputs are constant, so they draw no switching power, and their
power is the spare flops' clock power and leakage. The block is predicted at
141.81 + 0.46 = 142.27 mW at TT, under the 142.5 mW goal, and the top's
standard-cell area at 7,234.9 + 97.6 = 7,332.5 um2, under 7,400 um2. The
placed-cell counts in the README and the size rows give the spares apart
from the design's own cells, and the final utilization is given with and
without them.
