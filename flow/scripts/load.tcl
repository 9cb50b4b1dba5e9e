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

# Stages up to placement are timed at SS alone, and the last one adds FF
# for hold.
if {![info exists corners]} {
  set corners {ss}
}

proc corner_libraries {corner} {
  global platform vt_flavours macro_libs_ss macro_libs_ff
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

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libraries [lindex $corners 0]] {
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

proc read_constraints {} {
  global platform dont_use_cells route_layers_signal route_layers_clock
  read_sdc $::env(SDC)

  # The specification's 5% on-chip variation, on top of the SDC's margins
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  source $platform/setRC.tcl

  # The platform's values leave M8 and M9 without resistance, which stops a
  # drop analysis of the mesh; they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
  if {[ord::db_has_core_rows]} {
    set_routing_layers -signal $route_layers_signal -clock $route_layers_clock
  }
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
}
