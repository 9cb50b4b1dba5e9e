# =============================================================================
# flat_timing.tcl : loop, hop and overall slack across the hierarchy
# =============================================================================

source scripts/read_flat.tcl

# A placed layout has no clock tree yet, so its clocks stay ideal
if {$routed} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Path queries
# =============================================================================

# Worst slack in ps of the paths that the arguments select, or an empty
# string when none is found
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set worst ""
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format "%.1f" $value]
}

proc judge {what value} {
  if {$value eq ""} {
    fail "$what: no path found"
  } elseif {$value < 0} {
    fail [format "%s: slack %.1f ps" $what $value]
  }
}

# =============================================================================
# Accumulator loops of every tile instance
# =============================================================================

# Each PE's accumulator register back to itself, through its shifter and
# adder. The drain path from the outer neighbour ends on the same register
# but starts elsewhere, so it is left out here and counts with the overall
# slack.
set loop_regexp {^(g_tile\[([0-9]+)\]\.u_tile)/(g_row\[[0-9]+\]\.g_pe\[[0-9]+\])\.pe\.accumulator_q}

set accumulators [dict create]
foreach cell [get_cells -hierarchical *accumulator_q*] {
  if {[regexp $loop_regexp [get_full_name $cell] -> tile index pe]} {
    dict lappend accumulators $index,$pe $cell
  }
}

puts ""
puts "figure corner=$code parasitics=[expr {$routed ? {extracted} : {none}}] source=[expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : {unknown}}]"
foreach file [list $top_netlist $tile_netlist {*}$top_spef {*}$tile_spef] {
  puts "figure corner=$code input=$file"
}
puts "Flat timing at $code, [expr {$routed ? {routed, with parasitics, propagated clocks} : {placed, no parasitics, ideal clocks}}]"
puts ""
puts [format "%4s  %4s  %5s  %4s  %4s  %12s  %-24s  %10s  %12s" \
  tile side row rank PEs "loop (ps)" "worst PE" "out (ps)" "hold in (ps)"]

set tile_of [dict create]
foreach tile $tiles {
  regexp {^g_tile\[([0-9]+)\]} [get_full_name $tile] -> index
  dict set tile_of $index $tile
}

set loop_worst ""
set loop_tile ""
for {set index 0} {$index < 16} {incr index} {
  set tile_name "g_tile\[$index\].u_tile"
  set side [expr {$index / 8 ? "east" : "west"}]
  set row  [expr {($index / 4) % 2 ? "south" : "north"}]
  set rank [expr {$index % 4 + 1}]

  set worst ""
  set worst_pe ""
  set pes 0
  dict for {key cells} [dict filter $accumulators key $index,*] {
    set pe [lindex [split $key ,] 1]
    incr pes
    set slack [worst_slack -from $cells -to $cells -path_delay max]
    if {$slack eq ""} {
      fail "$tile_name/$pe: no accumulator loop path"
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pe $pe
    }
  }
  if {$pes != 16} {
    fail "$tile_name: $pes PEs with accumulators, 16 expected"
  }
  judge "$tile_name accumulator loop" $worst
  puts "figure corner=$code loop=accumulator tile=$index slack_ps=[show $worst] pe=$worst_pe"
  if {$worst ne "" && ($loop_worst eq "" || $worst < $loop_worst)} {
    set loop_worst $worst
    set loop_tile $index
  }

  if {![dict exists $tile_of $index]} {
    fail "$tile_name: no such instance"
    continue
  }

  # Paths that leave the tile through its outputs, and hold of those that
  # enter it, which covers the north entry and every hop between tiles
  set tile [dict get $tile_of $index]
  set outputs [get_pins -of_objects $tile -filter "direction == output"]
  set inputs  [get_pins -of_objects $tile -filter "direction == input && name != clk"]
  set hop  [worst_slack -through $outputs -path_delay max]
  set hold [worst_slack -through $inputs -path_delay min]
  judge "$tile_name paths out" $hop
  judge "$tile_name hold in" $hold

  puts [format "%4d  %4s  %5s  %4d  %4d  %12s  %-24s  %10s  %12s" \
    $index $side $row $rank $pes [show $worst] $worst_pe [show $hop] [show $hold]]
}

puts ""
puts "worst accumulator loop: [show $loop_worst] ps in tile $loop_tile"

# =============================================================================
# Edge unit loops
# =============================================================================

set edge_regexp {^g_edge\[([0-9]+)\]\.u_edge\.(running_max|running_sum)}

set loops [dict create]
foreach cell [get_cells -hierarchical {*running_max* *running_sum*}] {
  if {[regexp $edge_regexp [get_full_name $cell] -> row register]} {
    dict lappend loops "$row $register" $cell
  }
}

puts ""
puts [format "%4s  %-12s  %5s  %12s" row loop bits "slack (ps)"]
for {set row 0} {$row < 4} {incr row} {
  foreach register {running_max running_sum} {
    set cells {}
    if {[dict exists $loops "$row $register"]} {
      set cells [dict get $loops "$row $register"]
    }
    set slack ""
    if {[llength $cells]} {
      set slack [worst_slack -from $cells -to $cells -path_delay max]
    }
    judge "g_edge\[$row\].u_edge.$register loop" $slack
    puts "figure corner=$code loop=$register row=$row slack_ps=[show $slack] bits=[llength $cells]"
    puts [format "%4d  %-12s  %5d  %12s" $row $register [llength $cells] [show $slack]]
  }
}

# =============================================================================
# Whole design
# =============================================================================

# Worst endpoint of a side, by name
proc worst_endpoint {side} {
  set worst ""
  set name "none"
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set name [get_full_name [$end pin]]
    }
  }
  return $name
}

set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set setup_count [sta::endpoint_violation_count max]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_total  [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set hold_count  [sta::endpoint_violation_count min]

puts ""
puts [format "%-6s  %10s  %12s  %10s  %s" check "WNS (ps)" "TNS (ps)" failing "worst endpoint"]
puts [format "%-6s  %10.1f  %12.1f  %10d  %s" setup $setup_worst $setup_total $setup_count [worst_endpoint max]]
puts [format "%-6s  %10.1f  %12.1f  %10d  %s" hold $hold_worst $hold_total $hold_count [worst_endpoint min]]
puts ""
puts [format "figure corner=%s check=setup wns_ps=%.1f tns_ps=%.1f failing=%d" $code $setup_worst $setup_total $setup_count]
puts [format "figure corner=%s check=hold wns_ps=%.1f tns_ps=%.1f failing=%d" $code $hold_worst $hold_total $hold_count]

judge "setup" $setup_worst
judge "hold" $hold_worst

# Goals on the routed levels: setup at SS at least the caller's SETUP_GOAL,
# else the top's goal, and hold at FF at least +2 ps.
# The top's goal is 0 ps: release 2.0's is setup at least 0 at SS, flat.
set setup_goal [expr {[info exists ::env(SETUP_GOAL)] && $::env(SETUP_GOAL) ne "" ? $::env(SETUP_GOAL) : 0.0}]
if {$routed && $code eq "SS" && $setup_worst < $setup_goal} {
  fail [format "setup %.1f ps below the goal of +%.1f ps" $setup_worst $setup_goal]
}
if {$routed && $code eq "FF" && $hold_worst < 2.0} {
  fail [format "hold %.1f ps below the goal of +2.0 ps" $hold_worst]
}
if {!$routed} {
  puts "note: no parasitics, so wires and the clock tree are left out"
}

if {$failures} {
  puts "flat timing $code: FAIL ($failures)"
  exit 1
}
puts "flat timing $code: pass"
exit 0
