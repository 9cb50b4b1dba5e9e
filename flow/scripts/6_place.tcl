# =============================================================================
# 6_place.tcl : repair, detailed placement and the placement figures
# =============================================================================

set corners {ss ff}
source flow/scripts/load.tcl

read_stage 5_spares
read_constraints

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
improve_placement
check_placement

# =============================================================================
# Figures
# =============================================================================

estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set report [open $reports/6_place.rpt w]
puts $report [format "%-18s %10.1f ps" setup_wns [worst_slack -max -corner ss]]
puts $report [format "%-18s %10.1f ps" setup_tns [total_negative_slack -max -corner ss]]
puts $report [format "%-18s %10.1f ps" hold_wns  [worst_slack -min -corner ff]]
puts $report [format "%-18s %10d"      cells     $cells]
puts $report [format "%-18s %10.1f um2" cell_area $cell_area]
close $report

report_checks -path_delay max -corner ss -group_path_count 20 -format end > $reports/6_place_setup.rpt
report_checks -path_delay max -corner ss -digits 1 >> $reports/6_place_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $reports/6_place_hold.rpt
report_design_area >> $reports/6_place.rpt

save_stage 6_place

# =============================================================================
# Overflow estimate
# =============================================================================

# Global routing runs after the checkpoint, which therefore holds no routes.
file delete $reports/6_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/6_place_congestion.rpt
set congested 0
set overflow 0
if {[file exists $reports/6_place_congestion.rpt]} {
  set congestion [open $reports/6_place_congestion.rpt]
  foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $congestion]] {
    incr congested
    incr overflow $tracks
  }
  close $congestion
}
set report [open $reports/6_place.rpt a]
puts $report [format "%-18s %10d" congested_gcells $congested]
puts $report [format "%-18s %10d" overflow_tracks $overflow]
close $report
