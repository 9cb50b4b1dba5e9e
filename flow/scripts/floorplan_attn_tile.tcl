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

# Each PE may be held to its own cell of the tile, PE j of row r at column j
# from the inner edge and row r from the north, to keep the accumulator loop
# short.
if {$pe_regions} {
  set block [ord::get_db_block]
  set instances [$block getInsts]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $pe_columns} {incr column} {
      set name "pe_${row}_${column}"
      set region [odb::dbRegion_create $block $name]
      $region setRegionType INCLUSIVE
      set x0 [ord::microns_to_dbu [expr {$column * $column_width}]]
      set x1 [ord::microns_to_dbu [expr {($column + 1) * $column_width}]]
      set y0 [ord::microns_to_dbu [expr {$die_height - ($row + 1) * $band_height}]]
      set y1 [ord::microns_to_dbu [expr {$die_height - $row * $band_height}]]
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      set group [odb::dbGroup_create $region $name]
      set pattern [string map [list %r $row %j $column] $pe_region_pattern]
      set members 0
      foreach instance $instances {
        if {[string match $pattern [string map {\\ {}} [$instance getName]]]} {
          $group addInst $instance
          incr members
        }
      }
      if {!$members} {
        error "no instance matches $pattern"
      }
      puts "region $name: $members instances"
    }
  }
}
