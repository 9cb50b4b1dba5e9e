# =============================================================================
# 9_report.tcl : figures of the final layout on its extraction
# =============================================================================

# The final parasitics come from the open extractor, as sign-off extracts
# them (extract.tcl, run on the final DEF), so the figures, the timing views
# and the hand-off read what sign-off reads.
set corners {ss tt ff}
source flow/scripts/load.tcl

set final $results/final
read_db $final/$design.odb
set ::clock_tree_built 1

# The constraints follow the parasitics, so that the port budgets' reference
# registers are chosen on the extracted clock tree, as in sign-off.
proc read_final_parasitics {} {
  global final design corners
  foreach {mode sdc} $::timing_modes {
    foreach corner $corners {
      read_spef -corner [scene_name $mode $corner] $final/$design.spef
    }
  }
}
set shift_mode [expr {[info exists shift_hold_sdc] && $shift_hold_sdc ne ""}]
read_constraints [expr {$shift_mode ? [list shift $shift_hold_sdc] : {}}] read_final_parasitics
report_port_references $reports/9_finish_reference.rpt

set report [open $reports/9_finish.rpt w]
puts $report [format "%-18s %10.1f ps" setup_wns [worst_slack -max -corner ss]]
puts $report [format "%-18s %10.1f ps" setup_tns [total_negative_slack -max -corner ss]]
foreach corner $corners {
  puts $report [format "%-18s %10.1f ps" hold_wns_$corner [worst_slack -min -corner $corner]]
}
puts $report [format "%-18s %10.1f ps" hold_tns_ff [total_negative_slack -min -corner ff]]
if {$shift_mode} {
  foreach corner $corners {
    puts $report [format "%-18s %10.1f ps" shift_hold_$corner [worst_slack -min -scene ${corner}_shift]]
  }
}

# Hold at the scan inputs alone, in each mode and corner: in the shift mode
# these are the chains' register-to-register hops, which the level's worst
# figure does not show while some other end binds.
set scan_inputs [get_pins -quiet */SI]
if {![llength $scan_inputs]} {
  error "no scan input found in $design"
}
foreach {mode sdc} $::timing_modes {
  foreach corner $corners {
    set scene [scene_name $mode $corner]
    set path [lindex [find_timing_paths -to $scan_inputs -path_delay min -scene $scene -group_path_count 1] 0]
    if {$path eq ""} {
      error "no timed path ends at a scan input in scene $scene"
    }
    puts $report [format "%-18s %10.1f ps" scan_in_hold_$scene [get_property $path slack]]
  }
}
set fillers 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts $report [format "%-18s %10d" fillers $fillers]
close $report

file delete $reports/9_finish_clock.rpt
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 >> $reports/9_finish_clock.rpt
  report_clock_skew -corner $corner -digits 1 >> $reports/9_finish_clock.rpt
}
report_checks -path_delay max -corner ss -digits 1 > $reports/9_finish_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $reports/9_finish_hold.rpt
