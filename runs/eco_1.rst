.. ===========================================================================
.. eco_1.rst : record of ECO 1, STATUS.HELD
.. ===========================================================================

==================
ECO 1: STATUS.HELD
==================

1 Run
=====

Run E1 adds STATUS.HELD (Attention Array Interface, section 4.1) to the final
database of the 1.0 top, run A15, as the ECO plan describes. The tile is run
T6, unchanged. The stage is ``make eco`` at four threads: the patched sources
(``make eco-src``), their synthesis (33,756 cells, against 33,508 for 1.0),
the cone script, and the layout stage ``eco/eco.tcl``, which took under a
minute. Its final DEF has the SHA-256 ``720df646beae1f32``, the same from the
working build at four threads each time it ran. The figures of sections 2 to
4 come from the stage's reports and from the frozen check of the ECO's
sign-off run with ``--record`` (section 5).

2 Cone
======

The cone script compared the two netlists over 32,768 random samples. Five
registers differ, the five of the plan: ``u_ring.snapshot_data[66]`` and
``u_ring.status_copy[2]``, whose next state changed, and the new flags
``u_ring.held_loaded``, ``u_ring.held_taken`` and ``u_ring.held_fresh``. Their
cones were cut at 17 nets of the 1.0 layout, among them the CONTROL write
enable, the control load and acknowledge terms, the snapshot copy enable,
``busy`` and the inverted ``seq_ready``, and 16 gates were copied from the new
synthesis. The old cone of ``snapshot_data[66]`` (``_49356_``, ``_49132_``,
``_49130_``) then drove nothing and was removed.

The cells that the ECO added are listed in the following table.

=========================== ===== =========================================
Cells                       Count Purpose
=========================== ===== =========================================
SDFHx1 scan flip-flops      3     the flags, on the ring_clk chain
gates copied from synthesis 16    next states of the five registers
tap buffers                 4     start nets read from over 30 um away
repair buffers              2     slew on the two long tap nets
=========================== ===== =========================================

3 Frozen Figures
================

The frozen figures of the sign-off run are compared with the goals of the
plan, set before the run, in the following table. The frozen check keeps
ports, pins, pin order, outline, placement and the clock tree, with the new
flops as ring_clk sinks and the three removed gates named as exceptions.

============== ======== ==== ==========================================
Figure         Goal     E1   Note
============== ======== ==== ==========================================
cells_added    30 max   25   3 flops, 16 gates, 6 buffers
cells_removed  12 max   3    the old cone of ``snapshot_data[66]``
cells_resized  none set 0
cells_moved    0        0    every start cell locked in the stage
nets_rerouted  80 max   55   49 nets touched by the edits, the rest
                             moved by the router
============== ======== ==== ==========================================

1.0 has no spare cells, so the change is not metal-only. Fill cells were
taken out before the edits and placed again after routing, so the base
layers change under the 25 new cells. ``make eco-layers`` compares the
routing of every net in the two DEFs: 55 nets changed, with wiring on the
layers in the following table (a net counts on each layer it uses, before or
after). M8 and M9 carry only the supply mesh, which did not change.

===== ======
Layer Nets
===== ======
M1    55
M2    55
M3    54
M4    40
M5    19
M6    5
M7    2
===== ======

4 Scan
======

The three flops joined the ring_clk chain ahead of
``u_ring.scratch[6]``, the chain's flop nearest to them, on the clock leaf
``clknet_leaf_0_ring_clk``. That chain grew from 183 to 186 flops, which the
scan shift check found (section 6); the other 36 chains keep their lengths,
and all 10,779 flops of the top are on chains.

5 Timing and Power
==================

The ECO's sign-off with ``--record`` passed every check (``SIGNOFF PASS
attn_array_eco: 30 passed``; not applicable: antenna, rebuilt, faults,
record). Its worst slack in each mode and corner, and its power on the
workload at TT, are compared with the sign-off of the 1.0 top in the release
run of 1.0 in the following table, written by ``eco/compare.py`` from the two
reports (the worst of all paths, so a figure moves only where a path of the
ECO binds).

::

    ========================== ========== ==========
    Figure                        1.0 A15     1.1 E1
    ========================== ========== ==========
    setup func SS (ps)              +50.5      +50.5
    setup func FF (ps)             +280.1     +280.1
    hold func SS (ps)               +36.2      +36.2
    hold func FF (ps)                +5.2       +5.2
    output_setup func SS (ps)      +205.3     +205.3
    output_setup func FF (ps)      +344.6     +344.7
    output_hold func SS (ps)        +92.6      +92.4
    output_hold func FF (ps)        +42.1      +42.0
    setup shift SS (ps)            +992.9     +971.2
    setup shift FF (ps)           +1087.2    +1071.8
    hold shift SS (ps)              +36.2      +36.2
    hold shift FF (ps)               +5.2       +5.2
    output_setup shift SS (ps)    +5619.3    +5619.3
    output_setup shift FF (ps)    +5758.6    +5758.7
    output_hold shift SS (ps)       +92.6      +92.4
    output_hold shift FF (ps)       +42.1      +42.0
    power at TT (mW)               143.44     143.44
    ========================== ========== ==========

Only the setup of the shift mode moved: its worst path now starts at
``u_ring.snapshot_data[66]``, whose next state the ECO changed, and still has
971.2 ps in hand at SS. The sequencer ports and the new snapshot bit, timed by
``make eco-port-slack`` in the flow's timer with the final parasitics, are
given in the following table.

================================ ============= ============= ============= =============
Path                             Setup SS, 1.0 Setup SS, 1.1 Hold FF, 1.0  Hold FF, 1.1
================================ ============= ============= ============= =============
to port ``seq_ready``            +347.9 ps     +328.1 ps     +37.6 ps      +44.6 ps
to port ``seq_done``             +344.9 ps     +344.7 ps     +38.5 ps      +38.5 ps
to ``u_ring.snapshot_data[66]``  +478.5 ps     +368.0 ps     +39.4 ps      +38.4 ps
================================ ============= ============= ============= =============

6 Own Checks
============

The own checks of the ECO top ran in the release run of 1.1
(runs/release_1.1.rst), on the final netlist and parasitics of E1 with those
of T6, and ended as the following table gives.

================================ ===== =========================================
Check                            Ended Figures
================================ ===== =========================================
flat timing, SS and FF           pass  setup +38.2 ps at SS, hold +10.4 ps at
                                       FF; every accumulator loop +150.0 ps
                                       at SS (+150.1 at rank 4), +643.4 ps at
                                       FF; edge loops +185.1 ps or better at SS
clock tree, SS, TT and FF        pass  clk insertion 402.0, 305.7 and
                                       251.6 ps, skew 25.6, 20.3 and 17.5 ps;
                                       ring_clk insertion 73.4, 53.4 and
                                       42.5 ps, skew 2.4, 2.2 and 2.2 ps
scan shift, all 37 chains        pass  chain 36 (ring_clk) 186 flops, the
                                       others as in 1.0; 10,779 top flops on
                                       chains, equal to the netlist
four-state run, RTL and netlists pass  the patched RTL, and the netlists of
                                       E1 and T6
floorplan, utilization           pass  66.7% at placement with the ECO's
                                       cells (section 7)
channels, SLVT share             pass  4.32 um channels; SLVT 1.5% of the
                                       final cells
hold buffers                     pass  9,543, as on A15 (one buffer counted
                                       as data+logic that fed data alone)
================================ ===== =========================================

The ring_clk tree gained three sinks on one leaf: its insertion at SS rose
from 72.4 to 73.4 ps and its skew from 1.5 to 2.4 ps. Every clk figure equals
that of A15.

7 On the Way
============

The first form of the logic counted the phases of section 4.1 in a 3-bit
register and gated the STATUS read with CONTROL.HOLD. Its cones took 28 gates
from the new synthesis, which with the flops and any buffer would have met
the goal of 30 cells with nothing to spare. The form with three flags and a
copy of HELD that a CONTROL write clears reads the same values (second
review, design review section 4) and took 16 gates.

The first layout repaired the start nets that the copied cones read as well.
Repair then added 11 buffers on 10 nets, most of them slew repairs of the
router's rule for nets over the tiles, 30 cells in all. Keeping those nets
from repair left 20 cells, but the long new branch from the ``seq_ready``
inverter to the ring slice cut the slack of the ``seq_ready`` port path at SS
from +347.9 ps to +264.9 ps (design review E2). The tap buffers of E1 bring it
back to +328.1 ps, for 5 more cells.

The floorplan and utilization checks of 1.0 judge the placed design against
the placement ceiling of 70%. On the final DEF of either top they read 77.1%,
since it holds the clock tree and the hold buffers of routing, so the ECO's
checks take the placed 1.0 top and add the cells that the ECO adds and
removes (66.7% with 2.5 um2 added and 0.25 um2 removed). Fed the final 1.0
DEF as its placed top, the check fails at 77.1%, as it should.

8 Mutants
=========

Fifteen mutants of the new logic were made by hand in the RTL and run through
the 12 runs of the bench (Verilator, as sign-off builds it). The following
table gives the runs that fail on each, with the final bench.

======================================================= ========================
Mutant                                                  Failing runs
======================================================= ========================
M01 ``held`` without ``~seq_ready``                     none, equivalent
M02 ``held`` without ``~busy``                          held, reset_ring
M03 ``held`` without ``hold``                           held_resets
M04 HELD copied without ``held_fresh``                  held, held_resets
M05 a CONTROL write keeps the copy of HELD              held, held_resets
M06 one copy after the acknowledge, not two             held, held_resets
M07 ``held_taken`` set without ``held_loaded``          held, held_resets
M08 the CONTROL write decoded at any address            held, reset_ring
M09 the CONTROL write decoded without the hit           held
M10 a read of CONTROL also clears the flags             held, reset_ring
M11 ring_rst_n leaves the flags set                     held_resets
M12 ``held_loaded`` set on request low, acknowledge     none, equivalent
    high
M13 ``held_taken`` set before the acknowledge           held, held_resets
M14 ``held_fresh`` set on the request's fall            held, held_resets
M15 ``held_fresh`` taken from ``held_loaded``           held, held_resets
======================================================= ========================

M01 differs only in the cycle in which HOLD arrives with ``seq_ready`` still
high, and a snapshot loaded then is at most the first copy after the
acknowledge, which copies HELD as 0. M12 sets ``held_loaded`` in the cycle
just before the next load, so the transfer that it counts still carries the
present HOLD. Both are equivalent at the ports.

M06, M07 and M13 to M15 survived the bench as first written, because they
only make HELD read 1 sooner, and the value is true when it comes. Section
4.1 has the first copy after the acknowledge read HELD as 0, so the bench now
takes the arrival of HOLD from the fall of ``seq_ready`` and fails a HELD = 1
answered less than 10 ring_clk cycles less one clk cycle after it, and sweeps
the clearing write through the six cycles of the control handshake. M07 was
first thought to copy a stale HELD = 1: the sweep showed that the two
handshakes keep a fixed phase, so the clear always reaches the clk side
before the snapshot that M07 copies, and M07 too only reads 1 early.

The sign-off run with ``--record`` drew its own sample from the patched
design, and caught 29 of 30 mutants and 15 of 20 control mutants (96.7% and
75.0%, bars 85% and 70%). Its control survivors were 94, 96 and 106 (the
carry of GROUPS at bit 17, the tile's ACC decode and the WRITE term of
``seq_done``, as in release 1.0), and 101 and 109, the snapshot copy
condition held at 1 in the logic of CYCLES and of STATUS. With that
condition held at 1 the ring side copies the snapshot register every cycle,
and a value can be read about two ring_clk cycles sooner than the handshake
allows. The bench now fails any STATUS, GROUPS or CYCLES value read less than
two ring_clk cycles less two clk cycles after the array took it, which
catches 109 in the held run; 101 stays uncaught, since CYCLES is read too
seldom right after it changes, and stands as a survivor. The release run of
1.1 drew its sample with the final bench: 30 of 30 mutants and 16 of 20
control mutants caught (100.0% and 80.0%), with 94, 96, 101 and 106 as the
control survivors.
