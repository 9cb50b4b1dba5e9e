# =============================================================================
# spare_reach.tcl : distance from registers to spares, spare area
# =============================================================================

source scripts/read_layout.tcl

proc plain_name {instance} {
  string map {\\ {}} [$instance getName]
}

proc centre {instance} {
  set box [$instance getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Registers and spares
# =============================================================================

set positions [dict create]
foreach {kind cell count} $spare_kinds {
  dict set positions $kind {}
}

set registers {}
set spare_area 0.0
set own_area 0.0
foreach instance [$block getInsts] {
  set name [plain_name $instance]
  if {[regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
    set spare_area [expr {$spare_area + [cell_area $instance]}]
    if {[dict exists $positions $kind]} {
      dict lappend positions $kind [centre $instance]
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
    fail [format "%s %.2f um from the nearest %s, beyond %.1f um" $worst_register $worst $kind $spare_reach_goal]
  }
}
puts [format "%-24s %10d" registers [llength $registers]]
puts [format "%-24s %10.1f um" reach_goal $spare_reach_goal]

# =============================================================================
# Area
# =============================================================================

# The share is taken of the level's own standard cells less the spares
# and their ties.
lassign $spare_area_goal area_low area_high
set share [expr {$own_area > 0 ? 100.0 * $spare_area / $own_area : 0.0}]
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
