# =============================================================================
# pins.tcl : helpers that place ports along an edge
# =============================================================================

proc bus_bits {bus} {
  set block [ord::get_db_block]
  if {[$block findBTerm $bus] ne "NULL"} {
    return [list $bus]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "no port matches $bus"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# =============================================================================
# Slots
# =============================================================================

proc edge_layer {edge} {
  global pin_layer_vertical pin_layer_horizontal
  return [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
}

# Tracks of the edge's pin layer, less those under a supply strap of the
# same layer and its spacing, since a pin there would have no way in.
proc edge_slots {edge} {
  global core_margin
  set layer [edge_layer $edge]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set coordinates [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]

  set zones {}
  set name [string tolower $layer]
  if {[info exists ::strap_${name}_pitch]} {
    set width   [set ::strap_${name}_width]
    set spacing [set ::strap_${name}_spacing]
    set pitch   [set ::strap_${name}_pitch]
    set offset  [set ::strap_${name}_offset]
    set clearance [expr {$spacing + [ord::dbu_to_microns [$tech_layer getWidth]]}]
    set end [ord::dbu_to_microns [lindex $coordinates end]]
    for {set start [expr {$core_margin + $offset}]} {$start < $end} {set start [expr {$start + $pitch}]} {
      lappend zones [list [expr {$start - $clearance}] [expr {$start + 2 * $width + $spacing + $clearance}]]
    }
  }

  set slots {}
  foreach coordinate $coordinates {
    set along [ord::dbu_to_microns $coordinate]
    set free 1
    foreach zone $zones {
      if {$along > [lindex $zone 0] && $along < [lindex $zone 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $along
    }
  }
  return $slots
}

proc slots_between {slots from to} {
  return [lmap slot $slots {expr {$slot >= $from && $slot <= $to ? $slot : [continue]}}]
}

# Nearest free slot to a point
proc nearest_slot {slots along} {
  set best [lindex $slots 0]
  foreach slot $slots {
    if {abs($slot - $along) < abs($best - $along)} {
      set best $slot
    }
  }
  return $best
}

# =============================================================================
# Placement
# =============================================================================

proc place_edge_pin {port edge along} {
  global die_width die_height
  switch $edge {
    north { set location [list $along $die_height] }
    south { set location [list $along 0] }
    west  { set location [list 0 $along] }
    east  { set location [list $die_width $along] }
  }
  place_pin -pin_name $port -layer [edge_layer $edge] -location $location -force_to_die_boundary
}

# Ports evenly over the free slots of a stretch of one edge
proc spread_pins {ports edge from to} {
  set slots [slots_between [edge_slots $edge] $from $to]
  set count [llength $ports]
  if {[llength $slots] < 2 * $count} {
    error "[llength $slots] slots on the $edge edge from $from to $to for $count ports"
  }
  set index 0
  foreach port $ports {
    set slot [expr {int(($index + 0.5) * [llength $slots] / $count)}]
    place_edge_pin $port $edge [lindex $slots $slot]
    incr index
  }
}

proc pin_centre {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $x $y]
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 19]"
  }
}
