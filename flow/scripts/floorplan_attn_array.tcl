# =============================================================================
# floorplan_attn_array.tcl : tiles, SRAMs, channels and top pins
# =============================================================================

source flow/scripts/pins.tcl

set block [ord::get_db_block]

set spine_x0    [expr {$side_margin + 4 * $tile_width + 3 * $tile_channel}]
set spine_x1    [expr {$spine_x0 + $spine_width}]
set spine_mid   [expr {($spine_x0 + $spine_x1) / 2}]
set south_row_y $south_strip
set north_row_y [expr {$south_strip + $tile_height + $mid_channel}]
set core_top    [expr {$die_height - $core_margin}]

# =============================================================================
# Tiles
# =============================================================================

# Tile t stands on side t / 8 (0 west), in tile row (t / 4) mod 2 (0 north)
# and at rank t mod 4 + 1 from the spine. West tiles are mirrored so that
# every inner edge faces the spine.
set tile_x {}
set placed 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne $tile_master} {
    continue
  }
  regexp {\[([0-9]+)\]} [string map {\\ {}} [$instance getName]] -> tile
  set side [expr {$tile / 8}]
  set row  [expr {($tile / 4) % 2}]
  set rank [expr {$tile % 4 + 1}]
  set step [expr {($rank - 1) * ($tile_width + $tile_channel)}]
  if {$side} {
    set x [expr {$spine_x1 + $step}]
    set orient R0
  } else {
    set x [expr {$spine_x0 - $step - $tile_width}]
    set orient MY
  }
  set y [expr {$row ? $south_row_y : $north_row_y}]
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orient
  dict set tile_x $tile [list $x [expr {$x + $tile_width}]]
  incr placed
}
if {$placed != 16} {
  error "$placed tiles placed, not 16"
}

# =============================================================================
# SRAMs
# =============================================================================

set srams 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getName] ne $sram_master} {
    continue
  }
  set name [string map {\\ {}} [$instance getName]]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[string match $sram_query_pattern $name]} {
    set location [list [expr {$spine_x1 - $sram_halo - $width}] [expr {$core_top - $sram_halo - $height}]]
    set edge north
    set orient R0
  } elseif {[string match $sram_output_pattern $name]} {
    set location [list [expr {$spine_x0 + $sram_halo}] [expr {$core_margin + $sram_halo}]]
    set edge south
    set orient MY
  } else {
    error "SRAM $name is neither the query nor the output SRAM"
  }
  place_macro -macro_name [$instance getName] -location $location -orientation $orient
  set sram_x0 [expr {[lindex $location 0] - $sram_halo}]
  dict set sram_span $edge [list $sram_x0 [expr {$sram_x0 + $width + 2 * $sram_halo}]]
  incr srams
}
puts "SRAMs placed: $srams"

# Every macro lies inside the core and clear of the others.
set macros [lmap instance [$block getInsts] {expr {[[$instance getMaster] isBlock] ? $instance : [continue]}}]
set core [$block getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$macro getName] leaves the core"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "[$macro getName] overlaps [$other getName]"
    }
  }
}

# =============================================================================
# Plain channels
# =============================================================================

# The channels between tile columns carry wires alone.
foreach side {0 1} {
  for {set rank 1} {$rank < 4} {incr rank} {
    set inner [dict get $tile_x [expr {8 * $side + $rank - 1}]]
    set outer [dict get $tile_x [expr {8 * $side + $rank}]]
    set x0 [expr {min([lindex $inner 1], [lindex $outer 1])}]
    set x1 [expr {max([lindex $inner 0], [lindex $outer 0])}]
    foreach y [list $south_row_y $north_row_y] {
      create_blockage -region [list $x0 $y $x1 [expr {$y + $tile_height}]]
    }
  }
}

# The mid channel beside the spine keeps room for the clock trunk of the
# south row and the hops between the tile rows. A soft blockage keeps the
# spine's logic out of it and still lets buffers in.
set channel_x [list $core_margin $spine_x0 $spine_x1 [expr {$die_width - $core_margin}]]
foreach {x0 x1} $channel_x {
  create_blockage -region [list $x0 [expr {$south_row_y + $tile_height}] $x1 $north_row_y] -soft
}

# =============================================================================
# Pins
# =============================================================================

# Key and value elements of tile column c (0 to 7 from the west) sit above
# that column, the two buses interleaved bit by bit.
for {set column 0} {$column < 8} {incr column} {
  set tile [expr {$column < 4 ? 3 - $column : $column + 4}]
  lassign [dict get $tile_x $tile] x0 x1
  set ports {}
  for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
    foreach bus $pins_column_buses {
      lappend ports [lindex [bus_bits $bus] $bit]
    }
  }
  spread_pins $ports north [expr {$x0 + 1.0}] [expr {$x1 - 1.0}]
}

# The centre pins keep clear of the SRAM at their end of the spine. The
# SRAM blocks M1 to M4, so the wires of pins above it could leave only
# sideways through the thin strip at the die edge, which overflowed there.
proc beside_sram {edge} {
  global spine_x0 spine_x1 sram_span
  lassign [dict get $sram_span $edge] x0 x1
  if {$x0 - $spine_x0 > $spine_x1 - $x1} {
    return [list $spine_x0 $x0]
  }
  return [list $x1 $spine_x1]
}

spread_pins [ports_matching $pins_north_centre] north {*}[beside_sram north]

# Output, ring and the top's own chains under the spine
set centre_ports [ports_matching $pins_south_centre]
foreach chain $scan_chains {
  lappend centre_ports [lindex $chain 1] [lindex $chain 2]
}
spread_pins $centre_ports south {*}[beside_sram south]

# Each tile's chains come out below its column.
lassign $scan_block_chains pattern per_tile
for {set column 0} {$column < 8} {incr column} {
  set north_tile [expr {$column < 4 ? 3 - $column : $column + 4}]
  lassign [dict get $tile_x $north_tile] x0 x1
  set ports {}
  foreach tile [list $north_tile [expr {$north_tile + 4}]] {
    for {set bit 0} {$bit < $per_tile} {incr bit} {
      set index [expr {$per_tile * $tile + $bit}]
      lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
    }
  }
  spread_pins $ports south [expr {$x0 + 1.0}] [expr {$x1 - 1.0}]
}

check_pins_placed
