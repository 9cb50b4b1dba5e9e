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

The block is delivered as release 2.1 of the 1 GHz speed grade. It is tile
run T17 with top run A38, built from the sources with clk at 1.0 ns on the
outline, pins and floorplan of release 1.4. Release 2.1 replaces release 2.0
in the same place, as 2.0 replaced 1.4. Its two abstracts are byte for byte
those of 2.0 and 1.4, with the same outline, the same 1,767 pins of the top
and 515 of the tile, and every pin shape on the same layer and at the same
place, so no pin moved. The port budgets of section 4 are those of 1.4 in
ns. Release 2.1 mends two faults at the ports of 2.0: a CONTROL.HOLD written
during rst_n took effect one transfer after the reset, and a query beat
accepted one to four cycles before rst_n fell was written in part. The
function at the ports is otherwise that of 2.0, STATUS.STALL (bit 3)
included. The tile is T17 of 2.0, unchanged. The top was laid out again, so
every view of the top but its abstract is delivered again, its four clk
chains change length (section 6), and one of its registers stays off the
chains. Both levels passed sign-off with the release bars on T17 and A38
(runs/release_2.1.rst), and the figures in these notes were measured on
those runs unless a table names another. Section 10 compares the releases.

Releases 1.0 to 1.4 ran clk at 850 MHz. Release 1.4 was tile run T15 with
the top E2, which is top run A28 of release 1.3 with ECO 2 made in its metal
layers alone. ECO 2 added STATUS bit 3, STALL, which tells a group that
waited for its key or value stream from one that never did (the Attention
Array Interface, section 4.2). Release 1.3 has the function, outline, pins,
floorplan and constraints of release 1.2 and holds spare cells in the base
layers of both levels (section 9). Release 1.2 has the function of release
1.1, with STATUS.HELD (the Attention Array Interface, section 4.1), and a
layout rebuilt with fewer hold buffers. The abstracts of releases 1.2, 1.3,
1.4, 2.0 and 2.1 are identical. Release 1.0 reads STATUS bit 2 as zero, and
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
states is the area of the cells inside it (55,623.8 um2 for the top on A38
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
clk      SS      351.9      367.0       380.8      28.9
clk      TT      267.3      280.2       292.4      25.2
clk      FF      219.7      231.7       242.2      22.5
ring_clk SS      63.9       64.8        65.8       1.9
ring_clk TT      46.3       47.3        48.2       1.9
ring_clk FF      36.6       37.8        38.7       2.0
======== ======= ========== =========== ========== ==========

These figures come from the flat clock check (``make clock-tree``, part of
``make own-checks``) of T17 with A38, and ``make loop-clock-report`` writes
them with their limits into the datasheet Loop Slack and Clock Insertion
(section 4). The insertion delay, the latest arrival with the late derate,
is 410.6 ps for clk at SS against 409.2 ps in release 2.0. The latency at
the SRAM clock pins takes the pin load of the SRAM's typical-only model. The
spare flops count among the flip-flops, since each hangs on a leaf of the
tree (section 9).

The port budgets of section 4 count from the mean clock arrival at the top
level's own registers. The constraints name as the reference of every port
delay the register whose arrival lies nearest that mean at the corner of the
file. The clock check of sign-off on A38 measured the mean and the spread of
the port registers around it as the following table gives. That check counts
the top level's registers alone, with the tiles as timing models.

========= ======= ================== ==================================== ==========
Clock     Corner  Mean arrival (ps)  Farthest port register from it (ps)  Limit (ps)
========= ======= ================== ==================================== ==========
clk       SS      366.7              8.3                                  50
clk       TT      281.4              7.6                                  50
clk       FF      233.7              7.1                                  50
ring_clk  SS      64.8               1.0                                  500
ring_clk  TT      47.3               1.0                                  500
ring_clk  FF      37.8               1.1                                  500
========= ======= ================== ==================================== ==========

The flow and the hand-off constraints choose the register at each corner on
the final extraction, as sign-off does. Many registers lie within a fraction
of a picosecond of the mean, so two timers may name different registers with
the same arrival. The registers that the hand-off constraints of 2.1 name
were not read for these notes (section 11). Sign-off of A38 reads the top's
worst setup at SS as +33.4 ps, from rst_n to the query SRAM's ce_in, which
counts from the reference and ends at a pin of the typical-only SRAM model
(section 8). Its worst hold at FF is +4.8 ps, from the normalizer to the
output SRAM's write data.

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
Top level's cells   29.3         run A38
Block               166.9        run A38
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
Top      1.035%      0.786%      1.5%       top sign-off, A38
Sum      1.288%      1.040%      2%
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
polarity from the scan shift check of T17 with A38. Each scan flop's only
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
32 to 35   scan_in[35:32],                 clk       2,651 on each                yes
           scan_out[35:32]
36         scan_in[36], scan_out[36]       ring_clk  186, the ring slice (183 in  no
                                                     release 1.0)
========== =============================== ========= ============================ ============

The stitch cuts the top level's own clk flops into four chains of equal
length. At 2.1 they number 10,604, with ``u_query_buf.shift_seen`` left
out, so each of chains 32 to 35 holds 2,651 flops and inverts. In 2.0 they
numbered 10,594, with chains 32 and 34 of 2,648 flops and chains 33 and 35
of 2,649. Each chain ends at the end of its stretch nearer its scan_out pin.
The stitch follows the placement, which is new at 2.1, so scan patterns must
be generated from the netlists of 2.1. A pattern through every chain was
simulated on the routed netlists of T17 and A38 (``make scan-shift``), and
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
table, from the final DEF of A38 (lower left corner, in um). They are the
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

The spares of T17 and A38 are given in the following table, from
``make spares``.

========== ======== ============ ============ ============================
Level      Clusters Cells, ties  Area (um2)   Spare flops
========== ======== ============ ============ ============================
attn_tile  16       400          37.6         16, on clk
attn_array 47       1,176        110.7        48, of which 1 on ring_clk
========== ======== ============ ============ ============================

A metal-only fix keeps the abstract, the pins and the base layers: the
outline, the pin shapes and places, the cells, their places and the fill
stay exactly as delivered, and only the metal and via layers change. The
LEF of the top therefore stays valid across such a fix, and the timing views,
netlists, parasitics and constraints are delivered again with it. A fix in
the tile changes all sixteen instances; a fix in one instance is made with
the top's spares at that instance's pins.

Every spare of both levels is unused in release 2.1, and neither spare list
marks one as used. The logic of ECO 2 (STATUS.STALL) is part of the sources
and was synthesized and placed with the rest of the sequencer. In release
1.4, ECO 2 used eleven spares of the top, among them the spare flop that
held STALL on chain 34, and that database stands at the commit of 1.4.

A spare flop that lies more than 20 um from every leaf of its clock that no
clock gate stops has a leaf buffer of its own (BUFx6f). The buffer is placed
beside the driver of the nearest leaf and takes that driver's input, so the
flop's clock arrives with the leaf's. Eight spare flops of the top have one,
those of clusters c39 to c46, and the tile has none. The leaf buffers belong
to the clock tree and are not spares. The worst clock-pin slew of a spare
flop at TT is 27.8 ps, against 28.1 ps for the design's own flops (flat clock
check, T17 with A38).

10 Releases 2.0 and 2.1
=======================

Release 2.1 is compared with release 2.0 in the following table. The figures
of 2.0 come from tile run T17 with top run A35 and those of 2.1 from tile run
T17 with top run A38. The comparison of 2.0 with 1.4 stands in the record of
release 2.0 (runs/release_2.0.rst). The last column names the check that
gave the figures of both.

================================ ===================== ===================== ====================================
Figure                           2.0 (T17, A35)        2.1 (T17, A38)        Check
================================ ===================== ===================== ====================================
clk period                       1,000 ps (1 GHz)      the same              constraints, sign-off of both levels
Outline, pins and abstracts      those of 1.4          the same, byte for    scripts/compare_lef.py, SHA-256 of
                                                       byte                  the LEF files
CONTROL.HOLD written in rst_n    one transfer after    in effect when        reset bench, hold_reset
                                 the reset             seq_ready may rise
Query beat accepted 1 to 4       last 1 to 4 words     written whole         reset bench, beat_reset
cycles before rst_n falls        lost
Register off the scan chains     none                  shift_seen            scan shift check
Chains 32 to 35                  2,648, 2,649, 2,648,  2,651 each, all       scan shift check
                                 2,649 flops           inverting
Crossings into clk               two handshakes        and the ring slice's  sign-off crossings
                                                       reset
Setup at SS, tile                +49.1 ps              +49.1 ps              tile sign-off
Setup at SS, top                 +14.7 ps              +33.4 ps              top sign-off
Setup at SS, flat                +13.4 ps              +30.7 ps              flat timing
Hold at FF, tile                 +2.4 ps               +2.4 ps               tile sign-off
Hold at FF, top                  +5.0 ps               +4.8 ps               top sign-off
Hold at FF, flat                 +2.5 ps               +2.5 ps               flat timing
Accumulator loop at SS, flat     +148.2 ps             +148.2 ps             flat timing
Edge unit loops at SS, flat      +177.3 ps             +179.8 ps             flat timing
Clock insertion at SS, flat      409.2 ps              410.6 ps              flat clock check
Clock skew at SS, flat           31.6 ps               28.9 ps               flat clock check
Port register mean, clk, SS      365.9 ps              366.7 ps              top sign-off
Block power at TT, workload      166.90 mW             166.89 mW             top sign-off
IR drop, top, VDD and VSS        1.032%, 0.785%        1.035%, 0.786%        top sign-off
Hold cells, top and tile         2,985 and 205         3,102 and 205         ``make hold-buffers``
SLVT share, top and tile, final  13.2%, 8.5%           13.7%, 8.5%           ``make final-vt-share``
Top level's cell area            7,478.7 um2           7,383.3 um2           top sign-off
Timing model area, top           55,719.2 um2          55,623.8 um2          slow timing model
================================ ===================== ===================== ====================================

Both levels pass sign-off, with the goals of the speed grade, and every own
check in these runs. The top's setup margin grows because the flow now keeps
each port's net to its buffer, and the top's worst setup path is still the
one from rst_n to the query SRAM's ce_in.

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
  which read +2.5 ps of hold on T17 with A38.
- glitch power, since the activity comes from a run without cell delays
- the real SRAM's timing, power and layout
- metal density, since no metal fill is inserted
- antenna rules, which the kit does not have
- the 189,684 DRC markers of A38 in 15 rules, and the 14,237 of T17 in 11
  rules, that stock blocks of the kit also break, which sign-off does not
  judge
- STATUS.HELD at clock ratios other than those of the testbench, and with
  metastable synchronizers. The testbench runs the clocks of section 1, and
  four of its runs are repeated with clk at 1,176 ps. The review's cycle
  model, which covered other ratios, is not part of the project.
- fault coverage of the scan chains, since only shift was simulated
- the views of 2.1 in the chip's own context, beyond the read-back of
  ``make handoff-check``, which reads the hand-off from its own files and the
  kit alone, and passed every session of both levels in the release run of
  2.1 (runs/release_2.1.rst). The tile's shift mode is shown and not judged
  there, since that timer leaves the registers behind the clock gates
  untimed (section 2). The top's abstract and three timing views link in a
  wrapper with all 1,765 signal pins.
