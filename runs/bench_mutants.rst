.. ===========================================================================
.. bench_mutants.rst : first coverage and mutant run of the bench
.. ===========================================================================

=============================
First Coverage and Mutant Run
=============================

1 Run
=====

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

2 Survivors
===========

Each survivor of the run is listed in the following table with what was done
about it.

======================================== =========================================================
Survivor                                 Answer
======================================== =========================================================
5: query NaN test of the east lane       killed by a new corners group whose queries are 0x5F
compares against 0x5F                    and 0xDF and whose keys and values are every code one
                                         bit away from NaN; the mutant now fails that group
8: ring snapshot copy of CYCLES taken    no test: the snapshot data is held stable for as long as
on every cycle of a request              the request is high, so taking it again gives the same
                                         value
94: bit 17 of GROUPS stuck at 0          no short test: it needs 131,072 groups
96: accumulate enable stuck high in      no test: every other op carries zero p and shift, so an
one tile row                             accumulate on them adds zero and keeps the value
105: done pulse not qualified by the     no test: the output buffer reports a written group only
WRITE state                              while the sequencer waits in WRITE
======================================== =========================================================

The whole sign-off run of the top on A13 (runs/top_signoff.rst) passed both
bars with survivors 9, 94, 96 and 105. Survivor 9 holds the snapshot
acknowledge at 0 in the copy of CYCLES, which takes the copy on every cycle of
a request as survivor 8 does, and has the same answer.

The answers for 8, 9, 96 and 105 rest on reading the RTL, not on a proof. The
mutant check was not run again after the new corners group, so survivor 5 is
shown killed by a run of that group on a hand-made copy of the mutant only.

3 Tile
======

The same checks of the tile, with the mutants drawn in the tile's modules and
the top's bench running all sixteen copies, took 3.5 minutes. Coverage and
both mutant bars passed with seven survivors, all in the tile's reset and
clock gate enable, as the following table gives.

======================================== =========================================================
Survivor                                 Answer
======================================== =========================================================
18, 96, 106: a PE clock gate enable      no test: the gate only saves power. An open gate clocks
held open, by its OR term or by the      registers whose next value, with zero p and no shift,
tile reset as the gate sees it           equals their value
91, 94, 102: the tile's registered       no test: while rst_n is low the spine sends only NOP ops
reset lost, or a valid flag left set     and invalid rows, which flush every op and valid register
at reset                                 of the tile within three cycles, so the tile's own reset
                                         changes no output in a reset of the minimum length
98: the value valid flag stuck high      no test: the flag only passes to value_out_valid, which
                                         the spine does not read; ACC ops carry the timing
======================================== =========================================================

Survivor 98 shows that the value valid flags serve no function in the array
as built. They stay as ports of the tile because the plan gives each key and
value hop its valid flag.
