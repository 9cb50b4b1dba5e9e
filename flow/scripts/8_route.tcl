# =============================================================================
# 8_route.tcl : global route, repair, detailed route and antennas
# =============================================================================

set corners {ss ff}
source flow/scripts/load.tcl

read_stage 7_cts
set ::clock_tree_built 1

# Where a level asks for it, the shift mode joins the functional one as a
# mode of its own, at both corners. Every repair then sees both modes:
# shift-mode hold (a chain's input port to its first flop, a flop's output to
# the next scan input) gets its buffers, and no buffer goes where it would
# cost functional setup. Lifting the case analysis on scan enable instead
# would also pad scan enable's own paths to every scan mux, which neither
# mode times.
set shift_mode [expr {[info exists shift_hold_sdc] && $shift_hold_sdc ne ""}]
read_constraints [expr {$shift_mode ? [list shift $shift_hold_sdc] : {}}] {estimate_parasitics -placement}

# =============================================================================
# Global route
# =============================================================================

# Every mode holds scan enable by case analysis, so the timer gives its tree
# no slew and repair_design passes it by, while sign-off holds it to the
# Liberty limit (a tile's tree read 328 ps against 320). The tree is repaired
# once with the case analysis lifted and a margin, and the modes are read
# again.
proc repair_scan_enable_tree {} {
  global scan_enable_port corners
  foreach {mode sdc} $::timing_modes {
    foreach corner $corners {
      set_mode ${mode}_$corner
      unset_case_analysis [get_ports $scan_enable_port]
    }
  }
  repair_design -slew_margin 10
  read_timing_modes
}

# Where repair_design on global-route wires does not come back (the top),
# slew, capacitance and fanout are repaired on placement wires before the
# global route, and only timing is repaired after it.
set repair_before_route [expr {[info exists repair_design_on_placement] && $repair_design_on_placement}]
if {$repair_before_route} {
  estimate_parasitics -placement
  repair_design
  repair_scan_enable_tree
  detailed_placement
}

foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Without -allow_congestion the router stops on any overflow left.
file delete $reports/8_route_congestion.rpt
global_route -congestion_report_file $reports/8_route_congestion.rpt
estimate_parasitics -global_routing

# The reference registers were chosen on the placement's estimates; they are
# chosen again on the global routes' parasitics before the repair. A fresh
# reading replaces the earlier budgets: on T11's and A22's routed layouts the
# modes read again gave the same slack as a session that read them once.
read_timing_modes
report_port_references $reports/8_route_reference.rpt

# =============================================================================
# Repair on global routes
# =============================================================================


global_route -start_incremental
if {!$repair_before_route} {
  repair_design
  repair_scan_enable_tree
}
repair_timing -setup -setup_margin $setup_margin_routed
repair_hold $hold_margin_route

detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

set setup_wns [worst_slack -max -corner ss]
set report [open $reports/8_global_route.rpt w]
puts $report [format "%-18s %10.1f ps" setup_wns $setup_wns]
puts $report [format "%-18s %10.1f ps" setup_tns [total_negative_slack -max -corner ss]]
foreach corner $corners {
  puts $report [format "%-18s %10.1f ps" hold_wns_$corner [worst_slack -min -corner $corner]]
}
if {$shift_mode} {
  foreach corner $corners {
    puts $report [format "%-18s %10.1f ps" shift_hold_$corner [worst_slack -min -scene ${corner}_shift]]
  }
}
close $report
report_design_area >> $reports/8_global_route.rpt
report_checks -path_delay max -corner ss -digits 1 > $reports/8_global_route_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $reports/8_global_route_hold.rpt

# A layout far from timing is not worth the detailed route, which takes most
# of the stage.
if {$setup_wns < $route_wns_floor} {
  error "setup slack $setup_wns ps at global route is below $route_wns_floor ps"
}

# =============================================================================
# Detailed route
# =============================================================================

file delete $reports/8_route_drc.rpt
detailed_route -output_drc $reports/8_route_drc.rpt -or_seed $route_seed -verbose 1

# =============================================================================
# Antennas
# =============================================================================

set antennas [check_antennas -report_file $reports/8_route_antenna.rpt]
if {$antennas && [llength $antenna_diode]} {
  repair_antennas $antenna_diode
  detailed_route -output_drc $reports/8_route_drc.rpt -or_seed $route_seed -verbose 1
  set antennas [check_antennas -report_file $reports/8_route_antenna.rpt]
}

set violations 0
if {[file exists $reports/8_route_drc.rpt]} {
  set markers [open $reports/8_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $markers]]
  close $markers
}

set report [open $reports/8_route.rpt w]
puts $report [format "%-18s %10d" route_violations $violations]
puts $report [format "%-18s %10d" antenna_nets $antennas]
close $report

save_stage 8_route

if {$violations} {
  error "$violations routing violations left, see $reports/8_route_drc.rpt"
}
