# =============================================================================
# 5_spares.tcl : spare cell clusters, placed and fixed
# =============================================================================

source flow/scripts/load.tcl
source flow/scripts/spares.tcl

read_stage 5_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The grid and the targets follow the legal places of the registers, since
# global placement leaves some of them over macros. The design's cells then
# go back to their global places, so the later stages start as before and
# only the fixed spares are new.
set global_places {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED"} {
    lappend global_places [list $instance {*}[$instance getLocation] [$instance getOrient]]
  }
}
detailed_placement

# =============================================================================
# Registers and the logic that a fix is likely to touch
# =============================================================================

set registers {}
set anchors {}
foreach instance [$block getInsts] {
  if {[$instance isBlock] || [[$instance getMaster] getType] ne "CORE"} {
    continue
  }
  set point [spare_centre $instance]
  set register [is_register $instance]
  if {$register} {
    lappend registers [list {*}$point [$instance findITerm CLK]]
  }
  set named 0
  foreach pattern $spare_logic {
    if {[string match $pattern [plain_name $instance]]} {
      set named 1
      break
    }
  }
  if {$named || $register} {
    lappend anchors $point
  }
}
if {![llength $registers]} {
  error "no registers"
}

foreach entry $global_places {
  lassign $entry instance x y orient
  $instance setOrient $orient
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
}

# =============================================================================
# Grid
# =============================================================================

# The grid spans the registers' bounding box in square cells of about the
# pitch. Each cell that holds registers gets one cluster, centred on its
# registers and named logic.
set xs [lmap register $registers {lindex $register 0}]
set ys [lmap register $registers {lindex $register 1}]
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
set grid_rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
set cell_width [expr {double($x1 - $x0 + 1) / $columns}]
set cell_height [expr {double($y1 - $y0 + 1) / $grid_rows}]

proc grid_cell {x y} {
  global x0 y0 cell_width cell_height
  list [expr {int(($x - $x0) / $cell_width)}] [expr {int(($y - $y0) / $cell_height)}]
}

set cell_registers [dict create]
foreach register $registers {
  lassign $register x y clock_pin
  dict lappend cell_registers [grid_cell $x $y] $clock_pin
}
set cell_anchors [dict create]
foreach point $anchors {
  lassign $point x y
  set key [grid_cell {*}$point]
  if {[dict exists $cell_registers $key]} {
    dict lappend cell_anchors $key $point
  }
}

# =============================================================================
# Free sites
# =============================================================================

# Occupied spans of each row band: fixed cells, macros with their halos and
# hard placement blockages. Region edges may not be crossed either.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set rows_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

proc band {y} {
  global rows_y0 row_height
  expr {($y - $rows_y0) / $row_height}
}

set obstacles [dict create]
proc add_obstacle {box} {
  global obstacles
  for {set index [band [lindex $box 1]]} {$index <= [band [expr {[lindex $box 3] - 1}]]} {incr index} {
    dict lappend obstacles $index $box
  }
}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$instance getBBox]
  set halo [$instance getHalo]
  if {$halo ne "NULL"} {
    add_obstacle [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    add_obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  add_obstacle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# The group whose region holds a box whole, "" for none, or -1 where the
# box crosses a region's edge
proc box_group {box} {
  global region_boxes
  foreach entry $region_boxes {
    if {![overlaps $box $entry]} {
      continue
    }
    if {[lindex $box 0] >= [lindex $entry 0] && [lindex $box 2] <= [lindex $entry 2] &&
        [lindex $box 1] >= [lindex $entry 1] && [lindex $box 3] <= [lindex $entry 3]} {
      return [lindex $entry 4]
    }
    return -1
  }
  return ""
}

proc box_free {box} {
  global obstacles
  set index [band [lindex $box 1]]
  if {[dict exists $obstacles $index]} {
    foreach obstacle [dict get $obstacles $index] {
      if {[overlaps $box $obstacle]} {
        return 0
      }
    }
  }
  return [expr {[box_group $box] ne "-1"}]
}

# =============================================================================
# Clusters
# =============================================================================

# The cells of a cluster fill rows of about spare_row_length around the
# target, the nearest rows first, each cell on the first free sites. A
# target over a macro takes the nearest free rows.
proc place_cluster {cells x y} {
  global rows spare_row_length dbu
  set length [expr {int($spare_row_length * $dbu)}]
  set candidates {}
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    set dy [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
    set dx [expr {$x < $row_x0 ? $row_x0 - $x : ($x > $row_x1 ? $x - $row_x1 : 0)}]
    lappend candidates [list [expr {$dy + $dx}] $row]
  }
  set candidates [lsort -integer -index 0 $candidates]

  set placed {}
  set pending $cells
  foreach candidate $candidates {
    if {![llength $pending]} {
      break
    }
    lassign [lindex $candidate 1] row_x0 row_y0 row_x1 row_y1 orient site
    set cursor [expr {$row_x0 + max(0, ($x - $length / 2 - $row_x0) / $site) * $site}]
    set limit [expr {min($row_x1, $cursor + 2 * $length)}]
    set used 0
    while {[llength $pending] && $cursor < $limit} {
      set instance [lindex $pending 0]
      set width [[$instance getMaster] getWidth]
      if {$used > 0 && $used + $width > $length} {
        break
      }
      set box [list $cursor $row_y0 [expr {$cursor + $width}] $row_y1]
      if {[lindex $box 2] > $row_x1 || ![box_free $box]} {
        incr cursor $site
        continue
      }
      $instance setOrient $orient
      $instance setLocation $cursor $row_y0
      $instance setPlacementStatus FIRM
      set group [box_group $box]
      if {$group ne ""} {
        $group addInst $instance
      }
      add_obstacle $box
      lappend placed $instance
      set pending [lrange $pending 1 end]
      incr cursor $width
      incr used $width
    }
  }
  if {[llength $pending]} {
    error "[llength $pending] cells of a cluster at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] found no sites"
  }
  return $placed
}

# Each flop of a cluster takes the clock of the registers around it, the
# clocks in turn by their share of those registers.
proc cluster_clocks {clock_pins} {
  set counts [dict create]
  foreach pin $clock_pins {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [clock_source $net]
    if {[llength $source]} {
      dict incr counts [lindex $source 0]
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  return [dict keys $ranked]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $name"
  }
  return [$bterm getNet]
}

set report [open $reports/5_spares.rpt w]
puts $report [format "%-8s %9s %9s %6s %9s  %s" cluster x_um y_um cells area_um2 clocks]

# Targets of the grid's clusters
set targets {}
foreach key [lsort -dictionary [dict keys $cell_registers]] {
  set points [dict get $cell_anchors $key]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]

  # The mean may fall on a macro between two groups of logic, so the
  # cluster goes to the cell nearest it.
  set nearest ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      lassign $point x y
    }
  }
  lappend targets [list $x $y [cluster_clocks [dict get $cell_registers $key]]]
}

# A fix in one instance of a hardened block uses this level's spares, so the
# north-edge pins of each instance get clusters of their own, one for each
# stretch of spare_pin_pitch along the edge that no grid cluster is near.
# Their flops take the level's main clock.
if {[info exists spare_pin_master]} {
  set main_clock [lindex [cluster_clocks [lmap register $registers {lindex $register 2}]] 0]
  set stretch [expr {int($spare_pin_pitch * $dbu)}]
  set grid_targets $targets
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $spare_pin_master} {
      continue
    }
    set box [$instance getBBox]
    set pins {}
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMax] >= [$box yMax] - 2 * $dbu} {
        lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      }
    }
    for {set from [$box xMin]} {$from < [$box xMax]} {incr from $stretch} {
      set inside [lmap pin $pins {expr {[lindex $pin 0] >= $from && [lindex $pin 0] < $from + $stretch ? $pin : [continue]}}]
      if {![llength $inside]} {
        continue
      }
      set mean_x [expr {[tcl::mathop::+ {*}[lmap pin $inside {lindex $pin 0}]] / double([llength $inside])}]
      set near 0
      foreach target $grid_targets {
        if {abs([lindex $target 0] - $mean_x) + abs([lindex $target 1] - [lindex $inside 0 1]) < $pitch} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set nearest ""
      foreach pin $inside {
        if {$nearest eq "" || abs([lindex $pin 0] - $mean_x) < $nearest} {
          set nearest [expr {abs([lindex $pin 0] - $mean_x)}]
          lassign $pin x y
        }
      }
      lappend targets [list $x $y [list $main_clock]]
    }
  }
}

set clusters 0
set spare_count 0
set spare_area 0.0
foreach target $targets {
  lassign $target x y clocks
  set cluster [format "c%02d" $clusters]

  # Spares, flops first
  set spares {}
  set inputs {}
  foreach {kind cell count} $spare_kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell"
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      set count [expr {$count * [llength $clocks]}]
    }
    for {set index 0} {$index < $count} {incr index} {
      set instance [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      lappend spares $instance
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          set clock [lindex $clocks [expr {$index / ($count / [llength $clocks])}]]
          [$instance findITerm CLK] connect [port_net $clock]
        } else {
          lappend inputs [$instance findITerm [$mterm getName]]
        }
      }
    }
  }

  # Ties of the spares' inputs
  set ties {}
  set tie_master [$db findMaster $spare_tie_cell]
  set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$index]
    set net [odb::dbNet_create $block spare_${cluster}_low_$index]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  set cells [concat $spares $ties]
  place_cluster $cells $x $y
  set area 0.0
  foreach instance $cells {
    $instance setDoNotTouch 1
    set master [$instance getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $report [format "%-8s %9.2f %9.2f %6d %9.3f  %s" $cluster [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [llength $cells] $area $clocks]
  incr clusters
  incr spare_count [llength $cells]
  set spare_area [expr {$spare_area + $area}]
}
global_connect

puts $report [format "%-18s %10d" clusters $clusters]
puts $report [format "%-18s %10d" spare_cells $spare_count]
puts $report [format "%-18s %10.2f um2" spare_area $spare_area]
close $report
puts "spare clusters: $clusters, cells $spare_count, area [format %.2f $spare_area] um2"

save_stage 5_spares
