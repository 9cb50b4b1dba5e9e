# =============================================================================
# eco.tcl : STATUS.HELD on the routed top of release 1.0
# =============================================================================

set corners {ss ff}
source flow/scripts/load.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
set_mode func
read_constraints
read_sdc -mode shift $shift_hold_sdc
define_scene ss_shift -mode shift -liberty [corner_libraries ss]
define_scene ff_shift -mode shift -liberty [corner_libraries ff]
set_mode func

set db    [ord::get_db]
set block [ord::get_db_block]
set log   [open $reports/eco.rpt w]

# =============================================================================
# Start cells and nets
# =============================================================================

# Fill cells have no function and are placed again at the end.
remove_fillers

set start_status [dict create]
foreach instance [$block getInsts] {
  dict set start_status [$instance getName] [$instance getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts $log "start: [dict size $start_status] cells, [dict size $start_nets] nets, fill removed"

global_route -start_incremental

# =============================================================================
# Edits
# =============================================================================

proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set instance [$block findInst $candidate]
    if {$instance ne "NULL"} {
      return $instance
    }
  }
  error "no cell $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

set touched [dict create]
set changed [dict create]
set added {}
set output_net [dict create]

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# The net that a copied cell or a new register drives, made on first use
proc driven_net {instance pin} {
  global output_net
  set key "[$instance getName]/$pin"
  if {![dict exists $output_net $key]} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "eco_held_net_[dict size $output_net]"]
    [$instance findITerm $pin] connect $net
    dict set output_net $key $net
    touch $net
  }
  return [dict get $output_net $key]
}

# Flops of the patched netlist become scan flops, as in the rest of the top
proc eco_register {name master} {
  global db block added
  set instance [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
  lappend added $instance
}

proc eco_cell {name master} {
  global db block added
  set instance [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$instance eq "NULL"} {
    error "cell $name of $master not created"
  }
  lappend added $instance
}

proc eco_connect {name pin source} {
  global dead_candidates
  set instance [find_instance $name]
  lassign $source kind what output
  switch $kind {
    net      { set net [find_net $what]; lappend ::cut_loads [list $instance $pin $net] }
    copy     { set net [driven_net [find_instance $what] $output] }
    register { set net [driven_net [find_instance $what] $output] }
    default  { error "no constant is expected in the cone ($name/$pin)" }
  }
  set iterm [$instance findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    dict set ::changed [$old getName] 1
    lappend dead_candidates $old
  }
  $iterm connect $net
  touch $net
}

set dead_candidates {}
set cut_loads {}
source $::env(EDITS)

# =============================================================================
# Dead logic
# =============================================================================

# Gates of the old cones that now drive nothing go, back to the registers.
set removed {}
while {[llength $dead_candidates]} {
  set dead_candidates [lassign $dead_candidates net]
  if {[catch {$net getName}]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        touch $input
        lappend dead_candidates $input
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts $log "removed: [llength $removed]"
foreach line $removed {
  puts $log "  $line"
}

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the start cells that share its nets,
# and the legalizer moves it alone: every start cell is locked.
proc neighbours {instance} {
  set points {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $instance && [$cell getPlacementStatus] ne "NONE"} {
        lappend points [$cell getLocation]
      }
    }
  }
  return $points
}

foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] in {PLACED FIRM}} {
    $instance setPlacementStatus LOCKED
  }
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach instance $added {
    set points [neighbours $instance]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $instance setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $instance setPlacementStatus PLACED
  }
}
foreach instance $added {
  if {[$instance getPlacementStatus] eq "NONE"} {
    error "[$instance getName] has no placed neighbour"
  }
}
detailed_placement
check_placement

# =============================================================================
# Taps
# =============================================================================

# A start net that a new cell reads from far away gets a buffer beside its
# driver, so that the long new wire loads the start net with one small pin.
# The HELD term reads seq_ready at the north end of the spine from the ring
# slice at the south end, and seq_ready is also a port.
set tap_distance [ord::microns_to_dbu 30.0]
set taps [dict create]
foreach load $cut_loads {
  lassign $load instance pin net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] dx dy
  lassign [$instance getLocation] lx ly
  if {abs($dx - $lx) + abs($dy - $ly) <= $tap_distance} {
    continue
  }
  set key [$net getName]
  if {![dict exists $taps $key]} {
    set index [dict size $taps]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco_held_tap_$index]
    set tapped [odb::dbNet_create $block eco_held_tap_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tapped
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    touch $tapped
    dict set taps $key $tapped
    puts $log "tap: [$net getName] from [$driver getName] by eco_held_tap_$index"
  }
  set iterm [$instance findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $taps $key]
}
if {[dict size $taps]} {
  detailed_placement
  check_placement
}

# =============================================================================
# Scan
# =============================================================================

# The new flops join the ring_clk chain ahead of the ring_clk flop nearest to
# their mean place, and take its clock leaf and scan enable.
set flops [lmap instance $added {expr {[string match SDFH* [[$instance getMaster] getName]] ? $instance : [continue]}}]
if {[llength $flops]} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set nearest ""
  set best 1e18
  foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]] || $instance in $flops} {
      continue
    }
    set clock [[$instance findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *ring_clk* [$clock getName]]} {
      continue
    }
    lassign [$instance getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $instance
    }
  }
  if {$nearest eq ""} {
    error "no ring_clk flop in the layout"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  set chain_net [[$nearest findITerm SI] getNet]
  puts $log "scan: [llength $flops] flops ahead of [$nearest getName] on [$clock_net getName]"
  [$nearest findITerm SI] disconnect
  touch $chain_net
  dict set changed [$chain_net getName] 1
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $chain_net
    set chain_net [driven_net $flop QN]
    puts $log "  [$flop getName]"
  }
  [$nearest findITerm SI] connect $chain_net
  touch $clock_net
  touch $enable_net
  touch $chain_net
}

# =============================================================================
# Repair
# =============================================================================

# Only the new cells, the new nets and the start nets that lost a pin may
# change. Start nets that only gained a load, such as the clock leaf, the scan
# enable and the signals that the copied cones read, are kept as they are.
set kept {}
foreach instance [$block getInsts] {
  if {[dict exists $start_status [$instance getName]]} {
    $instance setDoNotTouch 1
    lappend kept $instance
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![dict exists $changed [$net getName]]
      && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

proc figures {label} {
  global log
  puts $log [format "%-12s setup %8.1f ps  hold ss %8.1f  hold ff %8.1f  shift hold ss %8.1f  ff %8.1f" $label \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
    [worst_slack -min -scene ss_shift] [worst_slack -min -scene ff_shift]]
  flush $log
}
figures placed

set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
foreach instance [$block getInsts] {
  if {![dict exists $start_status [$instance getName]] && $instance ni $added} {
    lappend added $instance
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
figures repaired
puts $log "repair added [expr {[llength [$block getInsts]] - $before}] cells"

foreach object $kept {
  $object setDoNotTouch 0
}

# =============================================================================
# Detailed route
# =============================================================================

file delete $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -or_seed $route_seed -verbose 1

set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $markers]]
  close $markers
}
puts $log [format "%-18s %10d" route_violations $violations]
puts $log [format "%-18s %10d" antenna_nets $antennas]

# =============================================================================
# Fill and final views
# =============================================================================

foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $start_status $name]} {
    $instance setPlacementStatus [dict get $start_status $name]
  }
}
filler_placement $fill_cells
global_connect
check_placement

puts $log "added: [llength $added]"
set names [open $reports/eco_cells.txt w]
foreach instance $added {
  puts $log "  [$instance getName] [[$instance getMaster] getName] [$instance getLocation]"
  puts $names [string map {\\ {}} [$instance getName]]
}
close $names
puts $log "nets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $log "  $name"
}

save_stage 10_eco
set final $results/final
file mkdir $final
write_db  $final/$design.odb
write_def $final/$design.def
file copy -force $::env(SDC) $final/$design.sdc
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $final/$design.spef
}

set report [open $reports/9_finish.rpt w]
puts $report [format "%-18s %10.1f ps" setup_wns [worst_slack -max -corner ss]]
puts $report [format "%-18s %10.1f ps" setup_tns [total_negative_slack -max -corner ss]]
puts $report [format "%-18s %10.1f ps" hold_wns_ss [worst_slack -min -corner ss]]
puts $report [format "%-18s %10.1f ps" hold_wns_ff [worst_slack -min -corner ff]]
puts $report [format "%-18s %10.1f ps" hold_tns_ff [total_negative_slack -min -corner ff]]
close $report
figures final
close $log

report_checks -path_delay max -corner ss -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $reports/eco_hold.rpt
report_checks -path_delay max -corner ss -digits 1 -through [get_pins eco_held_*/*] >> $reports/eco_setup.rpt

if {$violations} {
  error "$violations routing violations left, see $reports/eco_drc.rpt"
}
