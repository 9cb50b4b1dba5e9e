# =============================================================================
# 5_scan_stitch.tcl : scan chains stitched by location
# =============================================================================

source flow/scripts/load.tcl

read_stage 4_global_place
read_constraints

set block [ord::get_db_block]

# =============================================================================
# Clock of every scan flop
# =============================================================================

# A flop's clock is traced back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_of_net($start) [$bterm getName]
        return $clock_of_net($start)
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      error "clock net [$net getName] is driven by [$driver getName], which passes no clock"
    }
    set net $input
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($start)
}

set flops_of_clock [dict create]
foreach instance [$block getInsts] {
  if {![string match {SDFH*} [[$instance getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$instance findITerm CLK] getNet]]
  dict lappend flops_of_clock $clock $instance
}

# =============================================================================
# Order by location
# =============================================================================

# Flops are visited in columns of fixed width, up one column and down the
# next, and the path is cut into chains of equal length. Each chain is then
# close to its neighbours' and wires stay short.
proc serpentine {instances} {
  global scan_column_width
  set width [ord::microns_to_dbu $scan_column_width]
  set keyed {}
  foreach instance $instances {
    lassign [$instance getLocation] x y
    set column [expr {$x / $width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $instance]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# =============================================================================
# Stitch
# =============================================================================

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The scan output port is taken off its constant in the netlist and joined
# to the last flop's QN. SDFH has only QN, so the chain inverts from flop to
# flop.
proc stitch {flops scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set bterm [[ord::get_db_block] findBTerm $scan_out]
  set constant [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$constant ne "NULL"} {
    remove_if_unloaded $constant
  }
}

# A tie net that loses its last load goes, with its tie cell.
proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {[string match {TIE*} [[$driver getMaster] getName]]} {
      set used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

proc sync_first_stage {instance} {
  global scan_sync_first
  foreach pattern $scan_sync_first {
    if {[string match $pattern [string map {\\ {}} [$instance getName]]]} {
      return 1
    }
  }
  return 0
}

proc pin_distance {instance port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  lassign [$instance getLocation] x y
  expr {abs([$box xMin] + [$box xMax] - 2 * $x) / 2 + abs([$box yMin] + [$box yMax] - 2 * $y) / 2}
}

set report [open $reports/5_scan_stitch.rpt w]
puts $report [format "%-10s %-14s %-14s %8s  %s" clock scan_in scan_out flops last]

dict for {clock flops} $flops_of_clock {
  set chains [lmap chain $scan_chains {expr {[lindex $chain 0] eq $clock ? $chain : [continue]}}]
  if {![llength $chains]} {
    error "[llength $flops] flops on $clock and no chain for it"
  }
  set ordered [serpentine $flops]
  set count [llength $chains]
  set total [llength $ordered]
  set index 0
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # The last flop drives its scan output in the functional mode too, under
    # that port's budget, so the chain ends at whichever end of its stretch
    # lies nearer the port.
    if {[pin_distance [lindex $members 0] $scan_out] < [pin_distance [lindex $members end] $scan_out]} {
      set members [lreverse $members]
    }

    # A synchronizer's first stage may go metastable, so it never ends a
    # chain: the nearest earlier flop that is no such stage moves to the end.
    set swap [expr {[llength $members] - 1}]
    while {$swap >= 0 && [sync_first_stage [lindex $members $swap]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "chain $scan_in holds only synchronizer stages"
    }
    set last_flop [lindex $members $swap]
    set members [linsert [lreplace $members $swap $swap] end $last_flop]

    stitch $members $scan_in $scan_out
    puts $report [format "%-10s %-14s %-14s %8d  %s" $clock $scan_in $scan_out \
      [llength $members] [[lindex $members end] getName]]
    incr index
  }
}

# =============================================================================
# Hardened blocks
# =============================================================================

# Ports that reach a net through buffers and inverters, either way
proc buffered_ports {net} {
  set ports {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]} {
        continue
      }
      foreach other [$instance getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $ports
}

# Chains inside a tile run from its scan_in[k] to its scan_out[k], which the
# netlist must join to the top's ports of index (chains per tile) t + k.
foreach {pattern per_block} $scan_block_chains {
  set blocks 0
  foreach instance [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$instance getName]]]} {
      continue
    }
    incr blocks
    regexp {\[([0-9]+)\]} [string map {\\ {}} [$instance getName]] -> tile
    for {set bit 0} {$bit < $per_block} {incr bit} {
      foreach port {scan_in scan_out} {
        set top_port "$port\[[expr {$per_block * $tile + $bit}]\]"
        set net [[$instance findITerm "$port\[$bit\]"] getNet]
        if {$net eq "NULL" || $top_port ni [buffered_ports $net]} {
          error "[$instance getName] $port\[$bit\] does not reach $top_port"
        }
      }
    }
    puts $report [format "%-10s %-30s %d chains" block [$instance getName] $per_block]
  }
  if {!$blocks} {
    error "no instance matches $pattern"
  }
}

close $report
save_stage 5_scan_stitch
