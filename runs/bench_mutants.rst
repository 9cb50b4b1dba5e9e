.. ===========================================================================
.. bench_mutants.rst : coverage and mutant runs of the benches
.. ===========================================================================

========================
Coverage and Mutant Runs
========================

1 Runs
======

The function checks of the top (lock, design, bench, coverage and mutants)
ran on the complete RTL once every bench run passed. They took 14 minutes on
the shared machine, most of it in the mutant runs.

============ ========================== ===================================
Check        Result                     Figure
============ ========================== ===================================
bench        14 of 14 items passed      bench_group_cycles 1,247, last beat
                                        at 1,471 cycles
coverage     lines and branches pass    above the 90% bars
mutants      both bars pass             five survivors, listed below
============ ========================== ===================================

The first attempt failed every run with no mutant switched on: as the
mutation flow reads the RTL, the output buffer's variable part-select wrote
only word 0 of each beat. The beat is now assembled with a word select, which
every reading takes the same way.

The design, bench, coverage and mutant checks then ran again on the frozen
RTL with the probe bench of section 2 as a second bench of the top. The
mutant check drew the same 50 mutants as the whole sign-off run on A13, and
the run took 15.7 minutes. Its results are given in the following table.

============ ========================== ===================================
Check        Result                     Figure
============ ========================== ===================================
design       14 of 14 items passed      30 s
bench        14 of 14 items passed      bench_group_cycles 1,247, last beat
                                        at 1,471 cycles, 210 s
coverage     lines and branches pass    99.8% of lines, 99.7% of branches,
                                        237 s
mutants      both bars pass             29 of 30 caught (96.7%) in the whole
                                        draw, 17 of 20 (85%) in control
                                        logic, survivors 9, 94, 96 and 105,
                                        940 s
============ ========================== ===================================

The bench check runs the top's own bench alone. The probe bench runs in the
coverage check, where both of its runs passed with every probe bound::

    SUMMARY test carry seed 11: 4 done pulses, 4 groups sent, preset applied, 4 group writes,
            80 snapshot cycles, 128 first ACC ops, 4096 drain ops, 0 errors
    SUMMARY test resets seed 12: 16 done pulses, 16 groups sent, preset not applied, 16 group writes,
            375 snapshot cycles, 672 first ACC ops, 17376 drain ops, 0 errors

It also runs for every mutant, but there with no probe bound (section 2), so
the survivors are those of A13. Mutant 5 now fails the corners group in the
mutant check itself.

2 Survivors
===========

The top's own bench drives only the ports. The probe bench
(``attn_array_probe_tb``) drives the ports in the same way and binds a probe
into the sequencer, the ring slice and each of the 16 tiles. Its carry run
(``+test=carry``) writes 0x0001FFFE into the group counter after reset and
reads GROUPS over the ring after each of three groups, expecting 0x0001FFFF,
0x00020000 and 0x00020001, then 0 after rst_n. Its resets run
(``+test=resets``) applies rst_n and ring_rst_n at their minimum lengths,
alone and together, at random points of a group and of the snapshot
handshake, and reads GROUPS after each. The probes assert the invariants of
the following table in both runs, and a run fails when a bound probe never
judged a case.

The mutant check runs every mutant on the array as Yosys flattens it, where no
sequencer, ring or tile module is left. The probes bind to nothing there, and
the bench runs its port checks alone and prints a note that it does. A
hierarchical reference into the array, a deposit by assignment and a force all
fail to compile against that flattened array, because only the two memories
and the clock gate cells keep their names. Gate-level simulation runs the
top's own bench alone. The probe checks therefore act in the coverage check
and in runs on the RTL, and cannot catch a mutant in the mutant check.

Each survivor of the two drawings is listed in the following table with its
answer.

======================================== =========================================================
Survivor                                 Answer
======================================== =========================================================
5: query NaN test of the east lane       killed by the corners group, whose queries are 0x5F and
compares against 0x5F                    0xDF and whose keys and values are every code one bit
                                         away from NaN
8, 9: ring snapshot copy of CYCLES       equivalent within the specification. The ring probe
taken on every cycle of a request; 9     asserts that the snapshot data holds in every ring_clk
holds the snapshot acknowledge at 0 in   cycle of a request (455 request cycles in the two runs).
that copy                                With rst_n held 12 cycles instead of the minimum 64, the
                                         assertion fails on the unchanged RTL
94: bit 17 of GROUPS stuck at 0          killed on the RTL by the carry run. A hand-made copy of
                                         the mutant reads GROUPS 0x00000000 after the second
                                         group where 0x00020000 is expected. It stays a survivor
                                         of the mutant check, where the preset cannot be applied
96: accumulate enable stuck high in      equivalent. The tile probe asserts that the first ACC
one tile row                             after a LOAD carries shift code 63, which clears the
                                         accumulator, and that drain ops carry zero p and shift
                                         and never follow a LOAD without that ACC (800 first ACC
                                         ops and 21,472 drain ops in the two runs)
105: done pulse not qualified by the     equivalent. The sequencer probe asserts that
WRITE state                              group_written rises only in the WRITE state (20 group
                                         writes in the two runs)
======================================== =========================================================

Each assertion was seen to fail on a copy of the bench with a wrong
expectation (the WRITE state replaced by DRAIN, the request inverted, shift
code 62 in place of 63). Hand-made copies of mutants 9, 96 (in every tile row)
and 105 pass both probe runs, as equivalent mutants must. These copies and the
preset are no proof of equivalence, and the mutant check still counts the
four survivors against its bars, which both pass.

3 Tile
======

The same checks of the tile, with the mutants drawn in the tile's modules and
the top's bench running all sixteen copies, took 3.5 minutes. Coverage and
both mutant bars passed with seven survivors, all in the tile's reset and
clock gate enables. None of them changes an output of the array, so the top's
bench cannot catch them.

A bench of the tile alone (``attn_tile_gate_tb``) now answers them. It drives
the two rows with independent ops in the spine's phases (LOADs back to back,
ACCs with gaps, drain ops at least four cycles apart) and applies about seven
resets of 64 to 104 cycles in mid-traffic in each run. Ops run on for two
cycles of rst_n low and rows for four, as the north entry delivers them.
Probes bound to the clock gate cell compare each PE's gate enable in every
cycle with the enable that the row's ops imply. The gate must be open during
reset, in the two cycles after the pin register for ACC and DSHIFT and in the
second of them for a LOAD with hop count 0, and closed in every other cycle.
Each gate must follow exactly one row, eight gates a row. The bench also
checks key_out_valid, value_out_valid, score_out_valid and the broadcast word
against the tile contract (plan, section 3.2), with whatever is in flight
discarded by the reset. It runs with three seeds as an extra bench of the
tile's sign-off, which counts for coverage and mutants but not at a release.
Gate-level simulation does not run it.

The function checks of the tile with this bench (design, bench, coverage and
mutants) took 7.4 minutes and passed. Every former survivor was caught, as
the following table gives.

======================================== =========================================================
Survivor                                 Answer
======================================== =========================================================
18: the row 1 clock gate enable held     caught by the gate bench: the eight gates of row 1
open by its OR term                      follow neither row's expected enable after reset
96: the tile reset inverted as the       caught by the gate bench: every gate is closed in reset
clock gates see it                       and open outside it
106: the tile reset lost from the row 0  caught by the gate bench: the row 0 gates stay closed
gate enable                              during reset, which must open them
91: the row 0 accumulate stage set at    caught by the gate bench: the row 0 gates open in the
reset                                    first cycle after reset with no op in flight
94: the value valid flag held in reset   caught by the valid flag check: value_out_valid stays
                                         low after reset
102: the tile's registered reset lost    caught by both checks: rows and ops that arrive during
                                         reset reach key_out_valid, score_out_valid and
                                         bcast_out, and the gates close in reset
98: the value valid flag stuck high      caught by the valid flag check: value_out_valid is high
                                         with no value row
======================================== =========================================================

The mutant bars of the tile before and after the gate bench are given in the
following table.

============== ============================ =====================
Bar            Before (top's bench alone)   After
============== ============================ =====================
all modules    29 of 30 (96.7%)             30 of 30 (100%)
control logic  14 of 20 (70.0%)             20 of 20 (100%)
============== ============================ =====================

At a release only the top's bench counts, and the bars stand at 96.7% and
70.0%, the second exactly at its limit. The earlier reading of 91, 94 and 102
did not hold. The north entry's delay lines have no reset, so a row accepted
in the first cycle of rst_n low reaches the tiles of ranks 2 to 4 during their
reset, and mutant 94 holds the value valid flag clear rather than set. The
expected enables and the reset windows of the bench rest on the tile's pin
register for rst_n, which the tile contract of the plan does not list. The
value valid flags are still not read anywhere in the array. They stay as
ports of the tile because the plan gives each key and value hop its valid
flag.
