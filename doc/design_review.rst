.. ===========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ===========================================================================

===========================
Design Review of the Plan
===========================

1 Review
========

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan step by step, recomputed its
area, timing, clock and power budgets, and kept only faults that it could show
with a failing case. A second reading of the plan then added S1 and S2. Each
fault was fixed in the plan. Section numbers in the table are those of the
plan unless the Attention Array Interface is named.

A finding is serious where the plan as written would give a wrong result or
miss a limit in ordinary operation. It is minor where the fault lies at an
extreme of the formats, in a missing estimate, or in a rule that the plan
implied but did not state.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed in the
following table. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a register at each tile pin, the score chain takes two cycles a
       hop while the key skew gives one. With each query element 1.0, key 0
       all 1.0 and the other keys zero, each half-row score reads 16 for keys
       0 to 3 in place of 64 for key 0. p and v also meet a cycle apart per
       tile, and the south row runs two cycles late.
     - serious
     - Exactly one register per hop. key_in, value_in and bcast_in are
       captured at the pin, score_out leaves a register at the pin, score_in
       feeds the row adder, and the outputs are driven from the input
       registers (section 3.2).
     - review, with one nonzero key row and value row checked in each PE of
       both tile rows and both sides: passes. Flat timing of the hop paths
       on the routed array (runs T6 and A15): passes, +38.2 ps at SS.
   * - R2
     - The north strip registers, clocked from the bare trunk, arrive about
       50 ps after the tap while the tile flops arrive about 250 ps after it.
       Skew reaches about 200 ps, about 1,040 entry-to-tile paths miss hold by
       about 100 ps at the fast corner, and the port registers spread past
       59 ps of the mean.
     - serious
     - The strip registers get local trees balanced to the tile insertion
       below the same tap, as the spine and the SRAMs do (section 9).
     - Insertion and skew script at both corners, the clocks check of
       sign-off, and hold of the entry-to-tile paths in flat timing. The
       own checks pass on runs T6 and A15 (skew 25.6 ps at SS, flat hold
       +10.4 ps at FF), and the clocks check of the top's whole run on A15
       passes (port skew 11.6 ps at SS against 58.8 ps).
   * - R3
     - Taps at about 58, 135, 212 and 289 um along a repeated linear trunk
       (0.32 to 0.42 ps/um at the slow corner) spread the tile clock pins by
       74 to 97 ps, which leaves almost none of the 100 ps of skew to the tile
       trees.
     - serious
     - Each trunk is a balanced tree with the near tiles padded to the far
       ones. Skew is split into 20 ps at the taps, 40 ps in the tile, 30 ps in
       the local trees and 10 ps of margin (section 9).
     - Insertion and skew script, flat from the clk pin, at both corners:
       passes on runs T6 and A15, 402.0 ps and 25.6 ps at SS.
   * - R4
     - Sixteen tiles of about 3,090 um2 of cells, the cells of the spine and
       both SRAMs take about 52,900 um2, while the tiles, spine, strip and
       channels need a core of about 104,000 um2. Counted flat, 54% cannot be
       reached, and the figure is at most about 51%.
     - serious
     - The 54% at the top is the area of the top-level cells over the
       top-level placement area (the core less the tile footprints, the SRAMs
       with halos and the channels), which sizes the spine at about 38 um. The flat figure is
       reported as derived only (section 7.3).
     - Utilization script on the placed tile and top, in CI: passes, 57.4%
       and 53.6% (runs T6 and A15).
   * - R5
     - Beat 7 of slot 3 is accepted in cycle t - 1 and seq_start for slot 3
       in cycle t. The fill read wins over the pending writes and takes the
       old words 29 to 31, so 24 query elements are wrong and nothing reports
       it.
     - serious
     - The fill starts once each accepted query write has landed, and a beat
       accepted in or before the cycle of the accepted start belongs to that
       group (section 3.5, and the Attention Array Interface, section 3).
     - review, with the last beat of a slot loaded in the cycle before
       seq_start of that slot, and in the same cycle, checked bit-exact:
       passes.
   * - R6
     - rst_n held for its minimum length at key 500 or in mid-drain leaves the
       drain unfinished, and the PE clock gates, whose enables reset to idle,
       keep the synchronous reset from the gated registers. The next group
       adds into stale accumulators, and a negative value shifted by 44 still
       leaves -1 LSB. The four-state simulation shows the gated registers
       unknown after reset.
     - serious
     - The first accumulate of each group carries the clear code, the first
       key sets m and l afresh, and rst_n forces each clock gate open
       (sections 2.4, 2.6 and 5).
     - reset_core, with rst_n alone at key 500 and in mid-drain followed by a
       full group checked bit-exact: passes. Four-state simulation on the RTL
       and the routed netlist: passes.
   * - R7
     - With m rounded down, any s - m of at least 0.9542 rounds p to 2.0.
       32,768 keys of equal score then give l = 2^16, which wraps a 25-bit
       sum to zero.
     - minor
     - p may reach 2.0, and l has 26 bits with 17 integer bits (sections 2.2,
       2.5 and 2.6).
     - long, with 32,768 equal scores whose fraction is at least 0.9542,
       checked bit-exact: passes, l = 2^25.
   * - R8
     - The p FIFO holds 24 entries of 56 bits, which is 1,344 scan flip-flops
       and a read select, about 2,700 cells that no unit counted.
     - minor
     - attn_pfifo is planned at 2,700 cells, the top at about 19,700 of its
       own and the spine at about 38 um (sections 6 and 7).
     - Cell count by module from the first synthesis, and the size check of
       sign-off. The first synthesis gave 4,824 cells for the FIFO
       (section 6.1); the size check passes at the tile and at the top
       (33,501 counted cells of A15 against 51,000).
   * - R9
     - Starting the drain at the last key leaves the last p.v products
       unadded in the outer south PEs, since they trail by the FIFO lag, the
       value skew and the extra cycle of the south row.
     - minor
     - The drain starts once the last value row has been accumulated in the
       outermost south PE (section 3.6).
     - review, with the value stream stalled for several cycles at the end
       of a group and checked bit-exact: passes.
   * - R10
     - Five smaller hazards. A group whose scores all lie below -10 must
       still set m at its first key, or l is zero. A crossing data register
       reset during its capture can tear a word. A scan shift must not write
       the SRAMs. The insertion budget leaves only 45 ps of margin. The drop
       at the top depends on a bump model that was not stated.
     - minor
     - The first key sets m whatever its score. Crossings are four-phase
       handshakes with held data registers. ce_in is held low while scan_en
       is high, and while the rst_n pin is low, since the routed netlist's
       chains leave the write register free for up to three edges after a
       shift (found by gate-level simulation of A12). The tile tree is held
       to 250 ps at its slowest flop. The bumps of each rail are 50 um apart
       (section 10).
     - corners, with each score below -20. reset_both, with both resets in
       each cycle of a crossing transfer. Scan shift simulation with the
       query slots unchanged, and the review run on the routed netlist in
       gate-level simulation: fails on A12, passes on A13 and A15.
       Insertion and skew script. The ir check of the top on A15, fed from
       the bumps (finding I5): 0.96% VDD, 0.73% VSS against 1.5%. All pass.
   * - S1
     - The drop run of the top had no stated current for the sixteen tiles.
       A tile enters the top as an extracted timing view, which carries no
       power, so the main current through M7 to M9 would go uncounted while
       both levels pass.
     - serious
     - The drop run of the top takes the power of each tile from the
       workload at its M6 supply pins, and fails if any tile has none
       (section 10).
     - The ir check of the top. Sign-off applies to each copy of a hardened
       block the power of its own run: on A15 each tile carries 6.57 mW
       (105.1 mW of the 143.4 mW), and the drop is 0.96% VDD and 0.73% VSS
       against 1.5%. Sign-off falls back to Liberty power with a note alone
       if the tile's run read another GDS, so the own check
       ``make tile-run-current`` fails the build before the top's run in that
       case; it was seen to fail on a changed GDS and on a missing report.
   * - S2
     - The element order of query words and output beats was open, and the
       mirrored halves make the natural readings conflict. A loader that puts
       element 32 + w in the east lane of word w fills the east half in
       reverse, and drain results sent as they arrive come out with the west
       half reversed.
     - serious
     - The Attention Array Interface, sections 2.3 and 2.5, gives the tables
       from byte lane to element, and the drain results are paired into words
       in natural element order before they enter the output buffer
       (section 4).
     - review and workload, checked bit-exact: pass.

3 Findings on the Implementation
================================

A review of the implementation after both levels first passed sign-off
(tile T6, top A13) found the faults of the following table. Each was fixed
at its cause, and runs/closure.rst records the runs with the figures before
and after. Runs of the top after A13 are A14 (routing stage changed) and A15
(mesh changed); the clean sign-off run is section 7 of that record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The top's configuration listed u_seq.bcast_launch and u_seq.south_stage
       (112 bits) under ``[[retimed]]``, though synthesis moves no register.
       226 compare points of the register check then rested on random runs.
     - minor
     - The entry is gone. The register check on A11's netlist still fails
       these 112 bits (its head word differs for a read pointer past entry
       23), while every netlist of today's flow passes in full. Synthesis
       runs with ``-provable``, which leaves today's netlists bit-identical.
     - rtl check alone on A11 (fails), A13, a synthesis of A11's RTL and a
       black-box synthesis (all pass, no point unproved); rtl check of the
       clean sign-off run.
   * - I2
     - The top's routing stage repaired hold a second time with the case
       analysis on scan_en lifted under the functional constraints, which
       also padded scan enable's own paths.
     - minor
     - The shift constraints are a second timing mode beside the functional
       one in the routing stage, at both corners, so that each repair sees
       both modes. Reading them in place of the functional ones for the
       hold repair was tried and cost 37.7 ps of functional setup.
     - ``make hold-buffers``: 9,764 hold buffers on A13 (7 on scan enable's
       paths), 9,532 on A14 (none). Shift-mode hold in the clean sign-off
       run.
   * - I3
     - Eleven mutant survivors were answered by reading alone (top 8, 9,
       94, 96, 105; tile 18, 91, 94, 96, 102, 106), and the reading of tile
       91, 94 and 102 was wrong.
     - minor
     - A bench of the tile alone checks every PE clock gate enable against
       the ops of its row, and the valid flags and broadcast word through
       resets. A probe bench of the top presets the group counter below the
       bit-17 carry and asserts the invariants behind 8, 9, 96 and 105.
     - Mutant check of the tile: 30 of 30 and 20 of 20, no survivor. Top:
       94 killed by the carry run on the RTL; 8, 9, 96 and 105 equivalent
       under the probes' assertions (runs/bench_mutants.rst).
   * - I4
     - The plan sized the tile at 26,000 cells, against 18,211 synthesized
       (20,741 placed) with ROWS at the top of its range.
     - minor
     - Section 6 gives the measured size and what the estimate assumed.
     - Synthesis of the tile; placed cells of the clean sign-off run.
   * - I5
     - The IR run of the top fed each rail over the whole length of its M9
       straps, not from the bumps of section 10, so the 1.42% of A13 did
       not test the bump model. With the bumps, the mesh of A14 dropped
       2.32% on VDD and 2.87% on VSS at the SRAMs, against 1.5%.
     - serious
     - The IR run takes the bumps as feed points (scripts/bump_sources.py),
       and the M8 and M9 mesh has straps of 1.7 and 2.0 um at 5.4 and
       6.25 um pitch.
     - ir check with the bumps: 0.96% VDD and 0.73% VSS on A15; ir check of
       the clean sign-off run.

4 Review of ECO 1
=================

ECO 1 adds STATUS.HELD (Attention Array Interface, section 4.1) to the top of
release 1.0 as an engineering change on its routed database (ECO plan). Before
the patch was final, the specification, the ECO plan and the draft RTL change
were reviewed against the requirements as the plan was. The review worked the
cases of the change cycle by cycle and in a cycle model of both handshakes at
four clock ratios: the race of HOLD against an accepted start, writes in the
cycle of a control load, HOLD cleared and set again, each reset alone and both
in mid-hold, the first access after each reset, and the three latency bounds.
It found no wrong HELD value at the clocks of section 1, and the findings E1
to E5 below.

The draft counted the phases in a 3-bit register and gated the STATUS read
with CONTROL.HOLD. Its cone took 28 gates from the new synthesis, so the
patch was recast with three flags and a copy of HELD that a CONTROL write
clears, which left the read path of 1.0 unchanged and took 16 gates. A
second review of that form found that it reads the same HELD values, and
added F1 and F2. Section numbers are those of the interface specification
unless the ECO plan is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan counted the fill cells that give their sites to the new cells
       among the removed cells. Each new scan flop alone takes the sites of
       at least 13 fill cells, so about 80 would be removed against a goal of
       12.
     - serious
     - Sign-off's frozen figures leave fill cells out, which a probe run
       showed (every fill cell of the 1.0 top renamed: no change counted).
       The ECO takes the fill out before its edits and places it again after
       routing, and the plan says so (ECO plan, section 2.3).
     - frozen check of the ECO's sign-off: cells_removed counts the 3 gates
       of the old cone alone.
   * - E2
     - The clk cone of ``snapshot_data[66]`` reads ``seq_ready`` and the
       sequencer state at the north end of the spine, about 130 um from the
       ring slice. Tapping the ``seq_ready`` net there hangs a long wire on
       a port path: untapped, its slack at SS fell from +347.9 ps to
       +264.9 ps.
     - minor
     - A start net that a new cell reads from more than 30 um away is tapped
       by a buffer beside its driver, and a port's own net is never tapped
       (ECO plan, sections 2.3 and 4). The record gives the port paths'
       slack before and after.
     - ECO record, section 5: ``seq_ready`` +328.1 ps at SS against
       +347.9 ps on 1.0; slack check of the ECO's sign-off.
   * - E3
     - Nets matched by uniform random simulation alone cannot tell rare
       decodes apart: a CONTROL write is 1 in about one sample in 16,384, so
       it could be matched with the SCRATCH write enable.
     - minor
     - The ring address equals the slice's own in half of the 32,768
       samples, and the cone script stops if any register beyond the five
       planned ones differs. Sign-off's equivalence check proves every
       register of the final netlist against the new synthesis.
     - equiv check of the ECO's sign-off (10,779 registers proved); the
       cone script's list of changed registers (ECO record).
   * - E4
     - Section 4.1 gave the latency with a group running as "not before the
       bound" of the idle case, which reads as a lower bound that the logic
       does not keep (HELD read 1 after 210 ns, bound 246 ns).
     - minor
     - The row gives the later of the two bounds as an upper bound only.
     - held, which checks the upper bounds and no lower one.
   * - E5
     - With ring_clk at 25 MHz and rst_n held for the minimum 64 clk cycles,
       the ring side may raise the next control request only after the
       clk side has opened its ports, so a start can be accepted while a
       stale STATUS still reads HELD = 1.
     - minor
     - Section 5 gives the minimum length of rst_n as 64 clk cycles and at
       least 6 ring_clk cycles, which the clocks of section 1 meet.
     - held_resets, core reset of the minimum length in mid-hold at the
       clocks of section 1, checking that no start is accepted while HELD
       reads 1.
   * - F1
     - The rst_n row said that STATUS keeps its value during the reset, but
       a snapshot loaded in the first two cycles of rst_n low can still be
       copied, and can turn HELD from 0 to 1.
     - minor
     - The row allows that copy and states that any HELD = 1 read during the
       reset is true.
     - held_resets, which checks what a read returns, not that it stays
       constant.
   * - F2
     - The latency row for a running group did not cover a group accepted
       after the write but before HOLD reached the sequencer, to which the
       idle bound would then apply.
     - minor
     - The row covers every group running when HOLD reaches the sequencer,
       including one accepted after the write.
     - held, race and late-start cases.

5 Review of the Area and Power Recovery
=======================================

The recovery plan (Area and Power Recovery, sections 1 to 3), its flow
changes and the figures of its first rebuild (runs A21 and T9) were reviewed
against the requirements by a reviewer with no part in them, who worked the
cases below through the plan: hold at SS and TT as well as FF, the shift
mode's scan-input hops, a correlation that holds at one corner only, a chain
reorder that the scan and equivalence checks would not see, flat timing
across tile edges, and the delay cell at SS. The fix column says what has
been done; a row that says open is open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hold stage repairs on the open extractor's parasitics, but the
       finish stage writes the final SPEF with the router's extraction, which
       then feeds the finish figures, the numeric hand-off constraints and
       the tile's timing models that the top repairs against.
     - high
     - The final SPEF comes from the same extraction as the hold stage's,
       and the finish stage's figures, the timing views and the hand-off read
       it (flow/scripts/9_report.tcl, from runs T11 and A22 on).
     - Sign-off of the next rebuild, against the finish figures per scene.
   * - R2
     - With tile margins of 3, 3 and 2 ps the tile signs off at +2.4 ps at
       FF (T9), and flat timing once read hold inside a tile 4 to 6 ps worse
       than the tile alone, so the flat check could read a miss.
     - high
     - Measure first; raise the tile's final margin by the measured flat gap
       if it is negative. Flat hold at FF read +2.2 ps on A22 with T11 and on
       the release run (T12 with A23), both times at a top-level register, so
       no end inside a tile reads less; the margin stays.
     - make flat-timing at SS and FF on A22 with T11 and on the release run
       (runs/release_1.2.rst, section 4).
   * - R3
     - Padding only the ends under a 2 ps margin leaves many ends near 2 ps,
       while the router's and sign-off's extractions differed by up to
       +16.4 ps on single register hops (run A19b).
     - high
     - The hold stage pads on sign-off's extraction, where the remaining
       difference is the two timers' (the router read 2.2 ps less on A19b's
       worst end). On A22 and T11 at FF in the functional mode, on the ends
       that the flow reads under 10 ps, the flow was at most 0.59 ps more
       optimistic than sign-off, at the SRAM pins, whose clock pin the flow
       had taken as the reference (R6). On the release run (T12, A23), in
       both modes at SS, TT and FF, it is at most +0.06 ps in the top and
       +0.40 ps in the tile, where the flow's reference register at FF is
       not sign-off's: both lie within 0.02 ps of the mean arrival, but
       sign-off's arrives 0.36 ps earlier on its early edge. Every figure
       lies within the final margin of 2 ps.
     - scripts/hold_correlation.tcl and hold_correlation.py on the release
       run's final layouts and sign-off's, every mode and corner
       (runs/release_1.2.rst, section 5).
   * - R4
     - The delay cell adds 34 ps at FF but about 70 ps at SS, and the hold
       repair may take setup slack down to the setup margin of 0 ps; the tile
       signed off at +38.0 ps of setup (T9), under its goal of +42.0 ps.
     - medium
     - Setup repair after the tree and the global route aims at 50 ps
       (T10: +51.7 ps on sign-off's extraction for 9 um2 a tile; T11 +52.3,
       A22 +74.6 at the finish stage).
     - Sign-off setup at SS of the next rebuild.
   * - R5
     - The hand-off constraints come per corner for SS and FF only, while
       sign-off also times TT with its own reference register, and the
       integration notes still describe one file a mode.
     - medium
     - The hand-off constraints come for SS, TT and FF, and the read-back
       covers TT; the integration notes say how the files of 1.2 differ from
       those of 1.1 that they describe.
     - make handoff-check at every mode and corner.
   * - R6
     - The route stage chooses the reference register on placement
       estimates and keeps it after the global route.
     - low
     - The route stage reads the modes again on the global routes'
       parasitics before its repair; a second reading replaces the budgets
       of the first (on A22's and T11's routed layouts it gave the same
       slack as one reading on those parasitics, where keeping the placement
       choice read the tile's setup 1.9 ps better). The SRAMs' clock pins,
       which the timer takes as memories and not as macros, left the
       candidates: on A22 the flow had chosen an SRAM's clock pin at FF
       where sign-off chose a flop. Each stage writes its choice per scene
       (reports/STAGE_reference.rpt).
     - scripts/reference_report.py on the release run (T12, A23): the
       finish stage chose sign-off's register in 10 of the top's 12 scenes
       and clocks and in 4 of the tile's 6; the others are at FF, within
       0.02 ps of sign-off's in mean arrival (runs/release_1.2.rst,
       section 5).
   * - R7
     - Shift hold equals functional hold at every corner in the reports, so
       the scan-input hops are never shown, and the tile's flow has no shift
       mode; a chain reorder would pass the scan shift simulation and the
       equivalence check, which holds scan enable at 0.
     - medium
     - The tile's flow times the shift mode from the routing stage on (T11),
       and the chains stay as stitched (no reorder in this release). The
       finish report gives the worst hold at the scan inputs alone in each
       mode and corner (scan_in_hold_SCENE in reports/9_finish.rpt).
     - make scan-shift, and the finish report of the release run: scan
       inputs at SS, TT and FF +18.7, +8.3 and +2.8 ps in the tile and
       +19.9, +8.9 and +2.7 ps in the top, in both modes.
   * - R8
     - The option that limits hold padding to the ends that miss belongs to
       the router alone, yet stands in a flow script; two documents were
       cited before they existed.
     - low
     - The documents stand, and the hold repair with the router's option
       is in tools/hold_repair.tcl.
     - A search of the flow scripts for router-only options.

6 Review of the Spare Cells
===========================

The spare-cell plan of release 1.3 (Spare Cells for Metal-Only Fixes,
sections 1 to 6), its insertion stage and the layouts of its first builds
were reviewed by a reviewer with no part in them, who worked the cases below
through the plan: each named fix case traced to the spares in the layout,
with its routes and its timing at SS, a spare flop put into use under scan
shift and four-state simulation, the spares under equivalence, the tile's
sixteen copies, and timing, displacement and routing near the clusters. The
fix column says what has been done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The build whose insertion stage saved the legalized placement met
       setup at SS by +12.2 ps on the top against the goal of +53.8 ps: the
       tree stage's hold repair put two delay cells (81 and 108 ps) on
       seq_keys[0] ahead of its port buffer, where the earlier build had
       +147 ps and no delay cell. The later stages started from a placement
       that release 1.2 never had.
     - high
     - The stage finds the registers' places on a legalized placement and
       then returns every design cell to its global place, so the later
       stages start as in 1.2 with only the fixed spares added.
     - Top sign-off of the release build against the setup goal
       (runs/spares_1.3.rst).
   * - S2
     - A fix in one tile instance uses the top's spares, but in the south
       tiles every pin was 41 to 161 um from a top cluster, and the plan
       had no case or goal for such a fix.
     - medium
     - The top adds a cluster on the mid channel beside each south tile's
       north-edge pins (one a tile width). The plan states that the inner
       and outer pins face channels without cells, so a fix on a link
       between tiles of one row needs a metal variant of the tile.
     - make spares: the reach from every north-edge pin of each tile
       instance to the nearest top spare, against 40 um.
   * - S3
     - The scan shift check left spare flops out by name, so a copy of the
       tile netlist with spare_c05_flop_0 joined to a chain shifted
       correctly and still failed (2,458 flops on chains, 2,457 counted).
     - medium
     - A spare flop is left out only while it is unused (scan input and
       enable on a spare tie net, output open); a used one counts with the
       chain.
     - make scan-shift on the base netlists and on a copy with one spare
       flop on a chain (runs/spares_1.3.rst).
   * - S4
     - The plan said that a used spare flop shares its chain neighbours'
       leaf, but spare flops hang on ungated leaves while most chain flops
       in the PE regions sit behind a clock gate; trial hops read 1.4 and
       1.7 ps of shift-mode hold at FF on placement wires.
     - low
     - The plan now says so and pads such a hop with a spare buffer; a
       fix's run gives the scan-input hold at FF in the shift mode.
     - scan_in_hold_ff_shift in the finish report of a fix's run, at least
       +2 ps.
   * - S5
     - Case T1 planned two new flops and a new clock crossing for one more
       STATUS bit, but the netlist keeps every bit of the snapshot and its
       ring-side copy, so a new bit needs only an AO22 and an inverter at
       the snapshot flop's load gate; T1 had set the top's second flop in
       each cluster (39 flops, 14 um2, 0.05 mW).
     - low
     - T1 is traced onto the existing path, and each cluster holds one flop
       for each clock of its grid cell.
     - The plan's case table and the floorplan check's flop count per
       clock.

7 Review of ECO 2
=================

The plan of ECO 2 (ECO 2: STATUS.STALL, sections 1 to 7) was reviewed before
the ECO's first run by a reviewer with no part in it, on a trial run of the
stage on the 1.3 top. The reviewer worked each edge case of the Attention
Array Interface, section 4.2, cycle by cycle through the planned gates and
the existing nets that they join, after simulating each of those nets' cones
on the 1.3 netlist to confirm its function; the spare flop under scan shift
and in the four-state runs; the change against equivalence; the new paths at
SS and FF in both modes; and the trial's wiring against the 1.3 DEF, layer by
layer. The flag's logic, the scan insertion, the four-state runs and the
routing were found sound. The fix column says what has been done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's sign-off configuration froze M1 and left M4 and V3 free,
       against section 5 of the plan. A frozen check of the trial with M1
       in the list failed on 26 nets (new V1 vias land on M1), and a change
       on M4 or V3 would have passed unseen. Its ceiling of 40 rerouted nets
       also lay above the plan's 28.
     - high
     - The ``[frozen]`` layers are M4 to M9 and V3 to V8, and
       ``nets_rerouted`` is at most 28.
     - The frozen check and the goals of the ECO's sign-off
       (runs/eco_2.rst).
   * - E2
     - The patch held only the RTL change. The unchanged bench on the
       patched RTL failed (run ring: STATUS expected 00000003, read
       0000000b), and the runs of STALL that the plan's configuration named
       did not exist.
     - high
     - The patch adds the model's STALL term and the bench's checks of it
       in every STATUS read, with the cases of the interface's section 4.2.
     - The patched bench in both simulators and on the ECO top's netlist,
       and the mutants of the new logic (runs/eco_2.rst).
   * - E3
     - Section 4 said that every path into the flag but the valid inputs'
       starts at a register, but the clear carries the seq_start port. It
       is the worst hold path into the flag (+23.1 ps at FF on the trial),
       and would hold by about +3 ps without the two buffers at the flag's
       data input.
     - low
     - Section 4 names the path and what covers it.
     - The flag's data-input row of the ECO's path report at FF.
   * - E4
     - The integration notes gave chain 34 as 2,648 flops, non-inverting;
       in 1.4 it has 2,649 and inverts, as the scan shift check of the
       trial reads.
     - low
     - The scan table of the integration notes gives 1.4's lengths and the
       polarity of each chain.
     - make eco-own-checks at release 1.4's commit (scan shift on the ECO
       top).

8 Review of the Speed Plan
==========================

The speed plan of the 1 GHz grade (Speed Plan: 1 GHz Grade, sections 1 to
7) was reviewed before any RTL change of release 2.0 by a reviewer with no
part in it. The review worked the tile's partition budgets across every tile
boundary at SS and at FF, the accumulator loop of each instance and the edge
unit loops under the SLVT cap, the claim that no RTL change is needed
against the trial's slacks, and the power and IR drop predictions against
the figures of release 1.4. Timing was read on the finished tile T17 and
the finished top A33, each corner in a session of its own with the port
budgets counted from the register that sign-off chooses, and flat across
the hierarchy at SS and FF. The budgets hold across every boundary: the
worst tile-to-tile hop reads +165.6 ps at SS (score, tile 2 to tile 1), the
worst hold between tiles +60.1 ps at FF, and the narrowest hold at a tile
edge +7.7 ps (tile 4's score_out into ``g_edge[2]``). Every accumulator loop
reads +148.7 ps flat, and its worst path holds RVT and LVT cells alone, so
the SLVT share could rise to the cap without touching it. The edge unit
loops read +183.5 ps or more. The plan makes no RTL change, so the review of
RTL changes against the Attention Array Interface, cycle by cycle, had
nothing to cover. The workload's power run and the static drop were not
run in the review, so power and drop were checked by arithmetic alone. The
fix column says what has been done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Section 3.2 gave rst_n to ``u_query_buf.u_sram.u_ram/ce_in`` as met
       on both sides from the flow's +1.7 ps of setup and +5.1 ps of hold,
       but sign-off's slack check of A30 read -2.9 ps of hold at FF against
       the goal of +2 ps. At about 2 ps of setup at SS for each ps of RVT
       padding at FF, the plan's figures left no room to close it.
     - high
     - The hold stage pads an end that its repair leaves short with one
       SLVT delay cell at the input of the end's driving buffer (A33:
       +12.0 ps at SS and +8.5 ps at FF as sign-off times it), and the top
       pads all hold with SLVT cells (A35: +14.5 ps of setup at the
       output SRAM's ce_in). Section 3.2 gives sign-off's figures and the
       fallback, a guard register beside each SRAM, which would need a
       review against the interface's resets.
     - Sign-off's slack check of the top (hold at FF in both modes);
       make flat-timing (runs/speed_2.0.rst).
   * - G2
     - The flow counts the port budgets from other registers than sign-off
       does, so the plan's port figures were the flow's. On T17 the flow
       times score_out from ``g_row[0].g_pe[0].pe.accumulator_q[1]`` at SS
       and reads +28.5 ps, and sign-off, from
       ``g_row[1].g_pe[1].pe.product_q[35]``, reads +49.1 ps. On A30 the
       two hold figures at ce_in differed by 8 ps, more than the final
       hold margin of 5 ps.
     - medium
     - Not changed in the flow for 2.0 (finding R6 of section 5 stands).
       The plan and the record quote sign-off's figures for the port
       classes, and the top's ends within 10 ps of the margin are read
       again in one session per corner as sign-off reads them.
     - Sign-off's slack check of the tile and the top.
   * - G3
     - The leaf buffers that section 3.3 gave eight spare flops, beside
       the flops on the leaf's net, made them the latest sinks of the flat
       tree. A33 reads 453.2 ps of insertion at SS, at
       ``spare_c41_flop_0/CLK`` behind a buffer of 44.6 ps, and 72.4 ps of
       skew, against section 5's 417.0 and 39.2 ps, within the limits of
       595 and 100 ps. The review's own flat read also found the eight new
       nets, named as their buffers, read only in part from the
       extraction; the project's clock tree check at SS passed on A33 and
       read 453.6 ps and 72.9 ps.
     - medium
     - Each spare leaf buffer stands beside the leaf's driver and shares
       its input, and its net has a name of its own (``_net``). A34 reads
       409.5 ps of insertion and 35.1 ps of skew at SS, and A35 26.5 ps
       of spare flop slew at TT against 28.0 ps for the design's own flops.
     - make clock-tree (SS, TT and FF); make flat-timing.
   * - G4
     - The plan predicts hold for the top and flat alone. Timed as
       sign-off times it, the tile reads +2.4 ps at FF in the functional
       mode and +2.2 ps in the shift mode, both from ``key_in[40]`` to
       ``key_q[40]``, 0.2 ps above the goal, with a final hold margin of
       2 ps in the flow. Sign-off's own slack check of T17 read +2.4 ps in
       both modes.
     - low
     - The record gives the tile's hold in both modes. The tile's margin
       stays at 2 ps, since T17 passes, and a later tile with less would
       take 3 ps.
     - Sign-off's slack check of the tile (hold at FF, both modes).
   * - G5
     - Section 1.2 gave 165 + 765 = 930 ps "with the channel", but the
       channel comes on top, and the 35 ps left of the 965 ps hop must also
       carry the clock difference between the two tiles. The rows cross
       the 8.1 um mid channel, not the 4 um one. The score hop "in tile 0"
       of section 3.2 does not match A33's flat timing, where tile 0's
       score_out feeds the spine (+549.0 ps) and the tile-to-tile score hops
       read +165.6 to +172.5 ps.
     - low
     - Section 1.2 states what the 35 ps must carry and names the mid
       channel for the rows. The record gives the flat hops of the final
       layout.
     - make flat-timing (hops through both tiles).
   * - G6
     - Section 3.2 ruled out an RTL change for the sequencer inputs, but
       the increment of seq_keys can leave the port path with no cycle
       changed: keys_left and values_left would load seq_keys and the
       stream end when the count passes zero. seq_start, which selects the
       load, could only be registered at the cost of a cycle.
     - low
     - Section 3.2 names the cycle-neutral change as the fallback. It is
       not needed: the class reads +43.5 ps on A35.
     - Sign-off's slack check of the top.
   * - G7
     - The power prediction holds: 16 tiles at 6.498 mW, the top's own
       29.4 mW and the SRAMs' 8 mW of release 1.4, scaled by 1.176 and by
       the trial's added cells, give 167.9 mW, and T17's 7.748 mW a tile
       puts the block near 167 mW. Section 6 said the drop rises with a
       current 1.18 times larger (1.13% at the top), while its table gave
       1.15% and 0.24%, which follow from the logic's 1.20.
     - low
     - Section 6 gives the ratio that it uses (1.20 for the logic, the
       SRAMs fixed) and says that the drop was not run on the trial.
     - Sign-off's power and IR drop checks of both levels.
   * - G8
     - The plan cited a record of the grade's runs that had not landed,
       whose draft gave the spare leaf buffers to A31 while the commit of
       the fix gives them to A30. None of T16, T17 and A29 to A33 had a
       row in the table of runs.
     - low
     - The record (runs/speed_2.0.rst) names the run that first carried
       each fix, and every run of the grade has a row in the table of
       runs.
     - The table of runs and the record of the grade.
