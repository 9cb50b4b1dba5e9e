# =============================================================================
# spare_reach.tcl : distance from registers to spares, spare area
# =============================================================================

source scripts/read_layout.tcl

# The reach goals hold for the spares as inserted. Once a fix has used some,
# the reach of those left is reported but not judged (REACH_JUDGED=0), with
# each miss printed as such.
set reach_judged [expr {![info exists ::env(REACH_JUDGED)] || $::env(REACH_JUDGED)}]
proc reach_miss {message} {
  if {$::reach_judged} {
    fail $message
  } else {
    puts "beyond the goal, not judged after a fix: $message"
  }
}

proc plain_name {instance} {
  string map {\\ {}} [$instance getName]
}

proc centre {instance} {
  set box [$instance getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is in use once a fix has moved one of its inputs to a net other
# than the tie nets of its own cluster (a flop's clock aside) or joined its
# output to a load. An open input is a fault, not a use.
proc spare_used {instance cluster kind} {
  if {$kind eq "tie"} {
    return 0
  }
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 1
      }
    } elseif {!($kind eq "flop" && [$mterm getName] eq "CLK") &&
              ![regexp "^spare_${cluster}_low_\\d+\$" [$net getName]]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Registers and spares
# =============================================================================

set positions [dict create]
foreach {kind cell count} $spare_kinds {
  dict set positions $kind {}
}

set registers {}
set spares {}
set spare_area 0.0
set used_area 0.0
set used 0
set own_area 0.0
foreach instance [$block getInsts] {
  set name [plain_name $instance]

  # A used spare serves the fix, so it counts toward neither the reach nor
  # the spare area, and a used flop is a register like any other.
  if {[regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind] &&
      [spare_used $instance $cluster $kind]} {
    set used_area [expr {$used_area + [cell_area $instance]}]
    incr used
    if {[regexp {^(SDF|DFF)} [[$instance getMaster] getName]]} {
      lappend registers [list $name {*}[centre $instance]]
    }
    continue
  }
  if {[regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    set spare_area [expr {$spare_area + [cell_area $instance]}]
    if {[dict exists $positions $kind]} {
      dict lappend positions $kind [centre $instance]
      lappend spares [list $cluster {*}[centre $instance]]
    } elseif {$kind ne "tie"} {
      fail "$name is of no spare kind in the settings"
    }
    continue
  }
  if {[logic_cell $instance]} {
    set own_area [expr {$own_area + [cell_area $instance]}]
  }
  if {[regexp {^(SDF|DFF)} [[$instance getMaster] getName]]} {
    lappend registers [list $name {*}[centre $instance]]
  }
}

if {![llength $registers]} {
  fail "no registers"
}

# =============================================================================
# Reach
# =============================================================================

# Nearest spare of each kind, centre to centre
set bins {5 10 15 20 25 30}
puts [format "%-9s %6s %s %7s %8s  %s" kind spares [join [lmap bin $bins {format %6s to_$bin}]] \
  beyond worst_um register]
dict for {kind points} $positions {
  if {![llength $points]} {
    fail "no spare $kind"
    continue
  }
  set worst -1.0
  set worst_register ""
  set counts [lrepeat [expr {[llength $bins] + 1}] 0]
  foreach register $registers {
    lassign $register name x y
    set nearest Inf
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register $name
    }
    set slot [llength $bins]
    for {set index 0} {$index < [llength $bins]} {incr index} {
      if {$nearest <= [lindex $bins $index]} {
        set slot $index
        break
      }
    }
    lset counts $slot [expr {[lindex $counts $slot] + 1}]
  }
  puts [format "%-9s %6d %s %7d %8.2f  %s" $kind [llength $points] [join [lmap count [lrange $counts 0 end-1] {format %6d $count}]] \
    [lindex $counts end] $worst $worst_register]
  if {$worst > $spare_reach_goal} {
    reach_miss [format "%s %.2f um from the nearest %s, beyond %.1f um" $worst_register $worst $kind $spare_reach_goal]
  }
}
puts [format "%-24s %10d" registers [llength $registers]]
puts [format "%-24s %10.1f um" reach_goal $spare_reach_goal]

# =============================================================================
# Tile pins
# =============================================================================

# A fix in one tile instance is made in the top's metal with the top's
# spares, so each instance's north-edge pins are held to the pin goal. A
# pin belongs to the north edge when its shape lies within edge_band of the
# instance's top and touches neither side, since the side pins near the
# corners belong to the inner and outer edges.
if {[info exists tile_master]} {
  if {![info exists spare_pin_reach_goal]} {
    fail "no spare_pin_reach_goal in the settings of $level"
    set spare_pin_reach_goal 0.0
  }
  set edge_band 2.0
  set tiles {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock] && [[$instance getMaster] getName] eq $tile_master} {
      lappend tiles [list [plain_name $instance] $instance]
    }
  }
  if {![llength $tiles]} {
    fail "no instance of $tile_master"
  }

  puts ""
  puts [format "%-18s %6s %5s %9s  %-16s %s" tile orient pins worst_um pin cluster]
  foreach entry [lsort -dictionary -index 0 $tiles] {
    lassign $entry tile instance
    lassign [box_microns [$instance getBBox]] left bottom right top
    set pins 0
    set worst -1.0
    set worst_pin ""
    set worst_cluster ""
    foreach iterm [$instance getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
      if {$y0 < $top - $edge_band || $x0 < $left + 0.01 || $x1 > $right - 0.01} {
        continue
      }
      incr pins
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set nearest Inf
      set nearest_cluster none
      foreach spare $spares {
        lassign $spare cluster spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_cluster $cluster
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_pin [$mterm getName]
        set worst_cluster $nearest_cluster
      }
    }
    if {!$pins} {
      fail "$tile has no pin on its north edge"
      continue
    }
    puts [format "%-18s %6s %5d %9.2f  %-16s %s" $tile [$instance getOrient] $pins $worst $worst_pin $worst_cluster]
    if {$worst > $spare_pin_reach_goal} {
      reach_miss [format "%s pin %s %.2f um from the nearest spare, beyond %.1f um" $tile $worst_pin $worst \
        $spare_pin_reach_goal]
    }
  }
  puts [format "%-24s %10.1f um" pin_reach_goal $spare_pin_reach_goal]
  puts "pins on the inner and outer edges face channels without cells and are outside the reach goal"
}

# =============================================================================
# Area
# =============================================================================

# The share is taken of the level's own standard cells less the spares
# and their ties.
lassign $spare_area_goal area_low area_high
set share [expr {$own_area > 0 ? 100.0 * $spare_area / $own_area : 0.0}]
puts [format "%-24s %10d" used_spares $used]
puts [format "%-24s %10.2f um2" used_spare_area $used_area]
puts [format "%-24s %10.2f um2" spare_area $spare_area]
puts [format "%-24s %10.2f um2" own_area $own_area]
puts [format "%-24s %10.2f %%" spare_share $share]
puts [format "%-24s %10s %%" share_goal "$area_low-$area_high"]
if {$share < $area_low || $share > $area_high} {
  fail [format "spare share %.2f%% outside %.1f%% to %.1f%%" $share $area_low $area_high]
}

if {$failures} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
exit 0
