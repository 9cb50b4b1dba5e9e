# =============================================================================
# speed_paths.tcl : worst setup path of every endpoint at SS
# =============================================================================

# One line per endpoint (slack, startpoint, endpoint, logic depth), for the
# path classes of the speed plan. STAGE names the checkpoint; from the clock
# tree on, clocks are propagated and the port budgets count from the mean.
set corners {ss}
source flow/scripts/load.tcl

# STAGE names a checkpoint of the flow, or "final" for the finished layout
# on its extraction (SPEF), as sign-off reads it.
set stage $::env(STAGE)
if {$stage eq "final"} {
  read_db $results/final/$design.odb
  set ::clock_tree_built 1
  read_constraints {} {read_spef $results/final/$design.spef}
} else {
  read_stage $stage
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  if {![regexp {^[4-6]_} $stage]} {
    set ::clock_tree_built 1
    read_timing_modes
  }
}

# Endpoints and their worst paths
set out [open $::env(OUT) w]
puts $out [join {slack_ps start end points} \t]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set depth 0
  foreach point [get_property $path points] {
    incr depth
  }
  puts $out [join [list [format %.1f $slack] $start $end $depth] \t]
  incr count
}
close $out
puts "speed_paths: $count endpoints written to $::env(OUT)"
