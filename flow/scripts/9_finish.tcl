# =============================================================================
# 9_finish.tcl : fill, final database, netlist and constraints
# =============================================================================

set corners {ss tt ff}
source flow/scripts/load.tcl

read_stage 8_hold
set ::clock_tree_built 1

# =============================================================================
# Fill
# =============================================================================

# Fillers hold only the M1 rails that the grid already draws, so they go in
# after routing and disturb no wire.
filler_placement $fill_cells
global_connect
check_placement

# Every site of every row must be taken, or the wells and implants break.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set taken 0
set fillers 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isCore]} {
    set taken [expr {$taken + [$master getWidth] * [$master getHeight]}]
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "fillers placed: $fillers"
if {$taken != $row_area} {
  error "rows are [format %.3f [expr {100.0 * $taken / $row_area}]]% filled"
}

# =============================================================================
# Final views
# =============================================================================

save_stage 9_finish

set final $results/final
file mkdir $final
write_db  $final/$design.odb
write_def $final/$design.def
file copy -force $::env(SDC) $final/$design.sdc

# The netlist leaves out the cells that have no function.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final/$design.v

# =============================================================================
# Parasitics and figures
# =============================================================================

# Extraction comes after the database is written, because it drops the
# router's patches from the session.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef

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
puts $report [format "%-18s %10d" fillers $fillers]
close $report

file delete $reports/9_finish_clock.rpt
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 >> $reports/9_finish_clock.rpt
  report_clock_skew -corner $corner -digits 1 >> $reports/9_finish_clock.rpt
}
report_checks -path_delay max -corner ss -digits 1 > $reports/9_finish_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $reports/9_finish_hold.rpt
