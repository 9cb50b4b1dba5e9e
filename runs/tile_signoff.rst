.. ===========================================================================
.. tile_signoff.rst : run T6 signed off, with its figures recorded
.. ===========================================================================

=====================
Tile Sign-Off (T6)
=====================

1 Run
=====

The finished tile of run T6 was signed off whole, with its figures recorded in
runs/signoff.csv, once the bench passed and the last pending rows of the tile
were closed. The run took 44 minutes on four threads while other layout runs
shared the machine. Its verdict::

    SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The checks that took longest were mutants (2,642 s), DRC (2,534 s) and the
gate simulation of every bench run on both netlists (2,514 s).

2 Figures
=========

The main figures of the run are given in the following table.

=================================== ==================
Figure                              Value
=================================== ==================
Setup slack, worst mode and corner  +47.0 ps
Hold slack, worst mode and corner   +9.2 ps
Cells of the synthesized netlist    18,211
Die and core                        4,483.6 and 4,340.2 um2
Standard cell area                  2,881.2 um2
Power on the workload run           6.57 mW
Wire length                         103,497 um
Timed endpoints                     10,372
=================================== ==================

Notes that the run printed and that bound what it shows:

- rtl: 74 of 7,625 compare points (bits of the eight-product sums) rest on
  20,000 random cycles, not on a proof.
- power: the activity comes from a run without cell delays, so glitch power is
  left out.
- ir: static, fed over the 13 M6 pin shapes of each rail, 0.19% of drop.
- antenna: the kit has no antenna rules.
