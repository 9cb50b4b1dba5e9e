.. ===========================================================================
.. release_1.4.rst : record of release 1.4
.. ===========================================================================

===========
Release 1.4
===========

1 Release
=========

Release 1.4 of the attention array is commit
``fed066fe191872df8e24ca13933ad85d715a9921``: the tile and the top of
release 1.3 (runs T15 and A28), with ECO 2 made on the routed top in its
metal layers alone (``doc/eco_stall.rst``, ``runs/eco_2.rst``), which adds
STATUS bit 3, STALL (the Attention Array Interface, section 4.2). The ECO top
is run E2. The ECO's sign-off configuration recorded its figures in
runs/signoff.csv at the release commit, from a whole run on E2 in the working
build; the rows of the tile and of the 1.3 top are those of release 1.3.

The release was run in a fresh clone of the release commit, with build/ a
link to an empty folder under /var/cache, four threads for the layout and
eight jobs for sign-off, by the following commands in this order::

    make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make eco-loop-clock-report
    make eco-layers eco-paths eco-doc-images THREADS=4
    make handoff THREADS=4
    make handoff-check THREADS=4

``make signoff`` rebuilt the tile and the 1.3 top from synthesis to GDS with
their views and spares, ran the ECO stage on the 1.3 top, and ran the
sign-off of the tile, the 1.3 top and the ECO top with ``--release``, the
tile-run check before each top, and then every own check of both tops, the
hold-cell count, the spare lists, reach and area, and the final utilization.
Each command ended as follows (seconds)::

    === rc=0 after 4726 s: make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    === rc=0 after 0 s: make eco-loop-clock-report
    === rc=0 after 51 s: make eco-layers eco-paths eco-doc-images THREADS=4
    === rc=0 after 38 s: make handoff THREADS=4
    === rc=0 after 288 s: make handoff-check THREADS=4

The final DEFs have the SHA-256 ``1fa73835fe8ebdb2`` (tile, T15),
``d2c7b2cb80555721`` (1.3 top, A28) and ``a9e62b8b27f5b2e4`` (ECO top, E2),
the same as those of the working build from which the record was written,
and the first two the same as in release 1.3. The continuous-integration
script (``.ci/run``) on a fresh clone of the release commit with an empty
HOME gave 13 passed, 0 failed, in 1,149 s, the ECO's lock, design and bench
checks (167 s) included.

2 Sign-off Verdicts
===================

The sign-off command (version 1.6d) gave the following results, with the time
of each check left out.

Tile::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          20 of 20 items passed
    PASS  bench        13 of 13 items passed
    PASS  rtl          6 of 6 items passed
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

Top of release 1.3::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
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

ECO top of release 1.4::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        11 of 11 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS attn_array_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check of the ECO top compared E2 with the routed A28 of the same
run: base layers, pins and outline unchanged, M4 to M9 and V3 to V8
unchanged, no cell added, removed, resized or moved, and 28 nets rerouted,
the plan's count.

3 Figures
=========

The goals of release 1.4 (the ECO 2 plan, section 6) and the figures of 1.3
and 1.4 are compared in the following table. The frozen figures, timing,
power and area are sign-off's; flat figures come from the own flat checks,
and hold cells from ``make eco-hold-buffers``.

================================ ================ ================ ====================
Figure                           1.3 (T15, A28)   1.4 (T15, E2)    Goal of 1.4
================================ ================ ================ ====================
Cells added, removed, resized,   none             0 each           0 each
moved
Nets rerouted                    none             28               at most 28
Masks changed                    none             M1, V1, M2, V2,  M1, V1, M2, V2, M3
                                                  M3
Top setup at SS                  +71.3 ps         +71.3 ps         at least +66.3 ps
Flat setup at SS                 +67.8 ps         +67.8 ps         at least +62.8 ps
Top hold at FF, both modes       +4.6 ps          +4.6 ps          at least +2.0 ps
Flat hold at FF                  +3.4 ps          +3.4 ps          at least +2.0 ps
Block power at TT                141.42 mW        141.41 mW        at most 142.5 mW
Top cell area                    7,315.4 um2      7,315.4 um2      at most 7,400 um2
Top hold cells                   2,746            2,746            at most 4,000
Top wire length                  275,903 um       276,193 um
Top clock-pin slew, worst, TT    41.4 ps          41.4 ps          60 ps (limit)
Static IR drop, top, VDD         0.96%            0.96%            1.5% (limit)
Top mutants, all and control     100% and 80%     100% and 80%     85% and 70% (limits)
================================ ================ ================ ====================

Every goal is met. The tile is the tile of 1.3, with the same final DEF and
sign-off figures (setup +70.5 ps at SS, hold +2.5 ps at FF, 6.498 mW), and
the 1.3 top of this run gave the figures of the 1.3 release run.

4 Own Checks
============

The own checks of both tops ended as the following table gives; those of the
1.3 top are the checks of release 1.3 and read as in its release run.

================================ ===== =========================================
Check of the ECO top             Ended Figures
================================ ===== =========================================
tile-run-current                 pass  before the ECO top's run
four-state run, RTL and netlists pass  patched RTL, and T15 with E2; every bit
                                       of the STATUS read known after reset
scan shift, all 37 chains        pass  10,780 top flops on chains, chain 34
                                       with 2,649 flops and inverting, the
                                       used spare flop on it; 46 unused
                                       spare flops of the top and 16 of each
                                       tile listed apart
flat timing SS and FF            pass  setup +67.8 ps at SS (goal +62.8 ps),
                                       hold +3.4 ps at FF
clock tree SS, TT and FF         pass  section 5
floorplan, utilization, SLVT,    pass  final DEF of E2; the used spares keep
channels                               their kind, cell and fixed place, the
                                       unused ones their ties and open
                                       outputs
hold buffers                     pass  2,746 (goal 4,000)
spares                           pass  11 spares marked used; share 1.49% of
                                       the unused; reach of the unused
                                       reported, not judged (runs/eco_2.rst)
================================ ===== =========================================

5 Loops, Clock and Paths
========================

``make eco-loop-clock-report`` wrote doc/loop_clock.rst from the flat checks
of T15 with E2. Every figure equals that of release 1.3: the accumulator
loop +154.5 ps at SS in each of the sixteen instances, the edge unit loops
+200.6 ps or better, clk insertion 406.9, 312.7 and 260.0 ps at SS, TT and
FF with skew 37.6, 32.5 and 29.7 ps, and ring_clk insertion 71.2, 51.8 and
41.4 ps. ``make eco-paths`` gave the slack of the paths that the ECO adds or
loads on A28 and E2 of this run as runs/eco_2.rst, section 6, gives them,
and ``make eco-layers`` the changed layers M1, V1, M2, V2 and M3 and the
unchanged V3 to V8 and M4 to M9.

6 Hand-off
==========

``make handoff`` collected the following 38 files of release 1.4 in
build/handoff with build/handoff/SHA256SUMS, the top's views from the ECO
top, whose entries are given here.

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``attn_array/attn_array.func.ff.pin.sdc``  7a6f3f10b20d86d0422b6454338aa7ccbd30ab714c9b87fcc78cc74676eaa5f3
``attn_array/attn_array.func.ff.sdc``      ff26240312bed0f9d5a2cae5d1fd8923733dcfac19a7ad9e8445a23b92b804e9
``attn_array/attn_array.func.ss.pin.sdc``  69d3e6973197e840ec7d46bb56ed7fe3f361284a8e36f8d55895c6c49fb33a17
``attn_array/attn_array.func.ss.sdc``      7a9eaa189546446f2f3a62101b0e06443344978469bdb8d6b8f511f3af849153
``attn_array/attn_array.func.tt.pin.sdc``  cd2caa6abd965db8428c02d1b40bae038c77cfcfd10f3cbb56c28fcf39e2e57b
``attn_array/attn_array.func.tt.sdc``      fa1fb85c50c85f7ff91d8c426895eaa2cb93b4aa738c78210ad2e9b9db41de07
``attn_array/attn_array.gds``              06dd281fac9a3e640930f19c77aace6cc6954e8fc9211b9a5f0fb92386686e9f
``attn_array/attn_array.lef``              0d8e1c8dc235f540b6ea312dcbc5a2350213aa70e3e4d0f2fa72ada78e156bea
``attn_array/attn_array.shift.ff.pin.sdc`` e9a10cf7382bc2b2d53949b81d6f6be017900ab9706b800601f1bceb2086c05a
``attn_array/attn_array.shift.ff.sdc``     28c9a689613562fdbb3d6e90b163b4cbead38ebd38dfaacafd93ca43f8557f96
``attn_array/attn_array.shift.ss.pin.sdc`` 0d48dec068459da766aab9d3dc55d3e9700f21b09dbf9301c7c98e98c3dfd3fd
``attn_array/attn_array.shift.ss.sdc``     14bb16def26f03d17bdd5cb8fef831a59d85afb7afd99990c92c52bd86710fc0
``attn_array/attn_array.shift.tt.pin.sdc`` 5a2eb7c1c7fced381d066f33e7bb111d1dca6e72c6418371cd029838d5ee19e9
``attn_array/attn_array.shift.tt.sdc``     c5d2fb08c83b7d13e44bc1697740ea23b47e30bcb3dda08e58d7fd3a6e42cb9e
``attn_array/attn_array.spef``             b7b422c2c610f81d042b99e9bcbba221825e024a1a062e0b0d13417cdf06a44d
``attn_array/attn_array.v``                c24a7e3bb1c539d93116cdb369341e27aaa20f58a1822682678aebbef8946c4a
``attn_array/attn_array_fast.lib``         f94cd4704a3352b5095c2da45e4f9a150991062fa30a982b6465ffdd4e69ee84
``attn_array/attn_array_slow.lib``         517e67156487524cdee7763f30598abc9f1a876b000e019239bffa24129ebc16
``attn_array/attn_array_typical.lib``      54221e80e375cd3530cebbd139f2eda1e7359ae5f3809d168f09c6ecf4e2e323
``attn_tile/attn_tile.func.ff.pin.sdc``    cd3dd61948688dab668411db689f1e58f36d5d1aef9b9e4980346e0d764a2401
``attn_tile/attn_tile.func.ff.sdc``        e19bb55f14b6ad3449fe091eb17e90944f5e71c33dfb8697f4d47c86d151f857
``attn_tile/attn_tile.func.ss.pin.sdc``    77f512f928edd3d6f3632b586f0497e47b4310893761d9c51fa3c0f3550d777b
``attn_tile/attn_tile.func.ss.sdc``        a845c25f431d05fccbf934973530bea35a6bd01b147fe6e23fa85c5d5b585845
``attn_tile/attn_tile.func.tt.pin.sdc``    bfe8ca5d59f15e0061e9abbda55cd194c76224ef4cdc5751ed8fe97898a8fd3c
``attn_tile/attn_tile.func.tt.sdc``        4df672fe100d9e13022451ab57dc8de4ca4af5d23374c6be3a9da1d627dd88f6
``attn_tile/attn_tile.gds``                fd582e26d1221b5abaa4751798fbb464ef0a9058fe1b224c9cf4362d7a79295d
``attn_tile/attn_tile.lef``                90be64b67f1f8c5504b5ce1af42993a90c07ae7c1b4730895709edbe5f40dc71
``attn_tile/attn_tile.shift.ff.pin.sdc``   4913164712418b80a44083a94809151723fc1b3f7866d4b1889436da53c8f22c
``attn_tile/attn_tile.shift.ff.sdc``       daefd50317d957476c8345207db14876af14041b1f589e8fbb90e56a6ea8eead
``attn_tile/attn_tile.shift.ss.pin.sdc``   0a967863cdd0fac37dc8b9e70d6f48fae5cb6cda661f80144593411a2844c06f
``attn_tile/attn_tile.shift.ss.sdc``       b899888c88201e327d22e8964747ed5f17c1add0d5fe61db8130ec17b69a19d3
``attn_tile/attn_tile.shift.tt.pin.sdc``   570275ef66a77bf57810496ec0534176ae5c680c54f4005d2779f17778112d64
``attn_tile/attn_tile.shift.tt.sdc``       73caa67081ddf857361069305bd46e389b6884bf475f60371bcf40dc49dc6a5e
``attn_tile/attn_tile.spef``               d3b7e64af558d2c5b458772dd884bb0e399f742dc71aed40036e0f4eb35c1b72
``attn_tile/attn_tile.v``                  c62eaa976794550c79dff16dead0db004a19e31cd31af802e60f44243517a000
``attn_tile/attn_tile_fast.lib``           ec7a0adc0cd2618d4c9af54d61c5388e4fd9f1320205e58041e4638401c9a9d9
``attn_tile/attn_tile_slow.lib``           508026cb626129306abb09d372077bce51a54109cfb7652fdb18faec53733afa
``attn_tile/attn_tile_typical.lib``        7e0c8bcfb11e59a46ad825e948fa81a5df71a82da9d4c3da3058dae286d0e2b8
========================================== ================================================================

``make handoff-check`` verified the checksums and the file list, then read
each level in both modes at SS, TT and FF with both forms of the constraints
in the router's timer and with the numeric form in the open timer. Every
judged session passed; the tile's shift-mode sessions in the open timer were
shown and not judged, as in 1.3. The top's abstract and three timing views
linked in a wrapper with all 1,765 signal pins.

The files that differ from those of release 1.3 and the cause of each are
given in the following table.

=================================== ===============================================
Files                               Cause
=================================== ===============================================
``attn_array.lef``,                 none: byte for byte those of 1.3, and so of 1.2
``attn_tile.lef``
``attn_array.gds``                  the new wires and vias on M1 to M3, and the
                                    time stamps of the file
``attn_array.v``                    the 28 changed nets and the used spares' pins
``attn_array.spef``                 the parasitics of the changed nets, and the
                                    date in its header
``attn_array_slow.lib``,            the timing models extracted again from E2: the
``_typical.lib``, ``_fast.lib``     new loads on key_valid, value_valid and the
                                    ready registers change their arcs
``attn_array.*.sdc`` (10 of 12)     the arrival of each port budget's reference
                                    register moved by up to 0.02 ps with the new
                                    wires' coupling, and at FF (clk) and TT
                                    (ring_clk) another register came nearest the
                                    mean; both ``ss.pin.sdc`` files are unchanged
``attn_tile.gds``,                  the time stamps alone; the tile's DEF, netlist,
``attn_tile.spef``                  timing views and constraints are those of 1.3
=================================== ===============================================

7 Noticed
=========

- The first release run, at commit ``60aebe8``, passed every check, but its
  abstract of the ECO top listed the supply pins first, since the stage had
  read its final database back from a DEF; the stage now writes the final
  database from that of 1.3 (runs/eco_2.rst, section 8), and the release
  moved to the commit above.
- m10, the clear taken from the rst_n pin, survives the patched bench
  (runs/eco_2.rst, section 7).
- After ECO 2 five kinds of the top's unused spares lie beyond 30 um of some
  register; the reach is reported and not judged.
- The six mid-channel spare flops still hang about 80 um from their leaf
  drivers; ECO 2 used none of them.
- The findings of release 1.3 stand otherwise as its record gives them (hold
  margin, reference registers, the tile's control mutants at 70.0%, DRC on
  the drawn windows).

8 Pending
=========

signoff/pending is empty at this commit, and tb/pending does not exist: no
row stands.
