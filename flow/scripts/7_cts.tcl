# =============================================================================
# 7_cts.tcl : clock tree, timing repair after the tree
# =============================================================================

set corners {ss ff}
source flow/scripts/load.tcl
source flow/scripts/spares.tcl

read_stage 6_place
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# =============================================================================
# Port buffers
# =============================================================================

# Sign-off asks for a buffer at every port that switches, so that the level
# above sees one known load and drive at each pin. The clock and the ports
# held by case analysis are left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Timing repair may move a critical load onto a port's own net, ahead of its
# buffer, where the level's settings freeze the net between each port and its
# buffer. Placement's repair may have buffered a port already, and
# buffer_ports keeps that buffer.
set frozen_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {!$port_nets_frozen || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr frozen_port_nets
  }
}
puts "port nets frozen between port and buffer: $frozen_port_nets"

# =============================================================================
# Tree
# =============================================================================

puts "spare flops off the clock: [unhook_spare_flops]"
source flow/scripts/cts_$level.tcl
detailed_placement

# The spare flops join the leaves after the tree is balanced.
set report [open $reports/7_cts_spares.rpt w]
puts $report [format "%-28s %-40s %8s" flop leaf distance_um]
foreach entry [hang_spare_flops] {
  puts $report [format "%-28s %-40s %8.2f" {*}$entry]
}
close $report
global_connect
detailed_placement

# The port budgets count from the mean clock arrival at the registers, which
# the SDC can find only once the tree stands, so it is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_timing_modes
report_port_references $reports/7_cts_reference.rpt

# =============================================================================
# Repair
# =============================================================================

repair_timing -setup -setup_margin $setup_margin_routed
repair_hold $hold_margin_cts
detailed_placement
check_placement

# =============================================================================
# Figures
# =============================================================================

estimate_parasitics -placement

set report [open $reports/7_cts.rpt w]
puts $report [format "%-18s %10.1f ps" setup_wns [worst_slack -max -corner ss]]
puts $report [format "%-18s %10.1f ps" setup_tns [total_negative_slack -max -corner ss]]
puts $report [format "%-18s %10.1f ps" hold_wns_ss [worst_slack -min -corner ss]]
puts $report [format "%-18s %10.1f ps" hold_wns_ff [worst_slack -min -corner ff]]
close $report
report_design_area >> $reports/7_cts.rpt

file delete $reports/7_cts_clock.rpt
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 >> $reports/7_cts_clock.rpt
  report_clock_skew -corner $corner -digits 1 >> $reports/7_cts_clock.rpt
}

report_checks -path_delay max -corner ss -digits 1 > $reports/7_cts_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $reports/7_cts_hold.rpt

save_stage 7_cts
