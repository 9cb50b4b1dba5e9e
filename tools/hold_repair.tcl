# =============================================================================
# hold_repair.tcl : hold repair in laypnr, sourced by flow/scripts/load.tcl
# =============================================================================

# Hold is padded with the kit's delay cells, which the general list of cells
# bars: each gives about twice a buffer's delay in the same area. laypnr's
# repair_timing also pads ends that meet hold narrowly, for coupling and
# variation (RSZ-9495), which sign-off does not model; -hold_missed_only
# limits it to the ends that miss the margin.
#
# Where a level names hold_barred_cells, the repair may not pad with them, so
# that it pads with the thresholds whose delay at SS is the least for their
# delay at FF; the level's dont_use list stands again after the repair.
proc repair_hold {margin} {
  global hold_cells hold_barred_cells dont_use_cells
  unset_dont_use [get_lib_cells $hold_cells]
  if {[info exists hold_barred_cells]} {
    set_dont_use [get_lib_cells $hold_barred_cells]
  }
  repair_timing -hold -hold_margin $margin -hold_missed_only
  if {[info exists hold_barred_cells]} {
    unset_dont_use [get_lib_cells $hold_barred_cells]
  }
  set_dont_use [get_lib_cells $hold_cells]
  set_dont_use $dont_use_cells
}
