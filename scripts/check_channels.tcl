# =============================================================================
# check_channels.tcl : plain channels between tile columns
# =============================================================================

source scripts/read_layout.tcl

set channel_limit 10.0

# Tiles of one side and row, ordered from the spine outward by x
set tiles [dict create]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne $tile_master} {
    continue
  }
  regexp {\[([0-9]+)\]} [string map {\\ {}} [$instance getName]] -> tile
  set side [expr {$tile / 8}]
  set row  [expr {($tile / 4) % 2}]
  dict lappend tiles "$side $row" [list {*}[box_microns [$instance getBBox]] $tile]
}
if {[dict size $tiles] != 4} {
  fail "tiles stand in [dict size $tiles] groups of side and row, not 4"
}

set channels {}
dict for {group boxes} $tiles {
  set boxes [lsort -real -index 0 $boxes]
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    lassign [lindex $boxes $i]   x0 y0 x1 y1 tile
    lassign [lindex $boxes $i+1] u0 v0 u1 v1 neighbour
    set width [expr {$u0 - $x1}]
    puts [format "tiles %2d and %2d  channel %6.2f um" $tile $neighbour $width]
    if {$width <= 0 || $width > $channel_limit} {
      fail [format "channel between tiles %d and %d is %.2f um" $tile $neighbour $width]
    }
    lappend channels [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
  }
}
if {[llength $channels] != 12} {
  fail "[llength $channels] plain channels, not 12"
}

# No cell of any kind, taps included, stands in a plain channel.
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  lassign [box_microns [$instance getBBox]] x0 y0 x1 y1
  foreach channel $channels {
    lassign $channel c0 d0 c1 d1
    if {$x1 > $c0 && $x0 < $c1 && $y1 > $d0 && $y0 < $d1} {
      fail "[$instance getName] stands in the channel at x $c0 to $c1"
      break
    }
  }
}

finish channels
