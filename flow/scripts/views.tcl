# =============================================================================
# views.tcl : abstract and timing views of a finished level
# =============================================================================

set view     $::env(VIEW)
set level    $::env(LEVEL)
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

set final $results/final
set views $results/views
file mkdir $views

read_db $final/$design.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# =============================================================================
# Libraries of one corner
# =============================================================================

# One corner per session: with several loaded, the fast model would take the
# slow clock-to-output times and hide hold misses at the level above.
set corner [dict get {slow SS typical TT fast FF} $view]
foreach flavour $vt_flavours {
  set vt [string map {L LVT R RVT SL SLVT} $flavour]
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [set macro_libs_[string tolower $corner]] {
  read_liberty $lib
}

# =============================================================================
# Constraints and parasitics
# =============================================================================

# The SDC's port driver would be counted into every arc of the model (about
# 25 ps), and its derates would be paid twice, since the level above derates
# the model's arcs as it does its own cells. The model is written from a copy
# without either.
set source [open $final/$design.sdc]
set sdc $views/$design.views.sdc
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $final/$design.spef

# =============================================================================
# Timing model
# =============================================================================

write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
