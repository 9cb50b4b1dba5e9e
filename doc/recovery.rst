.. ===========================================================================
.. recovery.rst : area and power recovery of release 1.2
.. ===========================================================================

===============================================
Area and Power Recovery: Hold Padding at Its Cause
===============================================

Release 1.1 meets every target, but about a tenth of the top's standard-cell
area is hold padding: 9,543 buffers among 51,245 placed cells. This plan
measures where the padding comes from, names the cause of each part of the
gap between the flow's hold timing and sign-off's, and sets the fixes and the
goals of release 1.2. It changes the layout, not the function: ECO 1 is in the
sources (``runs/eco_1.rst``), and the top is re-implemented from them.
``runs/recovery_1.2.rst`` records the runs.

1 Measurements on Release 1.1
=============================

1.1 Flow against sign-off
-------------------------

Each endpoint's worst hold slack was read on the final layouts of 1.1 (tile
T6, top E1), by the router as the finish stage times them and by the open
timer as sign-off does, one corner a session on sign-off's own extraction
(``scripts/hold_correlation.tcl`` and ``hold_correlation.py``; each sign-off
session gave sign-off's reported figure to 0.001 ps). Worst hold, flow and
sign-off, in ps:

===== ============= ============= =============
Level SS            TT            FF
===== ============= ============= =============
Top   36.7 / 36.2   22.3 / 19.2   11.1 / 5.2
Tile  28.4 / 28.7   17.1 / 17.3   10.4 / 9.2
===== ============= ============= =============

The functional and shift modes gave the same value at every endpoint. The
flow did not time TT at all; the column is the router with TT added. The
difference flow minus sign-off at FF on the top, by class of endpoint:

===================== ========= ============================ =================
Class                 Endpoints min / median / max (ps)      worst sign-off
===================== ========= ============================ =================
port register         1,544     -8.7 / +5.7 / +9.0           5.2
scan input            10,779    -4.8 / +0.4 / +7.2           12.3
register to register  8,649     -15.6 / +0.5 / +8.5          13.9
SRAM and tile pins    3,876     -6.4 / +0.1 / +8.2           15.1
output port           346       -31.0 / -25.3 / +1.6         42.0
===================== ========= ============================ =================

On the tile the medians were +1.6 (port registers), +0.5 (scan inputs), +1.0
(register to register) and -11.8 (outputs).

1.2 Hold buffers
----------------

``make hold-buffers`` on the final DEFs, by the pins that each chain feeds:

============= ====== =================================================
Level         Cells  By pins fed
============= ====== =================================================
Top           9,543  data 4,691 (4,280 on the key, value and query
                     stream registers), scan in 3,908, output ports 437,
                     logic 348, SRAM pins 98, others 61
Tile          733    data 307, scan in 424, logic 2
============= ====== =================================================

All are RVT BUFx2 and BUFx4: the kit's delay cells (HB1xp67 to HB4xp67) were
barred with every other weak cell. At FF one BUFx2 adds about 12 ps and one
BUFx4 about 16 ps; HB4xp67, in the area of a BUFx4, adds about 34 ps. The
padded endpoints of the top kept a median of 27.0 ps of sign-off hold slack at
FF, against the 23 ps (8 ps uncertainty and the 15 ps margin) that the repair
aimed at on placement wires.

2 Causes and Fixes
==================

2.1 Reference register of the port budgets
------------------------------------------

The port budgets count from the register nearest the mean clock arrival.
Sign-off times one corner a session and picks that register at its corner
alone; the flow, with SS and FF in one session, picked one register for both
(at FF its early arrival was 210.8 ps, sign-off's 213.5 ps). The register was
also picked before the stage's parasitics were read, on a clock tree without
wires.

Fix: each corner of each mode is a timing mode of its own in the flow, and
``constraints/port_reference.tcl`` picks the register nearest the mean at that
mode's corner, after the stage's parasitics are in, as sign-off reads its
extraction ahead of the constraints. In sign-off and in one-corner sessions
the proc is the sign-off helper's own choice. The hand-off constraints carry
each corner's register (pin form and numeric form, one file a corner).

2.2 Extraction
--------------

Sign-off's extraction gives the cuts the platform's via resistances and reads
about a tenth less capacitance than the router's own extraction (38.6 pF
against 42.8 pF on one top, clock leaf nets 1.30 pF against 1.61 pF). Its clock
tree is about 8 ps slower at FF; the pads that balance the tap groups were set
on placement wires, so a hop between two tap groups can read up to 16 ps apart
in the two extractions.

Fix: a hold stage after detailed routing (``flow/scripts/8_hold.tcl``) reads
the open extractor's parasitics of the routed layout, with the platform's via
values, as sign-off extracts it (``flow/scripts/extract.tcl``), and pads only
the ends under its margin; new cells are legalized among fixed ones and only
their nets are routed again. The router's extraction is kept for the earlier
stages and for the hand-off parasitics. Derates (0.95 and 1.05) and the hold
uncertainty (8 ps) were already the same on both sides; neither side credits
clock-path pessimism between a port's reference register and its capture
register.

2.3 Repair margin and padding
-----------------------------

The 15 ps margin (12 ps in the tile) covered the gaps above. With them fixed,
the margin follows the residual gap measured on the recovery's runs: the
global route reads about 3 ps less than the tree's placement wires, and the
router's timer on sign-off's extraction about 2 ps less than sign-off (it is
the cautious side). Margins: 3 ps after the tree, 3 ps after the global route,
2 ps in the hold stage, at both levels. The router's repair also pads ends
that meet the margin narrowly, for coupling, which sign-off does not model
(2,216 cells on one top at global route): it now pads only the ends that
miss (``-hold_missed_only``). Hold is padded with HB4xp67_ASAP7_75t_R, freed
for hold repair alone.

A delay cell that fixes a small miss at FF costs about 70 ps at SS, and a
tile repaired for setup to 0 ps lost 9 ps of sign-off setup against T6 (run
T9). Setup repair after the tree and the global route therefore aims at 50 ps,
which cost 9 um2 a tile (run T10). The finish stage reads its figures, and
the views and hand-off their parasitics, on the final layout as sign-off's
extractor gives it.

2.4 Corners
-----------

Repairs run at SS and FF, in both modes from the global route on. TT is timed
at the finish stage and by sign-off; a trial with TT in the repairs lost
25 ps of setup at the tree for no hold gain (run A18).

2.5 Ideas judged and not adopted
--------------------------------

- Scan chains stitched again after the tree by clock leaf: after the fixes
  above, scan-input padding fell from 4,444 to 334 cells on the same netlist
  (runs A16 and A21) without it, and a new stitch order would change what the
  scan check and equivalence read; left out.
- An earlier clock at the stream port registers: their padding is bounded by
  the derate of the clock path that they do not share with the reference
  register (about 23 ps at FF, 40 ps at SS), which an earlier leaf could
  recover, but their outputs feed scan inputs and SRAM data pins that would
  then need the padding instead (852 register and 349 SRAM endpoints, median
  19 ps of slack at FF). The count goal is met without it; left out.
- The tile is re-implemented: its analysis (section 1) puts 307 data and 424
  scan-input buffers under the same margin, and a tile cell counts sixteen
  times.

3 Goals
=======

The goals were set before the first full run of the recovery and stand in
``signoff/attn_array.toml`` and ``signoff/attn_tile.toml`` as [[goal]]
entries where sign-off has the figure, and as ``hold_buffer_goal`` in the
levels' settings for ``make hold-buffers``.

========================================= ============== =======================
Target                                    1.1 figure     Goal
========================================= ============== =======================
Top hold buffers (make hold-buffers)      9,543          at most 4,000
Tile hold buffers (make hold-buffers)     733            at most 300
Top cell area (cell_area_um2)             7,746.1 um2    at most 7,400 um2
Block power at TT (power_mw)              143.44 mW      at most 143.44 mW
Flow against sign-off, worst FF hold      5.9 ps (top)   within 2 ps
Sign-off hold at FF, both modes           +9.2, +5.2     at least +2 ps
Sign-off setup at SS                      +47.0, +50.5   at least +42.0, +45.5
========================================= ============== =======================

Power prediction, before the run: the hold buffers of 1.1 draw 1.77 mW in the
top and 0.098 mW in each tile (sign-off's instance power at TT), 3.34 mW in
all. With about a third of the cells left, the block should save about 2 mW,
to about 141.4 mW.
