.. ===========================================================================
.. release_1.0.rst : record of release 1.0
.. ===========================================================================

===========
Release 1.0
===========

1 Release
=========

Release 1.0 of the attention array is commit
``3291699ecc5b6001b8da5e7969bdd4f5a77bfdf6``. Its design inputs (RTL,
constraints, flow scripts and settings, sign-off configuration) equal those of
``afd3780``, whose run with ``--record`` gave ``runs/signoff.csv``
(runs/closure.rst, section 7); the commits between them change documents,
records and the hand-off constraints only.

The release was run in a fresh clone of that commit, with build/ a link to an
empty folder under /var/cache and four threads, by the following commands in
this order::

    make -j2 signoff THREADS=4 SIGNOFF_FLAGS=--release
    make loop-clock-report TILE_RUN=T6 TOP_RUN=A15 THREADS=4
    make hold-buffers THREADS=4
    make handoff THREADS=4
    make handoff-check THREADS=4

``make signoff`` rebuilt both levels from synthesis to GDS and their views,
ran the sign-off of each level with ``--release``, the tile-run check between
them, and then every own check of ``make own-checks checks``. It took 83
minutes, and the whole sequence 88; every command ended with exit 0. The
final DEFs have the SHA-256 ``b0745feaaefb0887`` (tile, run T6) and
``d892ead0a693c4aa`` (top, run A15), the same as those of the working build.

2 Sign-off Verdicts
===================

The sign-off command (version 1.6d) gave the following results, with the time
of each check left out.

Tile::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  bench        13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  crossings    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        14 of 14 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS attn_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release only the design's own bench counts for the mutant check: the
tile's bars then stand at 96.7% of all mutants and 70.0% of the control
mutants, the second exactly at its limit; the top's at 96.7% and 85.0%. The
record check compared every main figure with runs/signoff.csv and passed at
both levels (16 and 17 items). signoff/pending is empty, so nothing was open.

3 Own Checks
============

The own checks ended as the following table gives.

================================ ===== =========================================
Check                            Ended Figures
================================ ===== =========================================
tile-run-current                 pass  the tile GDS ``1a791a2d7c80`` is the one
                                       that the tile's passing run read
four-state run, RTL              pass  no control output unknown after reset
four-state run, routed netlists  pass  the same on the netlists of T6 and A15
scan shift, all 37 chains        pass  10,776 top flip-flops on chains, equal
                                       to the netlist; no SRAM chip-enable edge
                                       during the shift
flat timing SS and FF            pass  setup +38.2 ps at SS, hold +10.4 ps at FF
clock tree SS, TT and FF         pass  section 4
floorplan, utilization, SLVT     pass  both levels
channels                         pass  top
loop and clock datasheet         pass  doc/loop_clock.rst, section 4
hold buffers                     pass  9,543 on A15 (4,692 on data paths,
                                       3,908 on scan inputs, 437 on output
                                       ports, 98 at the SRAMs)
hand-off                         pass  section 5
hand-off read-back               pass  section 5
================================ ===== =========================================

4 Loops and Clock
=================

The specification's reporting item asks for the worst loop slack of each
tile instance from flat timing across the hierarchy, and the insertion delay
and skew at both corners. ``make loop-clock-report`` wrote them into
doc/loop_clock.rst from the flat checks of this run, at commit
``3291699ecc5b``. Every figure equals that of the afd3780 run.

- Accumulator loop, each of the sixteen instances: +150.0 ps at SS (+150.1 ps
  at rank 4) and +643.4 ps at FF (+643.6 ps at rank 4), against a limit of
  zero.
- Edge unit loops of the four rows: running maximum +354.8 ps or better and
  running sum +185.1 ps or better at SS; +749.8 ps and +654.5 ps or better at
  FF.
- clk insertion 402.0 ps at SS and 251.6 ps at FF (305.7 ps at TT), skew 25.6
  ps and 17.5 ps (20.3 ps), against 595 ps and 100 ps.
- ring_clk insertion 72.4 ps at SS and 41.8 ps at FF, skew 1.5 ps and 1.6 ps.

The measured clk latency from the clk pin to the flip-flops and both SRAMs,
midway between early and late arrival, is given in the following table
(doc/loop_clock.rst, section 4).

======== ====== ======== ========= ========
Clock    Corner Min (ps) Mean (ps) Max (ps)
======== ====== ======== ========= ========
clk      SS     349.9    361.3     375.5
clk      TT     265.3    275.0     285.6
clk      FF     217.8    226.8     235.3
ring_clk SS     64.6     65.4      66.1
ring_clk TT     46.7     47.6      48.2
ring_clk FF     37.0     37.9      38.5
======== ====== ======== ========= ========

The port budgets count from the arrival at the register nearest the mean of
the top level's own registers: 365.6 ps at SS, 279.5 ps at TT and 231.5 ps at
FF, as the clock check of the top's sign-off measured it.

5 Hand-off
==========

``make handoff`` collected the following 26 files in build/handoff with
build/handoff/SHA256SUMS, whose entries are given here.

====================================== ================================================================
File                                   SHA-256
====================================== ================================================================
``attn_array/attn_array.func.ff.sdc``  5a87c6331c5df591f64cadbffbd15402db3ff04ce858d1f255bfd15b904be844
``attn_array/attn_array.func.sdc``     a844569a3e2ccd13815bef6a91e562254bec30d084fc2c3974d9aae9108d6b99
``attn_array/attn_array.func.ss.sdc``  52c6986d2566d495a79e7e99ebf344d96bfaf02e2e289f9a9f8277ded5430498
``attn_array/attn_array.gds``          5b2c19c81e2ea9448d929ba0955f0d6b0ce24a48c1016921f3392a04f92883b5
``attn_array/attn_array.lef``          0d8e1c8dc235f540b6ea312dcbc5a2350213aa70e3e4d0f2fa72ada78e156bea
``attn_array/attn_array.shift.ff.sdc`` b219450062ed44000df208b2038c86536090ae3c5dc5cd30002294cfa1e2bb5f
``attn_array/attn_array.shift.sdc``    b9f46326a2e35b4f955bfea7e51a90a24cad6d78d02babac3575b6054304786c
``attn_array/attn_array.shift.ss.sdc`` 26406ddef23be39b099d17fbd44f2c604f9de562bd65cd476b5622e16087e4dc
``attn_array/attn_array.spef``         b0e7ce1c7bf7db2d23b9ff4e5a9adeae5837db2bdbb3ee9245d98cff497d19cd
``attn_array/attn_array.v``            9ae72fb032638d34f33d1f710c9862cd82cc2c50797c941c122d7d39d35d4546
``attn_array/attn_array_fast.lib``     75d42b5c7225d74b348ea13386081cb32205ff7f085840d54b166cdd5fbe0112
``attn_array/attn_array_slow.lib``     40e694f14f6073a0cc9d202d32c878387dae8ca9a203101afeae4c704e832db5
``attn_array/attn_array_typical.lib``  cf7e9994b84087b7d3fe8f5658e439c246112d48c8d4783e673e73994e92b330
``attn_tile/attn_tile.func.ff.sdc``    89bd9d744b61b10b7a8da9995d1b9504a28773218abc360c4a2ad6ebccf19adc
``attn_tile/attn_tile.func.sdc``       6574e680beddd86d56cde1049311b87c1822a580ae8a876fac573ac6db47d5dd
``attn_tile/attn_tile.func.ss.sdc``    c4c14081d0e58a6d2783c0c70172cf86ffc571bb932d651f92d734d9ba403061
``attn_tile/attn_tile.gds``            1a791a2d7c80e959d6b3fbbd393773caa3f1dee8a39409b31bef6ba333b25d6f
``attn_tile/attn_tile.lef``            90be64b67f1f8c5504b5ce1af42993a90c07ae7c1b4730895709edbe5f40dc71
``attn_tile/attn_tile.shift.ff.sdc``   ef0c85576a8d28b2926a679854241d4442276ab3618f4080639955dbf2b50e54
``attn_tile/attn_tile.shift.sdc``      e3d905d5c9ee30fe6f7a0507d013cb820ffaee46945814a2ff769079d3eb407d
``attn_tile/attn_tile.shift.ss.sdc``   bd0cfaa152cdb5e4e294473c4b0890c4bc663a6ebfff955d94a7444b429cb5cd
``attn_tile/attn_tile.spef``           c50d21dd4ec2b717bfda45f864129399fe98565ac03868d2fa10d2cc0dcdeac6
``attn_tile/attn_tile.v``              df6f6f19d4dabf5b441f8b2118bc80d1c7db5f3ef5dd9341e1bcf57063be1e1b
``attn_tile/attn_tile_fast.lib``       a160b7283e81395f749b92ec54414fbd07e9848dd4e75d100045cb7ec2ec385e
``attn_tile/attn_tile_slow.lib``       d6ee07057307c621c282fbfa551514cc199f528ccd5dfe6b6a9bc5ce58e23376
``attn_tile/attn_tile_typical.lib``    769809ec2fb2375e51a5f8ee5ba7b04d229f6a255a8b482b05c8e8a4a5d0dda9
====================================== ================================================================

Apart from the two GDS files, every file equals the one of the working build
of the same commit byte for byte. The GDS files differ only in the date and
time of the library and structure records (179 and 389 records, no other
record differs, compared record by record).

``make handoff-check`` verified the checksums and the file list, then read
each level's netlist, parasitics and constraints with the kit's Liberty (and,
in the router's timer, the kit's LEF) alone. Setup and hold over all paths,
read against the flow's figures, are given in the following table as read /
flow in ps.

=========== ====== ====== =============== =============== ==================
Level       Mode   Corner Reference pin,  Numeric,        Numeric,
                          router's timer  router's timer  open timer
=========== ====== ====== =============== =============== ==================
attn_tile   func   SS     37.4 / 37.4     31.2 / 37.4     31.2 / 37.4
                          28.4 / 28.4     28.4 / 28.4     28.3 / 28.4
attn_tile   func   FF     111.4 / 111.4   108.4 / 111.4   108.4 / 111.4
                          10.4 / 10.4     10.4 / 10.4     10.4 / 10.4
attn_tile   shift  SS     5094.3 / 5094.3 5094.3 / 5094.3 not judged
                          28.4 / 28.4     28.4 / 28.4     (hold 32.8)
attn_tile   shift  FF     5462.2 / 5462.2 5462.2 / 5462.2 not judged
                          10.4 / 10.4     10.4 / 10.4     (hold 10.9)
attn_array  func   SS     40.5 / 40.5     40.5 / 40.5     41.0 / 40.5
                          36.7 / 36.7     36.7 / 36.7     36.7 / 36.7
attn_array  func   FF     275.9 / 275.9   275.9 / 275.9   275.9 / 275.9
                          11.1 / 11.1     11.1 / 11.1     11.1 / 11.1
attn_array  shift  SS     990.4 / 990.4   990.4 / 990.4   990.8 / 990.4
                          36.7 / 36.7     36.7 / 36.7     36.7 / 36.7
attn_array  shift  FF     1086.2 / 1086.2 1086.2 / 1086.2 1086.3 / 1086.2
                          11.1 / 11.1     11.1 / 11.1     11.1 / 11.1
=========== ====== ====== =============== =============== ==================

Every judged session passed: the reference-pin form within 1.0 ps of the flow
over all paths, from the inputs and to the outputs, and the numeric form no
better than the flow. The open timer's two shift-mode sessions of the tile
were not judged, since that timer passes no rising edge through the 16 clock
gates with their test enable held at 1. The top's abstract and its three
timing views linked in a wrapper with all 1,765 signal pins (1,419 inputs and
346 outputs on M5), with no warning.

The read-back was seen to fail on a bad input: with the tile's score output
budgets made 10 ps looser in a copy of the functional constraints, the
reference-pin form failed (outputs +10.0 ps beyond tolerance) and the numeric
form failed (outputs 3.8 ps better than the flow), although the WNS over all
paths moved only 0.7 ps.

6 Noticed
=========

- The top's hold at FF reads +5.2 ps in sign-off and +11.1 ps in the flow and
  with the hand-off constraints. The worst path runs from query_data[82] to
  u_query_buf.beat_data[82]. Sign-off times one corner a session and takes as
  the reference of the port budgets the register nearest the mean at that
  corner, u_query_buf.fill_data[63] at FF; the flow, with SS and FF loaded,
  took u_entry.g_column[2].key_stage[1][30], whose pin the hand-off
  constraints name. The hand-off thus reproduces the flow, and sign-off's
  figure is the lower one. A later hold repair should aim at sign-off's
  reference.
- The tile's control mutant bar at a release is 70.0%, exactly at its limit.
- DRC ran on the windows that the check drew (36 of 49 in the tile, 208 of
  1,040 in the top).
- The timing models state the area of their cells, not the footprint
  (doc/integration.rst, section 2).

7 Pending
=========

signoff/pending is empty at this commit: no row stands.
