.. ===========================================================================
.. eco_held.rst : ECO 1, STATUS.HELD on the released top
.. ===========================================================================

==========================
ECO 1: STATUS.HELD
==========================

1 Change
========

Release 1.1 adds STATUS bit 2, HELD, to the top of release 1.0. Its behaviour
is given in section 4.1 of the Attention Array Interface. The tile, the
floorplan, the clock tree and every port stay as released. The change is made
on the routed top of release 1.0 as an engineering change order (ECO), so the
1.0 layout stays buildable and signed off, and 1.1 differs from it only in the
cells and wires that this plan names.

The RTL, reference model and testbench changes form one patch,
``eco/held.patch``, which the build applies to a copy of the sources. The
sources of release 1.0 stay unchanged.

2 Logic
=======

2.1 clk domain
--------------

The condition of section 4.1 is ``held = hold & ~busy & ~seq_ready``, from
three existing register groups: ``u_ring.hold``, the sequencer state
``u_seq.state[2:0]`` (``busy`` is a state other than IDLE) and the port
register ``u_seq.seq_ready``. It enters STATUS bit 2 of the snapshot register
``u_ring.snapshot_data[66]``. That register exists in 1.0, since synthesis
keeps every register, and loads a constant 0 there. The ECO changes only its
next-state cone, from ``load ? 0 : q`` to ``load ? held : q``.

2.2 ring_clk domain
-------------------

``u_ring.status_copy[2]`` copies ``snapshot_data[66]`` in 1.0. The ECO
changes its next-state cone: a write to CONTROL clears it, and a snapshot
copy loads ``snapshot_data[66] & held_fresh`` in place of
``snapshot_data[66]``. The read path of STATUS is unchanged. Three new
registers, ``u_ring.held_loaded``, ``u_ring.held_taken`` and
``u_ring.held_fresh``, are the flags of section 4.1. A CONTROL write and the
ring reset clear them, and each is set by the following event once the flag
before it is set:

================== ====================================================
Flag               Set by, in 1.0 terms
================== ====================================================
held_loaded        request and synchronized acknowledge low, the load
                   of ``control_data``
held_taken         request and synchronized acknowledge high, the fall
                   of ``control_req``
held_fresh         a snapshot copy, the load of ``status_copy``
================== ====================================================

The CONTROL write is hit, write and address 0, the enable of
``control_hold``. Every signal of the table exists in 1.0.

2.3 Cone and cells
------------------

The patched RTL is synthesized as 1.0 was. The ECO takes from that netlist
the next-state cones of the changed and new registers: ``snapshot_data[66]``,
``status_copy[2]`` and the three flags. The two netlists are first simulated
with the same 32,768 random samples on their common inputs (register
outputs, ports and macro outputs), with the ring address equal to the
slice's own in half of them, so that the decodes behind a hit are exercised
(a CONTROL write is then 1 in about one sample in 256). A register whose
next state differs, or that is new, must be one of those five, or the ECO
stops. Each cone is then traced back from the register's D pin and cut at
every net whose simulated function equals a net of the 1.0 layout, so the
signals of the tables above come from the 1.0 layout. The rest of each cone
is copied into the database. The gates of the old cones that then drive
nothing are removed. A match by simulation alone could join two rare
decodes, so sign-off's equivalence check of the final netlist against the new
synthesis, a proof over every register, decides whether the result is right.

The plan predicts the following, and the goals of the ECO's sign-off are set
from it before the run. Sign-off's figures leave fill cells out: they are
taken out before the ECO and placed again after it.

===================== ========== ===========================================
Figure                Goal       Basis
===================== ========== ===========================================
cells_added           30 at most 3 scan flip-flops, about 10 gates of the
                                 flags, 2 to 4 gates each for the new cones
                                 of ``snapshot_data[66]`` and
                                 ``status_copy[2]``, and up to 8 hold or
                                 repair buffers
cells_removed         12 at most The old cone gates of ``snapshot_data[66]``
                                 and ``status_copy[2]`` that drive nothing
                                 else
cells_moved           0          No start cell moves
nets_rerouted         80 at most About 35 nets of the new cells, the nets
                                 whose pins change (D pins, scan links, the
                                 clock and scan enable leaves), and the
                                 neighbours that the router moves to make
                                 room, about one for each new pin
===================== ========== ===========================================

1.0 has no spare cells, so the change is not metal-only. New cells take the
sites of fill cells, so the base layers change under them, and their wires
may use M2 to M7 as the 1.0 routing does.

3 Scan
======

The three new flip-flops are scan flip-flops (SDFHx1, as every flop of the
top) on ring_clk, so they join the ring_clk chain (``scan_in[36]`` to
``scan_out[36]``), inserted after the chain's flop nearest to them. That
chain grows by three, and every other chain keeps its length. The scan enable
and the clock pins join the nearest existing scan enable and ring_clk leaf
nets. The scan shift check runs through all 37 chains with these lengths.

4 Timing
========

The new logic is small. On clk, the cone of ``snapshot_data[66]`` is two or
three gates, but its inputs, ``seq_ready`` and the sequencer state, stand at
the north end of the spine and the ring slice at the south end, about
130 um apart. ``seq_ready`` is also a port with little slack in 1.0, so the
new load is taken from the register side, never from the port's net, and the
record gives the slack of the ``seq_ready`` port path before and after. On
ring_clk, at 10 ns, setup is not at risk. Hold is: each new flop has short
paths from its neighbours in both modes, so hold is repaired at both corners
and both modes with the 1.0 margin of 15 ps, with buffers on the new paths
alone. The new flip-flops are clock sinks of the ring_clk tree, which is
otherwise unchanged. Setup and hold at SS and FF in both modes, and power at
TT, are reported for 1.0 and 1.1 side by side in the ECO record.

5 Flow
======

The ECO is one scripted stage on the final database of 1.0:

#. read the 1.0 final database and the cut and copy lists computed from the
   two netlists;
#. create the copied gates and the new flip-flops, connect them, rewire the
   D pins of the changed registers and remove the dead gates;
#. stitch the new flops into the ring_clk chain;
#. place each new cell on the fill cells nearest to the pins it connects,
   every start cell locked;
#. repair timing and hold on the new nets only;
#. route the changed nets incrementally, then fill, write the database, the
   GDS, the netlist, the parasitics and the views.

Sign-off runs on its own configuration, with a ``[frozen]`` table whose start
is the final database of 1.0. It keeps ports, pins, pin order, outline,
placement and the clock tree, with the exceptions that this plan names: the
new flops as clock sinks, and the removed gates and fill cells.
