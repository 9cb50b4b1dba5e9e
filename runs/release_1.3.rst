.. ===========================================================================
.. release_1.3.rst : record of release 1.3
.. ===========================================================================

===========
Release 1.3
===========

1 Release
=========

Release 1.3 of the attention array is commit
``f9f4ec98f8c5c190082618faeb8f13215f87e977``: the function and the RTL of
release 1.2, laid out again with spare cells in the base layers of the tile
and the top for later metal-only fixes (``doc/spares.rst``,
``runs/spares_1.3.rst``), as tile run T15 and top run A28. Its sign-off
configurations recorded the figures that the layout moved in
runs/signoff.csv at the commit before it, from a build of T15 and A28: the
tile's whole run, and the top's size, placement, slack, routing, macros and
power checks on the tile's present GDS.

The release was run in a fresh clone of the release commit, with build/ a
link to an empty folder under /var/cache, four threads for the layout and
eight jobs for sign-off, by the following commands in this order::

    make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make loop-clock-report TILE_RUN=T15 TOP_RUN=A28
    make handoff THREADS=4
    make handoff-check THREADS=4

``make signoff`` rebuilt the tile and the top from synthesis to GDS with their
views and spares, ran the sign-off of each with ``--release``, the tile-run
check before the top, and then every own check of the top, the hold-cell
count of both levels, the spare lists, reach and area of both levels, and
their final utilization. Each command ended as follows (seconds)::

    === rc=0 after 3413 s: make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    === rc=0 after 0 s: make loop-clock-report TILE_RUN=T15 TOP_RUN=A28
    === rc=0 after 52 s: make handoff THREADS=4
    === rc=0 after 414 s: make handoff-check THREADS=4

The final DEFs have the SHA-256 ``1fa73835fe8ebdb2`` (tile, T15) and
``d2c7b2cb80555721`` (top, A28), the same as those of the build from which
the record was written. The abstracts of both levels are byte for byte those
of release 1.2 (section 6): the spares changed neither outline nor pins.

2 Sign-off Verdicts
===================

The sign-off command (version 1.6d) gave the following results, with the time
of each check left out.

Tile::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        5 of 5 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          20 of 20 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS attn_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check drew the same mutants as in 1.2. The release bar
counts the top's own bench alone, whose control draw reads 80.0% (16 of 20)
with 94, 96, 101 and 106 left; with the probe bench's snapshot run, which
catches 101, the draw reads 85% (runs/spares_1.3.rst, section 5).

3 Figures
=========

The goals of release 1.3 (``doc/spares.rst``, section 6) and the figures of
1.2 and 1.3 are compared in the following table. Hold cells are counted by
``make hold-buffers`` and the spares by ``make spares``, both on the final
DEF; flat figures come from the own flat checks, and every other figure is
sign-off's.

================================ ================ ================ ====================
Figure                           1.2 (T12, A23)   1.3 (T15, A28)   Goal
================================ ================ ================ ====================
Tile spare area                  none             37.6 um2, 1.32%  1% to 2%
Top spare area                   none             108.3 um2, 1.50% 1% to 2%
Tile reach, worst kind           none             18.6 um          at most 20 um
Top reach, worst kind            none             25.4 um          at most 30 um
Top cell area                    7,234.9 um2      7,315.4 um2      at most 7,400 um2
Tile cell area                   2,842.4 um2      2,872.7 um2
Top placed cells                 44,475           45,713           (1,151 spares)
Tile placed cells                20,168           20,555           (400 spares)
Block power at TT                141.81 mW        141.42 mW        at most 142.5 mW
Top hold cells                   2,323            2,746            at most 4,000
Tile hold cells                  193              174              at most 300
Top setup at SS                  +58.8 ps         +71.3 ps         at least +53.8 ps
Tile setup at SS                 +74.2 ps         +70.5 ps         at least +69.2 ps
Flat setup at SS                 +56.8 ps         +67.8 ps         at least +51.8 ps
Top hold at FF, both modes       +2.2 ps          +4.6 ps          at least +2.0 ps
Tile hold at FF, both modes      +2.5 ps          +2.5 ps          at least +2.0 ps
Flat hold at FF                  +2.2 ps          +3.4 ps          at least +2.0 ps
================================ ================ ================ ====================

Every goal is met. Without its spares the top's cells take 7,207.1 um2 and
the tile's 2,835.2 um2. The hold cells by the pins they feed are given in
the following table.

========== ========== ========== ========== ==========
Class      Top 1.2    Top 1.3    Tile 1.2   Tile 1.3
========== ========== ========== ========== ==========
data       1,801      2,201      172        170
scan_in    367        426        21         4
logic      123        93         0          0
macro      32         26         0          0
total      2,323      2,746      193        174
========== ========== ========== ========== ==========

The top's logic class counts 2 cells that also feed scan inputs (4 in 1.2).
No class named output or other holds a cell in either release. Sign-off's
worst slack of each check, mode and corner of 1.3, in ps, is given in the
following table (setup and hold over register and input paths, then to the
outputs).

============== ======== ======== ======== ======== ======== ========
Check          Top SS   Top TT   Top FF   Tile SS  Tile TT  Tile FF
============== ======== ======== ======== ======== ======== ========
setup func     +71.3    +207.0   +279.7   +84.9    +344.4   +446.4
hold func      +19.9    +10.4    +4.6     +16.9    +8.4     +2.5
output setup   +227.1   +311.4   +359.1   +70.5    +106.0   +124.7
output hold    +82.5    +56.2    +39.7    +79.7    +54.0    +38.3
setup shift    +951.8   +1,026.5 +1,067.7 +5,131.6 +5,368.4 +5,498.1
hold shift     +19.9    +10.4    +4.6     +16.9    +8.4     +2.5
============== ======== ======== ======== ======== ======== ========

The top's worst setup at SS is the port path seq_keys[0] to
u_seq.values_left[11], and its worst hold at FF the output SRAM's data input
u_out_buf.u_sram.u_ram/wd_in[45], from u_norm.word_data[45]. The tile's
worst setup at SS is the output score_out[79], and its worst hold at FF the
input bcast_in[29] to g_row[1].data_q[6].

Power at TT on the workload run: 141.42 mW, of which the sixteen tiles take
103.97 mW (6.498 mW each, the tile's own run), the two SRAMs 12.84 mW
(estimates) and the top's own cells 24.61 mW (24.11 mW in 1.2). From
sign-off's power of each instance, the top's hold cells draw 0.42 mW (0.31
mW in 1.2) and its spares 0.050 mW; a tile's hold cells draw 0.037 mW and its
spares 0.017 mW. The spares of the block draw 0.33 mW, where the plan
predicted 0.43 mW.

The top's synthesis reads the tile's slow timing view, which the tile's new
layout changed: from the same RTL it gave 33,729 cells, against 33,611 in
1.2. The tile's synthesis gave 18,211 cells, as in 1.2.

4 Own Checks
============

The own checks ended as the following table gives.

================================ ===== =========================================
Check                            Ended Figures
================================ ===== =========================================
tile-run-current                 pass  before the top's run
four-state run, RTL and netlists pass  RTL, and T15 with A28 routed
scan shift, all 37 chains        pass  10,779 top flops on chains (chain 36:
                                       186 on ring_clk), tiles 1,228 and
                                       1,229 a chain; the 47 unused spare
                                       flops of the top and 16 of each tile
                                       are listed apart by name
flat timing SS and FF            pass  setup +67.8 ps at SS, hold +3.4 ps at
                                       FF; section 5 for the loops
clock tree SS, TT and FF         pass  section 5
floorplan, utilization, SLVT     pass  both levels, with the spares of each
                                       cluster; starting utilization 57.4%
                                       (tile) and 53.4% (top), SLVT 5.9% and
                                       3.2% of the placed cells
channels                         pass  4.32 um between tile columns
hold buffers                     pass  2,746 (goal 4,000) and 174 (goal 300)
spares                           pass  reach 18.6 and 25.4 um, share 1.32%
                                       and 1.50%; tile pins 15.7 to 18.5 um
                                       (north tiles) and 31.9 to 33.2 um
                                       (south tiles) from a top cluster, goal
                                       40 um
spare lists                      pass  400 and 1,151 rows
final utilization (reported)     pass  tile 66.2%, 65.3% without spares; top
                                       72.8%, 71.7% without spares
hand-off                         pass  section 6
hand-off read-back               pass  section 6
================================ ===== =========================================

5 Loops, Clock and Correlation
==============================

``make loop-clock-report`` wrote doc/loop_clock.rst from the flat checks of
T15 with A28.

- Accumulator loop, each of the sixteen instances: +154.5 ps at SS and
  +650.9 ps at FF, against a limit of zero (1.2: +178.2 and +662.3 ps).
- Edge unit loops of the four rows: running maximum +260.2 ps or better and
  running sum +200.6 ps or better at SS (1.2: +347.9 and +271.2 ps).
- clk insertion 406.9 ps at SS, 312.7 ps at TT and 260.0 ps at FF, skew 37.6,
  32.5 and 29.7 ps, against 595 ps and 100 ps (1.2: 406.9, 309.1 and
  256.1 ps; 33.0, 25.2 and 22.0 ps).
- ring_clk insertion 71.2, 51.8 and 41.4 ps, skew 1.3, 1.2 and 1.4 ps.

The port budgets count from the arrival at the register nearest the mean of
the top level's own registers: 356.4 ps at SS, 273.3 ps at TT and 227.1 ps at
FF, as the clock check of the top's sign-off measured it, with every port
register within 17.3 ps of it (limit 58.8 ps). The finish stage chose
sign-off's register in 6 of the top's 12 scenes and clocks and in none of
the tile's 6 (``scripts/reference_report.py``; 10 and 4 in 1.2): many
registers, spare flops among them, lie within a fraction of a picosecond of
the mean. The clock arrivals that the hand-off's numeric constraints give
for the flow's registers lie within 0.07 ps of sign-off's mean at every
corner of both levels. The figures stay within 0.5 ps of sign-off's: the flow
read the top's setup at SS as +70.8 ps and its hold at FF as +5.1 ps, against
sign-off's +71.3 and +4.6 ps, and the tile's hold at FF as +2.7 ps against
+2.5 ps. The top's worst hold at FF lies on a path inside the top (an SRAM
data input), where no reference register enters. The hold margin of 5 ps at
the top's final hold stage covers the difference.

6 Hand-off
==========

``make handoff`` collected the following 38 files in build/handoff with
build/handoff/SHA256SUMS, whose entries are given here.

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``attn_array/attn_array.func.ff.pin.sdc``  3947d32b2c357a5254007ea8edb00a3b6da89aa369fc200837450d9bdcfcf664
``attn_array/attn_array.func.ff.sdc``      1cb3f39f8e577b21c7dc23372609e8f8a6c135c47331f6d459ebb17c0e5ffbe6
``attn_array/attn_array.func.ss.pin.sdc``  69d3e6973197e840ec7d46bb56ed7fe3f361284a8e36f8d55895c6c49fb33a17
``attn_array/attn_array.func.ss.sdc``      486d5efe95e1ba2d9f09b6bc8f601a668b7c6ec28689a935f0b2add31e1a2d40
``attn_array/attn_array.func.tt.pin.sdc``  6fa592bef84c7571a133958f41f7b43d2ebb90858a17f6cd60d560fb9a479373
``attn_array/attn_array.func.tt.sdc``      580568361a7b442a8fc134c8b9a6ea7f06d094f06516ab255fca6c0abc05ba5e
``attn_array/attn_array.gds``              52ed7435fd212ce4a0dc8878d994934459c19c58cb5fccba5406e2c93658d690
``attn_array/attn_array.lef``              0d8e1c8dc235f540b6ea312dcbc5a2350213aa70e3e4d0f2fa72ada78e156bea
``attn_array/attn_array.shift.ff.pin.sdc`` 3f1f51eb5205c6c8e9f77c6c458ba66b2b8bf7584e4fb1ba0e26cd3124f7cc79
``attn_array/attn_array.shift.ff.sdc``     92bb3d9f7e641ec4e7a02f1ac38efb8ca36b438ff85acfcb95e525b3408f5145
``attn_array/attn_array.shift.ss.pin.sdc`` 0d48dec068459da766aab9d3dc55d3e9700f21b09dbf9301c7c98e98c3dfd3fd
``attn_array/attn_array.shift.ss.sdc``     9af295a0199019beaa703837c067af889a6dca1cb12557f95f0cb78e68aa9890
``attn_array/attn_array.shift.tt.pin.sdc`` be643b0d5c5e49e3b6006d77d01f65cb9d98d19d880e3e453aa7d2f3a2e5237f
``attn_array/attn_array.shift.tt.sdc``     19130b616fcdc255ac4ecfb90a8bf3770138d028b795d7e86a94bb3d77e75970
``attn_array/attn_array.spef``             07cf2a1a73f116796a1780c09bf04881d05a49cdf8dfdec5f0fdee8334988969
``attn_array/attn_array.v``                a75dc6431d1ed974c426ea7651db1cf668df5ecb578479a3d7d2a7cf9a6fc9ea
``attn_array/attn_array_fast.lib``         e8de4c1b6bfbbe08afe72dfb695d8e563ffcb3ed4cefde4b4da817c34ef98661
``attn_array/attn_array_slow.lib``         4c58d80a6ff01d1c34d99ddafc1de4175f89b6e3ba354b50b21cd6be750b3ca5
``attn_array/attn_array_typical.lib``      fd6706cbc93402b454ffed39ffe76b48e0de4ebc1ecb576aaee7edfacfff80da
``attn_tile/attn_tile.func.ff.pin.sdc``    cd3dd61948688dab668411db689f1e58f36d5d1aef9b9e4980346e0d764a2401
``attn_tile/attn_tile.func.ff.sdc``        e19bb55f14b6ad3449fe091eb17e90944f5e71c33dfb8697f4d47c86d151f857
``attn_tile/attn_tile.func.ss.pin.sdc``    77f512f928edd3d6f3632b586f0497e47b4310893761d9c51fa3c0f3550d777b
``attn_tile/attn_tile.func.ss.sdc``        a845c25f431d05fccbf934973530bea35a6bd01b147fe6e23fa85c5d5b585845
``attn_tile/attn_tile.func.tt.pin.sdc``    bfe8ca5d59f15e0061e9abbda55cd194c76224ef4cdc5751ed8fe97898a8fd3c
``attn_tile/attn_tile.func.tt.sdc``        4df672fe100d9e13022451ab57dc8de4ca4af5d23374c6be3a9da1d627dd88f6
``attn_tile/attn_tile.gds``                d8825dffb9603b82cd1d90fa63c79b0f9a05b5d94738d838e5365cec89922e36
``attn_tile/attn_tile.lef``                90be64b67f1f8c5504b5ce1af42993a90c07ae7c1b4730895709edbe5f40dc71
``attn_tile/attn_tile.shift.ff.pin.sdc``   4913164712418b80a44083a94809151723fc1b3f7866d4b1889436da53c8f22c
``attn_tile/attn_tile.shift.ff.sdc``       daefd50317d957476c8345207db14876af14041b1f589e8fbb90e56a6ea8eead
``attn_tile/attn_tile.shift.ss.pin.sdc``   0a967863cdd0fac37dc8b9e70d6f48fae5cb6cda661f80144593411a2844c06f
``attn_tile/attn_tile.shift.ss.sdc``       b899888c88201e327d22e8964747ed5f17c1add0d5fe61db8130ec17b69a19d3
``attn_tile/attn_tile.shift.tt.pin.sdc``   570275ef66a77bf57810496ec0534176ae5c680c54f4005d2779f17778112d64
``attn_tile/attn_tile.shift.tt.sdc``       73caa67081ddf857361069305bd46e389b6884bf475f60371bcf40dc49dc6a5e
``attn_tile/attn_tile.spef``               b4940524b0a6912434902baa85dd8b04dc6bec77de1eaf22253097c9f6ac1039
``attn_tile/attn_tile.v``                  c62eaa976794550c79dff16dead0db004a19e31cd31af802e60f44243517a000
``attn_tile/attn_tile_fast.lib``           ec7a0adc0cd2618d4c9af54d61c5388e4fd9f1320205e58041e4638401c9a9d9
``attn_tile/attn_tile_slow.lib``           508026cb626129306abb09d372077bce51a54109cfb7652fdb18faec53733afa
``attn_tile/attn_tile_typical.lib``        7e0c8bcfb11e59a46ad825e948fa81a5df71a82da9d4c3da3058dae286d0e2b8
========================================== ================================================================

``make handoff-check`` verified the checksums and the file list, then read
each level in both modes at SS, TT and FF with both forms of the constraints
in the router's timer and with the numeric form in the open timer. Every
judged session passed. The top read, with the reference-pin form in the
router's timer, setup +70.8 ps at SS and +279.5 ps at FF in the functional
mode and hold +5.1 ps at FF in both modes, equal to the flow's figures; the
open timer read hold +4.6 ps at FF with the numeric form, as sign-off does.
The tile's shift-mode sessions in the open timer were shown and not judged,
since that timer passes no rising edge through the tile's clock gates with
scan enable high. The top's abstract and three timing views linked in a
wrapper with all 1,765 signal pins. The abstracts ``attn_array.lef`` and
``attn_tile.lef`` have the SHA-256 of release 1.2.

7 Noticed
=========

- Six spare flops of the top's mid-channel clusters hang 79 to 82 um from
  their leaf drivers, since no ungated leaf of the north row's local trees
  runs on the mid channel. They set the top's worst clock-pin slew, 41.4 ps
  at TT (26.5 ps in 1.2, limit 60 ps), at spare_c43_flop_0/CLK, and no
  slack figure. A fix that puts one of them into use should hang it on a new
  leaf buffer (runs/spares_1.3.rst, section 3).
- The top's final hold margin is 5 ps (2 ps in 1.2): at 2 ps sign-off read
  +1.4 ps at the output SRAM's data inputs, and at 3 ps flat timing read
  +1.5 ps on a port path whose budget counts from the flat block's mean
  arrival. The margin costs 423 hold cells over 1.2 and about 0.1 mW.
- The finish stage chose sign-off's reference register in fewer scenes than
  in 1.2 (section 5); the figures agree within 0.5 ps.
- The accumulator loop reads +154.5 ps at SS, 23.7 ps less than in 1.2, on
  the tile's new placement; its limit is zero.
- The spares have not been used by a real fix: no metal-only change was
  routed on this base (runs/spares_1.3.rst, section 6).
- The tile's control mutant score is 70.0%, at its limit, as in 1.2.
- DRC ran on the windows that the check drew (36 of 49 in the tile, 208 of
  1,040 in the top); the stock blocks' rules gave 14,272 markers in 12 rules
  in the tile and 189,996 in 14 rules in the top, which sign-off does not
  judge.

8 Pending
=========

signoff/pending and tb/pending are empty at this commit: no row stands.
