# =============================================================================
# hold_repair.tcl : hold repair in laypnr, sourced by flow/scripts/load.tcl
# =============================================================================

# Hold is padded with the kit's delay cells, which the general list of cells
# bars: each gives about twice a buffer's delay in the same area. laypnr's
# repair_timing also pads ends that meet hold narrowly, for coupling and
# variation (RSZ-9495), which sign-off does not model; -hold_missed_only
# limits it to the ends that miss the margin.
proc repair_hold {margin} {
  global hold_cells
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use [get_lib_cells $hold_cells]
}
