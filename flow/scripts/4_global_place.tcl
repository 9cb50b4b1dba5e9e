# =============================================================================
# 4_global_place.tcl : timing-driven global placement
# =============================================================================

source flow/scripts/load.tcl

read_stage 3_scan_swap
read_constraints

# =============================================================================
# Placement
# =============================================================================

global_placement -timing_driven -routability_driven -density $place_density

# =============================================================================
# Checks
# =============================================================================

# Every endpoint is timed, except the scan inputs, which stay open until the
# chains are stitched.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks \
  > $reports/4_global_place_checks.rpt
set findings [open $reports/4_global_place_checks.rpt]
set open_pins {}
foreach line [split [read $findings] \n] {
  if {[string match {  *} $line] && ![string match {*/SI} $line]} {
    lappend open_pins [string trim $line]
  }
}
close $findings
if {[llength $open_pins]} {
  error "[llength $open_pins] untimed or unclocked pins, such as [lrange $open_pins 0 4]"
}

# Every cell has both supplies.
set unpowered {}
foreach instance [[ord::get_db_block] getInsts] {
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$instance getName]
      break
    }
  }
}
if {[llength $unpowered]} {
  error "[llength $unpowered] cells without a supply, such as [lrange $unpowered 0 4]"
}

# =============================================================================
# Report
# =============================================================================

estimate_parasitics -placement
set report [open $reports/4_global_place.rpt w]
puts $report [format "%-18s %10.1f ps" setup_wns [worst_slack -max]]
puts $report [format "%-18s %10.1f ps" setup_tns [total_negative_slack -max]]
close $report
report_design_area >> $reports/4_global_place.rpt

save_stage 4_global_place
