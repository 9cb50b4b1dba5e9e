.. ===========================================================================
.. eco_stall.rst : ECO 2, STATUS.STALL as a metal-only change
.. ===========================================================================

==========================
ECO 2: STATUS.STALL
==========================

1 Change
========

Release 1.4 adds STATUS bit 3, STALL, to the routed top of release 1.3. Its
behaviour is given in section 4.2 of the Attention Array Interface. The
change is made in the metal layers alone, with spare cells of release 1.3
(Spare Cells for Metal-Only Fixes, case T1). Every cell, its place and the
fill stay as in 1.3, and only wires and vias change. The tile and its sixteen
instances, the outline, the pins and the clock tree stay as released, so
release 1.3 stays buildable and signed off, and 1.4 differs from it only in
the wires that this plan names.

The RTL, reference model and testbench changes form one patch,
``eco/stall.patch``, which the build applies to a copy of the sources. The
sources of release 1.3, the locked testbench and the model stay unchanged.

2 Logic
=======

2.1 RTL
-------

The flag is kept in the sequencer (``u_seq.stall``), which holds every term
of its definition: the ready registers ``key_ready`` and ``value_ready``,
the start accept and the sequencer's reset ``rst``. The top takes it into
STATUS bit 3 in place of the constant 0. ::

    always_ff @(posedge clk) begin
      if (rst || start_accept) begin
        stall <= 1'b0;
      end else if ((key_ready && !key_valid) || (value_ready && !value_valid)) begin
        stall <= 1'b1;
      end
    end

The clear has priority, although the two never meet in one cycle, since the
ready outputs are low whenever ``seq_ready`` is high.

2.2 What the 1.3 netlist keeps
------------------------------

Synthesis of 1.3 keeps every register, so the snapshot register
``u_ring.snapshot_data[67]`` (STATUS bit 3), its ring-side copy
``u_ring.status_copy[3]`` and the read multiplexer of STATUS exist and load
zero. The snapshot register's next state is an AND2 (``_50440_``) of its own
output and the complement of the snapshot load. The copy takes
``snapshot_data[95:64]`` as a whole on each snapshot, so the ring side needs
no change and no new crossing arises. Only the snapshot bit's next state
changes, to ``load ? stall : q``, and the flag itself is new.

3 Gate-Level Change
===================

3.1 Function
------------

The spares realize the flag with its data input in true polarity, so that
the spare flop holds ``stall`` itself, as the patched RTL's synthesis does,
and equivalence compares the two registers directly. With ``kr_n`` and
``vr_n`` the complements of the ready registers (their QN outputs), and
``clear`` the existing net ``start_accept | rst``:

======================== ========== ====================================================
Net                      Cell       Function
======================== ========== ====================================================
``eco_stall_set``        OAI22      ``~((kr_n | key_valid) & (vr_n | value_valid))``,
                                    the set condition
``eco_stall_set_n``      INV        its complement
``eco_stall_next``       AOI21      ``~((stall_n & set_n) | clear)``, which is ``~clear
                                    & (stall | set)``
``eco_stall_d``          two BUF    the same, delayed for hold (section 4)
``eco_stall_n``          SDFHx1 QN  ``~stall``
``eco_stall``            INV        ``stall``, driven to the ring slice
``eco_snapshot_stall``   AO22       ``(q & ~load) | (stall & load)``, the new next state
                                    of ``snapshot_data[67]``
======================== ========== ====================================================

The existing nets that the change reads were found on the 1.3 netlist by
simulating it with random register and port values and matching each
wanted function. Sign-off's equivalence check of the final netlist against
the patched RTL's synthesis decides whether the result is right.

3.2 Spares and connections
--------------------------

The change uses eleven spares of four clusters: c27 beside the sequencer's
ready registers in the north strip, c15 and c21 west of it beside the
key_valid and value_valid input buffers, and c22 at the ring slice, 9 um
above the snapshot register. Each spare pin and the net that it joins are
given in the following table. Every pin of a used spare leaves its tie net.

======================== ======= ===== ==================================================
Spare                    Cluster Pin   Net
======================== ======= ===== ==================================================
spare_c27_oai22_0        c27     A1    ``_10625_``, QN of ``u_seq.key_ready``
(OAI22x1)                        A2    ``eco_key_valid``
                                 B1    ``_10591_``, QN of ``u_seq.value_ready``
                                 B2    ``eco_value_valid``
                                 Y     ``eco_stall_set``
spare_c27_inverter_0     c27     A     ``eco_stall_set``
(INVx2)                          Y     ``eco_stall_set_n``
spare_c27_aoi21_0        c27     A1    ``eco_stall_n``
(AOI21x1)                        A2    ``eco_stall_set_n``
                                 B     ``net3363``, start accept or reset, the local
                                       branch of the sequencer's clear tree
                                 Y     ``eco_stall_next``
spare_c27_buffer_0       c27     A     ``eco_stall_next``
(BUFx2)                          Y     ``eco_stall_delay``
spare_c27_buffer_1       c27     A     ``eco_stall_delay``
(BUFx2)                          Y     ``eco_stall_d``
spare_c27_flop_0         c27     D     ``eco_stall_d``
(SDFHx1)                         SI    ``_10268_``, QN of ``u_seq.group_value_scale[1]``
                                 SE    ``net683``, the scan enable leaf of the
                                       sequencer's registers
                                 CLK   ``clknet_leaf_0_clk_local_north_east_near_out``,
                                       unchanged
                                 QN    ``eco_stall_n``
spare_c27_inverter_1     c27     A     ``eco_stall_n``
(INVx2)                          Y     ``eco_stall``
spare_c15_buffer_0       c15     A     ``net8371``, key_valid behind its input buffer
(BUFx2)                          Y     ``eco_key_valid``
spare_c21_buffer_0       c21     A     ``net9248``, value_valid behind its input buffer
(BUFx2)                          Y     ``eco_value_valid_delay``
spare_c21_buffer_1       c21     A     ``eco_value_valid_delay``
(BUFx2)                          Y     ``eco_value_valid``
spare_c22_mux2_0         c22     A1    ``_25518_``, the output of ``snapshot_data[67]``
(AO22x1)                         A2    ``net3348``, the complement of the snapshot load
                                 B1    ``eco_stall``
                                 B2    ``net3005``, the snapshot load
                                 Y     ``eco_snapshot_stall``
======================== ======= ===== ==================================================

Two existing connections are cut, besides the spares' tie connections:

* ``u_ring.snapshot_data[67]/D`` leaves ``_25971_`` for ``eco_snapshot_stall``.
  The AND2 ``_50440_`` stays in place with its inputs, and its output drives
  nothing.
* ``u_seq.credits_used[1]/SI`` leaves ``_10268_`` for ``eco_stall_n`` (the
  scan hop of section 3.3).

The tie nets ``spare_c27_low_0``, ``spare_c27_low_1``, ``spare_c27_low_2``,
``spare_c15_low_0``, ``spare_c21_low_0`` and ``spare_c22_low_3`` lose the
used pins and keep the rest of their cluster tied.

3.3 Clock and scan
------------------

``spare_c27_flop_0`` hangs on ``clknet_leaf_0_clk_local_north_east_near_out``
since release 1.3, an ungated leaf of the north-east local tree that also
clocks ``u_seq.value_ready`` and the neighbouring sequencer registers. It is
none of the six mid-channel spare flops that hang about 80 um from their
leaf drivers, so no clock wire changes.

The flop joins scan chain 34 (``scan_in[34]`` to ``scan_out[34]``) between
``u_seq.group_value_scale[1]`` (position 1,651) and
``u_seq.credits_used[1]`` (position 1,652), both on the same leaf and within
2 um of it: the spare's SI takes the first one's QN and its QN feeds the
second one's SI. The chain grows from 2,648 to 2,649 flops, and, as every
SDFHx1 inverts, it turns from non-inverting to inverting. Every other chain
keeps its length. The scan shift check counts the flop on chain 34 and lists
one fewer unused spare flop.

4 Hold
======

The flop's leaf reaches the flop at FF about 36 ps after the register that
the port budgets count from, so a path from a port with an input delay of
0 ps at hold misses. The trial route without delay (section 5) read, at FF
in the functional mode, -23.5 ps from ``value_valid`` and -5.0 ps from
``key_valid``. Five spare buffers mend it, none of them a new cell:

* two in series at the flop's data input (c27), which delay every path into
  the flag, the clear included;
* one behind the key_valid input buffer (c15), which also keeps the long new
  wire off the port's own net;
* two behind the value_valid input buffer (c21).

The clear (``net3363``) also carries a port: ``seq_start`` reaches the
flag through its input buffer, the start accept, the OR with ``rst`` and the
clear's buffer. Without delay this path would hold by about +3 ps, 1 ps above
the goal, so the two buffers at the data input serve it too. The flag's
remaining paths start at registers (the ready registers, ``rst`` and the flag
itself) and meet hold with the clock-to-output time. In the shift mode the two scan hops, both on the flop's own leaf, met hold at
FF by +16.4 ps (into the spare's SI) and +21.1 ps (out of its QN) without
delay, above the +2 ps goal, so they get none. Section 6 gives the results
with the buffers.

5 Layers
========

Cell pins lie on M1 (the flop's D, SE and SI on M2), so every new connection
lands with a V1 via on M1. The trial routes of the stage on the 1.3 top gave
the following masks.

============================== ================================= ==========================
Trial                          Masks changed                     Cause
============================== ================================= ==========================
new nets on M2 to M4, cut nets M1, V1, M2, V2, M3, V3, M4,       a joined net whose wire
routed anew                    V4 to V6, M5 to M7                reached M5 to M7 was routed
                                                                 anew
M2 to M4, joined nets kept     M1, V1, M2, V2, M3, V3, M4        tie nets with wire on M4
                                                                 routed anew
M2 and M3, joined nets kept,   M1, V1, M2, V2, M3                none beyond the lowest
cut nets pruned                                                  layers
============================== ================================= ==========================

The last is the plan: new wires on M2 and M3 alone, a joined net keeps its
1.3 wire and gains a branch, and a net that loses a pin keeps its 1.3 wire
less the dead branch to that pin. M1 changes only by the landings of new V1
vias and the removal of old ones on the cut pins. Five masks change (M1, V1,
M2, V2, M3), and the ``[frozen]`` table of the ECO's sign-off lists the other
twelve routing and cut layers, M4 to M9 and V3 to V8, as unchanged.

6 Predictions
=============

The predictions come from the last trial route of section 5, extracted and
timed as the flow times the final layout, and set the goals of the ECO's
sign-off before its first run.

=============================== =================================== ============================
Figure                          Prediction                          Goal
=============================== =================================== ============================
Nets connected or cut           28: 11 new, 10 joined (one of them  ``nets_rerouted`` at most 28
                                also cut), 1 cut, 6 tie nets cut
Cells added, removed, resized,  0                                   0 each
moved
New wire                        293 um (M2 114 um, M3 179 um), 248  none
                                vias; 3 um and 28 vias removed
Setup at SS, new paths          flag input +318 ps, snapshot bit    none
                                +534 ps
Setup at SS, port paths         key_valid +121 ps (1.3: +131),      none
                                value_valid +149 ps (1.3: +158)
Setup at SS, top and flat       unchanged: +71.3 and +67.8 ps       at least +66.3 and +62.8 ps
Hold at FF, new paths           flag input +23.1 ps, from key_valid none
                                +29.8 ps, from value_valid +27.0 ps
Hold at FF, scan hops, shift    +16.4 and +21.1 ps                  none
Hold at FF, top and flat        unchanged: +4.6 and +3.4 ps         at least +2 ps
Block power at TT               under +0.05 mW: 141.47 mW at most   at most 142.5 mW
=============================== =================================== ============================

The flag sets at most once a group and the valid inputs toggle a few times a
group, so the new wires (about 60 fF) draw a few microwatts. The spare flop
was clocked in 1.3 already, so its clock power does not change.

7 Flow
======

The ECO is one scripted stage on the final DEF of the 1.3 top
(``eco/stall.tcl``, with the pin assignments in ``eco/stall_edits.tcl``),
which make runs after the 1.3 build:

#. read the 1.3 top and move each pin of the edit list onto its net;
#. for each net that lost a pin, keep its 1.3 wire less the dead ends that
   led to that pin;
#. in a scratch copy, make every other net special with its wire as special
   shapes, so that the router neither moves nor crosses it, and route the new
   nets and the branches of the joined nets on M2 and M3;
#. splice the new routes into the edited DEF: a new net takes its route, and
   a joined net keeps its 1.3 wire and takes only the elements that the route
   added;
#. apply the same pin moves to the 1.3 database and write each changed
   net's spliced wire into it, so that every other object keeps its 1.3
   order and the abstract stays that of 1.3; check the wiring for opens and
   the routing rules, check that the written wire of each changed net is the
   spliced one, and write the database, the DEF and the netlist.

make then extracts the parasitics, writes the GDS with the tile's 1.3 GDS
streamed in unchanged, and writes the views of 1.4.

The ECO's sign-off configuration (``signoff/attn_array_eco.toml``) includes
the locked limits. Its ``[frozen]`` table starts from the routed 1.3 top and
keeps the base layers, pins and outline, and the layers of section 5. Its
synthesis file for equivalence is the patched RTL's synthesis, run as the 1.3
top's. Its goals are those of section 6. This stage, its make targets
(``eco/eco.mk``) and this configuration belong to release 1.4's commit,
``fed066fe191872df8e24ca13933ad85d715a9921``, which rebuilds them; later
commits carry ECO 2 in the sources.
