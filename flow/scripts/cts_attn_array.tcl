# =============================================================================
# cts_attn_array.tcl : clock trunks, local trees and the ring clock tree
# =============================================================================

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc instance_centre {instance} {
  set box [$instance getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer centred on a point, driving a new clock net. The net's name
# must differ from the buffer's, since a parasitics file names both alike and
# the timer then takes the net's nodes for pins of the buffer.
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                      [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lappend ::clock_trunk_cells $name
  lappend ::clock_trunk_nets ${name}_out
  return $output
}

set clock_trunk_cells {}
set clock_trunk_nets  {}

# =============================================================================
# Sinks of clk
# =============================================================================

set tile_pins {}
set sram_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set instance [$iterm getInst]
  set master [[$instance getMaster] getName]
  if {$master eq $tile_master} {
    lappend tile_pins $iterm
  } elseif {$master eq $sram_master} {
    lappend sram_pins $iterm
  } elseif {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDFH* $master] || [string match DFFHQN* $master])} {
    lappend flop_pins $iterm
  } else {
    error "clk reaches [$instance getName] ($master), which no part of the tree expects"
  }
}
if {[llength $tile_pins] != 16 || [llength $sram_pins] != 2} {
  error "clk reaches [llength $tile_pins] tiles and [llength $sram_pins] SRAMs, not 16 and 2"
}
puts "clk sinks: [llength $tile_pins] tiles, [llength $sram_pins] SRAMs, [llength $flop_pins] flops"

foreach iterm [concat $tile_pins $sram_pins $flop_pins] {
  $iterm disconnect
}

# =============================================================================
# Trunk geometry
# =============================================================================

# West tiles are mirrored copies of the east ones, so the tile clock pins
# lie symmetrically about the centre of the spine. Each tile row has its
# own trunk just above its clock pins.
set centre 0.0
foreach iterm $tile_pins {
  set centre [expr {$centre + [lindex [location $iterm] 0] / 16.0}]
}
set pin_rows [lsort -real -decreasing -unique [lmap iterm $tile_pins {lindex [location $iterm] 1}]]
if {[llength $pin_rows] != 2} {
  error "tile clock pins lie on [llength $pin_rows] heights, not 2"
}
set trunk_y [dict create \
  north [expr {[lindex $pin_rows 0] + $clock_trunk_rise}] \
  mid   [expr {[lindex $pin_rows 1] + $clock_trunk_rise}]]

# Pins of each trunk side, nearest the spine first
set sides [dict create]
foreach iterm $tile_pins {
  lassign [location $iterm] x y
  set row  [expr {$y == [lindex $pin_rows 0] ? "north" : "mid"}]
  set side [expr {$x < $centre ? "west" : "east"}]
  dict lappend sides "$row $side" [list [expr {abs($x - $centre)}] $x $iterm]
}

# =============================================================================
# Root and branch point
# =============================================================================

# The root stands under the clk pin, and the branch point in the spine
# midway between the two trunks, so both trunk roots get equal wire.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set clock_x [ord::dbu_to_microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]]
set root_net [clock_buffer clk_root $clock_trunk_buffer $clock_x [expr {$core_top - 0.5}] $clock_net]

set branch_y [expr {([dict get $trunk_y north] + [dict get $trunk_y mid]) / 2}]
set branch_net [clock_buffer clk_branch $clock_trunk_buffer $centre $branch_y $root_net]

# =============================================================================
# Trunks
# =============================================================================

# Each side of a trunk is a binary tree over its four tile pins: a split
# point midway between the two pairs, and a tap midway between the pins of
# each pair. Every path from the trunk root to a tile pin then has the same
# buffers and the same length of wire. The split point is reached through
# repeaters where the run from the centre is long.
set taps [dict create]
foreach row {north mid} {
  set y [dict get $trunk_y $row]
  set trunk_net [clock_buffer clk_trunk_$row $clock_trunk_buffer $centre $y $branch_net]
  foreach side {west east} {
    set pins [lsort -real -index 0 [dict get $sides "$row $side"]]
    if {[llength $pins] != 4} {
      error "the $side side of the $row trunk has [llength $pins] tile pins, not 4"
    }
    set pairs [dict create near [lrange $pins 0 1] far [lrange $pins 2 3]]
    dict for {pair members} $pairs {
      dict set tap_x $pair [expr {([lindex $members 0 1] + [lindex $members 1 1]) / 2}]
    }
    set split_x [expr {([dict get $tap_x near] + [dict get $tap_x far]) / 2}]

    set run [expr {$split_x - $centre}]
    set repeaters [expr {int(ceil(abs($run) / $clock_repeater_span)) - 1}]
    set net $trunk_net
    for {set index 1} {$index <= $repeaters} {incr index} {
      set x [expr {$centre + $run * $index / ($repeaters + 1)}]
      set net [clock_buffer clk_trunk_${row}_${side}_repeater$index $clock_trunk_buffer $x $y $net]
    }
    set split_net [clock_buffer clk_trunk_${row}_${side}_split $clock_trunk_buffer $split_x $y $net]

    dict for {pair members} $pairs {
      set x [dict get $tap_x $pair]
      set tap_net [clock_buffer clk_tap_${row}_${side}_$pair $clock_tap_buffer $x $y $split_net]
      foreach member $members {
        [lindex $member 2] connect $tap_net
      }
      dict set taps "$row $side $pair" [list $x $y $split_net]
    }
  }
}

# =============================================================================
# Register groups
# =============================================================================

# A register of the spine goes to the near tap of the trunk in its half of
# the die and on its side of the centre. Every other register, those of the
# north strip above all, goes to the nearest tap.
set tiles [lmap iterm $tile_pins {$iterm getInst}]
set spine_x0 0.0
set spine_x1 1e9
foreach tile $tiles {
  set box [$tile getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$x1 <= $centre} {
    set spine_x0 [expr {max($spine_x0, $x1)}]
  } else {
    set spine_x1 [expr {min($spine_x1, $x0)}]
  }
}
puts [format "spine from %.2f to %.2f um, centre %.2f um" $spine_x0 $spine_x1 $centre]

proc tap_of {x y} {
  global taps centre spine_x0 spine_x1 branch_y
  set side [expr {$x < $centre ? "west" : "east"}]
  if {$x >= $spine_x0 && $x <= $spine_x1} {
    return [list [expr {$y >= $branch_y ? "north" : "mid"}] $side near]
  }
  set best ""
  dict for {tap place} $taps {
    lassign $place tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $tap
      set nearest $distance
    }
  }
  return $best
}

set groups [dict create]
foreach iterm $flop_pins {
  dict lappend groups [tap_of {*}[instance_centre [$iterm getInst]]] $iterm
}

# Each group hangs below a twin of its tap, driven by the same split net,
# so its tree starts where the tile pins of that tap do.
set local_nets {}
dict for {tap members} $groups {
  lassign [dict get $taps $tap] x y split_net
  set name clk_local_[join $tap _]
  set net [clock_buffer $name $clock_trunk_buffer $x $y $split_net]
  foreach iterm $members {
    $iterm connect $net
  }
  dict set local_net_of $tap $net
  lappend local_nets [$net getName]
  puts [format "%-24s %6d registers" $name [llength $members]]
}

global_connect
detailed_placement
foreach name $clock_trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# =============================================================================
# Trunk wiring rules
# =============================================================================

create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $clock_trunk_layers [get_nets $clock_trunk_nets]

# =============================================================================
# Local trees
# =============================================================================

# The SRAMs stay off the builder's nets, or it puts them on a macro tree of
# their own, clocked well ahead of the registers beside them.
clock_tree_synthesis -clk_nets [concat $local_nets ring_clk] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

set ring_net [[$block findBTerm ring_clk] getNet]
set ring_buffered 0
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ring_buffered 1
  }
}
if {!$ring_buffered} {
  insert_buffer -buffer_cell $clock_root_buffer -net ring_clk -buffer_name clk_ring_root -net_name clk_ring_root
}

# =============================================================================
# SRAMs
# =============================================================================

# Each SRAM gets a leaf buffer of its own beside the nearest leaf of its
# group, of the same cell and on the same parent net. Its clock pin carries
# as much load as a whole leaf, so on a shared leaf it would slow the
# registers there and arrive late itself.
foreach iterm $sram_pins {
  lassign [location $iterm] x y
  set best ""
  foreach flop [dict get $groups [tap_of $x $y]] {
    set leaf [[$flop getNet] getFirstOutput]
    if {$leaf eq "NULL"} {
      continue
    }
    lassign [instance_centre [$leaf getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best [$leaf getInst]
      set nearest $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name clk_leaf_[string map {. _} [[$iterm getInst] getName]]
  $iterm connect [clock_buffer $name [[$best getMaster] getName] $x $y $parent]
  puts [format "%s clocked beside %s, %.1f um away" [[$iterm getInst] getName] [$best getName] $nearest]
}

# =============================================================================
# Balance to the tile insertion
# =============================================================================

# The tile's own insertion is the max_clock_tree_path of its clk pin in the
# slow view, read at the slew that the trunk gives the pin. Each group is
# padded at its root until its registers arrive that much after the tile
# pins, or with the latest group where a tree already arrives later.
proc tile_insertion {library slew} {
  set file [open $library]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $pin]
  if {$pin < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "$library gives no max_clock_tree_path at clk"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  set x0 [lindex $index [expr {$at - 1}]]
  set x1 [lindex $index $at]
  set y0 [lindex $values [expr {$at - 1}]]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Every tenth register of a group stands for the group
proc group_sample {tap} {
  global groups
  set pins {}
  set index 0
  foreach iterm [dict get $groups $tap] {
    if {$index % 10 == 0} {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    incr index
  }
  return $pins
}

set tile_clock_pins [lmap iterm $tile_pins {get_pins [[$iterm getInst] getName]/clk}]
set tile_arrival [mean_arrival $tile_clock_pins]
set tile_arrivals [lmap pin $tile_clock_pins {get_property $pin arrival_max_rise}]
set trunk_late   [tcl::mathfunc::max {*}$tile_arrivals]
set trunk_spread [expr {$trunk_late - [tcl::mathfunc::min {*}$tile_arrivals]}]
puts [format "trunk to the tile pins %.1f ps at the latest, %.1f ps spread" $trunk_late $trunk_spread]
if {$trunk_late > $clock_trunk_max || $trunk_spread > $clock_trunk_skew} {
  error "the trunk misses its budget of $clock_trunk_max ps and $clock_trunk_skew ps"
}
set tile_slew 0.0
foreach pin $tile_clock_pins {
  set tile_slew [expr {$tile_slew + [get_property $pin slew_max_rise] / 16.0}]
}
set tile_delay [tile_insertion [lindex $macro_libs_ss 1] $tile_slew]
set target [expr {$tile_arrival + $tile_delay}]
dict for {tap members} $groups {
  dict set arrival $tap [mean_arrival [group_sample $tap]]
  set target [expr {max($target, [dict get $arrival $tap])}]
}
puts [format "tile pins %.1f ps, tile insertion %.1f ps, register target %.1f ps" \
  $tile_arrival $tile_delay $target]

# Pads stand at the tap and drive the wire to the root of the local tree.
# The last pad of a group is then sized to land nearest the target.
dict for {tap members} $groups {
  set net [dict get $local_net_of $tap]
  lassign [dict get $taps $tap] x y
  set before [dict get $arrival $tap]
  set step $clock_pad_step
  set pads {}
  while {$target - [dict get $arrival $tap] > $step / 2} {
    set pad [insert_buffer -buffer_cell $clock_pad_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name clk_pad_[join $tap _]_ -net_name clk_pad_[join $tap _]_out_]
    lappend pads $pad
    estimate_parasitics -placement
    set now [mean_arrival [group_sample $tap]]
    set step [expr {$now - [dict get $arrival $tap]}]
    dict set arrival $tap $now
    if {[llength $pads] > 20} {
      error "group $tap is still [expr {$target - $now}] ps early after 20 pads"
    }
  }

  if {[llength $pads]} {
    set pad [lindex $pads end]
    set error {}
    foreach cell $clock_pad_sizes {
      replace_cell $pad $cell
      estimate_parasitics -placement
      set now [mean_arrival [group_sample $tap]]
      dict set error $cell [list [expr {abs($now - $target)}] $now]
    }
    set best [lindex [lsort -real -index {1 0} -stride 2 $error] 0]
    replace_cell $pad $best
    dict set arrival $tap [lindex [dict get $error $best] 1]
    lappend clock_trunk_cells {*}[lmap pad $pads {get_full_name $pad}]
  }
  puts [format "%-24s %7.1f ps, %2d pads, %7.1f ps" [join $tap _] $before [llength $pads] [dict get $arrival $tap]]
}

set_dont_touch [get_cells $clock_trunk_cells]
set_dont_touch [get_nets $clock_trunk_nets]
