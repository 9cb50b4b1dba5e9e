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
(section 8). It runs on the core clock ``clk`` at 1 GHz and on the register
ring clock ``ring_clk`` at 100 MHz, which is asynchronous to it, and has two
modes, functional and scan shift. Signals are routed on M1 to M7, and M8 and
M9 carry the power mesh and the supply pins.

The block is delivered as release 2.0, the 1 GHz speed grade. It is tile
run T17 with top run A35, built from the sources with clk at 1.0 ns on the
outline, pins and floorplan of release 1.4. Release 2.0 replaces release 1.4
in the same place. Its two abstracts are byte for byte those of 1.4, with
the same outline, the same 1,767 pins of the top and 515 of the tile, and
every pin shape on the same layer and at the same place, so no pin moved.
The port budgets of section 4 are those of 1.4 in ns, and the function at
the ports is that of 1.4, STATUS.STALL (bit 3) included, which 2.0 carries
in its sources.
The clock latency at 1 GHz is given in section 3, and the crossing bound of
section 7 is now one core period of 1,000 ps. The cells, their places and the
wiring are new, so every view other than the abstracts is delivered again,
and scan chains 33 and 34 change length and polarity (section 6). Both levels
passed sign-off with the release bars on T17 and A35 (runs/release_2.0.rst),
and the figures in these notes were measured
on those runs unless a table names another. Section 10 compares the two
releases.

Releases 1.0 to 1.4 ran clk at 850 MHz. Release 1.4 was tile run T15 with
the top E2, which is top run A28 of release 1.3 with ECO 2 made in its metal
layers alone. ECO 2 added STATUS bit 3, STALL, which tells a group that
waited for its key or value stream from one that never did (the Attention
Array Interface, section 4.2). Release 1.3 has the function, outline, pins,
floorplan and constraints of release 1.2 and holds spare cells in the base
layers of both levels (section 9). Release 1.2 has the function of release
1.1, with STATUS.HELD (the Attention Array Interface, section 4.1), and a
layout rebuilt with fewer hold buffers. The abstracts of releases 1.2, 1.3,
1.4 and 2.0 are identical. Release 1.0 reads STATUS bit 2 as zero, and
releases up to 1.3 read bit 3 as zero. The views of releases 1.0 to 1.4 are
made at their own commits.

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
states is the area of the cells inside it (55,719.2 um2 for the top on A35
and 2,929.0 um2 for the tile on T17, spares included), not the macro's
footprint. The footprint is the abstract's outline, 644.22 x 151.74 um
(97,754 um2) for the top.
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
  tile's outputs in the read-back of release 1.3. It is the form for a
  timer that takes a reference pin otherwise: in the read-back of release
  1.1 the open timer captured the tile's outputs at another arrival of the
  pin and read their setup at FF 11.8 ps better than the flow.

In shift mode, scan enable holds the test enable of the tile's 16 clock
gates at 1. The open timer then passes no rising edge through the gates and
leaves the registers behind them untimed; the flow's timer and sign-off time
them. A timer that reads shift mode must pass the clock through those gates,
or the tile's shift-mode hold at the registers behind the gates is not
seen.

3 Clock Latency
===============

The clock reaches the registers through two balanced trunks from the clk pin
at north center (the plan, section 9). The latency at 1 GHz, measured flat
from the clk pin to the clock pin of every flip-flop and of both SRAMs, is
given in the following table. Each arrival is taken midway between its early
and late value, where the 5% derates cancel, and skew is the spread of those
arrivals.

======== ======= ========== =========== ========== ==========
Clock    Corner  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)
======== ======= ========== =========== ========== ==========
clk      SS      348.0      365.3       379.6      31.6
clk      TT      264.0      278.5       291.0      26.9
clk      FF      216.9      230.1       240.6      23.7
ring_clk SS      63.2       64.0        64.7       1.6
ring_clk TT      45.9       46.7        47.4       1.4
ring_clk FF      36.5       37.3        38.0       1.5
======== ======= ========== =========== ========== ==========

These figures come from the flat clock check (``make clock-tree``, part of
``make own-checks``) of T17 with A35, and ``make loop-clock-report`` writes
them with their limits into the datasheet Loop Slack and Clock Insertion
(section 4). The insertion delay, the latest arrival with the late derate,
is 409.2 ps for clk at SS against 406.9 ps in release 1.4. The latency at
the SRAM clock pins takes the pin load of the SRAM's typical-only model. The
spare flops count among the flip-flops, since each hangs on a leaf of the
tree (section 9).

The port budgets of section 4 count from the mean clock arrival at the top
level's own registers. The constraints name as the reference of every port
delay the register whose arrival lies nearest that mean at the corner of the
file. The clock check of sign-off on A35 measured the mean and the spread of
the port registers around it as the following table gives. That check counts
the top level's registers alone, with the tiles as timing models.

========= ======= ================== ==================================== ==========
Clock     Corner  Mean arrival (ps)  Farthest port register from it (ps)  Limit (ps)
========= ======= ================== ==================================== ==========
clk       SS      365.9              10.4                                 50
clk       TT      280.0              8.9                                  50
clk       FF      232.1              7.7                                  50
ring_clk  SS      64.0               0.7                                  500
ring_clk  TT      46.7               0.7                                  500
ring_clk  FF      37.3               0.7                                  500
========= ======= ================== ==================================== ==========

The flow and the hand-off constraints choose the register at each corner on
the final extraction, as sign-off does. Many registers lie within a fraction
of a picosecond of the mean, so two timers may name different registers with
the same arrival. The registers that the hand-off constraints of 2.0 name
were not read for these notes (section 11). Sign-off of A35 reads the top's
worst setup at SS as +14.7 ps, from rst_n to the output SRAM's ce_in, which
counts from the reference and ends at a pin of the typical-only SRAM model
(section 8). Its worst hold at FF is +5.0 ps, inside the normalizer.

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
with every stream at full rate and clk at 1.0 ns) is given in the following
table, from the power check of sign-off.

=================== ============ ==========================================
Part                Power (mW)   Source
=================== ============ ==========================================
Sixteen tiles       124.0        7.75 mW each, the tile's own run (T17)
Two SRAMs           13.6         estimate, 2.8 mW each from the typical-only
                                 model plus the 4 mW that the specification
                                 sets
Top level's cells   29.3         run A35
Block               166.9        run A35
=================== ============ ==========================================

The block stays under the limit of 175 mW that holds for the speed grade.
The speed plan had predicted 168 mW within 3 mW (Speed Plan: 1 GHz Grade,
section 6).

The static drop of each level and its share of the 2% that the specification
allows per rail are given in the following table. The drops of the two levels
add, since the tile's grid hangs from the top's.

======== =========== =========== ========== =====================
Level    VDD         VSS         Limit      Run
======== =========== =========== ========== =====================
Tile     0.253%      0.254%      0.5%       tile sign-off, T17
Top      1.032%      0.785%      1.5%       top sign-off, A35
Sum      1.285%      1.039%      2%
======== =========== =========== ========== =====================

The top's drop run feeds each rail from bumps on M9, as the plan (section 10)
sets them: each rail's bumps 50 um apart in x and y, the VSS rows 25 um above
the VDD rows, 39 VDD and 36 VSS bumps, each modelled by points along the M9
straps of its net under a 16 um pad (scripts/bump_sources.py writes them into
the sign-off configuration). The chip's bump map must be at least as dense
over the block. The tile is fed over its 13 M6 supply pins. Both runs are
static, at 0.7 V. The top's worst VDD drop lies at the query SRAM
(u_query_buf.u_sram.u_ram) and its worst VSS drop at the output SRAM
(u_out_buf.u_sram.u_ram). The current of both SRAMs is an estimate.

6 Resets and Modes
==================

Both resets are synchronous and active low, and either may be asserted alone.
Their minimum lengths are given in the following table, and the Attention
Array Interface, section 5, gives what each clears and how the ready outputs
behave around it.

=========== ====================== ==============================================
Reset       Minimum length         Clears
=========== ====================== ==============================================
rst_n       64 clk and 6 ring_clk  the clk domain, with the SRAM contents and
            cycles                 HOLD kept
ring_rst_n  8 ring_clk cycles      the ring slice's writable registers, the clk
                                   side of its CONTROL handshake and any
                                   message in it
=========== ====================== ==============================================

The block enters scan shift when scan_en is raised, with both clocks at a
period of 10 ns or more. scan_en rises only when no query beat has been
accepted in the four cycles before, since the shift would cut off the
beat's writes. Every scan enable and the test enable of every clock gate
follow scan_en, and both SRAMs are held disabled while it is high, so a
shift writes neither SRAM. After a shift every register on a chain holds
shifted data. rst_n and ring_rst_n must therefore both be low from the cycle
in which scan_en falls, rst_n for at least 64 clk cycles and 6 ring_clk
cycles and ring_rst_n for at least 8 ring_clk cycles, before any transfer.
The SRAMs stay disabled while the rst_n pin is low, except for the remaining
words of a query beat accepted with the pin high (the Attention Array
Interface, section 5). The register that permits those words holds shifted
data after a shift, and ``u_query_buf.shift_seen`` bars them for the four
cycles after scan_en falls, until the permit holds the pin's low. So the
query slots loaded before the shift survive it. The scan shift check
(``make scan-shift``) simulates this on the routed netlists: after a pattern
through every chain it drops scan_en with both resets, with the query
buffer's write registers in the state that the guard must bar, and no SRAM
write follows.

The 37 scan chains are listed in the following table, with their lengths and
polarity from the scan shift check of T17 with A35. Each scan flop's only
output is QN, so a chain with an odd count of flops inverts. No chain mixes
clocks, and the spare flops are on no chain (section 9). Of the design's own
flops, ``u_query_buf.shift_seen`` alone is a plain flip-flop on no chain,
because it must take scan_en during the shift itself to bar the query
SRAM's writes after it.

========== =============================== ========= ============================ ============
Chains     Ports                           Clock     Flip-flops                   Inverting
========== =============================== ========= ============================ ============
0 to 31    scan_in[31:0], scan_out[31:0]   clk       1,228 on even chains and     odd chains
                                                     1,229 on odd ones, tile t on
                                                     chains 2t and 2t + 1
32         scan_in[32], scan_out[32]       clk       2,648                        no
33         scan_in[33], scan_out[33]       clk       2,649 (2,648 up to 1.4)      yes (no up
                                                                                  to 1.4)
34         scan_in[34], scan_out[34]       clk       2,648 (2,649 in 1.4)         no (yes in
                                                                                  1.4)
35         scan_in[35], scan_out[35]       clk       2,649                        yes
36         scan_in[36], scan_out[36]       ring_clk  186, the ring slice (183 in  no
                                                     release 1.0)
========== =============================== ========= ============================ ============

The stitch cuts the top level's own clk flops into four chains of equal
length. At 2.0 they number 10,594 with the sequencer's STALL flop among them,
which gives chains 33 and 35 the odd flop. In 1.4 the STALL flop was a spare
flop that ECO 2 joined to chain 34. Each chain now ends at the end of its
stretch nearer its scan_out pin, which keeps its members and length. The
stitch follows the placement, which is new at 2.0, so scan patterns must be
generated from the netlists of 2.0. A pattern through every chain was
simulated on the routed netlists of T17 and A35 (``make scan-shift``), and
neither SRAM's chip enable rose during the shift.

The register ring passes through the block's slice, which registers every
message and forwards it one ring_clk cycle later. ring_id is this core's ring
address and must be held static. The slice answers reads and writes of its
five registers (the Attention Array Interface, section 4), and its link with
the clk domain is a four-phase handshake inside the block.

7 Clock Crossings in the Timing Model
=====================================

Every path between clk and ring_clk inside the block is a four-phase handshake
through a two-flop synchronizer, or the ring slice's reset, which reaches clk
through a two-flop synchronizer alone. These paths are constrained to one core
period (1,000 ps) with clock latency ignored and no hold check. The timing
models leave these exceptions out, as the log of each model's extraction
notes. Where integration times a path between the two clocks through the
block's pins, it must apply the same exceptions in its own constraints, as
the crossing section of the functional constraints does:

- set_max_delay 1000 -ignore_clock_latency from clk to ring_clk, and from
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
table, from the final DEF of A35 (lower left corner, in um). They are the
places of release 1.4.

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

The spares of T17 and A35 are given in the following table, from
``make spares``.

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

Every spare of both levels is unused in release 2.0, and neither spare list
marks one as used. The logic of ECO 2 (STATUS.STALL) is part of the sources
and was synthesized and placed with the rest of the sequencer. In release
1.4, ECO 2 used eleven spares of the top, among them the spare flop that
held STALL on chain 34, and that database stands at the commit of 1.4.

A spare flop that lies more than 20 um from every leaf of its clock that no
clock gate stops has a leaf buffer of its own (BUFx6f). The buffer is placed
beside the driver of the nearest leaf and takes that driver's input, so the
flop's clock arrives with the leaf's. Eight spare flops of the top have one,
those of clusters c38 to c45, and the tile has none. The leaf buffers belong
to the clock tree and are not spares. The worst clock-pin slew of a spare
flop at TT is 26.5 ps, against 28.0 ps for the design's own flops (flat clock
check, T17 with A35).

10 Release 1.4 and 2.0
======================

Release 2.0 is compared with release 1.4 in the following table. The figures
of 1.4 come from tile run T15 with top run E2, which keeps the cells and
places of A28, and those of 2.0 from tile run T17 with top run A35. The last
column names the check that gave the figures of both.

================================ ===================== ===================== ====================================
Figure                           1.4 (T15, E2)         2.0 (T17, A35)        Check
================================ ===================== ===================== ====================================
clk period                       1,176 ps (850 MHz)    1,000 ps (1 GHz)      constraints, sign-off of both levels
ring_clk period                  10 ns                 10 ns                 constraints
Crossing bound (section 7)       1,176 ps              1,000 ps              constraints
Outline, top and tile            644.22 x 151.74 um,   the same              scripts/compare_lef.py
                                 66.96 x 66.96 um
Pins, top and tile               1,767 and 515, with   the same, no pin      scripts/compare_lef.py
                                 1,970 and 539 shapes  moved
Abstract SHA-256, top            0d8e1c8dc235f540      the same              SHA-256 of the LEF file
Abstract SHA-256, tile           90be64b67f1f8c55      the same              SHA-256 of the LEF file
Port budgets (section 4)         in ns                 the same in ns        constraints
STATUS.STALL                     metal-only ECO 2 on   in the sources        sign-off bench and equivalence
                                 A28, eleven spares
Spares in use, top and tile      11 and 0              0 and 0               ``make spares``
Setup at SS, tile                +70.5 ps              +49.1 ps              tile sign-off
Setup at SS, top                 +71.3 ps              +14.7 ps              top sign-off
Setup at SS, flat                +67.8 ps              +13.4 ps              flat timing
Hold at FF, tile                 +2.5 ps               +2.4 ps               tile sign-off
Hold at FF, top                  +4.6 ps               +5.0 ps               top sign-off
Hold at FF, flat                 +3.4 ps               +2.5 ps               flat timing
Accumulator loop at SS, flat     +154.5 ps             +148.2 ps             flat timing
Edge unit loops at SS, flat      +200.6 ps             +177.3 ps             flat timing
Clock insertion at SS, flat      406.9 ps              409.2 ps              flat clock check
Clock skew at SS, flat           37.6 ps               31.6 ps               flat clock check
Port register mean, clk, SS      356.4 ps              365.9 ps              top sign-off
Block power at TT, workload      141.41 mW             166.90 mW             top sign-off
Tile power at TT, workload       6.50 mW               7.75 mW               tile sign-off
IR drop, top, VDD and VSS        0.96%, 0.73%          1.032%, 0.785%        top sign-off
IR drop, tile, VDD and VSS       0.19%, 0.20%          0.253%, 0.254%        tile sign-off
Hold cells, top and tile         2,746 and 174         2,985 and 205         ``make hold-buffers``
Hold padding of the top          RVT                   SLVT alone            flow settings of the top
SLVT share, top and tile,        3.2%, 5.9%            3.6%, 7.9%            floorplan checks (``make checks``)
placed
SLVT share, top and tile, final  not recorded          13.2%, 8.5%           scripts/check_vt_share.tcl on the
                                                                             final DEFs
Top level's cell area            7,315.4 um2           7,478.7 um2           top sign-off
Tile cell area                   2,872.7 um2           2,929.0 um2           tile sign-off
Timing model area, top           54,654.7 um2          55,719.2 um2          slow timing model
Spare flop leaf buffers, top     none                  8 (BUFx6f)            final DEF
Chains 33 and 34                 2,648 and 2,649       2,649 and 2,648       scan shift check
                                 flops                 flops
================================ ===================== ===================== ====================================

Both levels pass sign-off, with the goals of the speed grade, and every own
check in these runs. The top's setup margin shrinks most because its port
budgets stay in ns while the period loses 176 ps. At 1 GHz the top's hold
repair pads with SLVT cells alone. An SLVT cell's delay at SS is about 1.7
times its delay at FF, against about 2.0 times for RVT, so the 50 ps of hold
that each SRAM's ce_in needs at FF costs less setup at SS on the path from
rst_n, which is the top's worst setup path.

11 Not Checked
==============

The following was not checked at either level:

- any dynamic drop, and the drop with a bump map other than that of section 5
- DRC outside the windows that the check drew (36 of 49 in the tile, 208 of
  1,040 in the top)
- current density and electromigration, which sign-off writes out but does not
  judge
- crosstalk, since no signal-integrity analysis was run
- flat timing of the scan shift mode at SS and TT, and flat setup and hold
  at TT. At FF the shift mode was timed flat once by hand with the shift
  constraints (``SDC=constraints/attn_array.shift.sdc make flat-timing-ff``),
  which read +2.5 ps of hold on T17 with A35.
- glitch power, since the activity comes from a run without cell delays
- the real SRAM's timing, power and layout
- metal density, since no metal fill is inserted
- antenna rules, which the kit does not have
- the 189,284 DRC markers of A35 in 14 rules, and the 14,237 of T17 in 11
  rules, that stock blocks of the kit also break, which sign-off does not
  judge
- STATUS.HELD at clock ratios other than those of the testbench, and with
  metastable synchronizers. The testbench runs the clocks of section 1, and
  four of its runs are repeated with clk at 1,176 ps. The review's cycle
  model, which covered other ratios, is not part of the project.
- fault coverage of the scan chains, since only shift was simulated
- the survival of the query slots across a scan shift on 2.0 (section 6)
- the views of 2.0 in the chip's own context, beyond the read-back of
  ``make handoff-check``, which reads the hand-off from its own files and the
  kit alone. In the release run of 2.0, in the router's timer, each level in
  both modes at SS, TT and FF gave the flow's setup and hold over all paths,
  from the inputs and to the outputs within 1.0 ps with the reference-pin
  constraints, and no better than the flow by more than 1.0 ps with the
  numeric ones. In the open timer the numeric constraints read setup and
  hold over all paths no better than the flow by more than 1.0 ps in both
  modes of the top and in the tile's functional mode, except the top's hold
  at SS and TT, which read up to 2.1 ps better than the flow and equal to
  sign-off's within 0.01 ps: the open timer and sign-off give an AO32x1 SLVT
  on the top's worst hold path at SS a longer min arc than the flow. The
  tile's shift mode is shown and not judged there, since that timer leaves
  the registers behind the clock gates untimed (section 2). The top's
  abstract and three timing views link in a wrapper with all 1,765 signal
  pins.
