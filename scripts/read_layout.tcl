# =============================================================================
# read_layout.tcl : a level's DEF, its libraries and settings
# =============================================================================

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {check} {
  global failures
  if {$failures} {
    puts "$check: $failures failures"
    exit 1
  }
  puts "$check: pass"
  exit 0
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Standard cells that carry logic: no tap, end cap, filler or macro
proc logic_cell {instance} {
  set master [$instance getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                && ![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]}]
}

proc cell_area {instance} {
  set master [$instance getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Area of a union of boxes {x0 y0 x1 y1}, on the grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}
