.. ===========================================================================
.. eco_2.rst : record of ECO 2, STATUS.STALL
.. ===========================================================================

===================
ECO 2: STATUS.STALL
===================

1 Run
=====

Run E2 adds STATUS.STALL (Attention Array Interface, section 4.2) to the
final database of the 1.3 top, run A28, in the metal layers alone, as the
ECO 2 plan describes. The tile is run T15, unchanged. The stage is ``make
eco`` at four threads: the patched sources (``make eco-src``), their
synthesis (33,662 cells, against 33,729 for 1.3), and the layout stage
``eco/stall.tcl``, whose three sessions took under 10 s of routing and about
a minute in all; its last session writes the final database from the 1.3
database (section 8). It starts from the final DEF of A28 (SHA-256
``d2c7b2cb80555721``) and writes a final DEF with the SHA-256
``a9e62b8b27f5b2e4``, the same from the trial run, from ``make eco`` and from
each later run at four threads. The figures of sections 2 to 6 come from the
stage's reports (``edits.txt``, ``make eco-layers``, ``make eco-paths``) and
from the ECO's whole sign-off run with ``--record`` (section 5). The make
targets of the ECO that this record names (``make eco``, ``eco-src``,
``eco-layers``, ``eco-paths``, ``eco-doc-images``, ``eco-own-checks`` and the
others of ``eco/eco.mk``) belong to release 1.4's commit,
``fed066fe191872df8e24ca13933ad85d715a9921``, which rebuilds them; later
commits carry ECO 2 in the sources and have no such targets.

2 Spares Used
=============

The stage used the eleven spares of the plan (ECO 2 plan, section 3.2), each
in its planned cluster, and joined each pin to its planned net. None was
added, moved or resized. The used spares are listed in the following table.

======== ========================================== ======================================
Cluster  Spares                                     Function
======== ========================================== ======================================
c27      oai22_0, inverter_0, aoi21_0, buffer_0,    set condition, its complement, next
         buffer_1, flop_0, inverter_1               state, hold delay, the flag, its true
                                                    output to the ring slice
c15      buffer_0                                   key_valid for the set condition
c21      buffer_0, buffer_1                         value_valid for the set condition
c22      mux2_0                                     next state of snapshot_data[67]
======== ========================================== ======================================

The flag is ``spare_c27_flop_0`` on ``clknet_leaf_0_clk_local_north_east_near_out``,
on chain 34 between ``u_seq.group_value_scale[1]`` and
``u_seq.credits_used[1]``. The scan shift check of the ECO top reads chain 34
as 2,649 flops, inverting, and every chain passes (section 6).

3 Nets
======

The stage moved 44 pins. It connected and cut the 28 nets of the plan, given
in the following table, and no other net changed.

======================= ===== ===================================================
Class                   Nets  Names
======================= ===== ===================================================
new                     11    ``eco_stall_set``, ``eco_stall_set_n``,
                              ``eco_stall_next``, ``eco_stall_delay``,
                              ``eco_stall_d``, ``eco_stall_n``, ``eco_stall``,
                              ``eco_key_valid``, ``eco_value_valid_delay``,
                              ``eco_value_valid``, ``eco_snapshot_stall``
joined, 1.3 wire kept   9     ``_10625_``, ``_10591_``, ``net3363``,
                              ``net8371``, ``net9248``, ``net683``,
                              ``_25518_``, ``net3348``, ``net3005``
cut and joined          1     ``_10268_`` (scan hop moved to the spare flop)
cut                     1     ``_25971_`` (the AND2 ``_50440_`` drives nothing)
tie nets cut            6     ``spare_c27_low_0``, ``spare_c27_low_1``,
                              ``spare_c27_low_2``, ``spare_c15_low_0``,
                              ``spare_c21_low_0``, ``spare_c22_low_3``
======================= ===== ===================================================

A cut net kept its 1.3 wire less the dead branch to the pin that left: 36 of
the 190 wire elements of the cut nets were dropped (4 to 9 for each tie net
of c27, 1 to 8 for the others), and ``_25971_``, left with its driver alone,
lost its wire. Each joined net kept every element of its 1.3 wire and gained
3 to 43 elements.

4 Layers and Wire
=================

``make eco-layers`` compares the routing of every net of the two DEFs. The
masks that changed are M1, V1, M2, V2 and M3, as planned. M1 changed only by
V1 vias that land on pins: 30 new and 20 removed. The layers M4 to M9 and V3
to V8 did not change. The wire and vias added and removed are given in the following
table.

====== ============ ============== ========== ============
Layer  Wire added   Wire removed   Vias added Vias removed
====== ============ ============== ========== ============
M2     113.7 um     2.6 um
M3     179.3 um     0.5 um
V1                                 30         20
V2                                 218        8
====== ============ ============== ========== ============

The pictures below, written by ``make eco-doc-images`` from the final DEF,
keep only the used spares and the wires of the 28 nets, 1.3 wire of the
joined and cut nets included: the whole top, with the new vertical run from
the sequencer down the spine to the ring slice, and close views of the north
strip and of the ring slice.

.. image:: ../doc/img/attn_array_eco2.png
   :width: 640
   :alt: the ECO's spares and the wires of its nets over the top

.. image:: ../doc/img/attn_array_eco2_north.png
   :width: 640
   :alt: clusters c15, c21 and c27 in the north strip

.. image:: ../doc/img/attn_array_eco2_south.png
   :width: 320
   :alt: cluster c22 beside the snapshot register

The new wire, 293 um, matches the trial route of the plan. The router's
check of the final layout found no violation and the wiring check no open,
dead end or ring.

5 Sign-Off and Frozen Figures
=============================

The ECO's sign-off configuration ran whole on E2 with ``--record``, which
wrote its figures into runs/signoff.csv, and gave ``SIGNOFF PASS
attn_array_eco: 30 passed`` in 35 minutes (eight jobs), with antenna (the kit
has no antenna rules), rebuilt, faults and record not applicable. Its
frozen check and goals read as follows::

    PASS  frozen       15 of 15 items passed
            base_layers 0 changes, pins 0 changes, outline 0 changes,
            layer/M4 to layer/M9 and layer/V3 to layer/V8 0 changes each
    PASS  equiv        6 of 6 items passed
    PASS  goals        11 of 11 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
             nets_rerouted=28 power_mw=141.41 setup_slack_ns=0.071308
             hold_slack_ns=0.004636

The frozen figures are compared with the goals of the plan, set before the
run, in the following table.

================= ========== ====== ===========================================
Figure            Goal       E2     Note
================= ========== ====== ===========================================
cells_added       0          0      the spares were in the base layers of 1.3
cells_removed     0          0      ``_50440_`` stays, its output open
cells_resized     0          0
cells_moved       0          0
nets_rerouted     28 max     28     the nets of section 3, no neighbour moved
================= ========== ====== ===========================================

The top's figures against release 1.3 and the goals of release 1.4 are given
in the following table, from the sign-off runs of A28 (the 1.3 release run)
and E2.

================================= ============ ============ ==================
Figure                            A28 (1.3)    E2           Goal
================================= ============ ============ ==================
Setup at SS, top                  +71.3 ps     +71.3 ps     +66.3 ps
Hold at FF, top, both modes       +4.6 ps      +4.6 ps      +2.0 ps
Setup at SS, flat                 +67.8 ps     +67.8 ps     +62.8 ps
Hold at FF, flat                  +3.4 ps      +3.4 ps      +2.0 ps
Block power at TT, workload       141.42 mW    141.41 mW    142.5 mW
Top cell area                     7,315.4 um2  7,315.4 um2  7,400 um2
Wire length                       275,903 um   276,193 um   none
Clock pin slew, worst, TT         41.4 ps      41.4 ps      60 ps (limit)
Static IR drop, from the bumps    0.96%        0.96%        1.5%
================================= ============ ============ ==================

Power fell by 0.01 mW, within the run-to-run spread of the workload's
activity on the changed nets, against the plan's prediction of at most
+0.05 mW. Sign-off's wire length counts 290 um more than A28, and the
stage's own count 293 um of new wire less 3 um removed.

6 Timing, Power and Own Checks
==============================

The slack of the paths that the ECO adds or loads, from ``make eco-paths`` on
the extracted final layouts of A28 and E2 (the flow's timer, setup at SS and
hold at FF in the functional mode), is compared with the plan's predictions
in the following table.

=================== ========== ========== ========== ========== =============
Path                Setup A28  Setup E2   Hold A28   Hold E2    Predicted
=================== ========== ========== ========== ========== =============
into the flag       untimed    +318.4     untimed    +23.1      +318, +23.1
key_valid to flag   untimed    +356.0     untimed    +29.8      hold +29.8
value_valid to flag untimed    +362.8     untimed    +27.0      hold +27.0
snapshot_data[67]   +578.7     +533.5     +38.7      +49.0      +534
key_valid port      +130.8     +121.2     +25.5      +29.6      setup +121
value_valid port    +158.1     +149.3     +9.9       +14.5      setup +149
key_ready port      +256.8     +246.1     +89.8      +94.4
value_ready port    +367.4     +352.6     +43.0      +49.2
clear net3363       +115.5     +114.3     +6.9       +7.6
worst of the top    +70.8      +70.8      +5.1       +5.1       unchanged
=================== ========== ========== ========== ========== =============

In the shift mode at FF the scan hops into and out of the spare flop hold by
+16.4 and +21.1 ps, as predicted. The own checks of the ECO top
(``make eco-own-checks eco-checks eco-hold-buffers eco-spares``) all pass:

* scan shift through all 37 chains, 10,780 flops on chains and in the
  netlist, chain 34 with 2,649 flops and inverting, the used spare flop
  counted on it and 46 unused spare flops listed apart;
* the four-state runs on the patched RTL and the ECO netlist, with every bit
  of the STATUS read known after reset;
* flat timing: setup at SS +67.8 ps (goal +62.8 ps), hold at FF +3.4 ps
  (goal +2 ps), as in 1.3;
* the clock check at SS, TT and FF, insertion and skew as in 1.3;
* hold cells 2,746 (goal 4,000), the spare list with 11 spares marked used,
  and the floorplan check of the unused spares.

The reach of the unused spares is reported and not judged after a fix, since
its goals are for the spares as inserted: five kinds now have a register
beyond 30 um of their nearest unused spare (flop, aoi21 and oai22 32.4 um at
``u_seq.keys_left[6]``, buffer 46.4 um in the query buffer, mux2 49.3 um at
the ring slice).

7 Function
==========

The patched bench checks STALL in every STATUS read of every run against the
patched model. Its two new tests run inside two of the twelve runs that
sign-off allows, ``+test=ring,stall +seed=7`` and ``+test=held_resets,stall_resets
+seed=10``, so every earlier run keeps its scenario. The new checks cover a
group always offered (0), a key-side and a value-side stall alone (1), the
hold while idle and the clear by the next start, a stall in the last key's
cycle, starts in the cycle of and after ``seq_done``, a 64-cycle sweep that
loads a snapshot in the cycle in which the flag sets, rst_n and ring_rst_n
each alone and in mid-group, and both together. Every cycle the bench also
checks that the ready outputs are low while ``seq_ready`` is high.

Hand-made mutants of the new logic, each a one-line change of the patched
RTL, were run against the twelve runs in both simulators. The unchanged
patched RTL passes all twelve, and the patched bench on the RTL of 1.3 (bit
3 reads 0) fails nine of them. The results are given in the following table
(R is the run ``ring,stall``, H the run ``held_resets,stall_resets``, and
(s) marks a catch in the STALL part of a run alone).

====== ============================================ =================================
Mutant Change                                       Caught by (both simulators)
====== ============================================ =================================
m1     key-side set term lost                       R(s), H(s)
m2     value-side set term lost                     R, H(s), corners
m3     start clear lost                             R(s), H(s), corners
m4     rst_n clear lost                             H(s) (four-state also R, held)
m5     flag not held (follows the condition)        9 runs
m6     STATUS bit 3 tied to 0                       9 runs
m7     valid polarity inverted                      7 to 8 runs, workload included
m8     clear on seq_start, not an accepted start    7 runs
m9     ready dropped from the set terms             7 to 8 runs
m10    clear taken from the rst_n pin               survives
m11    set wins over the start clear                survives, equivalent
m12    STATUS copy kept through ring_rst_n          H
m13    seq_ready high while streaming               all 12
m14    key_ready ignores the keys left              all 12
m15    STATUS copy from the live status             R(s), H(s)
m16    seq_ready a cycle late                       all 12
====== ============================================ =================================

m11 is equivalent: the ready outputs are low at every accepted start, which
the bench checks in every cycle. m10 clears the flag in cycles r + 1 and
r + 2 of a core reset instead of r + 3, which only a snapshot loaded at edge
r + 1 could show, and the interface lets that snapshot carry either value;
no check at the ports can catch it, and no probe of the flag register was
written. It stays a listed survivor. Sign-off's own mutants of the patched
RTL are all caught (100%, control mutants 85%).

8 What Failed on the Way
========================

The trial routes of the plan's section 5 came first, and three of them
failed to keep to the planned masks:

* With the joined nets routed anew on M2 to M4, the router rerouted the
  whole of ``net3363``, ``_10625_``, ``_10591_`` and ``net3348``, whose 1.3
  wire reached M5 to M7, so those masks changed.
* With each joined net's branch routed as a temporary net to its nearest old
  pin, the old pin had no access point left (``DRT-0073`` on ``_41173_/B``,
  ``_49988_/A1`` and ``_50393_/B2``), since the net's own held wire covered
  it.
* With the joined nets kept as loaded wires, the router still cleaned their
  patches (one on M4 of ``net3363``), and the tie nets routed anew lost
  their wire on M4, so M4 and V3 changed. The splice now keeps every old
  element of a joined net and adds only what the route added, and a cut net
  is pruned instead of routed anew.

The first pruning kept the shortest chains between pins and dropped the rest
of a branch that reached a lost pin; it also dropped stubs between stacked
vias, and the wiring check found 25 dead ends and overlaps. The pruning now
drops dead ends point by point.

Without hold delay the trial read -23.5 ps at FF from ``value_valid`` and
-5.0 ps from ``key_valid`` into the flag; with the OAI22 reading
``net8371`` directly, the 55 um branch from the key_valid input buffer went
up to M7 and cost the port path 27 ps. The five buffers of the plan mend
both. The sign-off bench allows twelve runs, so the two new tests run
inside existing runs rather than as runs of their own. The frozen layers of
the first configuration were wrong (design review, finding E1).

The first release run of 1.4 passed every check, but the abstract of the
ECO top differed from that of 1.3: the stage had read its final database
back from the spliced DEF, which lists the supply pins first, and the
abstract writes the pins in the database's order, so VDD and VSS stood
first instead of last. The stage now applies the pin moves to the 1.3
database itself and writes the changed nets' wires into it, and checks that
each changed net's written wire is the spliced one. The final DEF stayed
byte for byte the same, and the abstract is now that of 1.3.

The bench of release 1.3 fails one run in the four-state simulator
(``+test=held +seed=9``: STATUS read 00000003 sooner than the snapshot
handshake allows, 5 errors), though it passes in Verilator, which sign-off
runs: OUT_PENDING rises one cycle before BUSY falls, and its check compared
the whole word. The patched bench checks each field on its own and passes;
the locked bench of 1.3 is left as it is.

9 Open
======

* m10 survives the patched bench (section 7); a probe on the flag register
  would catch it and was not written.
* The reach of the unused spares is no longer judged after this fix: five
  kinds have a register beyond 30 um of their nearest unused spare
  (section 6). A later fix near the sequencer or the ring slice finds fewer
  spares there.
* The six mid-channel spare flops still hang about 80 um from their leaf
  drivers, as in 1.3; ECO 2 used none of them.
* The plan's hold margins were met with five buffers; the port paths of
  key_valid and value_valid lost 9.6 and 8.8 ps of setup to the new loads
  and keep over +120 ps.
* The locked bench of 1.3 fails ``+test=held +seed=9`` in the four-state
  simulator (section 8), as it did at 1.3; sign-off runs it in Verilator,
  where it passes.
