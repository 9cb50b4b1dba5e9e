# =============================================================================
# spares.tcl : spare cells and their clocks
# =============================================================================

proc plain_name {instance} {
  string map {\\ {}} [$instance getName]
}

proc is_spare {instance} {
  string match {spare_c*} [$instance getName]
}

proc is_register {instance} {
  regexp {^(SDF|DFF)} [[$instance getMaster] getName]
}

proc spare_flops {} {
  set flops {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[is_spare $instance] && [is_register $instance]} {
      lappend flops $instance
    }
  }
  return $flops
}

proc spare_centre {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =============================================================================
# Clock of a net
# =============================================================================

# A clock net is traced back through buffers, inverters and clock gates to
# its port. The result is {port gated}, gated once a clock gate lies on the
# way; {} for a net that no clock port drives.
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  if {$result eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set upstream [clock_source [$input getNet]]
        if {[llength $upstream]} {
          set result [list [lindex $upstream 0] [expr {[lindex $upstream 1] || [string match ICG* $master]}]]
        }
      }
    }
  }
  set clock_source_of($net) $result
  return $result
}

# =============================================================================
# Spare flops on the tree
# =============================================================================

# Spare flops stay off the nets that the tree builder balances. Before the
# tree they are taken off their clock port's net, and their port is kept.
proc unhook_spare_flops {} {
  set count 0
  foreach flop [spare_flops] {
    set clock [$flop findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      error "spare flop [$flop getName] has no clock"
    }
    set source [clock_source $net]
    if {![llength $source]} {
      error "spare flop [$flop getName] is on [$net getName], which no clock port drives"
    }
    odb::dbStringProperty_create $flop spare_clock [lindex $source 0]
    $flop setDoNotTouch 0
    $clock disconnect
    incr count
  }
  return $count
}

# Once the tree stands, each spare flop joins the nearest leaf net of its
# clock that no clock gate stops, as one more load beside that leaf's
# registers. The tree was balanced without it.
proc hang_spare_flops {} {
  global clock_source_of spare_leaf_reach spare_leaf_buffer
  array unset clock_source_of
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach instance [$block getInsts] {
    if {[is_spare $instance] || ![is_register $instance]} {
      continue
    }
    set net [[$instance findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
      continue
    }
    set source [clock_source $net]
    if {![llength $source] || [lindex $source 1]} {
      continue
    }
    set driver_point {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_point [spare_centre [$iterm getInst]]
      }
    }
    if {$driver_point eq ""} {
      continue
    }
    dict set leaves $net [list [lindex $source 0] {*}$driver_point]
  }

  set hung {}
  foreach flop [spare_flops] {
    set property [odb::dbStringProperty_find $flop spare_clock]
    if {$property eq "NULL"} {
      error "spare flop [$flop getName] has no recorded clock"
    }
    set clock [$property getValue]
    lassign [spare_centre $flop] x y
    set best ""
    set best_distance 0
    dict for {net leaf} $leaves {
      lassign $leaf port leaf_x leaf_y
      if {$port ne $clock} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $clock for spare flop [$flop getName]"
    }
    set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
    set leaf $best

    # A flop farther than the reach from every ungated leaf, as on the top's
    # mid channel, gets a leaf buffer of its own. The buffer stands beside
    # the nearest leaf's driver and shares its input, so that the flop's
    # clock arrives with that leaf's and the leaf's own flops keep their
    # load, and it drives the long wire, so that the flop's clock pin sees
    # the slew of a leaf.
    if {[info exists spare_leaf_reach] && $distance > $spare_leaf_reach} {
      set name "clock_leaf_[plain_name $flop]"
      set master [[ord::get_db] findMaster $spare_leaf_buffer]
      set buffer [odb::dbInst_create $block $master $name]
      set driver [[$best getFirstOutput] getInst]
      set parent NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set parent [$iterm getNet]
        }
      }
      if {$parent eq "NULL"} {
        error "leaf driver [$driver getName] of spare flop [$flop getName] has no input net"
      }
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      odb::dbStringProperty_create $buffer spare_clock $clock
      set leaf $net
    }
    [$flop findITerm CLK] connect $leaf
    $flop setDoNotTouch 1
    lappend hung [list [$flop getName] [$leaf getName] $distance]
  }
  return $hung
}
