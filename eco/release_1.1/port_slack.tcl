# =============================================================================
# port_slack.tcl : slack of the sequencer ports on a final top
# =============================================================================

set corners {ss ff}
source flow/scripts/load.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(FINAL_SPEF)
}

# Setup at SS and hold at FF of each port path, and of the new snapshot bit
foreach port {seq_ready seq_done} {
  set setup [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max -corner ss] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay min -corner ff] 0] slack]
  puts [format "port %-28s setup SS %8.1f ps  hold FF %8.1f ps" $port $setup $hold]
}
set pin [get_pins -of_objects [get_cells {u_ring.snapshot_data\[66\]*}] -filter "direction == input && name == D"]
set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0] slack]
set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0] slack]
puts [format "pin  %-28s setup SS %8.1f ps  hold FF %8.1f ps" u_ring.snapshot_data\[66\]/D $setup $hold]
