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

# =============================================================================
# Ends left under the margin
# =============================================================================

# The repair pads with whole buffers, and stops where the next one would not
# fit into the end's setup slack at SS, as at an SRAM pin fed by a port. Such
# an end gets one delay cell, stepped up through hold_fine_cells (SLVT, whose
# delay at SS is the least for its delay at FF) while hold at FF is short and
# setup at SS keeps hold_fine_setup_floor. Where a buffer drives the end, the
# cell goes at that buffer's input, so that it drives one gate rather than
# the end's own load (5.4 fF at an SRAM's ce_in).
set fast_scenes [lsearch -all -inline -glob $scenes ff*]
proc setup_at {pin} {
  set path [lindex [find_timing_paths -path_delay max -scene [scene_name func ss] -to $pin -group_path_count 1] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}
proc hold_at {pin} {
  set slack 1e6
  foreach scene $::fast_scenes {
    set path [lindex [find_timing_paths -path_delay min -scene $scene -to $pin -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

set fine 0
if {[info exists hold_fine_cells]} {
  unset_dont_use [get_lib_cells $hold_fine_cells]
  set ends [dict create]
  foreach scene $fast_scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin_final -group_path_count 100 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  foreach end [dict keys $ends] {
    set pin [get_pins $end]
    set hold [hold_at $pin]
    set setup [setup_at $pin]
    if {$hold >= $hold_margin_final || $setup < $hold_fine_setup_floor} {
      puts $report [format "%-8s %-40s %-24s hold %6.1f setup %6.1f ps" left $end - $hold $setup]
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    set driver [[$load getNet] getFirstOutput]
    if {$driver ne "NULL" && [llength [[$load getNet] getITerms]] == 2
        && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
    }
    set location [[$load getInst] getLocation]
    set name hold_fine_[incr fine]
    set cell [insert_buffer -buffer_cell [lindex $hold_fine_cells 0] -load_pins [get_pins [$load getName]] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name $name -net_name ${name}_net]
    set cell [[[sta::sta_to_db_pin [get_pins [$load getName]]] getNet] getFirstOutput]
    if {$cell eq "NULL"} {
      error "no delay cell drives [$load getName] after insert_buffer"
    }
    set cell [$cell getInst]
    set name [$cell getName]
    if {[setup_at $pin] < $hold_fine_setup_floor} {
      remove_buffers [get_cells $name]
      puts $report [format "%-8s %-40s %-24s hold %6.1f setup %6.1f ps" left $end - $hold $setup]
      continue
    }
    set step 0
    while {[hold_at $pin] < $hold_margin_final && $step + 1 < [llength $hold_fine_cells]} {
      replace_cell $name [lindex $hold_fine_cells [incr step]]
      if {[setup_at $pin] < $hold_fine_setup_floor} {
        replace_cell $name [lindex $hold_fine_cells [incr step -1]]
        break
      }
    }
    puts $report [format "%-8s %-40s %-24s hold %6.1f setup %6.1f ps" fine $end \
      [[$cell getMaster] getName] [hold_at $pin] [setup_at $pin]]
  }
  set_dont_use [get_lib_cells $hold_fine_cells]
}
figures repaired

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
