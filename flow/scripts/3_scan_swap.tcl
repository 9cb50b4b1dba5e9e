# =============================================================================
# 3_scan_swap.tcl : every flip-flop becomes a scan flip-flop
# =============================================================================

source flow/scripts/load.tcl

read_stage 2_grid
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "$scan_enable_port drives nothing"
}

# =============================================================================
# Swap
# =============================================================================

# DFFHQN and SDFH differ in their pins, so the master cannot be swapped in
# place: each flop is rebuilt under its own name with the same Vt and drive.
proc off_chain {instance} {
  set name [string map {\\ {}} [$instance getName]]
  foreach pattern $::scan_off_chain {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
    continue
  }
  if {[off_chain $instance]} {
    continue
  }
  set master [$db findMaster SDFH$drive]
  if {$master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$instance getName]
  set group [$instance getGroup]
  set nets {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $instance

  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

# =============================================================================
# Checks
# =============================================================================

# Flops with an asynchronous reset, a falling clock edge or a Q output have
# no scan twin here and must not come out of synthesis.
set plain {}
set kept 0
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {[string match {DFFHQN*} $master_name] && [off_chain $instance]} {
    incr kept
  } elseif {[string match {DFF*} $master_name] || [string match {SDFL*} $master_name] ||
      [string match {DHL*} $master_name] || [string match {DLL*} $master_name]} {
    lappend plain "[$instance getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers without scan: [lrange $plain 0 9]"
}
if {$kept != [llength $scan_off_chain]} {
  error "$kept registers kept off the chains, [llength $scan_off_chain] named in scan_off_chain"
}

set report [open $reports/3_scan_swap.rpt w]
puts $report "scan flops swapped  $swapped"
puts $report "kept off the chains $kept"
close $report
puts "scan flops swapped: $swapped, kept off the chains: $kept"

save_stage 3_scan_swap
