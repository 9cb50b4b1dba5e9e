.. ===========================================================================
.. release_1.2.rst : record of release 1.2
.. ===========================================================================

===========
Release 1.2
===========

1 Release
=========

Release 1.2 of the attention array is commit
``ef785911ddf022f2ce74497161340815dff742d2``: the function of release 1.1
(STATUS.HELD of ECO 1 in the sources), laid out again with the hold padding
fixed at its cause (doc/recovery.rst, runs/recovery_1.2.rst) as tile run T12
and top run A23. Its sign-off configurations recorded the figures that the
layout moved in runs/signoff.csv at that commit, from a first build of T12
and A23 in a fresh clone of the commit before it (whose whole top run failed
only the record check, on the wire length, 3.1% below A22's record).

The release was run in a fresh clone of the release commit, with build/ a
link to an empty folder under /var/cache, four threads for the layout and
eight jobs for sign-off, by the following commands in this order::

    make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make loop-clock-report TILE_RUN=T12 TOP_RUN=A23
    make handoff THREADS=4
    make handoff-check THREADS=4

``make signoff`` rebuilt the tile and the top from synthesis to GDS with their
views, ran the sign-off of each with ``--release``, the tile-run check before
the top, and then every own check of the top and the hold-buffer count of
both levels. Each command ended as follows (seconds)::

    === rc=0 after 3214 s: make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    === rc=0 after 1 s: make loop-clock-report TILE_RUN=T12 TOP_RUN=A23
    === rc=0 after 50 s: make handoff THREADS=4
    === rc=0 after 362 s: make handoff-check THREADS=4

The final DEFs have the SHA-256 ``4c4bca86f0043ca4`` (tile, T12) and
``2da11b78d49dabdc`` (top, A23), the same as those of the first build from which
the record was written. The GDS files hold the same layout as that build's
(KLayout's layout comparison) and differ only in the dates that they record,
and the SPEF files differ only in their date line.

2 Sign-off Verdicts
===================

The sign-off command (version 1.6d) gave the following results, with the time
of each check left out.

Tile::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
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
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS attn_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Figures
=========

The recovery's goals and the figures of 1.1 and 1.2 are compared in the
following table. Hold cells are counted by ``make hold-buffers`` on the final
DEF, and every other figure is sign-off's.

============================== ================ ================ ==================
Figure                         1.1 (T6, E1)     1.2 (T12, A23)   Goal
============================== ================ ================ ==================
Top hold cells                 9,543            2,323            at most 4,000
Tile hold cells                733              193              at most 300
Top cell area                  7,746.1 um2      7,234.9 um2      at most 7,400 um2
Tile cell area                 2,881.2 um2      2,842.4 um2
Top placed cells               51,245           44,475
Top utilization                84.3%            83.8%
Block power at TT              143.44 mW        141.81 mW        at most 143.44 mW
Top cells' own power           25.49 mW         24.11 mW
Top setup at SS                +50.5 ps         +58.8 ps         at least +45.5 ps
Tile setup at SS               +47.0 ps         +74.2 ps         at least +42.0 ps
Top hold at FF                 +5.2 ps          +2.2 ps          at least +2.0 ps
Tile hold at FF                +9.2 ps          +2.5 ps          at least +2.0 ps
Flat hold at FF                +10.4 ps         +2.2 ps          at least +2.0 ps
Flat setup at SS               +38.2 ps         +56.8 ps         at least +33.2 ps
Flow minus sign-off, FF hold   +5.9 ps, +1.2 ps 0.0 ps, +0.3 ps  within 2 ps
(top, tile)
============================== ================ ================ ==================

Every goal is met. The hold cells by the pins they feed are given in the
following table.

========== ========== ========== ========== ==========
Class      Top 1.1    Top 1.2    Tile 1.1   Tile 1.2
========== ========== ========== ========== ==========
data       4,691      1,801      307        172
scan_in    3,908      367        424        21
output     437        0          0          0
logic      348        123        2          0
macro      98         32         0          0
other      61         0          0          0
total      9,543      2,323      733        193
========== ========== ========== ========== ==========

The top's logic class counts 4 cells that also feed scan inputs. Sign-off's
worst slack of each check, mode and corner, in ps, is given in the following
table (setup and hold over register and input paths, then to the outputs).

============== ======== ======== ======== ======== ======== ========
Check          Top SS   Top TT   Top FF   Tile SS  Tile TT  Tile FF
============== ======== ======== ======== ======== ======== ========
setup func     +58.8    +199.9   +273.6   +99.4    +349.7   +446.6
hold func      +14.4    +6.7     +2.2     +18.7    +8.3     +2.5
output setup   +227.7   +315.2   +359.0   +74.2    +107.2   +126.2
output hold    +90.3    +58.8    +40.8    +73.8    +49.8    +35.7
setup shift    +969.6   +1,038.5 +1,076.0 +5,133.0 +5,373.7 +5,500.7
hold shift     +14.4    +6.7     +2.2     +18.7    +8.3     +2.5
============== ======== ======== ======== ======== ======== ========

Power at TT on the workload run: 141.81 mW, of which the sixteen tiles take
104.86 mW (6.554 mW each, the tile's own run) and the two SRAMs 12.84 mW
(estimates); the top's hold cells draw 0.31 mW (1.77 mW in 1.1). The plan
predicted about 141.4 mW.

4 Own Checks
============

The own checks ended as the following table gives.

================================ ===== =========================================
Check                            Ended Figures
================================ ===== =========================================
tile-run-current                 pass  before the top's run
four-state run, RTL and netlists pass  RTL, and T12 with A23 routed
scan shift, all 37 chains        pass  10,779 top flops on chains (chain 36:
                                       186 on ring_clk), tiles 1,228 and
                                       1,229 a chain
flat timing SS and FF            pass  setup +56.8 ps at SS, hold +2.2 ps at
                                       FF; section 5 for the loops
clock tree SS, TT and FF         pass  section 5
floorplan, utilization, SLVT     pass  both levels
channels                         pass  the top
hold buffers                     pass  2,323 (goal 4,000) and 193 (goal 300)
hand-off                         pass  section 6
hand-off read-back               pass  section 6
================================ ===== =========================================

5 Loops, Clock and Correlation
==============================

``make loop-clock-report`` wrote doc/loop_clock.rst from the flat checks of
T12 with A23.

- Accumulator loop, each of the sixteen instances: +178.2 ps at SS and
  +662.3 ps at FF, against a limit of zero (1.1: +150.0 and +643.4 ps).
- Edge unit loops of the four rows: running maximum +347.9 ps or better and
  running sum +271.2 ps or better at SS.
- clk insertion 406.9 ps at SS, 309.1 ps at TT and 256.1 ps at FF, skew 33.0,
  25.2 and 22.0 ps, against 595 ps and 100 ps.
- ring_clk insertion 71.2, 51.4 and 40.4 ps, skew 1.3, 1.4 and 1.5 ps.

The port budgets count from the arrival at the register nearest the mean of
the top level's own registers: 360.7 ps at SS, 275.1 ps at TT and 227.6 ps at
FF, as the clock check of the top's sign-off measured it, with every port
register within 14.1 ps of it (limit 58.8 ps). The finish stage chose
sign-off's register in 10 of the top's 12 scenes and clocks and in 4 of the
tile's 6 (``scripts/reference_report.py``). The others are clk at FF, within
0.002 ps (top) and 0.018 ps (tile) of sign-off's in mean arrival.

Flow against sign-off, endpoint by endpoint in both modes at SS, TT and FF
(``scripts/hold_correlation.tcl`` and ``hold_correlation.py``): on the ends
that the flow reads under 10 ps, the flow is at most 0.06 ps more optimistic
than sign-off in the top and 0.40 ps in the tile, where sign-off's reference
register at FF arrives 0.36 ps earlier on its early edge than the flow's
(runs/recovery_1.2.rst, section 6). In 1.1 the worst hold at FF read +11.1 ps
in the flow and +5.2 ps in sign-off at the top, and +10.4 and +9.2 ps in the
tile.

6 Hand-off
==========

``make handoff`` collected the following 38 files in build/handoff with
build/handoff/SHA256SUMS, whose entries are given here.

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``attn_array/attn_array.func.ff.pin.sdc``  b55e6a3ca114df76abd2d779d8e67b1222882173fc5b5a40cabf47f6d8362797
``attn_array/attn_array.func.ff.sdc``      8e316d123b7007b88ecfecdad5ee896f79fcdabb0d2a8ee964fff3fe5fbba9a8
``attn_array/attn_array.func.ss.pin.sdc``  caf7742df385a9714f9f5003b60c0418996113720ab9e7c98ea396f2a96bc30d
``attn_array/attn_array.func.ss.sdc``      4300ff6c1221b6547d3dad973bced289c90558ac44fd5477c3f9a3fb34abd81e
``attn_array/attn_array.func.tt.pin.sdc``  fd3ab2be59775cf4de1692e083f2c64495dc4b6d87c8c11dda576ac5ddda6538
``attn_array/attn_array.func.tt.sdc``      336d97c29f13e9475d3f96623fd7fbbfcc4f9ec89db5b9e56c6488c063995eba
``attn_array/attn_array.gds``              4f4593f0253ea321e54902d6dbcbd15b55d80bb481ed44cdfe151c6992b62dff
``attn_array/attn_array.lef``              0d8e1c8dc235f540b6ea312dcbc5a2350213aa70e3e4d0f2fa72ada78e156bea
``attn_array/attn_array.shift.ff.pin.sdc`` eb86bdb768880cfd3c16fca0b88ae7ec9842af3f5b9ee0e05244e93a2d567af8
``attn_array/attn_array.shift.ff.sdc``     5e668419751f7c9c6578f273b92fae9cf37953d92d26ec8cbbc6359e9b1c38d0
``attn_array/attn_array.shift.ss.pin.sdc`` 593d5be789581126559ebc8249f4ca4a732f290e0ec810b3fc46dd0965df541b
``attn_array/attn_array.shift.ss.sdc``     f959b19ff649bd72804d40cc91630a1cc726b8e587c1af4b9a4d353861acccfb
``attn_array/attn_array.shift.tt.pin.sdc`` 52f13a32ec188ee41dab1fdc4d5c6412d1b7bf0d16e5d26bbf179d277f44fc54
``attn_array/attn_array.shift.tt.sdc``     2ff912e3fa334f79b246344077fb5e1c86c32b4b5ec82cc92facc9b79f81ac48
``attn_array/attn_array.spef``             af7f4c3f49482b16bdab3a402bac4f0e2d0a1fd5ffb5727e356b5e297efbdde7
``attn_array/attn_array.v``                2c54cf6976d1a788bfef41e3e71d9ccd6eb5d1a2dca6c70ac05645e127563ed9
``attn_array/attn_array_fast.lib``         a424c4321c610ba950ac5dd2e8fe676822207e699db3e53140d32fc56e60ded2
``attn_array/attn_array_slow.lib``         60a3947f71f752c16d11329c0103ead78358ac1808bb635bf52c9f3a5ec68479
``attn_array/attn_array_typical.lib``      f79b10e5057b924d9de5cd22aebbaf2c5120d80a9348305315157decc3c0acc5
``attn_tile/attn_tile.func.ff.pin.sdc``    211f95dcbf7cd9211cb3558096c59161f28aad6ac0ddce2012d7831bedd18467
``attn_tile/attn_tile.func.ff.sdc``        3dee8c4c978dc5d66b1016267ec0164304695158f53a11c2460cfab3657b6d1c
``attn_tile/attn_tile.func.ss.pin.sdc``    78822a305849a9f562d86be082ae290d45ce0b168832031ce4e20191a3a080f6
``attn_tile/attn_tile.func.ss.sdc``        e0b0ef7e38e00238cded83700b8b93ede4178c1f340588d942e5eb3549361029
``attn_tile/attn_tile.func.tt.pin.sdc``    99e17675226bf705cca7e02f403a139de9a864d7097ab6346fc7d41b120e15f1
``attn_tile/attn_tile.func.tt.sdc``        d9675d8efcc2d5aa26f25e1cc24639ff42979c07a68ec38faea60dcb80373a2d
``attn_tile/attn_tile.gds``                18b15051332a50ab93391956fd23488ee5bfb0785cb6b0e07363320e6245f1fe
``attn_tile/attn_tile.lef``                90be64b67f1f8c5504b5ce1af42993a90c07ae7c1b4730895709edbe5f40dc71
``attn_tile/attn_tile.shift.ff.pin.sdc``   e8c08d8b131d6d874f7bd530c85cbb5493c80908932756c0c207207d5f78a3ad
``attn_tile/attn_tile.shift.ff.sdc``       d7098e20285f80b7fe25249cd41553b1ba3351dcfdd205d7f58b4a607c0acd9c
``attn_tile/attn_tile.shift.ss.pin.sdc``   3c5ba987bcd5db4c23edfb373cb89dc3b10d6705e3b7b760736475eb0a488d1d
``attn_tile/attn_tile.shift.ss.sdc``       6f13b94723758df7ed422ac81c68a4a220e6c9b9767e87d0d6c2049cc50e531a
``attn_tile/attn_tile.shift.tt.pin.sdc``   35464a8acac81133e4257025591a08c0925ca8c21a8756bd4e92b727c75e557d
``attn_tile/attn_tile.shift.tt.sdc``       7c12a623e59b926f0468c8e3622d8b4ec7fbfcaaf773cbd5c656eb2e5d20bb92
``attn_tile/attn_tile.spef``               946eccf925da564ff4499109720ad9bf3c035b4b2c3dfbf187a7b0ebfaf2226f
``attn_tile/attn_tile.v``                  8fee263102b22a9a5e0a9c772147dba64122d96f1ce240e42849e7a7a9094d59
``attn_tile/attn_tile_fast.lib``           e8985a4f8f76de7a7ee581dc866629b000a12e2345d4e115ae885dbc6d95e0ed
``attn_tile/attn_tile_slow.lib``           650b33e22a54c99443e79ad007ee69eaffa9dea9cba40dc8ba75a3c5216f1911
``attn_tile/attn_tile_typical.lib``        f04e08c58e3620c14cf9e5c04357f9459518ec36cbcfb3921def7beb66aa4e5a
========================================== ================================================================

``make handoff-check`` verified the checksums and the file list, then read
each level in both modes at SS, TT and FF with both forms of the constraints
in the router's timer and with the numeric form in the open timer. Every
judged session passed. The top read, over all paths, setup +58.8 ps at SS
and +273.6 ps at FF in the functional mode, and hold +2.2 ps at FF in both
modes, equal to the flow's figures with the reference-pin form. The tile's
shift-mode sessions in the open timer were shown and not judged, since that
timer passes no rising edge through the tile's clock gates with scan enable
high. The top's abstract and three timing views linked in a wrapper with all
1,765 signal pins.

7 Noticed
=========

- The top's hold at FF is +2.2 ps, 0.2 ps above its goal; the ends that bind
  are padded to the hold stage's margin of 2 ps, and the flow reads the same.
- Choosing the reference registers again after the global route cost the top
  16 ps of setup at SS against A22 (+58.8 against +74.8 ps) on a port path,
  and saved 487 hold cells and 25 um2.
- In the tile at FF the flow's reference register is not sign-off's; the
  flow reads hold 0.3 ps better than sign-off there.
- The tile's control mutant score is 70.0%, exactly at its limit. The top's
  is 80.0%, as in 1.1, with four survivors (94, 96, 101 and 106).
- DRC ran on the windows that the check drew (36 of 49 in the tile, 208 of
  1,040 in the top).

8 Pending
=========

signoff/pending and tb/pending are empty at this commit: no row stands.
