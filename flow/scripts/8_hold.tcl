# =============================================================================
# 8_hold.tcl : hold repair on the routed layout, as sign-off extracts it
# =============================================================================

# The stage reads the open extractor's parasitics of the routed layout
# (extract.tcl) and pads only the ends that miss the final hold margin, in
# every mode at SS and FF. Cells of the routed layout keep their places, and
# only the nets of new or resized cells are routed again.
set corners {ss ff}
source flow/scripts/load.tcl

read_stage 8_route
set ::clock_tree_built 1
set shift_mode [expr {[info exists shift_hold_sdc] && $shift_hold_sdc ne ""}]
proc read_routed_parasitics {} {
  foreach {mode sdc} $::timing_modes {
    foreach corner $::corners {
      read_spef -corner [scene_name $mode $corner] $::env(ROUTED_SPEF)
    }
  }
}
read_constraints [expr {$shift_mode ? [list shift $shift_hold_sdc] : {}}] read_routed_parasitics
report_port_references $reports/8_hold_reference.rpt
set scenes {}
foreach {mode sdc} $::timing_modes {
  foreach corner $corners {
    lappend scenes [scene_name $mode $corner]
  }
}

set block [ord::get_db_block]
set report [open $reports/8_hold.rpt w]
proc figures {label} {
  global report scenes
  set line [format "%-8s setup %7.1f ps" $label [worst_slack -max -corner ss]]
  foreach scene $scenes {
    append line [format "  hold %s %6.1f" $scene [worst_slack -min -scene $scene]]
  }
  puts $report $line
  flush $report
}
figures routed

# =============================================================================
# Repair
# =============================================================================

set status [dict create]
set masters [dict create]
foreach instance [$block getInsts] {
  dict set status [$instance getName] [$instance getPlacementStatus]
  dict set masters [$instance getName] [[$instance getMaster] getName]
}

global_route -start_incremental
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
  }
}
repair_hold $hold_margin_final
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $status $name]} {
    $instance setPlacementStatus [dict get $status $name]
  }
}

# New cells are legalized among the fixed ones, and the nets of new and
# resized cells lose their wires.
set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $status $name] || [dict get $masters $name] ne [[$instance getMaster] getName]} {
    lappend changed $instance
  }
}
foreach instance $changed {
  if {[dict exists $status [$instance getName]]} {
    $instance setPlacementStatus LOCKED
  }
}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $status [$instance getName]]} {
    $instance setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $status $name]} {
    $instance setPlacementStatus [dict get $status $name]
  }
}

set nets [dict create]
foreach instance $changed {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $report [format "cells changed %d, nets rerouted %d" [llength $changed] [dict size $nets]]

# =============================================================================
# Detailed route of the changed nets
# =============================================================================

set violations 0
if {[llength $changed]} {
  file delete $reports/8_hold_drc.rpt
  detailed_route -output_drc $reports/8_hold_drc.rpt -or_seed $route_seed -verbose 1
  if {[file exists $reports/8_hold_drc.rpt]} {
    set markers [open $reports/8_hold_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $markers]]
    close $markers
  }
}
puts $report [format "%-18s %10d" route_violations $violations]
close $report

save_stage 8_hold

if {$violations} {
  error "$violations routing violations left, see $reports/8_hold_drc.rpt"
}
