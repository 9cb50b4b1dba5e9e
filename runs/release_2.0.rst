.. ===========================================================================
.. release_2.0.rst : record of release 2.0
.. ===========================================================================

===========
Release 2.0
===========

1 Release
=========

Release 2.0 of the attention array is the 1 GHz grade: tile run T17 and top
run A35, clk at 1.0 ns on the outline, pins and floorplan of release 1.4,
with ECO 2 in the sources (``doc/speed_1ghz.rst``, ``runs/speed_2.0.rst``).
The sign-off figures were recorded in runs/signoff.csv from whole runs of
T17 and A35 in the working build.

The release was run in a fresh clone of commit ``e67edb5``, with build/ a
link to an empty folder under /var/cache, four threads for the layout and
eight jobs for sign-off, by the following commands in this order::

    make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make loop-clock-report TILE_RUN=T17 TOP_RUN=A35
    make handoff THREADS=4
    make handoff-check THREADS=4
    make lef-compare LEF_REFERENCE=FOLDER

FOLDER held release 1.4's abstracts, rebuilt at 1.4's commit without
sign-off (README, section 4), whose SHA-256 equal those that
``runs/release_1.4.rst`` lists. Each command ended as follows (seconds)::

    === rc=0 after 3573 s: make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    === rc=2 after 0 s: make loop-clock-report TILE_RUN=T17 TOP_RUN=A35
    === rc=0 after 45 s: make handoff THREADS=4
    === rc=2 after 335 s: make handoff-check THREADS=4
    === rc=0 after 0 s: make lef-compare LEF_REFERENCE=/var/cache/lef14

Two own checks failed at ``e67edb5``, and their scripts were changed at
``0fb8590`` and ``7ad8ef8`` (section 4). The clone was brought to
``7ad8ef8``, which changes no source, constraint, layout script or setting,
and the two commands were run again on the same build::

    === rc=0 after 1 s: make loop-clock-report TILE_RUN=T17 TOP_RUN=A35
    === rc=0 after 300 s: make handoff-check THREADS=4

Release 2.0 is therefore commit ``7ad8ef8``. The final DEFs have the SHA-256
``35ceb4276f6295d9`` (tile, T17) and ``bc409e4756c09ddd`` (top, A35), the same
as those of the working build, which built A35 on eight threads. The
continuous-integration script (``.ci/run``) on a fresh clone of ``e67edb5``
with an empty HOME gave 12 passed, 0 failed, in 21 minutes on a machine
that was running the release beside it.

2 Sign-off Verdicts
===================

The sign-off command (version 1.6d) gave the following results with the
release bars, with the time of each check left out.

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
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  equiv        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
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
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS attn_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed every check with the release bars, and the record check
compared each figure with runs/signoff.csv. No pending row stands.

3 Figures
=========

The goals of release 2.0 and the figures of 1.4 and 2.0 are compared in the
following table. Timing, power, drop and area are sign-off's; flat figures
come from the own flat checks, hold cells from ``make hold-buffers`` and the
spares from ``make spares``.

================================ ================ ================ ======================
Figure                           1.4 (T15, E2)    2.0 (T17, A35)   Goal of 2.0
================================ ================ ================ ======================
clk period                       1,176 ps         1,000 ps         1,000 ps
Tile setup at SS                 +70.5 ps         +49.1 ps         at least 0
Top setup at SS                  +71.3 ps         +14.7 ps         at least 0
Flat setup at SS                 +67.8 ps         +13.4 ps         at least 0
Tile hold at FF, both modes      +2.5 ps          +2.4 ps          at least +2 ps
Top hold at FF, both modes       +4.6 ps          +5.0 ps          at least +2 ps
Flat hold at FF, functional      +3.4 ps          +2.5 ps          at least +2 ps
Accumulator loop, worst of 16    +154.5 ps        +148.2 ps        at least 0
Edge unit loops, worst of 8      +200.6 ps        +177.3 ps        at least 0
Clock insertion, flat, SS, FF    406.9, 260.0 ps  409.2, 257.8 ps  at most 595 ps
Clock skew, flat, SS, FF         37.6, 29.7 ps    31.6, 23.7 ps    at most 100 ps
SLVT share, tile and top, final  not recorded     8.5%, 13.2%      at most 35%
Block power at TT, workload      141.41 mW        166.90 mW        at most 175 mW
Static IR drop, top, VDD         0.96%            1.03%            at most 1.5%
Static IR drop, tile, VDD        0.19%            0.25%            at most 0.5%
Group of 1,024 keys              1,247 cycles     1,247 cycles     at most 1,300
Hold cells, top and tile         2,746 and 174    2,985 and 205    at most 4,000 and 300
Spare area, tile and top         1.32%, 1.50%     1.30%, 1.50%     1% to 2%
Spare reach, tile and top        18.6, 25.4 um    17.9, 26.1 um    20 and 30 um
Spare flop clock-pin slew, TT    41.4 ps          26.5 ps          own flops' (28.0 ps)
Top cell area                    7,315.4 um2      7,478.7 um2
Mutants, tile, all and control   96.7% and 70.0%  100% and 100%    85% and 70%
Mutants, top, all and control    100% and 80%     100% and 85%     85% and 70%
================================ ================ ================ ======================

Every goal is met. The power prediction of the speed plan, stated before the
first sign-off run at 1 GHz, was 168 mW within 3 mW.

4 Own Checks
============

The own checks ended as the following table gives.

================================ ===== =========================================
Check                            Ended Figures
================================ ===== =========================================
tile-run-current                 pass  before the top's run
four-state run, RTL and netlists pass  every bit of the STATUS read known
                                       after reset
bench at 1.176 ns (bench-850)    pass  ring, held, held_resets and the probe
                                       bench's snapshot run
scan shift, all 37 chains        pass  10,780 top flops on chains; chain 33
                                       with 2,649 flops, chain 34 with 2,648;
                                       the 47 unused spare flops of the top and
                                       16 of each tile listed apart
flat timing SS and FF            pass  setup +13.4 ps at SS, hold +2.5 ps at FF
clock tree SS, TT and FF         pass  section 5
floorplan, utilization, SLVT,    pass  placed SLVT 7.9% (tile) and 3.6% (top)
channels
hold buffers                     pass  2,985 (goal 4,000) and 205 (goal 300)
spares                           pass  0 in use; share 1.30% and 1.50%
loop and clock datasheet         pass  at ``7ad8ef8``; failed at ``e67edb5``
hand-off read-back               pass  at ``7ad8ef8``; failed at ``e67edb5``
abstracts against 1.4            pass  section 6
================================ ===== =========================================

The datasheet stopped at ``e67edb5`` on a figure that the clock tree check
prints since the spare flops' slew was made part of it::

    FAIL loop and clock datasheet: build/checks/flat/clock-tree-ss.log:66: unknown figure {'corner': 'SS', 'spare_clock_slew_ps': '37.1', 'own_clock_slew_ps': '38.1', 'spare_flops': '303'}

The datasheet now reads that figure and holds the spare flops' slew to the
design's own flops' at each corner. It fails on a log without it.

The read-back failed four sessions of the top in the open timer, in both
modes at SS and TT: the open timer read hold over all paths 2.1 ps (SS) and
1.1 ps (TT) better than the flow, against a tolerance of 1.0 ps::

    hold   all           22.2728      20.1529     2.1199  writer  better than the flow
    FAIL: 2 figures differ from the flow beyond the tolerance

The worst hold path at SS, from query_valid to
``u_query_buf.beat_count[4][1]``, ends in an AO32x1 SLVT whose B2 to Y fall
takes 18.3 ps in the open timer and 13.1 ps in the flow. Sign-off reads that
hold as the open timer does (22.273 ps at SS, 11.069 ps at TT), so the flow
is the pessimistic one. The read-back now passes such a figure only where it
equals the level's sign-off figure of the same mode and corner within the
tolerance, and it fails on a sign-off report with that figure 2 ps lower.
At ``7ad8ef8`` the four sessions read::

    hold   all           22.2728      20.1529     2.1199  writer  better than the flow, as sign-off
    hold   all           22.2728      22.2730    -0.0002  sign-off

5 Loops and Clock
=================

``make loop-clock-report`` wrote doc/loop_clock.rst from the flat checks of
T17 with A35: the accumulator loop +148.2 ps at SS in the worst of the
sixteen instances, the edge unit loops +177.3 ps or better, clk insertion
409.2, 312.3 and 257.8 ps at SS, TT and FF with skew 31.6, 26.9 and 23.7 ps,
ring_clk insertion 71.0, 51.8 and 41.2 ps, and the spare flops' worst
clock-pin slew 37.1, 26.5 and 22.2 ps against 38.1, 28.0 and 23.5 ps for the
design's own flops. The shift mode was timed flat at FF once by hand on the
working build (``SDC=constraints/attn_array.shift.sdc make flat-timing-ff``),
which read +2.5 ps of hold.

6 Hand-off
==========

``make handoff`` collected the following 38 files of release 2.0 in
build/handoff with build/handoff/SHA256SUMS.

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``attn_array/attn_array.func.ff.pin.sdc``  c2d1726dcf6f551e5341086c28c1291edfd5b95bb5cd942beedf7e2e45411bef
``attn_array/attn_array.func.ff.sdc``      dc553d6415990e50e2dcf2b1f8ae59837f3b6c15e1c3e240b4b1c6bec7085052
``attn_array/attn_array.func.ss.pin.sdc``  0a219c0a8fd6b12aab29828905f7ca6511ebff9645b293c8484e867a7eeea6af
``attn_array/attn_array.func.ss.sdc``      b595fbc34762d99d9fe605d18ee9087ab95be6750b5d42c2e0285b644a8aafc5
``attn_array/attn_array.func.tt.pin.sdc``  4002b1ba3a55660b530f9c60973f2433bab6d15d41a0d55d5278abe244c0aa1f
``attn_array/attn_array.func.tt.sdc``      d00635f0330771666c949b383c22ec6c047232e9f55329c03ee98b6379981540
``attn_array/attn_array.gds``              419d19a57895f408320a20f20e74d28b3c3aea31a1c5c8bb80a1dcb685a2ecc0
``attn_array/attn_array.lef``              0d8e1c8dc235f540b6ea312dcbc5a2350213aa70e3e4d0f2fa72ada78e156bea
``attn_array/attn_array.shift.ff.pin.sdc`` 6b8f96176eac652cc7a9cf1187135ed2c01eb1040fc0c947250ade7a726e5ae1
``attn_array/attn_array.shift.ff.sdc``     e772b41f34452cc9a7f8d5973a10c7e4a13049be9f8dcf6ccc181d11d36a8934
``attn_array/attn_array.shift.ss.pin.sdc`` 06d7a887464ffb21a0712afda92ebc9d7145f31c2117f9ce388aa702e730df59
``attn_array/attn_array.shift.ss.sdc``     b26b30e00953cccb8e2874182b6843b1d7ebfa6f94e35f844059ab0b243fb28f
``attn_array/attn_array.shift.tt.pin.sdc`` 1aebf0d32bc32d220b18312d06c06739255af1667a6efa36b8544e4c45b3547b
``attn_array/attn_array.shift.tt.sdc``     158e142d84f2833d92496bdde3afc0827f3225f18d16c52957e7477de7375714
``attn_array/attn_array.spef``             82f6ccce186a65f674ac71704d62d6897bb3b7d8990bc21b2eec2266f25c53d1
``attn_array/attn_array.v``                34df99a28f1130754851f4beaf8b00713c119574040468a6daccda9d7b661d2b
``attn_array/attn_array_fast.lib``         c0c7410d1d0b5d3535b0f3707e92afff8e0461813f43b36d237d0e2383eba074
``attn_array/attn_array_slow.lib``         fddc6d8249acb7ed45013653adc35f4c54389cc3690ee4e659d85a21eb3317cf
``attn_array/attn_array_typical.lib``      834ca9dcda0f9fbcaea55c733903d99bc4e1c32396640359fd2483d4a7c96581
``attn_tile/attn_tile.func.ff.pin.sdc``    03b9d312beabf8dd38822944259fc65c31624d146a3f9c4afbead8f4858064bc
``attn_tile/attn_tile.func.ff.sdc``        269609ebce53431d646e96e9f9fd5be5e374afbe1f375928c738f8e8d049376e
``attn_tile/attn_tile.func.ss.pin.sdc``    3b1525411fc4402bf9133f0a29c3a258e04480981c3dba9d3dfc93ebfcd8507c
``attn_tile/attn_tile.func.ss.sdc``        ba5823743878dc52bff6ff8dff0db3f531c81754015767b2ebc94a6ba435aece
``attn_tile/attn_tile.func.tt.pin.sdc``    aa801cba991e9e419bf04f897113e03b0980931447419c99335c1a056cbcbd97
``attn_tile/attn_tile.func.tt.sdc``        94d1a1a70c297bfba18b717beaeab7318ee62f3442fcc2a52962543c8b6bd6c7
``attn_tile/attn_tile.gds``                e842fe30bb2a118626c130604261d1724d4690ddbbf852ad38be5624b5721c01
``attn_tile/attn_tile.lef``                90be64b67f1f8c5504b5ce1af42993a90c07ae7c1b4730895709edbe5f40dc71
``attn_tile/attn_tile.shift.ff.pin.sdc``   a876c5951692146c0ea856689a1fb82777fb5415edee21b4d624651c85276270
``attn_tile/attn_tile.shift.ff.sdc``       5e19cd0894fec95efce0f4db65d99b60dbac7b7b966e4a03a342e54bc7db8717
``attn_tile/attn_tile.shift.ss.pin.sdc``   ad283479d2eef1feb95b8ba66300da86e3cece03deeae47ca2146e5ea8e065ec
``attn_tile/attn_tile.shift.ss.sdc``       3f13ed454a918070140efbb58ce22b6d1293bab02af63ad2e91a086d852f3013
``attn_tile/attn_tile.shift.tt.pin.sdc``   9ba170aaffc9f48d5fee059e30ca4984e818f7ca16443f87f2c0cea8bc12e7e0
``attn_tile/attn_tile.shift.tt.sdc``       571393920e77d0f97dc785babb303071d8a3f8d5bbcd01cb11fe3e380fbea47e
``attn_tile/attn_tile.spef``               fc3e6fe6ff9458a0b6d4650156450a0ee6e4ecae4c677676b1bdf30de1f6d646
``attn_tile/attn_tile.v``                  b98c6831dfb5e30362f46daa59343de81030ab2d6d38e87cfa3d14aeb0394e72
``attn_tile/attn_tile_fast.lib``           37f813e0ace2834c77e3e7bc1d29f5dded1627d7f3bd33ff29902618cf532742
``attn_tile/attn_tile_slow.lib``           70e788a4e4f556a0943e6fa5c51a9e76de4f78b6f7e4d548a23fbf471bd90e72
``attn_tile/attn_tile_typical.lib``        0be886ed618285342e30e11ae3e0eba34bcdb4d9c42eaf571cb485701de11fbb
========================================== ================================================================

``make handoff-check`` verified the checksums and the file list, then read
each level in both modes at SS, TT and FF with both forms of the constraints
in the router's timer and with the numeric form in the open timer: 34
sessions passed, and the tile's three shift-mode sessions in the open timer
were shown and not judged, as in 1.4. The top's abstract and three timing
views linked in a wrapper with all 1,765 signal pins.

Both abstracts are byte for byte those of release 1.4, and so of 1.3 and
1.2: ``attn_array.lef`` ``0d8e1c8dc235f540`` and ``attn_tile.lef``
``90be64b67f1f8c55``. ``make lef-compare`` compared them with 1.4's::

    compared                    reference        candidate  differ
    outline               644.22 x 151.74  644.22 x 151.74       0
    class                           BLOCK            BLOCK       0
    pins                             1767             1767       0
    pin shapes                       1970             1970       0
    direction and use                1767             1767       0
    obstructions not compared

    LEF MATCH attn_array: 1767 pins, outline 644.22 x 151.74
    LEF MATCH attn_tile: 515 pins, outline 66.96 x 66.96

No pin moved: outline, pin names, layers and places are those of 1.4. Every
other file differs from 1.4's, since both levels were laid out again.

7 Noticed
=========

The following was noticed in the release and left open.

- Scan chains 33 and 34 swapped their lengths and polarity against 1.4
  (2,649 and inverting on chain 33, 2,648 and not inverting on chain 34),
  since STALL's flop is now a design flop that the stitch places, where 1.4
  put a spare flop on chain 34 by metal.
- Three control mutants of the top survive its own bench (94, 96 and 106).
- The flow's timer computes the min arc of an AO32x1 SLVT 5.2 ps shorter than
  sign-off and the open timer, so the flow's hold at SS and TT is up to
  2.1 ps pessimistic. FF, where hold binds, agrees.
- The flow counts the port budgets from other registers than sign-off
  (design review, finding G2).
- Each GDS merge writes its date into the GDS, so a level rebuilt to the
  same DEF has another GDS checksum, and the tile-run check then asks for the
  tile's sign-off again.
- DRC ran on the windows that the check drew (36 of 49 in the tile, 208 of
  1,040 in the top).

8 Pending
=========

Nothing is pending: signoff/pending holds no row.
