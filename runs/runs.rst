.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

===========
Layout Runs
===========

1 Runs
======

Every layout run is listed in the following table, the latest last. Slacks
are taken after placement with ideal clocks and estimated wires: setup at SS
with 5% on-chip variation and 35 ps of uncertainty, hold at FF. Overflow is
in tracks. Up to A5 it is the router's estimate of the demand beyond 115% of
what detailed routing fills with ease. From A6 on it is the overflow left by
a global route of the placed design, which the placement stage now runs
after its checkpoint; T3 measured so also leaves none. Runs that stop at
placement have no DRC count. Area is the area of the level's own standard
cells, taps excluded.

====== ========== ================ ========= ======== ======== ========= ===== ============ =========================
Run    Level      Stage reached    WNS (ps)  TNS (ps) Hold     Overflow  DRC   Area (um2)   Record
====== ========== ================ ========= ======== ======== ========= ===== ============ =========================
T1     attn_tile  placement        +48.0     0        -9.9     0         n/a   2,703.9      tile_outline.rst
T2     attn_tile  placement        +46.8     0        -9.9     0         n/a   2,729.7      tile_outline.rst
T3     attn_tile  placement        +71.7     0        -9.8     0         n/a   2,744.2      tile_pe_regions.rst
A1     attn_array placement        +8.8      0        -9.9     209       n/a   3,693.2      top_first_placement.rst
A2     attn_array placement        +9.1      0        -9.9     94        n/a   3,721.7      top_first_placement.rst
A3     attn_array placement        +9.1      0        -9.9     21        n/a   3,719.6      top_first_placement.rst
A4     attn_array placement        -5.5      -19.3    -9.9     22        n/a   3,673.2      top_first_placement.rst
A5     attn_array placement        +75.5     0        -9.9     18        n/a   3,620.1      top_first_placement.rst
A6     attn_array placement        +59.1     0        -9.9     0         n/a   3,621.9
A7     attn_array placement        +75.0     0        -11.4    0         n/a   6,906.8      top_full_netlist.rst
T4     attn_tile  GDS              +14.9     0        +7.6     0         0     n/a          tile_first_route.rst
T5     attn_tile  GDS              +48.1     0        +10.9    0         0     2,852.5      tile_first_route.rst
T6     attn_tile  GDS              +47.0     0        +9.2     0         0     2,881.2      tile_first_route.rst
A8     attn_array clock tree       -47.8     -497.9   -199.1   n/a       n/a   n/a          top_first_route.rst
A9     attn_array detailed route   +11.5     0        +10.0    228       62    n/a          top_first_route.rst
A10    attn_array GDS              +33.2     0        +4.0     0         0     7,529.7      top_first_route.rst
A11    attn_array GDS              +32.0     0        +7.8     0         0     7,748.7      top_first_route.rst
A12    attn_array GDS              +43.7     0        +13.1    0         0     7,744.9      top_signoff.rst
A13    attn_array GDS              +25.8     0        +12.1    0         0     7,779.0      top_signoff.rst
A14    attn_array GDS              +25.1     0        +9.7     0         0     7,755.6      closure.rst
A15    attn_array GDS              +40.5     0        +11.1    0         0     7,743.4      closure.rst
E1     attn_array ECO to GDS       +40.5     0        +11.1    n/a       0     7,746.1      eco_1.rst
A16    attn_array GDS              +38.1     0        +12.5    0         0     7,960.3      recovery_1.2.rst
A17    attn_array clock tree       +53.1     0        +6.0     n/a       n/a   n/a          recovery_1.2.rst
A18    attn_array clock tree       +28.0     0        +6.0     n/a       n/a   n/a          recovery_1.2.rst
A19    attn_array GDS              +50.3     0        +3.9     0         0     7,237.3      recovery_1.2.rst
T8     attn_tile  GDS              +27.3     0        +4.0     0         0     2,834.1      recovery_1.2.rst
A20    attn_array GDS              +129.5    0        +1.1     0         0     7,204.8      recovery_1.2.rst
T9     attn_tile  GDS              +27.9     0        +2.3     0         0     2,833.0      recovery_1.2.rst
A21    attn_array GDS              +33.9     0        +2.5     0         0     7,162.4      recovery_1.2.rst
T10    attn_tile  hold stage       +51.7     0        +2.2     0         0     2,841.9      recovery_1.2.rst
T11    attn_tile  GDS              +52.3     0        +2.5     0         0     2,842.0      recovery_1.2.rst
A22    attn_array GDS              +74.6     0        +2.3     0         0     7,260.3      recovery_1.2.rst
T12    attn_tile  GDS              +52.1     0        +2.8     0         0     2,842.4      release_1.2.rst
A23    attn_array GDS              +58.8     0        +2.2     0         0     7,234.9      release_1.2.rst
T13    attn_tile  GDS              +51.6     0        +2.6     0         0     n/a          spares_1.3.rst
A24    attn_array GDS              +75.3     0        +2.1     0         0     n/a          spares_1.3.rst
T14    attn_tile  GDS              +55.1     0        +2.5     0         0     n/a          spares_1.3.rst
A25    attn_array GDS              +12.2     0        +2.2     0         0     n/a          spares_1.3.rst
T15    attn_tile  GDS              +51.3     0        +2.7     0         0     2,872.7      spares_1.3.rst
A26    attn_array GDS              +77.7     0        +2.2     0         0     7,311.2      spares_1.3.rst
A27    attn_array GDS              +77.7     0        +3.2     0         0     7,312.1      spares_1.3.rst
A28    attn_array GDS              +70.8     0        +5.1     0         0     7,315.4      release_1.3.rst
E2     attn_array ECO to GDS       +70.8     0        +5.1     n/a       0     7,315.4      eco_2.rst
T16    attn_tile  global route     -27.5     n/a      n/a      n/a       n/a   n/a          speed_2.0.rst
T17    attn_tile  GDS              +28.5     0        +2.4     0         0     2,929.0      speed_2.0.rst
A29    attn_array clock tree       -39.1     n/a      n/a      n/a       n/a   n/a          speed_2.0.rst
A30    attn_array GDS              +1.7      0        +5.1     0         0     n/a          speed_2.0.rst
A31    attn_array GDS              +3.7      0        +0.6     0         0     n/a          speed_2.0.rst
A32    attn_array GDS              -3.7      -3.7     +5.1     0         0     n/a          speed_2.0.rst
A33    attn_array GDS              +3.9      0        +5.1     0         0     n/a          speed_2.0.rst
A34    attn_array GDS              +0.2      0        +5.1     0         0     n/a          speed_2.0.rst
A35    attn_array GDS              +14.5     0        +5.0     0         0     7,478.7      release_2.0.rst
A36    attn_array GDS              +13.6     0        +5.1     0         0     n/a          release_2.1.rst
T18    attn_tile  GDS              +29.0     0        +2.3     0         0     n/a          release_2.1.rst
A37    attn_array GDS              +10.9     0        +5.1     0         0     n/a          release_2.1.rst
A38    attn_array GDS              +33.6     0        +4.8     0         0     7,383.3      release_2.1.rst
====== ========== ================ ========= ======== ======== ========= ===== ============ =========================

The hold figures are the unpadded port paths of an ideal clock and are not
repaired before the clock tree is built.

From T4 on, the tile is routed, and its slacks are those of the extracted
layout with the clock tree, as sign-off reads them for T5 and T6 and as the
flow reads them for T4. DRC counts the violations left by the router and
those of the kit's deck in the GDS. The deck ran on T5 and T6 only, and the
cell area of T4 was not recorded.

The top's runs from A8 on carry its clock tree. A8 and A9 give the slacks
after the tree on placement wires, and A10 and A11 those of the extracted
layout as the flow reads them. A9 was stopped in detailed routing with 62
violations left. The DRC count of A10 is the router's alone, and on A11 the
kit's deck also found no marker outside the rules that stock blocks break.

A12 is the first top that the committed flow rebuilds from a clean checkout:
its routing stage repairs slew and capacitance on placement wires before the
global route and repairs hold a second time with scan enable free, and the
top is synthesized against the tile's slow view (33,573 cells). The same
layout came out of the working build at six threads and of a clean checkout
at four (equal final DEF). Its DRC count is the router's and the deck's.
A13 is A12 with both SRAMs disabled while the rst_n pin is low (33,508 cells
from synthesis), the change that A12's gate-level simulation called for.
A14 routes A13 again with the shift mode timed beside the functional one in
the routing stage, and A15 runs the flow again from the grid stage with the
dense M8 and M9 mesh; a clean checkout rebuilt A15 to the same final DEF and
signed it off (runs/closure.rst). Release 1.0 rebuilt T6 and A15 once more
from a fresh clone and signed them off with the release bars
(runs/release_1.0.rst). E1 is ECO 1 on the final database of A15, which adds
STATUS.HELD; its slacks are those of the ECO stage after routing, and its
area that of the sign-off run (runs/eco_1.rst).

2 Netlists
==========

The tile runs T1 to T3 read the tile netlist of 18,201 cells (2,491.5 um2).
The top runs A1 to A5 read a netlist of 17,612 cells of its own (2,787.3 um2
of standard cells), and A6 a later one of 17,723 cells. In both the output
buffer, the normalizer and the output SRAM were not yet present, so the
floorplan check of the top fails on its single SRAM, and the spine will widen
once they arrive. The reader of the layout flow takes no parameter override
on an instance, so runs A1 to A5 read a copy of the netlist with the override
on the sixteen tile instances taken out. From A6 on, synthesis writes the
instances plain and the flow reads its netlist as it stands.

A16 to A22 and T8 to T11 belong to the recovery of release 1.2 and carry
ECO 1 in the sources. Their hold is the flow's at FF after the clock tree
(A17, A18) or at the finish stage, and their area the level's standard cells
without fill and taps. A17 stands for six trials of the hold repair at the
tree on one placement (runs/recovery_1.2.rst, section 1). From T11 and A22 on
the finish stage reads its figures on the open extractor's parasitics, as
sign-off does; before, on the router's own extraction. T12 and A23 choose the
port budgets' reference registers again after the global route, with the
SRAMs' clock pins left out; release 1.2 rebuilt them from a fresh clone and
signed them off (runs/release_1.2.rst).

T13 to T15 and A24 to A28 carry the spare cells of release 1.3
(runs/spares_1.3.rst), with the area of the level's standard cells spares
included; release 1.3 rebuilt T15 and A28 (runs/release_1.3.rst). E2 is ECO 2
on the final database of A28, which adds STATUS.STALL in the metal layers
alone; its slacks are those of the ECO's final report on the extracted
layout, its DRC count the router's check and the kit's deck, and its area
that of A28, since no cell changes (runs/eco_2.rst).

T16, T17 and A29 to A35 belong to the 1 GHz grade of release 2.0 and carry
ECO 2 in the sources (runs/speed_2.0.rst). Their slacks are at 1.0 ns, the
flow's on the open extractor's parasitics at finish, or at the stage
reached for T16 and A29; A31's are a read of its final layout in one session
as sign-off reads it. Their DRC count is the router's. A30 missed hold in
sign-off (-2.9 ps at FF) where its finish report read +5.1 ps. Release 2.0
rebuilt T17 and A35 from a fresh clone and signed them off
(runs/release_2.0.rst).

A36 to A38 and T18 belong to release 2.1 and carry its reset repairs in the
sources (runs/release_2.1.rst). Their slacks are the flow's at finish on the
open extractor's parasitics, and their DRC count is the router's. A36 failed
sign-off's port_buffers check (key_valid met an AND2 ahead of its buffer).
T18 and A37 froze the nets between ports and buffers at both levels, in a
scratch build that was not kept; A38 freezes them at the top alone, with
tile T17. Release 2.1 rebuilt T17 and A38 from a fresh clone and signed them
off.
