# =============================================================================
# load.tcl : libraries, settings and checkpoints of one level
# =============================================================================

set level      $::env(LEVEL)
set results    $::env(RESULTS)
set platform   $::env(PLATFORM_DIR)
set reports    $results/reports
file mkdir $reports

source flow/$level/settings.tcl

# =============================================================================
# Technology and cells
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# =============================================================================
# Corners
# =============================================================================

# Stages up to placement are timed at SS alone, and the later ones add TT
# and FF for hold.
if {![info exists corners]} {
  set corners {ss}
}

proc corner_libraries {corner} {
  global platform vt_flavours macro_libs_ss macro_libs_tt macro_libs_ff
  set code [string toupper $corner]
  set files {}
  foreach flavour $vt_flavours {
    set vt [string map {L LVT R RVT SL SLVT} $flavour]
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$issue.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return [concat $files [set macro_libs_$corner]]
}

# With several corners, every corner's libraries are read and each scene
# times with its own (read_constraints).
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# =============================================================================
# Checkpoints
# =============================================================================

proc read_stage {stage} {
  global results
  read_db $results/$stage.odb
}

# The functional mode and, where a stage names them, further modes as
# {name sdc ...}. With several corners, each corner of each mode is a scene,
# named after its corner in the functional mode and CORNER_MODE in the others,
# and has a timing mode of its own: its port budgets then count from the
# register nearest the mean clock arrival at that corner alone, as sign-off
# chooses it with one corner loaded (constraints/port_reference.tcl).
proc scene_name {mode corner} {
  expr {$mode eq "func" ? $corner : "${corner}_$mode"}
}

proc read_constraints {{extra_modes {}} {parasitics {}}} {
  global platform dont_use_cells route_layers_signal route_layers_clock corners
  set ::timing_modes [concat [list func $::env(SDC)] $extra_modes]
  set several [expr {[llength $corners] > 1 || [llength $extra_modes]}]
  if {$several} {
    foreach {mode sdc} $::timing_modes {
      foreach corner $corners {
        set_mode ${mode}_$corner
        define_scene [scene_name $mode $corner] -mode ${mode}_$corner -liberty [corner_libraries $corner]
      }
    }
  }

  source $platform/setRC.tcl

  # The platform's values leave M8 and M9 without resistance, which stops a
  # drop analysis of the mesh; they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
  if {[ord::db_has_core_rows]} {
    set_routing_layers -signal $route_layers_signal -clock $route_layers_clock
  }

  # Once the clock tree stands, the port budgets' reference registers are
  # chosen by their clock arrivals, so the stage's parasitics come first, as
  # in sign-off, which reads its extraction ahead of the constraints.
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  if {$several} {
    read_timing_modes
  } else {
    read_sdc $::env(SDC)
    mode_derates
  }
}

# The specification's 5% on-chip variation, on top of the SDC's margins
proc mode_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Each mode's constraints, read again once the clock tree stands
proc read_timing_modes {} {
  global corners
  if {[llength $corners] == 1 && [llength $::timing_modes] == 2} {
    read_sdc $::env(SDC)
    return
  }
  foreach {mode sdc} $::timing_modes {
    foreach corner $corners {
      set ::port_reference_scene [scene_name $mode $corner]
      read_sdc -mode ${mode}_$corner $sdc
      set_mode ${mode}_$corner
      mode_derates
    }
  }
  unset ::port_reference_scene
  set_mode func_[lindex $corners 0]
}

# The register that each scene's port budgets count from, as chosen at the
# last reading of the modes, for comparison with sign-off's choice
proc report_port_references {path} {
  set file [open $path w]
  puts $file [join {scene clock reference_pin} \t]
  foreach key [lsort [array names ::port_reference_chosen]] {
    lassign [split $key ,] scene clock
    puts $file [join [list $scene $clock $::port_reference_chosen($key)] \t]
  }
  close $file
}

# Hold repair with the kit's delay cells, at the ends that miss the margin
# alone (repair_hold, with the router's own options, comes with the tools)
source tools/hold_repair.tcl

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
}
