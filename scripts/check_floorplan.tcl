# =============================================================================
# check_floorplan.tcl : placed level against the floorplan and scan plan
# =============================================================================

source scripts/read_layout.tcl

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# =============================================================================
# Routing layers
# =============================================================================

# The flow's settings must agree with the specification's limits.
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9])"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> limit_supply_layer

set top_signal_layer [lindex [split $route_layers_signal -] 1]
set top_clock_layer  [lindex [split $route_layers_clock -] 1]
foreach {what layer} [list signal $top_signal_layer clock $top_clock_layer] {
  if {$layer ne $limit_layer} {
    fail "$what nets route up to $layer, the limit is $limit_layer"
  }
}
if {$level eq "attn_tile" && $grid_pin_layer ne $limit_supply_layer} {
  fail "supply pins on $grid_pin_layer, the limit is $limit_supply_layer"
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# =============================================================================
# Pin sides
# =============================================================================

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_microns $box]]
}

proc pin_edge {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box layer x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 0.01} { return north }
  if {abs($y0 - $die_y0) < 0.01} { return south }
  if {abs($x0 - $die_x0) < 0.01} { return west }
  if {abs($x1 - $die_x1) < 0.01} { return east }
  return inside
}

# Edges and layers of the plan, first match wins
if {$level eq "attn_tile"} {
  set pin_rules {
    clk north M5  key_in* north M5  value_in* north M5
    key_out* south M5  value_out* south M5  rst_n south M5  scan_* south M5
    score_out* west M4  bcast_in* west M4
    score_in* east M4  bcast_out* east M4
  }
} else {
  set pin_rules {
    key_* north M5  value_* north M5  clk north M5  rst_n north M5  seq_* north M5  query_* north M5
    out_* south M5  ring_* south M5  scan_* south M5
  }
}

set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ne $limit_supply_layer} {
          fail "supply pin $name on $layer, not $limit_supply_layer"
        }
      }
    }
    continue
  }
  if {![llength $box]} {
    fail "port $name has no pin"
    continue
  }
  dict set pin_boxes $name $box
  set layer [lindex $box 0]
  if {[layer_number $layer] > [layer_number $limit_layer]} {
    fail "pin $name on $layer, above $limit_layer"
  }
  set matched 0
  foreach {pattern edge rule_layer} $pin_rules {
    if {[string match $pattern $name]} {
      set matched 1
      if {[pin_edge $box] ne $edge || $layer ne $rule_layer} {
        fail "pin $name on the [pin_edge $box] edge in $layer, planned $edge in $rule_layer"
      }
      break
    }
  }
  if {!$matched} {
    fail "pin $name has no planned edge"
  }
}

proc pin_centre {name} {
  lassign [dict get $::pin_boxes $name] layer x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Partners across the tile line up on the same track.
if {$level eq "attn_tile"} {
  set partners {key_in key_out 0 value_in value_out 0 key_in_valid key_out_valid 0
                value_in_valid value_out_valid 0 score_out score_in 1 bcast_in bcast_out 1}
  foreach {first second axis} $partners {
    dict for {name box} $pin_boxes {
      if {![regexp "^${first}(\\\[\[0-9\]+\\\])?\$" $name -> bit]} {
        continue
      }
      set partner "$second$bit"
      if {![dict exists $pin_boxes $partner]} {
        fail "$name has no partner $partner"
        continue
      }
      set offset [expr {abs([lindex [pin_centre $name] $axis] - [lindex [pin_centre $partner] $axis])}]
      if {$offset > 0.001} {
        fail [format "%s and %s are %.3f um apart" $name $partner $offset]
      }
    }
  }
}

# =============================================================================
# Macros
# =============================================================================

set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}

if {$level eq "attn_array"} {
  set tiles [dict create]
  set srams {}
  foreach instance $macros {
    set name [string map {\\ {}} [$instance getName]]
    set box [box_microns [$instance getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$instance getPlacementStatus], not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      fail "$name leaves the core"
    }
    if {[[$instance getMaster] getName] eq $tile_master} {
      if {![regexp {^g_tile\[([0-9]+)\]\.u_tile$} $name -> tile]} {
        fail "tile $name is not named g_tile\[t\].u_tile"
        continue
      }
      dict set tiles $tile [list {*}$box [$instance getOrient]]
    } else {
      lappend srams [list $name {*}$box [$instance getOrient]]
    }
  }
  if {[dict size $tiles] != 16} {
    fail "[dict size $tiles] tiles, not 16"
  }

  # East tiles in R0 and west tiles in MY, so every inner edge faces the
  # spine; rank grows away from the spine and tile row 0 stands north.
  dict for {tile entry} $tiles {
    lassign $entry x0 y0 x1 y1 orient
    set side [expr {$tile / 8}]
    set row  [expr {($tile / 4) % 2}]
    set rank [expr {$tile % 4 + 1}]
    set expected [expr {$side ? "R0" : "MY"}]
    if {$orient ne $expected} {
      fail "tile $tile in $orient, planned $expected"
    }
    if {$rank > 1} {
      lassign [dict get $tiles [expr {$tile - 1}]] u0 v0 u1 v1
      if {($side && $x0 <= $u0) || (!$side && $x0 >= $u0)} {
        fail "tile $tile stands no farther from the spine than tile [expr {$tile - 1}]"
      }
    }
    if {$row} {
      lassign [dict get $tiles [expr {$tile - 4}]] u0 v0 u1 v1
      if {$y0 >= $v0} {
        fail "tile $tile of the south row stands above tile [expr {$tile - 4}]"
      }
    }
  }

  # SRAMs turn their pin edge toward the spine's centre.
  set spine_x0 [lindex [dict get $tiles 0] 2]
  set spine_x1 [lindex [dict get $tiles 8] 0]
  set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
  if {[llength $srams] != 2} {
    fail "[llength $srams] SRAMs, not 2"
  }
  foreach sram $srams {
    lassign $sram name x0 y0 x1 y1 orient
    set expected [expr {($x0 + $x1) / 2 > $spine_centre ? "R0" : "MY"}]
    if {$orient ne $expected} {
      fail "$name in $orient, planned $expected on its side of the spine"
    }
    if {$x0 < $spine_x0 || $x1 > $spine_x1} {
      fail "$name leaves the spine"
    }
  }
  foreach sram $srams {
    lassign $sram name x0 y0 x1 y1
    set north [expr {($y0 + $y1) / 2 > ($core_y0 + $core_y1) / 2}]
    if {[string match $sram_query_pattern $name] != $north} {
      fail "$name stands at the wrong end of the spine"
    }
  }

  # Key and value element e lie above tile column e / 8 from the west.
  set columns {}
  for {set column 0} {$column < 8} {incr column} {
    set tile [expr {$column < 4 ? 3 - $column : $column + 4}]
    lappend columns [lrange [dict get $tiles $tile] 0 2]
  }
  dict for {name box} $pin_boxes {
    if {[regexp {^(key|value)_data\[([0-9]+)\]$} $name -> bus bit]} {
      lassign [lindex $columns [expr {$bit / 64}]] x0 y0 x1
      set x [lindex [pin_centre $name] 0]
      if {$x < $x0 || $x > $x1} {
        fail [format "%s at x %.2f, outside tile column %d" $name $x [expr {$bit / 64}]]
      }
    }
  }
}

# =============================================================================
# Keep-outs
# =============================================================================

# No standard cell within a macro's halo or a hard blockage, and none
# outside the core.
set keep_outs {}
foreach instance $macros {
  set halo [expr {[[$instance getMaster] getName] eq $sram_master ? $sram_halo : $macro_halo}]
  lassign [box_microns [$instance getBBox]] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] \
    [string map {\\ {}} [$instance getName]]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keep_outs [list {*}[box_microns [$blockage getBBox]] blockage]
  }
}
set intruders 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    continue
  }
  lassign [box_microns [$instance getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    fail "[$instance getName] leaves the core"
    incr intruders
  }
  foreach keep_out $keep_outs {
    lassign $keep_out k0 l0 k1 l1 owner
    if {$x1 > $k0 + 0.001 && $x0 < $k1 - 0.001 && $y1 > $l0 + 0.001 && $y0 < $l1 - 0.001} {
      fail "[$instance getName] stands in the keep-out of $owner"
      incr intruders
      break
    }
  }
  if {$intruders > 20} {
    fail "more cells in keep-outs, not listed"
    break
  }
}

# =============================================================================
# Utilization
# =============================================================================

set area 0.0
foreach instance [$block getInsts] {
  if {[logic_cell $instance]} {
    set area [expr {$area + [cell_area $instance]}]
  }
}
if {$level eq "attn_tile"} {
  set placement_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
} else {
  set boxes {}
  foreach sram $srams {
    lassign $sram name x0 y0 x1 y1
    lappend boxes [list [expr {max($x0 - $sram_halo, $spine_x0)}] [expr {max($y0 - $sram_halo, $core_y0)}] \
      [expr {min($x1 + $sram_halo, $spine_x1)}] [expr {min($y1 + $sram_halo, $core_y1)}]]
  }
  set placement_area [expr {($spine_x1 - $spine_x0) * ($core_y1 - $core_y0) - [union_area $boxes]}]
}
set utilization [expr {100.0 * $area / $placement_area}]
puts [format "utilization %.1f%%" $utilization]

# A final DEF holds the tree, port buffers and hold cells, which the ceiling
# of placement leaves out. A metal-only ECO keeps the cells of its start,
# whose placed layout is held to the ceiling.
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "final"} {
  puts "note: the final utilization is reported, not judged"
} elseif {$utilization > $utilization_ceiling} {
  fail [format "utilization %.1f%% above the ceiling of %.1f%%" $utilization $utilization_ceiling]
}

# =============================================================================
# Scan chains
# =============================================================================

# Drivers are traced back through buffers, inverters and clock gates to the
# port that feeds them.
proc source_port {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Unused spare flops lie on no chain. The spare section below holds them. A
# spare flop that a fix has put into use is a register of the design and
# must sit on a chain.
proc is_spare {instance} {
  regexp {^spare_c[0-9]+_} [$instance getName]
}

# A spare is in use once a fix has moved one of its inputs to a net other
# than the tie nets of its own cluster (a flop's clock aside) or joined its
# output to a load. An open input is a fault, not a use.
proc spare_used {instance} {
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} [string map {\\ {}} [$instance getName]] -> cluster kind]
      || $kind eq "tie"} {
    return 0
  }
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 1
      }
    } elseif {!($kind eq "flop" && [$mterm getName] eq "CLK") &&
              ![regexp "^spare_${cluster}_low_\\d+\$" [$net getName]]} {
      return 1
    }
  }
  return 0
}

# A register named in scan_off_chain stays a plain flop on purpose.
proc off_chain {instance} {
  set name [string map {\\ {}} [$instance getName]]
  foreach pattern $::scan_off_chain {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set flops {}
set kept 0
foreach instance [$block getInsts] {
  if {[is_spare $instance] && ![spare_used $instance]} {
    continue
  }
  if {[string match {SDFH*} [[$instance getMaster] getName]]} {
    lappend flops $instance
  } elseif {[string match {DFF*} [[$instance getMaster] getName]] && [off_chain $instance]} {
    incr kept
  } elseif {[string match {DFF*} [[$instance getMaster] getName]]} {
    fail "[$instance getName] is no scan flop"
  }
}
if {$kept != [llength $scan_off_chain]} {
  fail "$kept plain flops kept off the chains, [llength $scan_off_chain] named in scan_off_chain"
}

foreach flop $flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne $scan_enable_port} {
    fail "[$flop getName] takes its scan enable from elsewhere than $scan_enable_port"
  }
}

proc sync_first_stage {name} {
  foreach pattern $::scan_sync_first {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Repair may have put buffers or inverters into a chain, so each hop is
# followed through them to the next scan input or the scan output port.
proc scan_loads {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      if {[string match {SDFH*} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list flop $instance]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

set visited [dict create]
set lengths [dict create]
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      fail "chain from $scan_in breaks after $length flops"
      break
    }
    set reached [scan_loads $net]
    if {[list port $scan_out] in $reached} {
      break
    }
    set next [lmap entry $reached {expr {[lindex $entry 0] eq "flop" ? [lindex $entry 1] : [continue]}}]
    if {[llength $next] != 1} {
      fail "chain from $scan_in reaches [llength $next] scan inputs after $length flops"
      break
    }
    set next [lindex $next 0]
    set name [$next getName]
    if {[dict exists $visited $name]} {
      fail "$name lies on two chains or a loop"
      break
    }
    dict set visited $name 1
    set flop_clock [source_port [[$next findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      fail "[string map {\\ {}} $name] on the $clock chain from $scan_in is clocked by $flop_clock"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$last ne "" && [sync_first_stage [string map {\\ {}} [$last getName]]]} {
    fail "chain from $scan_in ends on a synchronizer's first stage"
  }
  dict lappend lengths $clock $length
  puts [format "chain %-12s %-12s %-9s %6d flops" $scan_in $scan_out $clock $length]
}

if {[dict size $visited] != [llength $flops]} {
  fail "[expr {[llength $flops] - [dict size $visited]}] scan flops lie on no chain"
}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 2} {
    fail "chains on $clock differ by $spread flops"
  }
}

# Every scan port pair carries one chain: the level's own and two for each
# tile.
set tile_chains 0
foreach {pattern per_block} $scan_block_chains {
  foreach instance $macros {
    if {[string match $pattern [string map {\\ {}} [$instance getName]]]} {
      incr tile_chains $per_block
    }
  }
}
set scan_ports [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in*} [$bterm getName]] ? 1 : [continue]}}]]
puts "chains: [llength $scan_chains] own, $tile_chains in tiles, $scan_ports scan inputs"
if {[llength $scan_chains] + $tile_chains != $scan_ports} {
  fail "[expr {[llength $scan_chains] + $tile_chains}] chains for $scan_ports scan inputs"
}

# Chains of each tile reach the top's ports 2t and 2t + 1.
foreach {pattern per_block} $scan_block_chains {
  foreach instance $macros {
    set name [string map {\\ {}} [$instance getName]]
    if {![string match $pattern $name]} {
      continue
    }
    regexp {\[([0-9]+)\]} $name -> tile
    for {set bit 0} {$bit < $per_block} {incr bit} {
      foreach port {scan_in scan_out} {
        set top_port "$port\[[expr {$per_block * $tile + $bit}]\]"
        set net [[$instance findITerm "$port\[$bit\]"] getNet]
        if {$net eq "NULL"} {
          fail "$name $port\[$bit\] is open"
        } elseif {$port eq "scan_in" && [source_port $net] ne $top_port} {
          fail "$name $port\[$bit\] is not fed from $top_port"
        } elseif {$port eq "scan_out" && [list port $top_port] ni [scan_loads $net]} {
          fail "$name $port\[$bit\] does not reach $top_port"
        }
      }
    }
  }
}

# =============================================================================
# Spare cells
# =============================================================================

set kind_cells  [dict create]
set kind_counts [dict create]
foreach {kind cell count} $spare_kinds {
  dict set kind_cells $kind $cell
  dict set kind_counts $kind $count
}
set clock_ports [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]]

proc plain_name {instance} {
  string map {\\ {}} [$instance getName]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc is_register {instance} {
  regexp {^(SDF|DFF)} [[$instance getMaster] getName]
}

# Cluster and kind of a spare or tie, {} for any other cell
proc spare_of {instance} {
  if {[regexp {^spare_(c[0-9]+)_([a-z0-9]+)_([0-9]+)$} [plain_name $instance] -> cluster kind index]} {
    return [list $cluster $kind $index]
  }
  return {}
}

# Port and gating of a clock net, traced back through buffers, inverters
# and clock gates; {} where no clock port drives it
proc clock_root {net} {
  set gated 0
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1} {
      return {}
    }
    set master [[[lindex $drivers 0] getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set input CLK
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input A
    } else {
      return {}
    }
    set net [[[lindex $drivers 0] findITerm $input] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# A spare flop's clock is a clock port's net before the tree, and after it a
# leaf that an ungated buffer drives and that reaches only clock pins of
# registers. The reason is returned where it is neither.
proc spare_clock_fault {net} {
  global clock_ports
  if {$net eq "NULL"} {
    return "is open"
  }
  set name [$net getName]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $clock_ports} {
      return ""
    }
  }
  set root [clock_root $net]
  if {![llength $root] || [lindex $root 0] ni $clock_ports} {
    return "is on $name, which no clock port drives"
  }
  if {[lindex $root 1]} {
    return "is on $name, behind a clock gate"
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![string match BUF* [[$instance getMaster] getName]]} {
        return "is on $name, driven by [pin_name $iterm], no clock buffer"
      }
      continue
    }
    if {![is_register $instance] || [[$iterm getMTerm] getName] ne "CLK"} {
      return "is on $name, which also reaches [pin_name $iterm]"
    }
    if {![llength [spare_of $instance]]} {
      incr registers
    }
  }
  if {!$registers} {
    return "is on $name, which clocks no register of the design"
  }
  return ""
}

# Spares and ties by cluster
set spare_table [dict create]
set cluster_kinds [dict create]
set flop_clocks [dict create]
set ties {}
set used {}
set used_clusters [dict create]
set spare_area 0.0
foreach instance [$block getInsts] {
  if {![is_spare $instance]} {
    continue
  }
  set name [plain_name $instance]
  set spare [spare_of $instance]
  if {![llength $spare]} {
    fail "$name is not named spare_cNN_KIND_I"
    continue
  }
  lassign $spare cluster kind index
  set master [[$instance getMaster] getName]
  if {$kind eq "tie"} {
    set cell $spare_tie_cell
    lappend ties $instance
  } elseif {[dict exists $kind_cells $kind]} {
    set cell [dict get $kind_cells $kind]
  } else {
    fail "$name is of no spare kind in the settings"
    continue
  }
  if {$master ne $cell} {
    fail "$name is $master, not $cell"
  }
  if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$instance getPlacementStatus], not fixed"
  }
  dict update cluster_kinds $cluster kinds {
    dict incr kinds $kind
  }
  dict update spare_table $kind entry {
    dict set entry cell $master
    dict incr entry count
    dict lappend entry areas [cell_area $instance]
  }
  set spare_area [expr {$spare_area + [cell_area $instance]}]
  if {$kind eq "tie"} {
    continue
  }

  # A used spare keeps its kind, cell and place. Its connections belong to
  # the fix, and a used flop is held to its chain above.
  if {[spare_used $instance]} {
    lappend used $name
    dict set used_clusters $cluster 1
    foreach iterm [$instance getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        fail "[pin_name $iterm] of the used spare is open"
      }
    }
    if {$kind eq "flop"} {
      set root [clock_root [[$instance findITerm CLK] getNet]]
      if {[llength $root]} {
        dict lappend flop_clocks $cluster [lindex $root 0]
      }
    }
    continue
  }

  # Inputs on the cluster's ties, the flop's clock on a clock net, outputs
  # open
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [pin_name $iterm]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fail "$pin drives [$net getName], not open"
      }
    } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
      set fault [spare_clock_fault $net]
      if {$fault ne ""} {
        fail "$pin $fault"
      } else {
        dict lappend flop_clocks $cluster [lindex [clock_root $net] 0]
      }
    } elseif {$net eq "NULL"} {
      fail "$pin is open"
    } else {
      set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
      set tie [lindex $drivers 0]
      if {[llength $drivers] != 1 || [lrange [spare_of [$tie getInst]] 0 1] ne [list $cluster tie]} {
        fail "$pin is on [$net getName], no tie net of $cluster"
      }
    }
  }
}

# Each tie drives its own net, which reaches spare inputs of its cluster
# alone.
foreach tie $ties {
  set name [plain_name $tie]
  lassign [spare_of $tie] cluster kind index
  set outputs [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL"} {
    fail "$name drives nothing"
    continue
  }
  set net_name [$net getName]
  if {$net_name ne "spare_${cluster}_low_$index"} {
    fail "$name drives $net_name, not spare_${cluster}_low_$index"
  }
  foreach bterm [$net getBTerms] {
    fail "$net_name reaches port [$bterm getName]"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getInst] ne $tie} {
        fail "$net_name is also driven by [pin_name $iterm]"
      }
      continue
    }
    lassign [spare_of [$iterm getInst]] load_cluster load_kind
    if {$load_cluster ne $cluster || $load_kind in {tie ""} ||
        ($load_kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK")} {
      fail "$net_name reaches [pin_name $iterm]"
      continue
    }
    incr loads
  }
  if {!$loads && ![dict exists $used_clusters $cluster]} {
    fail "$net_name reaches no spare input"
  } elseif {$loads > $spare_tie_fanout} {
    fail "$net_name reaches $loads spare inputs, more than $spare_tie_fanout"
  }
}

# Every cluster holds each kind in the count of the settings. The flop
# count applies to each clock that the cluster's flops take, since a cluster
# among registers of two clocks gets flops on both.
if {![dict size $cluster_kinds]} {
  fail "no spare clusters"
}
if {![dict exists $kind_counts flop]} {
  fail "the settings name no spare flop"
}
set clock_clusters [dict create]
dict for {cluster kinds} $cluster_kinds {
  dict for {kind count} $kind_counts {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$kind eq "flop"} {
      if {!$found} {
        fail "cluster $cluster holds no flop"
      }
      continue
    }
    if {$found != $count} {
      fail "cluster $cluster holds $found $kind, not $count"
    }
  }
  set clocks [expr {[dict exists $flop_clocks $cluster] ? [dict get $flop_clocks $cluster] : {}}]
  foreach clock [lsort -unique $clocks] {
    dict incr clock_clusters $clock
    set found [llength [lsearch -all -exact $clocks $clock]]
    if {$found != [dict get $kind_counts flop]} {
      fail "cluster $cluster holds $found flops on $clock, not [dict get $kind_counts flop]"
    }
  }
}

puts [format "%-10s %-22s %11s %8s %10s" kind cell per_cluster total area_um2]
foreach kind [concat [dict keys $kind_counts] tie] {
  if {[dict exists $spare_table $kind]} {
    set entry [dict get $spare_table $kind]
    set planned [expr {$kind eq "tie" ? "-" : [dict get $kind_counts $kind]}]
    if {$kind eq "flop"} {
      set planned "$planned/clock"
    }
    puts [format "%-10s %-22s %11s %8d %10.2f" $kind [dict get $entry cell] $planned [dict get $entry count] \
      [tcl::mathop::+ {*}[dict get $entry areas]]]
  }
}
puts [format "%-45s %8d" clusters [dict size $cluster_kinds]]
dict for {clock count} $clock_clusters {
  puts [format "%-45s %8d" "clusters with flops on $clock" $count]
}
puts [format "%-45s %8d %10.2f" "spares and ties" \
  [tcl::mathop::+ 0 {*}[lmap entry [dict values $spare_table] {dict get $entry count}]] $spare_area]
puts [format "%-45s %8d" "spares in use" [llength $used]]
foreach name [lsort -dictionary $used] {
  puts "  used $name"
}

finish floorplan
