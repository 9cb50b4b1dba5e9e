.. ===========================================================================
.. release_1.1.rst : record of release 1.1
.. ===========================================================================

===========
Release 1.1
===========

1 Release
=========

Release 1.1 of the attention array is commit
``a9c4463f038eb453946f7932505d91c031b2263f``: the tile of release 1.0 (run
T6) with the top of release 1.0 (run A15) changed by ECO 1 (run E1), which
adds STATUS.HELD (the Attention Array Interface, section 4.1; runs/eco_1.rst).
Its sign-off configuration ``signoff/attn_array_eco.toml`` recorded its
figures in runs/signoff.csv at that commit; the tile and the 1.0 top keep the
figures recorded for release 1.0, since their design inputs did not change.

The release was run in a fresh clone of that commit, with build/ a link to an
empty folder under /var/cache, four threads for the layout and eight jobs for
sign-off, by the following commands in this order::

    make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make eco-loop-clock-report THREADS=4
    make hold-buffers eco-hold-buffers THREADS=4
    make eco-layers eco-port-slack eco-image THREADS=4
    make handoff THREADS=4
    make handoff-check THREADS=4

``make signoff`` rebuilt the tile, the 1.0 top and the ECO top from synthesis
to GDS with their views, ran the sign-off of each with ``--release``, the
tile-run check before each top, and then every own check of both tops. It
took 86 minutes, and the whole sequence 91; every command ended with exit 0.
The final DEFs have the SHA-256 ``b0745feaaefb0887`` (tile, T6),
``d892ead0a693c4aa`` (1.0 top, A15) and ``720df646beae1f32`` (ECO top, E1),
the same as those of the working build.

2 Sign-off Verdicts
===================

The sign-off command (version 1.6d) gave the following results, with the time
of each check left out.

Tile::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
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
    PASS  equiv        5 of 5 items passed
    PASS  crossings    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

1.0 top::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS attn_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO top::

    PASS  lock         1 of 1 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  placement    4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  frozen       7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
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
    SIGNOFF PASS attn_array_eco: 31 passed; not applicable: antenna, rebuilt, faults

At a release only the design's own bench counts for the mutant check: the
tile stands at 96.7% of all mutants and 70.0% of the control mutants, the
second exactly at its limit, the 1.0 top at 96.7% and 85.0%, and the ECO top
at 100.0% and 80.0% (control survivors 94, 96, 101 and 106, runs/eco_1.rst,
section 8). The record check passed at every level (16, 17 and 17 items).
signoff/pending is empty, so nothing was open.

3 ECO Figures
=============

The frozen check of the ECO top passed against the final DEF of A15, with the
figures of the following table against the goals set from the ECO plan
before the run.

============== ======== =========
Figure         Goal     Release
============== ======== =========
cells_added    30 max   25
cells_removed  12 max   3
cells_resized  none set 0
cells_moved    0        0
nets_rerouted  80 max   55
============== ======== =========

Setup and hold of both tops in both modes at SS and FF, and power at TT, are
given in the following table, written by ``eco/compare.py`` from the two
sign-off reports of this run.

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

4 Own Checks
============

The own checks ended as the following table gives. Each check of the top ran
on both tops.

================================ ===== =========================================
Check                            Ended Figures
================================ ===== =========================================
tile-run-current                 pass  before each top's run
four-state run, RTL              pass  the 1.0 RTL and the patched RTL
four-state run, routed netlists  pass  T6 with A15, and T6 with E1
scan shift, all 37 chains        pass  10,776 top flops on chains on A15,
                                       10,779 on E1 (chain 36: 183 and 186)
flat timing SS and FF            pass  setup +38.2 ps at SS and hold +10.4 ps
                                       at FF on both tops
clock tree SS, TT and FF         pass  section 5
floorplan, utilization, SLVT     pass  both levels and the ECO top (66.7% at
                                       placement with the ECO's cells)
channels                         pass  both tops
hold buffers                     pass  9,543 on A15 and on E1
hand-off                         pass  section 6
hand-off read-back               pass  section 6
================================ ===== =========================================

5 Loops and Clock
=================

``make eco-loop-clock-report`` wrote doc/loop_clock.rst from the flat checks
of the ECO top at commit ``a9c4463f038e``.

- Accumulator loop, each of the sixteen instances: +150.0 ps at SS (+150.1 ps
  at rank 4) and +643.4 ps at FF (+643.6 ps at rank 4), against a limit of
  zero.
- Edge unit loops of the four rows: running maximum +354.8 ps or better and
  running sum +185.1 ps or better at SS.
- clk insertion 402.0 ps at SS, 305.7 ps at TT and 251.6 ps at FF, skew 25.6,
  20.3 and 17.5 ps, against 595 ps and 100 ps.
- ring_clk insertion 73.4, 53.4 and 42.5 ps, skew 2.4, 2.2 and 2.2 ps (72.4,
  52.6 and 41.8 ps with 1.5 to 1.6 ps on A15).

The measured clk latency from the clk pin to the flip-flops and both SRAMs,
midway between early and late arrival, is given in the following table.

======== ====== ======== ========= ========
Clock    Corner Min (ps) Mean (ps) Max (ps)
======== ====== ======== ========= ========
clk      SS     349.9    361.3     375.5
clk      TT     265.3    275.0     285.6
clk      FF     217.8    226.8     235.3
ring_clk SS     64.6     65.7      67.0
ring_clk TT     46.7     47.8      48.9
ring_clk FF     37.0     38.1      39.2
======== ====== ======== ========= ========

The port budgets count from the arrival at the register nearest the mean of
the top level's own registers: 365.6 ps at SS, 279.5 ps at TT and 231.5 ps at
FF on E1, as on A15, as the clock check of the ECO top's sign-off measured it.

6 Hand-off
==========

``make handoff`` collected the following 26 files in build/handoff with
build/handoff/SHA256SUMS, the top's from the ECO database, whose entries are
given here.

====================================== ================================================================
File                                   SHA-256
====================================== ================================================================
``attn_array/attn_array.func.ff.sdc``  7fb2e4ba59d9da392361d13d2287c016544f32daaab64a3c0b21e52709fb3d98
``attn_array/attn_array.func.sdc``     e50212b1db215df43f2f1040fabca2b00ad41075749c41150b81e10648d0d0fa
``attn_array/attn_array.func.ss.sdc``  00fc5d70b2580e80996a1f6236b134945c8d5fee35129f436a0e4d0431834a2e
``attn_array/attn_array.gds``          399c9e0a63886869e71b75b881b8f78c4e7d883a2db6f276cdaeb92cea84685e
``attn_array/attn_array.lef``          0d8e1c8dc235f540b6ea312dcbc5a2350213aa70e3e4d0f2fa72ada78e156bea
``attn_array/attn_array.shift.ff.sdc`` 4582c85e4d91b50d87afad296c8d8ab89968eece3114a17d8fcc0969d7875bef
``attn_array/attn_array.shift.sdc``    b9bdc6b2e3aa736d2d25beaba5e25858dae6c3dab2ef529e25277bbb33331f3d
``attn_array/attn_array.shift.ss.sdc`` 19b00c800a2862f9bf16a664a8ee0b726a312ee355d92456d65f094344c3047d
``attn_array/attn_array.spef``         9c020ef8e59829c3893e83ac37aa3faa0667afd61cb4a08307a5d26fde4228b5
``attn_array/attn_array.v``            edc7a70313cc422cd77a6df73d8cc1ee584270fae17aed2a4f85bcd01a1b9f2b
``attn_array/attn_array_fast.lib``     265ac150e8df3eb47cf85b6fefca3d7791156cc0cb8ff96275e47806a67903d9
``attn_array/attn_array_slow.lib``     206202279dc6b1ac571f81255c3de8df771c6733f1e24b0c2ecde41d471b1900
``attn_array/attn_array_typical.lib``  a20352210a89e30655fb2fa3dffd40f801e6f4a3318f1eef502fcf8b3a54ddd6
``attn_tile/attn_tile.func.ff.sdc``    89bd9d744b61b10b7a8da9995d1b9504a28773218abc360c4a2ad6ebccf19adc
``attn_tile/attn_tile.func.sdc``       6574e680beddd86d56cde1049311b87c1822a580ae8a876fac573ac6db47d5dd
``attn_tile/attn_tile.func.ss.sdc``    c4c14081d0e58a6d2783c0c70172cf86ffc571bb932d651f92d734d9ba403061
``attn_tile/attn_tile.gds``            00565c80b4f1648c2e0d9d9f4dcbd98ade995ead733bfc0f929126bfad2a6467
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

The tile's files equal those of release 1.0 but for its GDS, whose date
records differ. The top's abstract equals that of 1.0, since the outline and
pins did not change.

``make handoff-check`` verified the checksums and the file list, then read
each level in both modes at SS and FF with both forms of the constraints in
the router's timer and with the numeric form in the open timer. Every judged
session passed. The ECO top read, over all paths, setup +40.5 ps at SS and
+275.9 ps at FF in the functional mode, +967.8 and +1,070.3 ps in shift mode,
and hold +36.7 ps at SS and +11.1 ps at FF in both modes, equal to the flow's
figures in the router's timer with either form. The tile's figures are those
of release 1.0, and its shift-mode sessions in the open timer were shown and
not judged, as there. The top's abstract and three timing views linked in a
wrapper with all 1,765 signal pins.

7 Noticed
=========

- The top's hold at FF reads +5.2 ps in sign-off and +11.1 ps in the flow and
  with the hand-off constraints, on E1 as on A15 (release 1.0, section 6).
- The ECO shortened the slack of the ``seq_ready`` port path at SS from
  +347.9 ps to +328.1 ps, through the tap buffer on its driver's net
  (runs/eco_1.rst, section 5).
- The tile's control mutant bar at a release is 70.0%, exactly at its limit.
  The ECO top's control survivor 101, the snapshot copy condition of CYCLES
  held at 1, is not caught by the bench.
- The HELD latency bounds and the earliest-read checks of the bench rest on
  the clocks of section 1 of the interface; other ratios were worked in the
  review's cycle model only.
- DRC ran on the windows that the check drew (36 of 49 in the tile, 208 of
  1,040 in each top).

8 Pending
=========

signoff/pending is empty at this commit: no row stands.
