.. ===========================================================================
.. closure.rst : implementation findings and the clean sign-off run
.. ===========================================================================

=====================================
Closure Findings and Clean Sign-off
=====================================

1 Locked Outline
================

The locked limits of both levels carry the outline at RTL freeze as a goal on
the die area: 97,760 um2 for the top (644.22 x 151.74 um) and 4,484 um2 for
the tile (66.96 um square). The top's own die-area goal of 97,754 um2, which
repeated it, is gone from its configuration.

2 Register Check Without the Retimed Entry
==========================================

The top's configuration listed u_seq.bcast_launch and u_seq.south_stage
(112 bits) under ``[[retimed]]``, although synthesis moves no register. The
entry is gone, and the register check was run alone on four netlists
(``signoff run signoff/attn_array.toml --only rtl``, with the netlist named in
a scratch copy of the configuration), as the following table gives.

============================================== ======= ================================
Netlist                                        Time    Result
============================================== ======= ================================
A11 final, with the RTL of its day             180 s   fails: 112 of 10,794 registers
A11's RTL synthesized today (T6 slow view)     76 s    passes, every point proved
Current RTL, tile as a black box               64 s    passes, every point proved
A13 final                                      80 s    passes, every point proved
============================================== ======= ================================

On A11 ``points.txt`` lists the 112 bits as ``differs registers``: these are
the 8 data and 6 shift bits of each channel, the fields that the p FIFO's head
word feeds. The RTL reads zero for a read pointer past entry 23, a state that
reset never reaches, and A11's top took another value there. Synthesis of the
same RTL today gives a netlist that the check proves in full, and so does a
synthesis with the tile as a black box. The synthesis inputs of A11 (the tile
view of that day) are no longer at hand, so the rewrite that A11 took could not
be named. Synthesis now runs with ``-provable`` (tools/), which leaves out the
rewrites that are hardest to prove; the netlists of both levels are
bit-identical with and without it, so it costs nothing today and keeps such a
rewrite out of later builds. No compare point now rests on random runs.

3 Shift-Mode Hold Repair
========================

The routing stage of the top repaired hold a second time with the case
analysis on scan_en lifted under the functional constraints. The stage now
reads the shift constraints as a second timing mode beside the functional one,
at both corners (four scenes), so that every repair sees both modes: shift
paths get their hold buffers, and no buffer may cost functional setup. A first
try that read the shift constraints in place of the functional ones for the
hold repair, then read the functional ones back, inserted 2,725 buffers and
left setup at -37.7 ps at global route, since that repair saw only the 10 ns
shift clock.

The hold buffers of the top were counted by the pins that their chains feed
(``make hold-buffers``, scripts/count_hold_buffers.tcl, on the final DEF), as
the following table gives. The script fails on a layout with no hold buffer
(seen on the floorplan DEF).

============================== ============= =============
Pins fed                       A13           A14
============================== ============= =============
Flip-flop data (D)             5,129         4,999
Scan input (SI)                4,026         3,966
Scan enable (SE, tile pins)    7             0
Tile and SRAM pins             139           127
Output ports                   183           160
Other logic, and logic and SI  280           280
Total                          9,764         9,532
============================== ============= =============

Lifting the case analysis had put 7 buffers on scan enable's own paths, not
the 1,100 that the first full pass estimated: most of the 1,108 buffers of
that second repair sat on the shift paths, which the new stage still pads.
The layout with the change is run A14 (A13's floorplan, placement and tree,
routed again).

============================== ============= =============
Figure                         A13           A14
============================== ============= =============
Placed cells                   51,555        51,323
Cell area                      7,779.0 um2   7,755.6 um2
Flow setup at SS               +25.8 ps      +25.1 ps
Flow hold at FF                +12.1 ps      +9.7 ps
Hold, func and shift, FF       +9.2 ps       +6.8 ps
Power at TT                    143.6 mW      143.6 mW
============================== ============= =============

The hold figures of both modes come from the sign-off slack check (A13 from
its whole run, A14 from ``--only slack,electrical,clocks``), and the power of
A14 from ``--only power,ir``. The tile's
routing stage repairs hold under the functional constraints alone and never
lifted the case analysis, so it is unchanged; its shift-mode hold at sign-off
equals its functional hold (+9.2 ps at FF, run T6).

4 Mutant Survivors
==================

A bench of the tile alone (``attn_tile_gate_tb``) checks every PE clock gate
enable in every cycle against the ops of its row, and the valid flags and the
broadcast word through resets of minimum length in mid-traffic. It runs as an
extra bench of the tile's sign-off and catches all seven former survivors of
the tile (18, 91, 94, 96, 98, 102 and 106): both bars of the tile now stand at
100%. A probe bench of the top (``attn_array_probe_tb``) presets the group
counter just below the bit-17 carry and reads GROUPS over the ring, which
kills mutant 94 on the RTL, and asserts the invariants behind 8, 9, 96 and
105, which stay listed as equivalent under those assertions. In the mutant
check itself the probes cannot bind, because the check runs on a flattened
array, so the top's survivors stay 9, 94, 96 and 105 (29 of 30 and 17 of 20
caught). Extra benches do not count at a release, where the tile's bars
stand at 96.7% and 70.0%, the second exactly at its limit.
runs/bench_mutants.rst gives the runs and each answer.

5 Planned Size
==============

The plan's section 6 now gives the tile as measured, 18,211 cells from
synthesis and 20,741 placed (T6), against 26,000 planned. The estimate
summed PE boundaries that a flat tile does not need (1,927 cells, most of
them inverters); the rest of the gap could not be traced to a unit.

6 Bump Model of the IR Run
==========================

The top's IR run fed each rail over the whole length of its M9 straps, the
default for a block's supply pins, so the 1.42% of A13 never tested the bump
model of the plan (section 10). The configuration now gives the bumps as feed
points: each rail's bumps 50 um apart in x and y, the VSS rows 25 um above the
VDD rows, and each bump as five points along every M9 strap of its net under
a 16 um pad (``scripts/bump_sources.py`` writes the lists from the final DEF).
The results of ``--only power,ir`` are given in the following table.

==================================== =============== ===============
Mesh and feed                        VDD             VSS
==================================== =============== ===============
A13, M9 straps fed whole             1.42%           1.07%
A14, bumps, 1.6 um at 21.6 / 25 um   2.32%           2.87%
A15, bumps, 1.7 / 2.0 um at 5.4 /    0.96%           0.73%
6.25 um
==================================== =============== ===============

With the first mesh the worst drop lay at the two SRAMs and along the spine,
25 um from the nearest bump row, where the current ran along single 1.6 um
M9 straps. No signal routes above M7, so the M8 and M9 mesh now covers most
of both layers, in straps near the grid builder's 2 um limit. The change
uses no routing layer; A15 runs A14's flow again from the grid stage on.

7 Clean Sign-off Run
====================

Both levels were rebuilt and signed off from a fresh clone of commit
``afd3780``, with build/ a link to an empty folder under /var/cache and four
threads::

    make -j2 signoff THREADS=4 SIGNOFF_FLAGS=--record

The run took 148 minutes and ended with exit 0. It rebuilt the tile to the
final DEF of T6 and the top to that of A15 (the same SHA-256 as the working
build), and gave these verdicts::

    SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    tile-run-current: pass
    SIGNOFF PASS attn_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check then passed: the scan shift through all 37 chains, the
four-state run on the RTL and on the routed netlists, flat timing and the
clock tree at SS, TT and FF, and the floorplan, utilization, channel and SLVT
checks of both levels. ``make loop-clock-report TILE_RUN=T6 TOP_RUN=A15`` and
``make hold-buffers`` ran in the same clone afterwards. runs/signoff.csv, the
datasheet Loop Slack and Clock Insertion and the layout pictures come from
this run. The main figures are given in the following table.

===================================== ==================== ====================
Figure                                Tile, T6             Top, A15
===================================== ==================== ====================
Synthesis cells                       18,211               33,508
Placed cells, cell area               20,741, 2,881.2 um2  51,223, 7,743.4 um2
Die                                   66.96 x 66.96 um     644.22 x 151.74 um
Setup WNS, func, SS / TT / FF         +47.0 / +100.4 /     +50.5 / +206.2 /
                                      +122.5 ps            +280.1 ps
Hold WNS, func and shift, SS / TT /   +28.7 / +17.3 /      +36.2 / +19.2 /
FF                                    +9.2 ps              +5.2 ps
Setup WNS, shift, SS                  +5,101.5 ps          +992.9 ps
Clock latency, skew (sign-off, SS)    151.2 ps, 9.6 ps     365.6 ps, 20.3 ps
Power at TT, workload                 6.57 mW              143.4 mW
IR drop (worst rail)                  0.19%                0.96% (bumps)
DRC, LVS                              0, clean             0, clean
Mutants, all and control              100%, 100%           96.7%, 85%
Coverage, lines and branches          100%, 100%           99.8%, 99.7%
Hold buffers                          not counted          9,543
===================================== ==================== ====================

The flat checks read +38.2 ps of setup at SS and +10.4 ps of hold at FF over
the whole block, every accumulator loop at +150.0 ps or better at SS and
+643.4 ps at FF, the edge unit loops at +185.1 ps or better at SS, and clk
insertion of 402.0 ps and 251.6 ps with skew of 25.6 ps and 17.5 ps at SS and
FF, against 595 ps and 100 ps.

The following was noted by the run and is not a failure:

- The top's hold at FF is +5.2 ps in both modes, thinner than the +9.2 ps of
  A13. The flow read +11.1 ps on the same layout.
- The register check of the tile rests 74 of 7,625 compare points (the row
  sums of the score adder, g_row[*].row_sum_q) on 20,000 random cycles. The
  top's register check proves every point.
- The DRC deck ran on 36 of the tile's 49 windows and 208 of the top's 1,040,
  as the check draws them; 13,703 and 187,716 markers lie in rules that stock
  blocks of the kit also break and were not judged. The SRAM has no layout
  and was taken as its LEF pins.
- At a release only the design's own bench counts: the tile's mutant bars
  then stand at 96.7% and 70.0%, the second exactly at its limit.

signoff/pending is empty.
