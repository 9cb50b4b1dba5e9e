# =============================================================================
# check_utilization.tcl : utilization of a level as the plan defines it
# =============================================================================

source scripts/read_layout.tcl

set core [box_microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set cells 0
set area 0.0
set macro_area 0.0
set spare_cells 0
set spare_area 0.0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $instance]}]
  } elseif {[logic_cell $instance]} {
    incr cells
    set area [expr {$area + [cell_area $instance]}]
    if {[string match {spare_c*} [$instance getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + [cell_area $instance]}]
    }
  }
}

# =============================================================================
# Placement area
# =============================================================================

# The tile places over its whole core. At the top the north strip, the mid
# channel and the plain channels count as channels, so what remains is the
# spine, between the inner edges of the rank-1 tiles, less the SRAMs and
# their halos.
if {$level eq "attn_tile"} {
  set placement_area $core_area
} else {
  set spine_x0 $core_x0
  set spine_x1 $core_x1
  set srams {}
  foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    lassign [box_microns [$instance getBBox]] x0 y0 x1 y1
    if {$master eq $tile_master} {
      regexp {\[([0-9]+)\]} [string map {\\ {}} [$instance getName]] -> tile
      if {$tile % 4 == 0} {
        if {$tile < 8} {
          set spine_x0 [expr {max($spine_x0, $x1)}]
        } else {
          set spine_x1 [expr {min($spine_x1, $x0)}]
        }
      }
    } elseif {$master eq $sram_master} {
      lappend srams [list [expr {$x0 - $sram_halo}] [expr {$y0 - $sram_halo}] \
        [expr {$x1 + $sram_halo}] [expr {$y1 + $sram_halo}]]
    }
  }
  set spine [list $spine_x0 $core_y0 $spine_x1 $core_y1]
  set clipped {}
  foreach box $srams {
    lappend clipped [list [expr {max([lindex $box 0], $spine_x0)}] [expr {max([lindex $box 1], $core_y0)}] \
      [expr {min([lindex $box 2], $spine_x1)}] [expr {min([lindex $box 3], $core_y1)}]]
  }
  set placement_area [expr {($spine_x1 - $spine_x0) * ($core_y1 - $core_y0) - [union_area $clipped]}]
  puts [format "%-24s %10.2f um" spine_width [expr {$spine_x1 - $spine_x0}]]
}

set utilization [expr {100.0 * $area / $placement_area}]
puts [format "%-24s %10d" cells $cells]
puts [format "%-24s %10.1f um2" cell_area $area]
puts [format "%-24s %10.1f um2" placement_area $placement_area]
puts [format "%-24s %10.1f %%" utilization $utilization]

# Spare cells count in the figures above, and are given apart as well.
if {$spare_cells} {
  puts [format "%-24s %10d" spare_cells $spare_cells]
  puts [format "%-24s %10.1f um2" spare_area $spare_area]
  puts [format "%-24s %10d" cells_without_spares [expr {$cells - $spare_cells}]]
  puts [format "%-24s %10.1f %%" utilization_without_spares \
    [expr {100.0 * ($area - $spare_area) / $placement_area}]]
}

# Flat figure, which binds nothing: the tile's own placed cells stand in for
# each of its instances.
if {$level eq "attn_array" && [info exists ::env(TILE_REPORT)] && [file exists $::env(TILE_REPORT)]} {
  set report [open $::env(TILE_REPORT)]
  regexp {cell_area\s+([0-9.]+)} [read $report] -> tile_area
  close $report
  set tiles [llength [lmap instance [$block getInsts] {expr {[[$instance getMaster] getName] eq $tile_master ? 1 : [continue]}}]]
  set sram_area 0.0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq $sram_master} {
      set sram_area [expr {$sram_area + [cell_area $instance]}]
    }
  }
  set flat [expr {100.0 * ($area + $tiles * $tile_area + $sram_area) / $core_area}]
  puts [format "%-24s %10.1f %%" flat_utilization $flat]
}

# =============================================================================
# Limit
# =============================================================================

# The starting figure is judged on the floorplan of the synthesized netlist,
# the ceiling on a placed design. The final layout's figure, with the tree,
# port buffers and hold cells, is reported and binds nothing.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "floorplan"}]
if {$stage eq "final"} {
  puts "note: the final utilization is reported, not judged"
} elseif {$stage eq "placed"} {
  if {$utilization > $utilization_ceiling} {
    fail [format "utilization %.1f%% above the ceiling of %.1f%%" $utilization $utilization_ceiling]
  }
} else {
  if {$utilization > $utilization_start + 1.0} {
    fail [format "starting utilization %.1f%% above %.1f%%" $utilization $utilization_start]
  }
  if {$utilization < $utilization_start - 5.0} {
    puts [format "note: starting utilization %.1f%% is over 5 points below %.1f%%; the outline may shrink" \
      $utilization $utilization_start]
  }
}

finish utilization
