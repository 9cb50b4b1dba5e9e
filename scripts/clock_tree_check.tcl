# =============================================================================
# clock_tree_check.tcl : flat insertion delay and skew of each clock
# =============================================================================

source scripts/read_flat.tcl

set insertion_limit 595.0
set skew_limit      100.0

set_propagated_clock [all_clocks]

# =============================================================================
# Arrival at every sink
# =============================================================================

# Sinks are the clock pins of every flip-flop, tile flip-flops included,
# and of both SRAMs. Clock gates pass the clock on and are no sinks.
# Insertion is the latest arrival with the late derate, measured from the
# clock port, whose modelled driver it includes. Skew is the spread of the
# arrivals midway between early and late, where the two derates cancel.
set groups [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]

  set name [get_full_name $pin]
  if {[regexp {^g_tile\[([0-9]+)\]\.u_tile/} $name -> tile]} {
    set group "tile $tile"
  } elseif {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
    set group sram
  } else {
    set group top
  }

  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict lappend groups "$clock,$group" [list $late [expr {($early + $late) / 2}] $name]
}

if {$unclocked} {
  fail "$unclocked register clock pins reached by no clock"
}
if {![dict size $groups]} {
  puts "FAIL no register clock pins found"
  exit 1
}

# =============================================================================
# Table by group
# =============================================================================

puts ""
puts "figure corner=$code parasitics=[expr {$routed ? {extracted} : {none}}] source=[expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : {unknown}}]"
foreach file [list $top_netlist $tile_netlist {*}$top_spef {*}$tile_spef] {
  puts "figure corner=$code input=$file"
}
puts "Clock insertion and skew at $code, [expr {$routed ? {routed, with parasitics} : {placed, no parasitics}}]"
puts ""
puts [format "%-9s  %-8s  %6s  %12s  %12s  %12s" clock group sinks "mid min (ps)" "mid max (ps)" "late max (ps)"]

set summary [dict create]
set totals  [dict create]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign [split $key ,] clock group
  set sinks [dict get $groups $key]
  set lates [lsort -real [lmap sink $sinks {lindex $sink 0}]]
  set mids  [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  puts [format "%-9s  %-8s  %6d  %12.1f  %12.1f  %12.1f" $clock $group [llength $sinks] \
    [lindex $mids 0] [lindex $mids end] [lindex $lates end]]

  foreach sink $sinks {
    lassign $sink late mid name
    if {![dict exists $summary $clock]} {
      dict set summary $clock [list $late $name $mid $name $mid $name]
      dict set totals $clock [list 0 0.0 0 0.0]
    }
    lassign [dict get $totals $clock] count sum flops flop_sum
    incr count
    set sum [expr {$sum + $mid}]
    if {$group ne "sram"} {
      incr flops
      set flop_sum [expr {$flop_sum + $mid}]
    }
    dict set totals $clock [list $count $sum $flops $flop_sum]
    lassign [dict get $summary $clock] worst worst_name low low_name high high_name
    if {$late > $worst} {
      set worst $late
      set worst_name $name
    }
    if {$mid < $low} {
      set low $mid
      set low_name $name
    }
    if {$mid > $high} {
      set high $mid
      set high_name $name
    }
    dict set summary $clock [list $worst $worst_name $low $low_name $high $high_name]
  }
}

# =============================================================================
# Limits
# =============================================================================

puts ""
puts [format "%-9s  %14s  %10s  %10s  %10s" clock "insertion (ps)" limit "skew (ps)" limit]
dict for {clock figures} $summary {
  lassign $figures worst worst_name low low_name high high_name
  set skew [expr {$high - $low}]
  puts [format "%-9s  %14.1f  %10.1f  %10.1f  %10.1f" $clock $worst $insertion_limit $skew $skew_limit]
  if {$worst > $insertion_limit} {
    fail [format "%s insertion %.1f ps at %s" $clock $worst $worst_name]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps, from %s to %s" $clock $skew $low_name $high_name]
  }
}

# =============================================================================
# Arrival by clock
# =============================================================================

# The flip-flop mean leaves out the SRAMs, as the port budgets' reference does.
puts ""
puts [format "%-9s  %6s  %10s  %10s  %10s  %15s" clock sinks "min (ps)" "mean (ps)" "max (ps)" "flop mean (ps)"]
dict for {clock figures} $summary {
  lassign $figures worst worst_name low low_name high high_name
  lassign [dict get $totals $clock] count sum flops flop_sum
  set mean [expr {$sum / $count}]
  set flop_mean [expr {$flops ? $flop_sum / $flops : 0.0}]
  puts [format "%-9s  %6d  %10.1f  %10.1f  %10.1f  %15.1f" $clock $count $low $mean $high $flop_mean]
  puts [format "figure corner=%s clock=%s sinks=%d flops=%d arrival_min_ps=%.1f arrival_mean_ps=%.1f arrival_max_ps=%.1f flop_mean_ps=%.1f insertion_ps=%.1f insertion_limit_ps=%.1f skew_ps=%.1f skew_limit_ps=%.1f" \
    $code $clock $count $flops $low $mean $high $flop_mean $worst $insertion_limit [expr {$high - $low}] $skew_limit]
}
foreach clock {clk ring_clk} {
  if {![dict exists $summary $clock]} {
    fail "no sinks on $clock"
  }
}

# =============================================================================
# Spare flops
# =============================================================================

# Every spare flop's clock pin must see no more slew than the worst clock pin
# of the design's own flops, so that a fix that takes one in needs no new
# clock wiring.
set spare_worst 0.0
set spare_name ""
set own_worst 0.0
set own_name ""
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {[regexp {(^|/)spare_c[0-9]+_flop_[0-9]+/} $name]} {
    incr spares
    if {$slew > $spare_worst} {
      set spare_worst $slew
      set spare_name $name
    }
  } elseif {$slew > $own_worst} {
    set own_worst $slew
    set own_name $name
  }
}
puts ""
puts [format "%-24s  %10s  %s" "clock-pin slew" "worst (ps)" pin]
puts [format "%-24s  %10.1f  %s" "own flops" $own_worst $own_name]
puts [format "%-24s  %10.1f  %s" "spare flops ($spares)" $spare_worst $spare_name]
puts [format "figure corner=%s spare_clock_slew_ps=%.1f own_clock_slew_ps=%.1f spare_flops=%d" \
  $code $spare_worst $own_worst $spares]
if {!$spares} {
  fail "no spare flops found"
} elseif {$spare_worst > $own_worst} {
  fail [format "spare flop clock-pin slew %.1f ps at %s, above the own flops' worst %.1f ps" \
    $spare_worst $spare_name $own_worst]
}
puts ""

if {!$routed} {
  puts "note: no parasitics, so the clock nets carry pin loads only"
}
if {$failures} {
  puts "clock tree $code: FAIL ($failures)"
  exit 1
}
puts "clock tree $code: pass"
exit 0
