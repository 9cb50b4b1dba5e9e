.. ===========================================================================
.. integration.rst : integration notes of the attention array macro
.. ===========================================================================

=================
Integration Notes
=================

1 Block
=======

The attention array (``attn_array``) is delivered as a hard macro of
644.22 x 151.74 um. It holds sixteen instances of the hardened tile
(``attn_tile``) and two SRAM instances whose layout integration supplies
(section 8). It runs on the core clock ``clk`` at 850 MHz and on the register
ring clock ``ring_clk`` at 100 MHz, which is asynchronous to it, and has two
modes, functional and scan shift. Signals are routed on M1 to M7, and M8 and
M9 carry the power mesh and the supply pins.

The block is delivered as release 1.4: tile run T15 with the top E2, which
is top run A28 of release 1.3 with ECO 2 made in its metal layers alone
(runs/release_1.4.rst, runs/eco_2.rst). ECO 2 adds STATUS bit 3, STALL,
which tells a group that waited for its key or value stream from one that
never did (the Attention Array Interface, section 4.2). It adds no port and
no crossing, and changes no cell, place, fill, pin or outline: 1.4 replaces
1.3 with the same abstract, base layers and floorplan, and only the masks
M1 (via landings), V1, M2, V2 and M3 differ. Both releases passed sign-off at
both levels. The figures here were measured on T15 with E2, or on T15 with
A28 where a table names A28; the sign-off of E2 read every clock, power, drop
and port figure of A28 again unchanged (runs/eco_2.rst, section 5). Release
1.3 has the function, the outline, the pins, the floorplan and the
constraints of release 1.2, and holds spare cells in the base layers of both
levels (section 9); its abstracts are byte for byte those of 1.2, and those
of 1.4 byte for byte those of 1.3. Release 1.2 has the function of
release 1.1, with STATUS.HELD (the Attention Array Interface, section 4.1),
with a layout rebuilt with fewer hold buffers (runs/recovery_1.2.rst).
Release 1.0 reads STATUS bit 2 as zero, and releases up to 1.3 read bit 3 as
zero. The views of releases 1.0, 1.1 and 1.2 are made at their own commits,
and those of 1.3 at this commit with ``make handoff RELEASE=1.3``.

The ports, transfers and registers are specified in the Attention Array
Interface.

2 Views
=======

``make handoff`` builds the top to GDS with its views and collects them in
``build/handoff``, with the SHA-256 checksum of every file in
``build/handoff/SHA256SUMS``. The files are listed in the following table.

================================== ===========================================
File                               Contents
================================== ===========================================
attn_array/attn_array.gds          merged layout, with the tile's layout in
                                   each tile instance and the SRAM cells
                                   empty
attn_array/attn_array.lef          abstract with outline, pins and
                                   obstructions
attn_array/attn_array_slow.lib     timing model at SS
attn_array/attn_array_typical.lib  timing model at TT
attn_array/attn_array_fast.lib     timing model at FF
attn_array/attn_array.v            routed netlist, fill and tap cells left
                                   out
attn_array/attn_array.spef         parasitics of the top level's own nets
attn_array/attn_array.MODE.CORNER  constraints of each mode (func, shift)
.pin.sdc                           and corner (ss, tt, ff), with each port
                                   budget counted from a named register
                                   clock pin
attn_array/attn_array.MODE.CORNER  the same constraints with that pin's
.sdc                               arrival as a number
attn_tile/                         the same views of the tile, for a flat
                                   look inside the macro
================================== ===========================================

Each timing model is extracted from the routed layout with its parasitics, at
one corner in a session of its own. It leaves out the port driver of the
constraints, which would be counted into every arc, and their derates, which
the level above applies to the model's arcs. The area that a timing model
states is the area of the cells inside it (54,654.7 um2 for the top,
2,872.7 um2 for the tile, spares included), not the macro's footprint: the footprint is the abstract's
outline, 644.22 x 151.74 um (97,754 um2) for the top.
The hand-off constraints are written by the timing tool from the final
database, with every reference resolved: they source no file and name no
procedure. Each port budget of the specification counts from the clock arrival
at the register nearest the mean arrival (section 3). That register differs
from corner to corner, so each file holds one mode at one corner, and a timer
that loads several corners in one session must give each corner its own file.
The constraints come in two forms.

- ``LEVEL.MODE.CORNER.pin.sdc`` names that register's clock pin
  (``-reference_pin``). A timer then credits the clock path that the pin
  shares with the launching or capturing register, as the flow does, and
  reads the flow's figures. It is the form to use with a timer that the
  read-back below shows to agree.
- ``LEVEL.MODE.CORNER.sdc`` gives the pin's arrival at that corner as a
  number: inputs launch at its late arrival for setup and its early one for
  hold, and outputs are captured at its early arrival for setup and its late
  one for hold. Without the shared path's credit a port path reads up to the
  derate of that path worse, never better: 8.6 ps of setup at SS on the
  tile's outputs in the read-back of release 1.3. It is the form for a timer that takes a reference
  pin otherwise: in the read-back of release 1.1 the open timer captured the
  tile's outputs at another arrival of the pin and read their setup at FF
  11.8 ps better than the flow.

In shift mode, scan enable holds the test enable of the tile's 16 clock
gates at 1. The open timer then passes no rising edge through the gates and
leaves the registers behind them untimed; the flow's timer and sign-off time
them. A timer that reads shift mode must pass the clock through those gates,
or the tile's shift-mode hold at the registers behind the gates is not
seen.

3 Clock Latency
===============

The clock reaches the registers through two balanced trunks from the clk pin
at north center (the plan, section 9). The latency measured flat from the clk
pin to the clock pin of every flip-flop and of both SRAMs is given in the
following table. Each arrival is taken midway between its early and late
value, where the 5% derates cancel, and skew is the spread of those arrivals.

======== ======= ========== =========== ========== ==========
Clock    Corner  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)
======== ======= ========== =========== ========== ==========
clk      SS      341.6      357.3       379.2      37.6
clk      TT      259.2      272.9       291.7      32.5
clk      FF      213.1      225.6       242.8      29.7
ring_clk SS      63.6       64.4        64.9       1.3
ring_clk TT      46.2       46.9        47.4       1.2
ring_clk FF      36.7       37.5        38.1       1.4
======== ======= ========== =========== ========== ==========

These figures come from ``make clock-tree`` (part of ``make own-checks``) on
T15 with A28, and the datasheet Loop Slack and Clock Insertion (section 4)
gives them with their limits. The latency at the SRAM clock pins takes the
pin load of the SRAM's typical-only model. The spare flops count among the
flip-flops: each hangs on a leaf of the tree (section 9).

The port budgets of section 4 count from the mean clock arrival at the top
level's own registers. The constraints name as the reference of every port
delay the register whose arrival lies nearest that mean at the corner of the
file, and the clock check of sign-off on A28 measured the mean and the spread
of the port registers around it as the following table gives. That check
counts the top level's registers alone, with the tiles as timing models.

======= ================== ==================================== ==========
Corner  Mean arrival (ps)  Farthest port register from it (ps)  Limit (ps)
======= ================== ==================================== ==========
SS      356.4              17.3                                 58.8
TT      273.3              13.2                                 58.8
FF      227.1              10.9                                 58.8
======= ================== ==================================== ==========

The flow and the hand-off constraints choose the register at each corner on
the final extraction, as sign-off does. Many registers lie within a fraction
of a picosecond of the mean, and the two chose the same ring_clk register at
every corner but different clk registers: the hand-off names
``u_entry.key_capture[492]``, ``[493]`` and ``[505]`` at SS, TT and FF, whose
arrivals lie within 0.07 ps of the mean above. The top's worst hold at FF
reads +5.1 ps with the hand-off constraints and +4.6 ps in sign-off, on a
path to an SRAM data input that no reference enters, and setup at SS +70.8
and +71.3 ps (runs/release_1.3.rst, section 5).

The core's shared buffer and writeback unit exchange the key, value, query and
output streams with the block unretimed. Their registers must therefore be
clocked at the same latency as the reference at each corner, because every
budget of section 4 assumes that both ends see the clock edge at the same
time. ring_clk has a latency of its own, given above, against ring port
budgets of 4.5 ns.

4 Port Budgets
==============

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF in
the block's timing, and each delay counts from the reference of section 3. An
input delay is the latest arrival at the pin after the clock edge, and an
output delay the time that the outside needs after the pin. The budgets of the
functional mode are listed by interface in the following table.

================== ====================================================== ========== ========= ==========
Interface          Ports                                                  Clock      Max (ps)  Min (ps)
================== ====================================================== ========== ========= ==========
Key, value, query  key_valid, key_data, key_scale, value_valid,           clk        530 in    0
                   value_data, value_scale, query_valid, query_slot,
                   query_data, query_scale
Stream ready       key_ready, value_ready, query_ready                    clk        590 out   0
Output stream      out_valid, out_data, out_last                          clk        640 out   0
Output ready       out_ready                                              clk        590 in    0
Sequencer          seq_start, seq_slot, seq_keys                          clk        590 in    0
Sequencer          seq_ready, seq_done                                    clk        590 out   0
Reset and scan     rst_n, scan_en, scan_in[35:0]                          clk        590 in    0
Scan out           scan_out[35:0]                                         clk        590 out   0
Register ring      ring_rst_n, ring_id, ring_in_*, scan_in[36]            ring_clk   4,500 in  0
Register ring      ring_out_*, scan_out[36]                               ring_clk   4,500 out 0
================== ====================================================== ========== ========= ==========

In the scan shift mode both clocks run at 10 ns, and every port has 4,000 ps
in and out on its own clock (chain 36 and the ring ports on ring_clk, the rest
on clk). The setup uncertainty is 35 ps and the hold uncertainty 8 ps on both
clocks in both modes.

The pins are placed as the following table gives, all on M5. Tile column c
counts 0 to 7 from the west, and the exact positions are those of the
abstract.

================================================== ====== =========================================
Pins                                               Edge   Place
================================================== ====== =========================================
key_data, value_data                               north  bits 64c to 64c + 63 of each bus above
                                                          tile column c, the two buses interleaved
                                                          bit by bit
clk, rst_n, key_valid, key_scale, key_ready,       north  center, over the spine beside the query
value_valid, value_scale, value_ready, seq_*,             SRAM
query_*
out_*, ring_*, scan_en, scan_in[36:32],            south  center, under the spine beside the output
scan_out[36:32]                                           SRAM
scan_in[2t], scan_in[2t+1], scan_out[2t],          south  below the tile column of tile t
scan_out[2t+1]
================================================== ====== =========================================

5 Power
=======

The block has one supply pair, VDD and VSS, with its pins on M9. The grid of
the top level is built from the straps in the following table (the plan,
section 10, gives the layers of both levels). Each strap of a pair is followed
by the other rail's strap at the given spacing, and the pair repeats at the
given pitch.

====== =========== ========== ============ ============ ====================================
Layer  Direction   Width (um) Spacing (um) Pitch (um)   Use
====== =========== ========== ============ ============ ====================================
M9     vertical    2.000      1.125        6.25         mesh and supply pins, 102 VDD, 103 VSS
M8     horizontal  1.700      1.000        5.4          mesh
M7     vertical    0.544      0.544        10.8         straps over the tiles and the spine,
                                                        joined to the tiles' M6 supply pins
M6     horizontal  0.288      0.096        5.4          straps over the spine, the north
                                                        strip and the mid channel
M5     vertical    0.120      0.072        5.4          straps, crossing the SRAMs' M4 pins
====== =========== ========== ============ ============ ====================================

The power at TT in the workload run of the testbench (groups of 1,024 keys
with every stream at full rate) is given in the following table, from the
power check of sign-off.

=================== ============ ==========================================
Part                Power (mW)   Source
=================== ============ ==========================================
Sixteen tiles       104.0        6.50 mW each, the tile's own run (T15)
Two SRAMs           12.8         estimate, 2.4 mW each from the typical-only
                                 model plus the 4 mW that the specification
                                 sets
Top level's cells   24.6         run A28
Block               141.4        run A28
=================== ============ ==========================================

The static drop of each level and its share of the 2% that the specification
allows per rail are given in the following table. The drops of the two levels
add, since the tile's grid hangs from the top's.

======== =========== =========== ========== =====================
Level    VDD         VSS         Limit      Run
======== =========== =========== ========== =====================
Tile     0.19%       0.20%       0.5%       tile sign-off, T15
Top      0.96%       0.73%       1.5%       top sign-off, A28
Sum      1.15%       0.93%       2%
======== =========== =========== ========== =====================

The top's drop run feeds each rail from bumps on M9, as the plan (section 10)
sets them: each rail's bumps 50 um apart in x and y, the VSS rows 25 um above
the VDD rows, 39 VDD and 36 VSS bumps, each modelled by points along the M9
straps of its net under a 16 um pad (scripts/bump_sources.py writes them into
the sign-off configuration). The chip's bump map must be at least as dense
over the block. The tile is fed over its 13 M6 supply pins. Both runs are
static, at 0.7 V. The worst drop of the top lies at the query SRAM
(u_query_buf.u_sram.u_ram), whose current is an estimate.

6 Resets and Modes
==================

Both resets are synchronous and active low, and either may be asserted alone.
Their minimum lengths are given in the following table, and the Attention
Array Interface, section 5, gives what each clears and how the ready outputs
behave around it.

=========== ====================== ==============================================
Reset       Minimum length         Clears
=========== ====================== ==============================================
rst_n       64 clk cycles          the clk domain, with the SRAM contents kept
ring_rst_n  8 ring_clk cycles      the ring slice's writable registers and any
                                   message in it
=========== ====================== ==============================================

The block enters scan shift when scan_en is raised, with both clocks at a
period of 10 ns or more. Every scan enable and the test enable of every clock
gate follow scan_en, and both SRAMs are held disabled while it is high, so a
shift writes neither SRAM. After a shift every register holds shifted data.
rst_n must therefore be low from the cycle in which scan_en falls, for at
least 64 clk cycles and 6 ring_clk cycles, and ring_rst_n for at least 8
ring_clk cycles, before any transfer. The SRAMs stay disabled while the rst_n pin is low, so the query
slots loaded before the shift survive it (the review run of the testbench on
the routed netlist of A15, release 1.0, whose RTL and scan order 1.3 keeps).

The 37 scan chains are listed in the following table, with their lengths and
polarity from the scan shift check of T15 with the ECO top E2 of release 1.4.
Each scan flop's only output is QN, so a chain with an odd count of flops
inverts. No chain mixes clocks. The unused spare flops are on no chain
(section 9); ECO 2 put one on chain 34.

========== =============================== ========= ============================ ============
Chains     Ports                           Clock     Flip-flops                   Inverting
========== =============================== ========= ============================ ============
0 to 31    scan_in[31:0], scan_out[31:0]   clk       1,228 on even chains and     odd chains
                                                     1,229 on odd ones, tile t on
                                                     chains 2t and 2t + 1
32, 33     scan_in[33:32], scan_out[33:32] clk       2,648 each                   no
34         scan_in[34], scan_out[34]       clk       2,649 (2,648 up to 1.3)      yes (no up
                                                                                  to 1.3)
35         scan_in[35], scan_out[35]       clk       2,649                        yes
36         scan_in[36], scan_out[36]       ring_clk  186, the ring slice (183 in  no
                                                     release 1.0)
========== =============================== ========= ============================ ============

A pattern through every chain was simulated on the routed netlists of T15 and
E2 (``make eco-own-checks``), and of T15 and A28 for release 1.3 (``make
scan-shift``).

The register ring passes through the block's slice, which registers every
message and forwards it one ring_clk cycle later. ring_id is this core's ring
address and must be held static. The slice answers reads and writes of its
five registers (the Attention Array Interface, section 4), and its link with
the clk domain is a four-phase handshake inside the block.

7 Clock Crossings in the Timing Model
=====================================

Every path between clk and ring_clk inside the block is a four-phase handshake
through a two-flop synchronizer, constrained to one core period (1,176 ps) with
clock latency ignored and no hold check. The timing models leave these
exceptions out, as the log of each model's extraction notes. Where integration
times a path between the two clocks through the block's pins, it must apply
the same exceptions in its own constraints, as the crossing section of the
functional constraints does:

- set_max_delay 1176 -ignore_clock_latency from clk to ring_clk, and from
  ring_clk to clk
- set_false_path -hold from clk to ring_clk, and from ring_clk to clk

Without them such a path is timed between the nearest edges of the two
clocks, and the model is too tight.

8 SRAMs
=======

Both SRAMs are the kit's ``fakeram_256x64`` behind the block's wrapper. Its
Liberty view is typical only, so the constraints derate it by 10% (twice the
5% of the cells), and every figure that rests on it is an estimate: the timing
of the SRAM paths in the views, the SRAM power and the drop near the SRAMs.

The SRAM has no layout of its own. The merged GDS holds an empty cell of that
name at each instance, and sign-off took it as a black box in DRC and LVS.
Integration places the real memory's layout at the instances in the following
table, from the final DEF of A28 (lower left corner, in um).

========================== ==================== ============
Instance                   Place                Orientation
========================== ==================== ============
u_query_buf.u_sram.u_ram   (343.460, 107.616)   N
u_out_buf.u_sram.u_ram     (284.040, 2.160)     FN
========================== ==================== ============

9 Spare Cells
=============

Both levels hold spare cells in their base layers for metal-only fixes
(Spare Cells for Metal-Only Fixes). The spares are part of the GDS, the
netlists and the views like any other cell: their inputs are tied low
through tie cells of their own, their outputs are open, and each spare flop
hangs on a leaf of the clock tree, so it draws clock power and counts among
the registers that a timer reads. The unused spare flops are on no scan
chain, and a fix that puts one into use joins it to a chain by metal (Spare
Cells for Metal-Only Fixes, section 4.3); the chains of section 6 are then
one flop longer. Each level's spare list (instance, kind, cluster, place and
the net of each input) is written to
``build/LEVEL/reports/spares.csv`` by ``make spares``.

The spares are given in the following table.

========== ======== ============ ============ ============================
Level      Clusters Cells, ties  Area (um2)   Spare flops
========== ======== ============ ============ ============================
attn_tile  16       400          37.6         16, on clk
attn_array 46       1,151        108.3        47, of which 1 on ring_clk
========== ======== ============ ============ ============================

A metal-only fix keeps the abstract, the pins and the base layers: the
outline, the pin shapes and places, the cells, their places and the fill
stay exactly as delivered, and only the metal and via layers change. The
LEF of the top therefore stays valid across such a fix, and the timing views,
netlists, parasitics and constraints are delivered again with it. A fix in
the tile changes all sixteen instances; a fix in one instance is made with
the top's spares at that instance's pins.

ECO 2 used eleven spares of the top in four clusters (c15, c21 and c27 in the
north strip, c22 at the ring slice), among them the spare flop of c27, which
now holds STALL on scan chain 34 (section 6). Their list, marked as used, is
in ``build/attn_array_eco/reports/spares.csv`` (``make eco-spares``); 46
spare flops and 1,140 spare cells of the top stay unused. The tile's spares
are all unused.

10 Not Checked
==============

The following was not checked at either level:

- any dynamic drop, and the drop with a bump map other than that of section 5
- DRC outside the windows that the check drew (36 of 49 in the tile, 208 of
  1,040 in the top)
- current density and electromigration, which sign-off writes out but does not
  judge
- crosstalk, since no signal-integrity analysis was run
- flat timing of the scan shift mode, and flat setup and hold at TT
- glitch power, since the activity comes from a run without cell delays
- the real SRAM's timing, power and layout
- metal density, since no metal fill is inserted
- antenna rules, which the kit does not have
- the 189,996 DRC markers of A28 in 14 rules, and the 14,272 of T15 in 12
  rules, that stock blocks of the kit also break, which sign-off does not
  judge
- the reach of the top's unused spares after ECO 2, which is reported and
  not judged: five kinds now lie beyond 30 um of some register
  (runs/eco_2.rst, section 6)
- STATUS.HELD at clock ratios other than that of section 1, and with
  metastable synchronizers: the testbench runs the clocks of section 1, and
  the review's cycle model, which covered other ratios, is not part of the
  project
- fault coverage of the scan chains, since only shift was simulated
- the views in the chip's own context, beyond the read-back of
  ``make handoff-check``, which reads the hand-off from its own files and the
  kit alone. In the router's timer, each level in both modes at SS, TT and
  FF gives the flow's setup and hold over all paths, from the inputs and to
  the outputs within 1.0 ps with the reference-pin constraints, and no better
  than the flow by more than 1.0 ps with the numeric ones. In the open timer
  the numeric constraints read setup and hold over all paths no better than
  the flow by more than 1.0 ps in both modes of the top and in the tile's
  functional mode; the tile's shift
  mode is shown and not judged there, since that
  timer leaves the registers behind the clock gates untimed (section 2). The
  top's abstract and three timing views link in a wrapper with all 1,765
  signal pins.
