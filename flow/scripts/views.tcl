# =============================================================================
# views.tcl : abstract and timing views of the placed tile
# =============================================================================

# One view per session: with both corners loaded, the fast model would take
# the slow clock-to-output times and hide hold misses at the top.
set view $::env(VIEW)
set corners [expr {$view eq "fast" ? "ff" : "ss"}]
source flow/scripts/load.tcl

read_stage 6_place
set views $results/views
file mkdir $views

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# =============================================================================
# Timing model
# =============================================================================

# The SDC's port driver would be counted into every arc of the model (about
# 25 ps), so the model is written from a copy without set_driving_cell.
set source [open $::env(SDC)]
set sdc $views/$design.views.sdc
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {![string match {set_driving_cell*} [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
