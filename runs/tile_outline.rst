.. ===========================================================================
.. tile_outline.rst : runs T1 and T2, the tile's outline
.. ===========================================================================

=====================
Tile Outline (T1, T2)
=====================

1 Cause
=======

Run T1 sized the tile from the first synthesis, 2,361 um2 of cells, which at
58% gave a core of 63.72 um and a die of 64.80 um. By the time the run read
the netlist, synthesis had held the accumulator loops to 60% of the period
and the tile had grown to 18,201 cells and 2,491.5 um2. The placement met
timing, but the utilization check of the floorplan failed::

    cells                         18351
    cell_area                    2467.3 um2
    placement_area               4060.2 um2
    utilization                    60.8 %
    FAIL starting utilization 60.8% above 58.0%

2 Fix
=====

The outline was derived again from the new area: 2,491.5 um2 / 0.58 =
4,296 um2, a square of 65.5 um, rounded to a core of 65.88 um (244 rows and
1,220 sites) and a die of 66.96 um. Run T2 starts at 57.4%.

The following table compares the two runs.

======================== ========== ==========
Figure                   T1         T2
======================== ========== ==========
Die                      64.80 um   66.96 um
Starting utilization     60.8%      57.4%
Placed utilization       66.6%      62.9%
Setup WNS at SS          +48.0 ps   +46.8 ps
Hold WNS at FF           -9.9 ps    -9.9 ps
Cells after placement    19,247     19,050
======================== ========== ==========

3 Open
======

The outline follows the netlist, so each later synthesis that moves the area
by more than about one point of utilization must be followed by the same
derivation. The check of the floorplan catches it.
