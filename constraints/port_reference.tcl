# =============================================================================
# port_reference.tcl : the register that the port budgets count from
# =============================================================================

# The port budgets count from the register nearest the mean clock arrival.
# Sign-off times one corner a session and chooses that register at its
# corner. The layout flow times all corners in one session, each corner in
# a mode of its own, and names in port_reference_scene the scene whose
# arrivals choose the register for the mode being read. Without that name
# the choice is the helper's own, as in sign-off and in one-corner sessions.
proc port_reference {clock} {
  if {![info exists ::port_reference_scene] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [at_mean_arrival $clock]
  }
  set scene $::port_reference_scene
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set head "($clock ^) r "
  set period_start [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    # The SRAMs are memories, not macros, to the timer. Sign-off chose a
    # flop at every corner (runs A22 and T11), and the flow picked an SRAM's
    # clock pin at FF while it stood among the candidates.
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    # Clock gates and dividers drive clocks and are no sinks of the tree.
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend times [list [get_full_name $pin] [expr {($early + $late) / 2 - $period_start}] $pin]
    }
  }
  if {![llength $times]} {
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
  set ranked [lmap entry $times { list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] [lindex $entry 2] }]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  set ::port_reference_chosen($scene,$clock) [lindex $best 1]
  return [list -clock $clock -reference_pin [lindex $best 2]]
}
