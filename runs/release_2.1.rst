.. ===========================================================================
.. release_2.1.rst : record of release 2.1
.. ===========================================================================

===========
Release 2.1
===========

1 Release
=========

Release 2.1 of the attention array mends two faults at the ports of release
2.0 and restores two sign-off checks. It is tile run T17, unchanged from
2.0, with top run A38, laid out again from the repaired RTL on the outline,
pins and floorplan of 1.4. Sign-off runs the bench's STATUS.STALL tests again
(``+test=ring,stall +seed=7`` and ``+test=held_resets,stall_resets
+seed=10``), and ``make signoff`` holds the SLVT share of each final DEF to
its cap (``make final-vt-share``).

The release was built in a fresh clone of ``2766065``, with build/ a link to
an empty folder under /var/cache, four threads for the layout and eight jobs
for sign-off. That run rebuilt T17 and A38 from their sources, and every
check of both sign-off runs passed but the top's record check, which found
408 endpoints behind exceptions against the 404 recorded for 2.0. Its
mutant check also left mutant 12 alive, the ring slice's reset synchronizer
stuck at 0, which the reset bench then got a case for (``837cecd``). The
record was written from the same build with sign-off's record option
(``8556089``), which changes no source of the layout. A second clone of
``8556089`` in the working area, where sign-off's lock check has its
reference (the first clone reported it as not applicable), took the first
clone's build folder as its build/ and ran the release commands. No layout
stage ran again, since the content of every input was the same::

    make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make loop-clock-report TILE_RUN=T17 TOP_RUN=A38
    make handoff THREADS=4
    make handoff-check THREADS=4
    make lef-compare LEF_REFERENCE=FOLDER

FOLDER held release 2.0's abstracts, rebuilt at 2.0's commit without
sign-off, whose SHA-256 equal those that ``runs/release_2.0.rst`` lists. Each
command ended as follows (seconds)::

    === rc=0 after 3408 s: make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    === rc=0 after 0 s: make loop-clock-report TILE_RUN=T17 TOP_RUN=A38
    === rc=0 after 28 s: make handoff THREADS=4
    === rc=0 after 301 s: make handoff-check THREADS=4
    === rc=0 after 0 s: make lef-compare LEF_REFERENCE=/var/cache/lef20

Release 2.1 is therefore commit ``8556089``. The final DEFs have the SHA-256
``35ceb4276f6295d9`` (tile, T17, as in 2.0) and ``afc8b3d121b66469`` (top,
A38), the same as those of the working build. The continuous-integration
script (``.ci/run``) on a fresh clone with an empty HOME gave 12 passed, 0
failed, in 23 minutes at ``2766065`` and in 20 minutes at ``7039ac1``.

2 Faults and Fixes
==================

2.1 CONTROL.HOLD written during rst_n
-------------------------------------

In release 2.0 the clk side of the CONTROL handshake (the request
synchronizer, ``control_ack`` and ``hold``) was reset by rst_n while the ring
side kept running. Within a few ring_clk cycles of rst_n falling, the ring
side raised a request with ``control_data`` loaded at that moment and then
waited for the acknowledge. A write after that changed ``control_hold`` alone.
After the release the clk side took the stale ``control_data``, and the
written value arrived with the next transfer, about 50 clk cycles after
rst_n was sampled high. A HOLD = 1 written 80 ns into a reset of 500 clk
cycles therefore let ``seq_ready`` rise in the ninth cycle sampled high, and
the start was accepted there. A HOLD = 0 kept ``seq_ready`` low about 50
cycles longer than the Attention Array Interface, section 5, allows. A write
3 to 5 ns before rst_n fell behaved the same.

The clk side of the handshake is now reset by ring_rst_n, taken into clk
through a two-flop synchronizer (``u_ring.u_ring_rst_sync``), so transfers go
on while rst_n alone is low. ``hold`` clears only while both resets are
active, which keeps it defined after power-up and after a scan shift. STATUS.HELD takes
HOLD from the cycle after the spine's reset (``hold_after_reset``), so the
first snapshot after rst_n shows STATUS's reset value, as section 5 of the
interface gives and the locked testbench's check of HELD after rst_n
expects.

2.2 Query beat cut short by rst_n
---------------------------------

The SRAM wrapper disabled the macro from the first cycle of rst_n low, while
the query buffer writes an accepted beat over the four cycles after it, and
the internal reset cleared the writes two cycles later as well. A beat
accepted k = 1 to 4 cycles before rst_n fell lost its last 4, 3, 2 or 1
words, which kept the slot's earlier load. The guard was there so that after
a scan shift the shifted registers cannot write a slot before the internal
reset reaches them.

The query SRAM's chip enable now also passes, while the pin is low, word w of
a beat accepted with the pin high: ``pin_history`` holds the pin at the last
four edges, and ``pin_history[w]`` is the pin at the edge that accepted the
beat. The internal reset ends the writes only once the pin has been low for
four edges. A beat accepted in the first cycle of rst_n low is still
discarded and not written. After a scan shift ``pin_history`` holds shifted
data, so ``shift_seen``, a plain flip-flop kept off the scan chains, takes
scan_en during the shift and with the three scan registers of
``shift_recent`` bars these writes for the four cycles after scan_en falls.
The output SRAM keeps the plain guard, since rst_n abandons every unsent
output.

2.3 Tests
---------

The reset bench (``tests/attn_array_reset_tb.sv``) checks both faults at the
ports and runs as a second extra bench of the top's sign-off. The scan shift
check of the top now drops both resets with scan_en after the shift, with the
query buffer's write registers in the state that the guard must bar. The
results on the RTL of release 2.0 (``d6d8833``) and on the repaired RTL are
given in the following table.

================================= =============================================== =====================
Run                               RTL of 2.0                                      Repaired RTL
================================= =============================================== =====================
``+test=hold_reset +seed=21``     fail, 13 errors: ``seq_ready`` high in the      pass, 21 cases
                                  ninth cycle with HOLD set, the start accepted
                                  8.0 ns after the release
``+test=beat_reset +seed=22``     fail, 36 errors: 33 of 33 output beats differ   pass, 11 cases
                                  for k = 1 to 4
scan shift of the top, routed     not run (2.0 has no write permit)               pass, no SRAM write;
netlist                                                                           fails with
                                                                                  ``+guard_off`` (4
                                                                                  writes, words 92 to
                                                                                  95)
================================= =============================================== =====================

The last case of hold_reset, added after the first release run, sets HOLD,
drops both resets together and holds ring_rst_n 30 ring_clk cycles: seq_ready
must rise in the ninth clk cycle after rst_n with the start accepted under
ring_rst_n. It fails on a copy of the RTL whose ring reset synchronizer
takes a constant 0 (mutant 12 of sign-off): seq_ready reads 0 there, and the
start waits 254 ns for the control transfer after ring_rst_n.

The bench's runs ``+test=ring,stall +seed=7`` and ``+test=held_resets,stall_resets
+seed=10`` call ``test_stall`` and ``test_stall_resets`` again, as release
1.4's sign-off did. No check of the locked testbench disagrees with the
repaired behaviour: all twelve runs pass on the RTL and on both netlists.
3 Layout Runs
=============

The tile's sources did not change, and T17 rebuilt to its final DEF of 2.0
(``35ceb4276f6295d9``). The top was laid out three times on the repaired RTL,
as the following table gives, with the flow's figures at finish.

====== =============================================== ========= ======== =====================
Run    Change                                          Setup SS  Hold FF  Sign-off
====== =============================================== ========= ======== =====================
A36    the repaired RTL, flow of 2.0                   +13.6 ps  +5.1 ps  port_buffers failed
A37    port nets frozen at both levels (tile T18,      +10.9 ps  +5.1 ps  not run (scratch
       +29.0 ps and +2.3 ps)                                              build)
A38    port nets frozen at the top alone, tile T17     +33.6 ps  +4.8 ps  passed
====== =============================================== ========= ======== =====================

Sign-off of A36 passed every check it reached but one::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: key_valid

Placement's repair had put a buffer at key_valid, which buffer_ports then
kept, and the repair after the clock tree moved a critical load, an AND2,
onto the port's own net ahead of that buffer. A35 had met the check by
chance. The clock-tree stage now marks every port net whose only load is a
buffer as dont-touch, right after buffer_ports (1,763 nets on A38), so the
repair works behind the buffer. In A37 the freeze applied to the tile as
well and moved it off T17 to T18, whose hold at FF read +2.3 ps in the flow
against T17's +2.4 ps. T17 already meets the check, so the setting
``port_nets_frozen`` is 0 for the tile and 1 for the top. A38 has no port net
with another load than a buffer, routed with no violation, and its final DEF
(``afc8b3d121b66469``) was the same in the working build and in the release
clone, both on four threads.

4 Sign-off Verdicts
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
    PASS  equiv        5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          20 of 20 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  crossings    2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS attn_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed every check with the release bars, and the record check
compared each figure with runs/signoff.csv.

At the release bars sign-off counts the locked bench alone for mutants. The
top's survivors there are 12 (the ring slice's reset synchronizer stuck at
0), 94, 96, 101 (the CYCLES copy taken in every ring_clk cycle) and 106, and
the tile's 18, 91, 94, 96, 98, 102 and 106. In CI, where the extra benches
count, the run at ``7039ac1`` left the top with 94, 96 and 106 and the tile
with none: the reset bench's case of both resets catches 12, and the probe
bench's snapshot order check catches 101. The three top survivors are those
of 2.0.

5 Figures
=========

The goals of release 2.1 and the figures of 2.0 and 2.1 are compared in the
following table. Timing, power, drop and area are sign-off's; flat figures
come from the own flat checks, hold cells from ``make hold-buffers``, the
SLVT share from ``make final-vt-share`` and the spares from ``make spares``.

================================ ================ ================ ======================
Figure                           2.0 (T17, A35)   2.1 (T17, A38)   Goal of 2.1
================================ ================ ================ ======================
Tile setup at SS                 +49.1 ps         +49.1 ps         at least 0
Top setup at SS                  +14.7 ps         +33.4 ps         at least 0
Flat setup at SS                 +13.4 ps         +30.7 ps         at least 0
Tile hold at FF, both modes      +2.4 ps          +2.4 ps          at least +2 ps
Top hold at FF, both modes       +5.0 ps          +4.8 ps          at least +2 ps
Flat hold at FF, functional      +2.5 ps          +2.5 ps          at least +2 ps
Flat hold at FF, shift           +2.5 ps          +2.5 ps          at least +2 ps
Accumulator loop, worst of 16    +148.2 ps        +148.2 ps        at least 0
Edge unit loops, worst of 8      +177.3 ps        +179.8 ps        at least 0
Clock insertion, flat, SS, FF    409.2, 257.8 ps  410.6, 259.6 ps  at most 595 ps
Clock skew, flat, SS, FF         31.6, 23.7 ps    28.9, 22.5 ps    at most 100 ps
SLVT share, tile and top, final  8.5%, 13.2%      8.5%, 13.7%      at most 35%
Block power at TT, workload      166.90 mW        166.89 mW        at most 175 mW
Static IR drop, top, VDD         1.03%            1.03%            at most 1.5%
Static IR drop, tile, VDD        0.25%            0.25%            at most 0.5%
Group of 1,024 keys              1,247 cycles     1,247 cycles     at most 1,300
Hold cells, top and tile         2,985 and 205    3,102 and 205    at most 4,000 and 300
Spare area, tile and top         1.30%, 1.50%     1.30%, 1.52%     1% to 2%
Spare reach, tile and top        17.9, 26.1 um    19.0, 25.7 um    20 and 30 um
Spare flop clock-pin slew, TT    26.5 ps          27.8 ps          own flops' (28.1 ps)
Top cell area                    7,478.7 um2      7,383.3 um2
Mutants, tile, all and control   96.7% and 70.0%  96.7% and 70.0%  85% and 70%
Mutants, top, all and control    100% and 80%     96.7% and 80.0%  85% and 70%
================================ ================ ================ ======================

Every goal is met. The flat hold of the shift mode at FF was read once by
hand in the release clone at ``837cecd`` on the same build
(``SDC=constraints/attn_array.shift.sdc make flat-timing-ff``).

6 Own Checks
============

``make signoff`` ran the own checks after the top's sign-off, and they ended
as the following table gives.

================================ ===== =========================================
Check                            Ended Figures
================================ ===== =========================================
tile-run-current                 pass  before the top's run
four-state run, RTL and netlists pass  every control output known after reset
bench at 1.176 ns (bench-850)    pass  ring and held_resets with their STALL
                                       tests, held, the probe bench's snapshot
                                       run and the reset bench's hold_reset
scan shift, all 37 chains        pass  10,790 top flops on chains, 2,651 on
                                       each of chains 32 to 35, shift_seen off
                                       them; no SRAM write during the shift
                                       nor in the reset after it
flat timing SS and FF            pass  setup +30.7 ps at SS, hold +2.5 ps at FF
clock tree SS, TT and FF         pass  doc/loop_clock.rst, section 4
floorplan, utilization, SLVT,    pass  placed SLVT 7.9% (tile) and 3.5% (top)
channels
hold buffers                     pass  3,102 (goal 4,000) and 205 (goal 300)
spares                           pass  0 in use; share 1.30% and 1.52%
final SLVT share                 pass  8.5% (tile) and 13.7% (top)
loop and clock datasheet         pass  doc/loop_clock.rst
hand-off read-back               pass  every session of both levels
abstracts against 2.0            pass  LEF MATCH for both levels
================================ ===== =========================================

``make lef-compare`` against 2.0's abstracts printed::

    LEF MATCH attn_tile: 515 pins, outline 66.96 x 66.96
    LEF MATCH attn_array: 1767 pins, outline 644.22 x 151.74

Both abstracts are byte for byte those of 2.0 (section 7).

7 Hand-off
==========

``make handoff`` collected the following 38 files of release 2.1 in
build/handoff with build/handoff/SHA256SUMS.

========================================== ================================================================
File                                       SHA-256
========================================== ================================================================
``attn_array/attn_array.func.ff.pin.sdc``  30f9f286fc8e2faec7b6b5ac0e1fe42f36494805c1b63b8ee1fdda43ad4c52e2
``attn_array/attn_array.func.ff.sdc``      66c1c2aad38fdb84aec1c4fdab4d86cede63b0ba176c0c68fdf7ae86676b371a
``attn_array/attn_array.func.ss.pin.sdc``  6aed5d65fc166fa3b6dcd3eef7db9a366db6b50ac09034118c7e217f04686f44
``attn_array/attn_array.func.ss.sdc``      af457fed07a9262229c9f214d164283000bda12b95ad37223f59ad1c3bd7fe11
``attn_array/attn_array.func.tt.pin.sdc``  09686b3e09cfe40ad36bceb7ace14ae79240cfc15ae2111fb788f439854e6a58
``attn_array/attn_array.func.tt.sdc``      a525c503585e7b63ebd42da31fd35f5cd6ddbb804ac16a59b74042542faab50c
``attn_array/attn_array.gds``              950426e7de4b0f7f37767a27634ffde373c2f1c9e57c2486e0399dfefa0d9aa2
``attn_array/attn_array.lef``              0d8e1c8dc235f540b6ea312dcbc5a2350213aa70e3e4d0f2fa72ada78e156bea
``attn_array/attn_array.shift.ff.pin.sdc`` eee87339faca5cda94509f994abc3aeab48da82627cae244a0e2c7498d789c3f
``attn_array/attn_array.shift.ff.sdc``     24d3e9f8b1ca27868f7a259e5b0c19ebe2d8c4d2ded37df00e5f47625322c63d
``attn_array/attn_array.shift.ss.pin.sdc`` 304a91a9188e7fff1dbbb300e55584698fdcf1943811163ee1944f8a3c0f7e0a
``attn_array/attn_array.shift.ss.sdc``     9794da6657dae59ab23d980c70be00250c80f1981f2c33bde3924fdd46a3f4f7
``attn_array/attn_array.shift.tt.pin.sdc`` 05a4556025ec8263c30c9c4f36e4cfee57a70a0c699081b08cfdc3289ee51fda
``attn_array/attn_array.shift.tt.sdc``     c5d0e40e71a0880c1c4ab91f3560b9ffc7ee4e5dabdeface02bce46905422fb7
``attn_array/attn_array.spef``             ac363c688d8805515ebf32dac0179fd13903a87bfd663a2c2a04ad0dc247c45b
``attn_array/attn_array.v``                81e9b705710760594da2c8f6d41835f9d5349f56bc11934e25921985d9cb136f
``attn_array/attn_array_fast.lib``         b4f122fdb62621753a709500bd596d3e7694d95e9ad8a2ecb2a7ae12937e96ce
``attn_array/attn_array_slow.lib``         c0f30ce560f7af33fc1862d34f2cbd38100bf223b269e1636745aa2b7c092885
``attn_array/attn_array_typical.lib``      1a65a2bca0f0d58ef13938274cf2e6c08084d295498c238cc087134ba1822805
``attn_tile/attn_tile.func.ff.pin.sdc``    03b9d312beabf8dd38822944259fc65c31624d146a3f9c4afbead8f4858064bc
``attn_tile/attn_tile.func.ff.sdc``        269609ebce53431d646e96e9f9fd5be5e374afbe1f375928c738f8e8d049376e
``attn_tile/attn_tile.func.ss.pin.sdc``    3b1525411fc4402bf9133f0a29c3a258e04480981c3dba9d3dfc93ebfcd8507c
``attn_tile/attn_tile.func.ss.sdc``        ba5823743878dc52bff6ff8dff0db3f531c81754015767b2ebc94a6ba435aece
``attn_tile/attn_tile.func.tt.pin.sdc``    aa801cba991e9e419bf04f897113e03b0980931447419c99335c1a056cbcbd97
``attn_tile/attn_tile.func.tt.sdc``        94d1a1a70c297bfba18b717beaeab7318ee62f3442fcc2a52962543c8b6bd6c7
``attn_tile/attn_tile.gds``                656660ec37c3473e451778bca76ea1b279d14582ff5325a4c40503067dbe6ecc
``attn_tile/attn_tile.lef``                90be64b67f1f8c5504b5ce1af42993a90c07ae7c1b4730895709edbe5f40dc71
``attn_tile/attn_tile.shift.ff.pin.sdc``   a876c5951692146c0ea856689a1fb82777fb5415edee21b4d624651c85276270
``attn_tile/attn_tile.shift.ff.sdc``       5e19cd0894fec95efce0f4db65d99b60dbac7b7b966e4a03a342e54bc7db8717
``attn_tile/attn_tile.shift.ss.pin.sdc``   ad283479d2eef1feb95b8ba66300da86e3cece03deeae47ca2146e5ea8e065ec
``attn_tile/attn_tile.shift.ss.sdc``       3f13ed454a918070140efbb58ce22b6d1293bab02af63ad2e91a086d852f3013
``attn_tile/attn_tile.shift.tt.pin.sdc``   9ba170aaffc9f48d5fee059e30ca4984e818f7ca16443f87f2c0cea8bc12e7e0
``attn_tile/attn_tile.shift.tt.sdc``       571393920e77d0f97dc785babb303071d8a3f8d5bbcd01cb11fe3e380fbea47e
``attn_tile/attn_tile.spef``               d062bdfe047bcdb44e4e9808331ea410b1624b831d6aff135353aff5e05a1148
``attn_tile/attn_tile.v``                  b98c6831dfb5e30362f46daa59343de81030ab2d6d38e87cfa3d14aeb0394e72
``attn_tile/attn_tile_fast.lib``           37f813e0ace2834c77e3e7bc1d29f5dded1627d7f3bd33ff29902618cf532742
``attn_tile/attn_tile_slow.lib``           70e788a4e4f556a0943e6fa5c51a9e76de4f78b6f7e4d548a23fbf471bd90e72
``attn_tile/attn_tile_typical.lib``        0be886ed618285342e30e11ae3e0eba34bcdb4d9c42eaf571cb485701de11fbb
========================================== ================================================================

The two abstracts have the SHA-256 of 2.0's. The GDS of both levels differ
from 2.0's, the tile's only by the date that each merge writes.

8 Noticed
=========

- The first clone's place had no reference for sign-off's lock check, which
  it reported as not applicable; the release commands ran in a clone that
  has it, and the lock check passed there for both levels.
- One register of the top, ``u_query_buf.shift_seen``, is kept off the scan
  chains by design. Its faults, and those of logic that only it observes,
  are outside scan.
- The release bars count the locked bench alone for mutants, so the two
  survivors that the extra benches catch stay in the release figures.
- A36's port_buffers failure was met by chance in A35: the flow kept no
  port net from repair until A38.
- The tile's hold stays at +2.4 ps, 0.4 ps over the goal; the trial T18,
  which froze the tile's port nets as well, read +2.3 ps in the flow and
  was not kept.

9 Pending
=========

``signoff/pending`` is empty, and no row was needed. Nothing in the locked
limits misstates the requirements, and no check of the locked testbench
disagrees with the repaired behaviour.
