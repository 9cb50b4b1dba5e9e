# =============================================================================
# hold_correlation.tcl : hold slack of every endpoint, by corner
# =============================================================================

# SIDE flow loads as 9_finish does, with the shift mode added as in 8_route.
# SIDE signoff loads one corner as sign-off's timing step does.
set side    $::env(SIDE)
set level   $::env(LEVEL)
set mode    $::env(MODE)
set layout  $::env(LAYOUT)
set spef    $::env(SPEF)
set output  $::env(OUT)
set corners [string tolower $::env(CORNERS)]
set sdc     constraints/$level.$mode.sdc
suppress_message STA 1212

# Reference pins as the SDC hands them to set_input_delay
set references {}
proc note_reference {command operation} {
  set at [lsearch -exact $command -reference_pin]
  if {$at >= 0} {
    set pin [lindex $command $at+1]
    set clock [lindex $command [lsearch -exact $command -clock]+1]
    # The flow reads a mode a corner, and names the scene that chooses
    if {[info exists ::port_reference_scene]} {
      set mode [expr {[string match *_shift $::port_reference_scene] ? "shift" : "func"}]
      dict set ::references $mode,$::port_reference_scene $clock [get_full_name $pin]
      dict set ::references $mode $clock [get_full_name $pin]
    } else {
      dict set ::references $::loading $clock [get_full_name $pin]
    }
  }
}
trace add execution set_input_delay enter note_reference

proc read_layout {} {
  if {[file extension $::layout] eq ".def"} {
    read_def $::layout
  } else {
    read_db $::layout
  }
}

# =============================================================================
# Flow side
# =============================================================================

if {$side eq "flow"} {
  if {![info exists ::env(RESULTS)]} {
    set ::env(RESULTS) [file dirname $output]
  }
  set ::env(SDC) constraints/$level.func.sdc
  source flow/scripts/load.tcl
  read_layout
  set ::clock_tree_built 1

  # As the finish stage times it: a mode per corner, the extraction read
  # ahead of the constraints (release 1.1's flow, which this measured first,
  # read them the other way round in one mode for both corners).
  proc read_flow_parasitics {} {
    foreach {mode sdc} $::timing_modes {
      foreach corner $::corners {
        read_spef -corner [scene_name $mode $corner] $::spef
      }
    }
  }
  set ::loading func
  if {$mode eq "func"} {
    read_constraints {} read_flow_parasitics
    set scenes $corners
  } else {
    read_constraints [list shift $sdc] read_flow_parasitics
    set ::loading shift
    set scenes [lmap corner $corners {scene_name shift $corner}]
  }
}

# =============================================================================
# Sign-off side
# =============================================================================

if {$side eq "signoff"} {
  set platform $::env(PLATFORM_DIR)
  source flow/$level/settings.tcl
  set corner [lindex $corners 0]
  set code   [string toupper $corner]

  # Where sign-off keeps its own copy of a library beside the layout (the
  # tile's SEQ libraries, whose clock-gate arcs lack their when conditions),
  # that copy is read, because the stock arcs are cut once scan enable is tied.
  set copies [file dirname [file dirname $layout]]/liberty
  proc library {path} {
    upvar copies copies
    set copy [file normalize $copies/[string trimleft [file normalize $path] /]]
    if {[file exists $copy]} {
      puts "library copy $copy"
      return $copy
    }
    return $path
  }
  foreach flavour $vt_flavours {
    set vt [string map {L LVT R RVT SL SLVT} $flavour]
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [library $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$issue.lib.gz]
    }
    read_liberty [library $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
  }
  foreach lib [set macro_libs_$corner] {
    read_liberty $lib
  }

  if {[file extension $layout] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $vt_flavours {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
      read_lef $lef
    }
  }
  read_layout
  read_spef $spef

  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) $code
  set ::env(SIGNOFF_MODE)   $mode
  set ::loading $mode
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Sign-off reads the parasitics again, because the SDC's arrival query
  # left reduced nets that miss the port loads set before it.
  read_spef $spef
  set scenes [lindex [sta::scenes] 0]
  catch {set scenes [$scenes name]}
}

# =============================================================================
# Reference pins and their clock arrival
# =============================================================================

set scene_of_corner {}
foreach scene $scenes {
  dict set scene_of_corner [string toupper [string map [list _shift "" default $corner] $scene]] $scene
}

dict for {clock pin} [dict get $references $mode] {
  dict for {corner scene} $scene_of_corner {
    if {[dict exists $references $mode,$scene $clock]} {
      set pin [dict get $references $mode,$scene $clock]
    }
    with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
    set early ""
    set late ""
    regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $report -> early late
    puts [format "reference %-6s %-5s %-3s %-50s early %s late %s" $mode $clock $corner $pin $early $late]
  }
}

# =============================================================================
# Endpoints
# =============================================================================

proc cell_of {pin} {
  return [get_property [$pin instance] ref_name]
}

proc endpoint_class {end start role} {
  if {[$end is_top_level_port]} {
    return output_port
  }
  if {![string match *_ASAP7_* [cell_of $end]]} {
    return macro_pin
  }
  if {[string match */SI [get_full_name $end]]} {
    return scan_input
  }
  if {$role ne "hold"} {
    return other
  }
  if {[$start is_top_level_port]} {
    return port_register
  }
  if {[string match *_ASAP7_* [cell_of $start]] && [regexp {^(SDF|DFF|ASYNC_DFF)} [cell_of $end]]} {
    return register_to_register
  }
  return other
}

set file [open $output w]
puts $file [join {corner endpoint class role slack_ps startpoint} \t]
dict for {corner scene} $scene_of_corner {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
    set pin   [$end pin]
    set name  [get_full_name $pin]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
      continue
    }
    set start [get_property $end startpoint]
    set role  [$end check_role]
    dict set worst $name [list $slack [endpoint_class $pin $start $role] $role [get_full_name $start]]
  }
  set least 1e9
  dict for {name row} $worst {
    lassign $row slack class role start
    set least [expr {min($least, $slack)}]
    puts $file [join [list $corner $name $class $role [format %.3f $slack] $start] \t]
  }
  puts [format "worst hold %-6s %-3s %9.3f ps over %d endpoints, timer %9.3f ps" $mode $corner $least \
          [dict size $worst] [expr {[worst_slack -min -scene $scene]}]]
}
close $file
