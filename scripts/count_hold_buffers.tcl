# =============================================================================
# count_hold_buffers.tcl : hold buffers of one level by the pins they feed
# =============================================================================

source scripts/read_layout.tcl

proc is_spare {instance} {
  regexp {^spare_c[0-9]+_} [$instance getName]
}

# Pin classes at the end of a chain of hold buffers
proc sink_class {iterm} {
  set instance [$iterm getInst]
  set master   [$instance getMaster]
  set pin      [[$iterm getMTerm] getName]
  if {[is_spare $instance]} {
    return "spare"
  }
  if {[$master isBlock]} {
    if {[string match scan_en* $pin]} {
      return "scan_enable"
    }
    if {[string match scan_in* $pin]} {
      return "scan_in"
    }
    return "macro"
  }
  if {[string match SDF* [$master getName]]} {
    return [dict get {D data SE scan_enable SI scan_in CLK clock} $pin]
  }
  return "logic"
}

proc is_hold_buffer {instance} {
  return [string match hold* [$instance getName]]
}

# Classes reached from a net, through further hold buffers
proc net_classes {net} {
  set classes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[is_hold_buffer $instance]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend classes {*}[net_classes [$output getNet]]
        }
      }
    } else {
      lappend classes [sink_class $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend classes "output_port"
  }
  return [lsort -unique $classes]
}

# Each buffer is counted under the net that its chain starts from: scan
# enable's own tree, or the class of the pins that the chain feeds.
set counts [dict create]
set area   [dict create]
set total  0
set spares 0
foreach instance [$block getInsts] {
  if {[is_spare $instance]} {
    incr spares
    continue
  }
  if {![is_hold_buffer $instance]} {
    continue
  }
  incr total
  set classes {}
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set classes [net_classes [$iterm getNet]]
    }
  }
  if {![llength $classes]} {
    set classes unloaded
  }
  set key [join $classes +]
  dict incr counts $key
  if {![dict exists $area $key]} {
    dict set area $key 0.0
  }
  dict set area $key [expr {[dict get $area $key] + [cell_area $instance]}]
}

if {!$total} {
  fail "no hold buffers found"
}
puts [format "%-32s %8s %10s" class buffers area_um2]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-32s %8d %10.2f" $key [dict get $counts $key] [dict get $area $key]]
}
puts [format "%-32s %8d" total $total]
puts [format "%-32s %8d" "spare cells, not counted" $spares]

# Spare inputs stay on their ties, so no hold buffer may reach one.
dict for {key count} $counts {
  if {"spare" in [split $key +]} {
    fail "$count hold buffers reach spare cells ($key)"
  }
}

# The recovery's goal for the level (settings: hold_buffer_goal)
if {![info exists hold_buffer_goal]} {
  fail "flow/$level/settings.tcl sets no hold_buffer_goal"
}
puts [format "%-32s %8d" goal $hold_buffer_goal]
if {$total > $hold_buffer_goal} {
  fail "$total hold buffers, over the goal of $hold_buffer_goal"
}

finish hold_buffers
