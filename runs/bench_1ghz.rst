.. ===========================================================================
.. bench_1ghz.rst : benches at 1 GHz and the 850 MHz own check
.. ===========================================================================

================
Benches at 1 GHz
================

1 Sign-Off Benches at 1.0 ns
============================

Release 2.0 runs clk at 1.0 ns, with ring_clk at 10 ns and asynchronous as
before. Every run of sign-off's benches now names ``+period_ns=1.0``: the
twelve runs of the top's bench, the ten of the tile's, the three of the probe
bench and the three of the tile's gate bench (commit abb3516). A run's name
follows its plusargs, so the power workload is now the run
``test=workload,period_ns=1.0``. The gate and probe benches default to 1.0 ns
as well, and the four-state run after reset clocks clk at 1,000 ps (commit
eecb58c).

Sign-off adds the design's period as the last plusarg of each run, and the
bench takes the first match, so the runs applied 1.0 ns even before this
change. The bench check at ea2c9b8 passed 16 of 16 items, with
``period_ns is 1.0; the runs applied 1.0 ns``. The explicit plusarg keeps the
period of each run in the configuration itself.

Both function checks were run at 8c90f9e, as CI runs them. Neither failed a
check. The results are given in the following table. The times are from a
shared machine under load.

=========== ========= ============================= ============================ =======
Check       Design    Result                        Figure                       Time
=========== ========= ============================= ============================ =======
bench       top       16 of 16 items passed         clk 1.0 ns, ring_clk 10 ns,  604 s
                                                    21.9 s of simulation
coverage    top       3 of 3 items passed           99.8% of lines, 99.7% of     612 s
                                                    branches
mutants     top       2 of 2 items passed           30 of 30 caught, control 17  1,157 s
                                                    of 20 (survivors 94, 96,
                                                    106)
bench       tile      13 of 13 items passed         clk 1.0 ns, 13.5 s of        427 s
                                                    simulation
coverage    tile      3 of 3 items passed           100% of lines and branches   435 s
mutants     tile      2 of 2 items passed           30 of 30 caught, control 20  510 s
                                                    of 20
=========== ========= ============================= ============================ =======

The commands were::

    signoff run signoff/attn_array.toml --only lock,design,bench,coverage,mutants \
      --out /var/cache/benchA/so_array -j 4
    signoff run signoff/attn_tile.toml --only lock,design,bench,coverage,mutants \
      --out /var/cache/benchA/so_tile -j 4

Both ended ``SIGNOFF PARTIAL`` with exit 0. The figures ``bench_group_cycles``
(1,247) and ``bench_last_beat_cycles`` (1,471) count clk cycles, so they are
the same as at 850 MHz.

2 Every Run in Both Simulators
==============================

Every run of the four benches was repeated in the four-state simulator at
8c90f9e, with its plusargs as sign-off gives them (the entry, then
``+period_ns=1``). Each was started as the ``bench-850`` rule of
tools/checks.mk starts its runs (section 4), with the files of its bench. The
Verilator results of the top's and the tile's benches are those of section 1.
Sign-off runs the probe and gate benches only in its coverage and mutant
builds, where all six passed, and both were also built on their own with
sign-off's options and run once more. Every run passed, as given in the
following table.

=================================================== =========== ===========
Run                                                 Verilator   Four-state
=================================================== =========== ===========
``+test=workload``                                  pass        pass
``+test=random +seed=1``                            pass        pass
``+test=random +seed=8``                            pass        pass
``+test=reset_core +seed=2``                        pass        pass
``+test=reset_ring +seed=3``                        pass        pass
``+test=reset_both +seed=4``                        pass        pass
``+test=corners +seed=5``                           pass        pass
``+test=long``                                      pass        pass
``+test=review +seed=6``                            pass        pass
``+test=ring +seed=7``                              pass        pass
``+test=held +seed=9``                              pass        pass
``+test=held_resets +seed=10``                      pass        pass
probe ``+test=carry +groups_preset=1fffe +seed=11`` pass        pass
probe ``+test=resets +seed=12``                     pass        pass
probe ``+test=snapshot +seed=13``                   pass        pass
gate ``+seed=1``                                    pass        pass
gate ``+seed=2``                                    pass        pass
gate ``+seed=3``                                    pass        pass
=================================================== =========== ===========

The tile's bench is the top's bench with the same sources, and its ten runs
are the first ten of the table. Every run ended with exit 0 and
``BENCH PASS``. ``make xcheck-rtl BUILD=/var/cache/benchA`` passes at
1,000 ps with every output known (574 clk samples of each ready output, 56
ring samples of ``ring_out_valid``).

3 Four-State Run of STATUS.HELD
===============================

With the bench of release 1.3, ``+test=held +seed=9`` failed in the
four-state simulator (record of ECO 2, section 8: STATUS read 00000003
sooner than the snapshot handshake allows, 5 errors). The locked bench of
1.4 checks each STATUS field on its own, and on the folded RTL the run passes
in both simulators at both periods::

    1.0 ns,   four-state: SUMMARY test held seed 9: 80 groups and 2640 beats checked,
              4001 ring answers checked (4832 STATUS reads not settled), 1 core and 1 ring
              resets, 0 errors, 89106 cycles
    1.176 ns, four-state: SUMMARY test held seed 9: 80 groups and 2640 beats checked,
              4234 ring answers checked (5168 STATUS reads not settled), 1 core and 1 ring
              resets, 0 errors, 80668 cycles

4 Own Check at 850 MHz
======================

Release 1.4 runs clk at 1.176 ns, and sign-off now runs the bench at 1.0 ns
alone. The checks of four runs depend on the ratio of clk to ring_clk, such
as the age of a STATUS snapshot and the bounds of the HELD latency. The own
check ``make bench-850`` (commit 8c90f9e) runs these four at
``+period_ns=1.176`` in the four-state simulator, with the plusargs of
designs/attn_array.json and of the probe bench's list in
signoff/attn_array.toml less their period.
A run passes on exit 0 and its ``BENCH PASS`` line, within a time-out of
300 s, and ``own-checks`` runs it. The four runs take about 2 s in all. On the
RTL at 8c90f9e every run passed in both simulators, as given in the
following table. The Verilator runs used the bench that sign-off built in
section 1 and the probe bench built for section 2.

============================================= =========== ===========
Run at 1.176 ns                               Verilator   Four-state
============================================= =========== ===========
``+test=ring +seed=7``                        pass        pass
``+test=held +seed=9``                        pass        pass
``+test=held_resets +seed=10``                pass        pass
probe ``+test=snapshot +seed=13``             pass        pass
============================================= =========== ===========

Verilator is left out of the rule, since it would build the top's bench
again, which took several minutes here. The check was seen to fail on three
bad inputs, each given on the command line of
``make bench-850 BUILD=/var/cache/benchA/bad``, as the following table shows.
Each time make exited 2.

=========================================== ============== ================================
Input                                       Failed run     Run's result
=========================================== ============== ================================
``BENCH_RTL`` a copy of the RTL with m10    probe snapshot exit 1 and ``BENCH FAIL``
``BENCH_RTL`` a copy of the RTL with m12    held_resets    exit 0 and ``BENCH FAIL``
(STATUS copy kept through ring_rst_n)
``BENCH_TIMEOUT=0.3``                       held,          exit 124 and no verdict line
                                            held_resets
=========================================== ============== ================================

The m12 run shows why the pass line is read as well as the exit status. The
simulator exits 0 when the bench prints ``BENCH FAIL`` without ``$error``.

5 Probe of the STALL Flag
=========================

Mutant m10 of ECO 2 clears the flag from the rst_n pin instead of the
sequencer's reset. In cycles r + 1 and r + 2 of a core reset that starts in
cycle r the flag reads 0 where the definition keeps it (Attention Array
Interface, section 4.2). Only a snapshot loaded at edge r + 1 could show
this, and the interface lets that snapshot carry either value, so it
survived the bench (record of ECO 2, section 7).

The probe bench now binds a probe to ``u_seq`` that follows the definition
from the ports (``rst_n`` two cycles back, the accepted start, the ready and
valid of both streams) and checks the flag register in every cycle once its
value is known (commit eecb58c). It counts the core resets that meet a set
flag in cycle r + 1, and the resets run fails if it meets none. The flag is
checked in every cycle of the three runs and no run was added. The results on
the unchanged RTL (8c90f9e) and on a copy with m10 are given in the following
table.

=========================== ========================= ==========================================
Run                         RTL at 8c90f9e            RTL with m10
=========================== ========================= ==========================================
carry, Verilator            pass, 2,412 cycles, 1     exit 1, first failed assertion at 1,596 ns
                            reset with STALL set      (cycle r + 1)
resets, Verilator           pass, 11,952 cycles, 4    exit 1, first failed assertion at 737 ns
                            resets with STALL set     (cycle r + 1)
snapshot, Verilator         pass, 5,249 cycles, 2     exit 1, first failed assertion at
                            resets with STALL set     3,188 ns (cycle r + 1)
carry, four-state           pass, 2,406 cycles, 1     exit 1, ``BENCH FAIL``, 2 errors
                            reset with STALL set
resets, four-state          pass, 11,566 cycles, 4    exit 1, ``BENCH FAIL``, 8 errors
                            resets with STALL set
snapshot, four-state        pass, 5,246 cycles, 1     exit 1, ``BENCH FAIL``, 2 errors
                            reset with STALL set
=========================== ========================= ==========================================

The cycles are those in which the probe judged the flag. Every error is the
same pair, one in each of the two cycles::

    STALL 0, expected 1 in cycle r + 1 of a core reset
    STALL 0, expected 1 in cycle r + 2 of a core reset

Verilator stops at the first failed assertion, so its runs end with exit 1
and no verdict line. The twelve runs of the top's bench still pass on m10 in
both simulators at 1.0 ns. Sign-off's mutant check runs the probe bench on
the flattened array, where the probe binds to nothing, so the probe adds no
catch to that check.

6 Open
======

* Nothing failed that only the locked bench could mend, and signoff/pending
  holds no row.
* CI does not run ``bench-850`` yet. ``make signoff`` runs it with the other
  own checks.
