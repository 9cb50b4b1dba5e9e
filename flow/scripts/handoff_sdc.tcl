# =============================================================================
# handoff_sdc.tcl : resolved constraints of one level and mode
# =============================================================================

# The session reads the final database as the finish stage does, with the
# parasitics ahead of the constraints, so that each port's reference register
# comes out as in the flow and in sign-off.
set corners {ss tt ff}
source flow/scripts/load.tcl

set mode $::env(MODE)
set out  $::env(OUT)
file mkdir $out

read_db $results/final/$design.odb
set ::clock_tree_built 1
proc read_final_parasitics {} {
  global results design corners
  foreach corner $corners {
    read_spef -corner $corner $results/final/$design.spef
  }
}
read_constraints {} read_final_parasitics

# =============================================================================
# Constraints
# =============================================================================

# The port budgets name the clock pin of the register nearest the mean clock
# arrival at each corner, which differs from corner to corner, as in sign-off
# and in the flow (constraints/port_reference.tcl). Two forms are written for
# each corner. The first keeps that reference pin, so that a timer credits the
# clock path that the pin shares with the launch or capture register, exactly
# as the flow does. The second is for a timer that takes no reference pin:
# each budget is a number at that corner, as the flow times it (inputs launch
# at the pin's late arrival for setup and its early one for hold, outputs are
# captured at its early arrival for setup and its late one for hold). Without
# the shared path's credit it reads up to the derate of that path worse, never
# better. The driving cell drops its library name, which differs from corner
# to corner.
proc pin_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

set delay_form {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}

foreach corner $corners {
  set_mode func_$corner
  write_sdc -digits 4 $out/$design.$mode.$corner.raw.sdc
  set source [open $out/$design.$mode.$corner.raw.sdc]
  set lines [split [read $source] "\n"]
  close $source

  # Reference-pin form
  set sdc [open $out/$design.$mode.$corner.pin.sdc w]
  puts $sdc "# $design, $mode mode, [string toupper $corner] corner, port budgets at the clock arrival of a named register clock pin"
  set references 0
  foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {[regexp {reference_pin} $line]} {
      if {![regexp $delay_form $line]} {
        error "unparsed reference: $line"
      }
      incr references
    }
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $sdc $line
  }
  close $sdc
  if {!$references} {
    error "no port budget names a reference pin in $out/$design.$mode.$corner.raw.sdc"
  }

  # Numeric form
  set arrivals [dict create]
  set sdc [open $out/$design.$mode.$corner.sdc w]
  puts $sdc "# $design, $mode mode, [string toupper $corner] corner, port budgets at this corner's clock arrival"
  foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {![regexp $delay_form $line -> command direction value middle side rest pin ports]} {
      if {[regexp {reference_pin} $line]} {
        error "unparsed reference: $line"
      }
      regsub {^(set_driving_cell) -library \S+} $line {\1} line
      puts $sdc $line
      continue
    }
    if {![dict exists $arrivals $pin]} {
      dict set arrivals $pin [pin_arrival [get_pins $pin] $corner]
      puts $sdc [format "# clock arrival at %s: %s (early:late)" $pin [join [dict get $arrivals $pin] :]]
    }
    lassign [dict get $arrivals $pin] early late
    set shift [dict get [dict create input,max $late input,min $early output,max -$early output,min -$late] $direction,$side]
    puts $sdc [format "%s %.4f %s -%s %s%s" $command [expr {$value + $shift}] $middle $side $rest $ports]
  }
  close $sdc
}
set_mode func_[lindex $corners 0]

# =============================================================================
# Slack under the original constraints
# =============================================================================

# Worst slack of the paths that the arguments select, or none
proc worst {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

set report [open $out/$design.$mode.slack w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    puts $report [format "%-6s %-6s %-3s %-8s %12s" $check $mode $corner all \
      [format %.4f [worst_slack -$side -corner $corner]]]
    puts $report [format "%-6s %-6s %-3s %-8s %12s" $check $mode $corner inputs \
      [worst -path_delay $side -corner $corner -from [all_inputs]]]
    puts $report [format "%-6s %-6s %-3s %-8s %12s" $check $mode $corner outputs \
      [worst -path_delay $side -corner $corner -to [all_outputs]]]
  }
}
close $report
