# =============================================================================
# stall_paths.tcl : slack of the paths that ECO 2 adds or loads
# =============================================================================

set corners {ss ff}
source flow/scripts/load.tcl

set final $results/final
read_db $final/$design.odb
set ::clock_tree_built 1

proc read_final_parasitics {} {
  global final design corners
  foreach {mode sdc} $::timing_modes {
    foreach corner $corners {
      read_spef -corner [scene_name $mode $corner] $final/$design.spef
    }
  }
}
read_constraints [list shift $shift_hold_sdc] read_final_parasitics

# =============================================================================
# Paths
# =============================================================================

# Each row: a name, then -from, -through or -to with its objects. A row whose
# objects are missing (the 1.3 top has no STALL paths) prints as absent.
set flop      spare_c27_flop_0
set snapshot  {u_ring.snapshot_data[67]$_DFFE_PP_}
set next_scan {u_seq.credits_used[1]$_DFF_P_}
set rows [list \
  flag_d           [list -to [get_pins -quiet $flop/D]] \
  key_valid_flag   [list -from [get_ports key_valid] -to [get_pins -quiet $flop/D]] \
  value_valid_flag [list -from [get_ports value_valid] -to [get_pins -quiet $flop/D]] \
  snapshot_d       [list -to [get_pins -quiet $snapshot/D]] \
  flag_scan_in     [list -to [get_pins -quiet $flop/SI]] \
  next_scan_in     [list -to [get_pins -quiet $next_scan/SI]] \
  key_valid_port   [list -from [get_ports key_valid]] \
  value_valid_port [list -from [get_ports value_valid]] \
  key_ready_port   [list -to [get_ports key_ready]] \
  value_ready_port [list -to [get_ports value_ready]] \
  clear_net        [list -through [get_nets -quiet net3363]] \
  load_net         [list -through [get_nets -quiet net3005]] \
  hold_net         [list -through [get_nets -quiet net3348]] \
]

set scenes {ss ff ss_shift ff_shift}
puts [format "%-18s %10s %10s %10s %10s" path {*}[lmap scene $scenes {string cat $scene [expr {[string match ss* $scene] ? "_setup" : "_hold"}]}]]
foreach {name arguments} $rows {
  set line [format "%-18s" $name]
  set empty 0
  foreach {option objects} $arguments {
    if {![llength $objects]} {
      set empty 1
    }
  }
  foreach scene $scenes {
    set delay [expr {[string match ss* $scene] ? "max" : "min"}]
    if {$empty} {
      append line [format " %10s" absent]
      continue
    }
    set path [lindex [find_timing_paths {*}$arguments -path_delay $delay -scene $scene -group_path_count 1] 0]
    if {$path eq ""} {
      append line [format " %10s" untimed]
    } else {
      append line [format " %10.1f" [get_property $path slack]]
    }
  }
  puts $line
}

puts [format "%-18s %10.1f %10.1f %10.1f %10.1f" worst \
  [worst_slack -max -scene ss] [worst_slack -min -scene ff] [worst_slack -max -scene ss_shift] [worst_slack -min -scene ff_shift]]

foreach {name arguments} {flag_d {-to spare_c27_flop_0/D} snapshot_d {-to {u_ring.snapshot_data[67]$_DFFE_PP_/D}}} {
  if {[llength [get_pins -quiet [lindex $arguments 1]]]} {
    report_checks {*}$arguments -path_delay max -scene ss -digits 1 -fields {slew cap fanout}
    report_checks {*}$arguments -path_delay min -scene ff -digits 1
  }
}
