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
# Report
# =============================================================================

estimate_parasitics -placement
set report [open $reports/4_global_place.rpt w]
puts $report "worst slack  [format %.1f [sta::worst_slack_cmd max]] ps"
puts $report "total slack  [format %.1f [sta::total_negative_slack_cmd max]] ps"
close $report
report_design_area >> $reports/4_global_place.rpt

save_stage 4_global_place
