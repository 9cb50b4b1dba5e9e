# =============================================================================
# floorplan_attn_tile.tcl : tile pins and PE regions
# =============================================================================

source flow/scripts/pins.tcl

set column_width [expr {$die_width / $pe_columns}]
set column_gap   1.0

# =============================================================================
# North edge
# =============================================================================

# Byte j of every north bus sits above PE column j, the buses interleaved
# bit by bit.
for {set column 0} {$column < $pe_columns} {incr column} {
  set ports {}
  for {set bit [expr {8 * $column}]} {$bit < 8 * ($column + 1)} {incr bit} {
    foreach bus $pins_north_bytes {
      lappend ports [lindex [bus_bits $bus] $bit]
    }
  }
  set from [expr {$column * $column_width + $column_gap}]
  set to   [expr {($column + 1) * $column_width - $column_gap}]
  spread_pins $ports north $from $to
}

# The clock sits at the middle, between columns 3 and 4, with the valid
# flags beside it.
set north_slots [edge_slots north]
set middle [expr {$die_width / 2}]
place_edge_pin $pins_clock north [nearest_slot $north_slots $middle]
foreach port $pins_north_single offset {-0.5 0.5 -1.0 1.0} {
  if {$port ne ""} {
    place_edge_pin $port north [nearest_slot $north_slots [expr {$middle + $offset}]]
  }
}

# =============================================================================
# South edge
# =============================================================================

foreach {north south} $pins_south_partner {
  foreach north_bit [bus_bits $north] south_bit [bus_bits $south] {
    place_edge_pin $south_bit south [lindex [pin_centre $north_bit] 0]
  }
}

# Reset and scan ports go into the gaps between PE columns, clear of the
# middle gap that the valid flags take.
set gaps {}
for {set column 1} {$column < $pe_columns} {incr column} {
  if {$column != $pe_columns / 2} {
    lappend gaps [expr {$column * $column_width}]
  }
}
set spread [ports_matching $pins_south_spread]
if {[llength $spread] > [llength $gaps]} {
  error "[llength $spread] south ports for [llength $gaps] gaps"
}
set south_slots [edge_slots south]
foreach port $spread x $gaps {
  if {$port ne ""} {
    place_edge_pin $port south [nearest_slot $south_slots $x]
  }
}

# =============================================================================
# Inner and outer edges
# =============================================================================

# Row r takes the r-th band from the north, and every outer port the y of
# its inner partner, so abutting tiles connect straight across a channel.
set band_height [expr {$die_height / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  set ports {}
  foreach {bus width} $pins_inner_rows {
    lappend ports {*}[lrange [bus_bits $bus] [expr {$row * $width}] [expr {($row + 1) * $width - 1}]]
  }
  set top    [expr {$die_height - $row * $band_height - $column_gap}]
  set bottom [expr {$die_height - ($row + 1) * $band_height + $column_gap}]
  spread_pins [lreverse $ports] west $bottom $top
}

foreach {inner outer} $pins_outer_partner {
  foreach inner_bit [bus_bits $inner] outer_bit [bus_bits $outer] {
    place_edge_pin $outer_bit east [lindex [pin_centre $inner_bit] 1]
  }
}

check_pins_placed

# =============================================================================
# PE regions
# =============================================================================

# Each PE can be held to its own cell of the tile, PE j of row r at column j
# from the inner edge and row r from the north. A PE is its named registers
# and clock gate, and the logic cells in their fan-in that feed no other PE.
# The row adder trees and the repair buffers stay outside, in gaps left
# between the regions, since the placer keeps every other cell out of them.
proc fan_in_drivers {instance} {
  set drivers {}
  foreach iterm [$instance getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

proc stops_cone {instance} {
  return [regexp {^(DFF|SDF|ICG|TIE)} [[$instance getMaster] getName]]
}

if {$pe_regions} {
  set block [ord::get_db_block]
  set owner [dict create]
  set seeds {}
  foreach instance [$block getInsts] {
    if {[regexp $pe_region_regexp [string map {\\ {}} [$instance getName]] -> row column]} {
      dict set owner $instance "$row $column"
      lappend seeds $instance
    }
  }

  foreach seed $seeds {
    set key [dict get $owner $seed]
    set front [fan_in_drivers $seed]
    while {[llength $front]} {
      set front [lassign $front instance]
      if {[stops_cone $instance]} {
        continue
      }
      if {[dict exists $owner $instance]} {
        if {[dict get $owner $instance] ne $key && [dict get $owner $instance] ne "shared"} {
          dict set owner $instance shared
          lappend front {*}[fan_in_drivers $instance]
        }
        continue
      }
      dict set owner $instance $key
      lappend front {*}[fan_in_drivers $instance]
    }
  }

  set band_height [expr {$die_height / $rows}]
  set gap_x [expr {$pe_region_gap * $column_width}]
  set groups [dict create]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $pe_columns} {incr column} {
      set name "pe_${row}_${column}"
      set region [odb::dbRegion_create $block $name]
      set x0 [expr {$column * $column_width + $gap_x}]
      set x1 [expr {($column + 1) * $column_width - $gap_x}]
      set y0 [expr {$die_height - ($row + 1) * $band_height + $core_margin + $column_gap}]
      set y1 [expr {$die_height - $row * $band_height - $core_margin - $column_gap}]
      odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
      dict set groups "$row $column" [odb::dbGroup_create $region $name]
    }
  }
  set members [dict create]
  dict for {instance key} $owner {
    if {$key ne "shared"} {
      [dict get $groups $key] addInst $instance
      dict incr members $key
    }
  }
  dict for {key count} $members {
    puts "PE $key: $count cells"
  }
}
