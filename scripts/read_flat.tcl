# =============================================================================
# read_flat.tcl : top and tile netlists linked flat, at one corner
# =============================================================================

set corner       [string tolower $::env(CORNER)]
set platform     $::env(PLATFORM_DIR)
set top_netlist  $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef     [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set tile_spef    [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : ""}]
set sdc          [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/attn_array.func.sdc"}]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach file [list $top_netlist $tile_netlist $sdc {*}$top_spef {*}$tile_spef] {
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
if {$corner ni {ss tt ff}} {
  puts "FAIL unknown corner $corner"
  exit 1
}
if {($top_spef eq "") != ($tile_spef eq "")} {
  puts "FAIL parasitics are given for one level only"
  exit 1
}

# =============================================================================
# Libraries and netlists
# =============================================================================

set code [string toupper $corner]
foreach vt {LVT SLVT RVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$issue.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $tile_netlist
read_verilog $top_netlist
link_design attn_array

set tiles [get_cells -filter "ref_name == attn_tile" *]
if {[llength $tiles] != 16} {
  puts "FAIL [llength $tiles] tile instances, 16 expected"
  exit 1
}

# =============================================================================
# Parasitics and constraints
# =============================================================================

# A routed layout has its clock tree, so the port budgets count from the
# mean clock arrival, as sign-off times them.
set routed [expr {$top_spef ne ""}]
if {$routed} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  set ::clock_tree_built 1

  # Every loaded net must carry its wires. A driver without parasitics and
  # without a load (the spare output of an adder cell) is no fault.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set kind ""
  set missing 0
  set partial 0
  foreach line [split $annotation \n] {
    if {[regexp {Found ([0-9]+) partially unannotated} $line -> count]} {
      set kind partial
    } elseif {[regexp {Found ([0-9]+) unannotated} $line -> count]} {
      set kind missing
    } elseif {[string trim $line] ne "" && $kind eq "partial"} {
      incr partial
    } elseif {[string trim $line] ne "" && $kind eq "missing"} {
      set pin [get_pins [string trim $line]]
      set net [get_nets -of_objects $pin]
      if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
        incr missing
      }
    }
  }
  if {$missing || $partial} {
    fail "parasitics: $missing loaded nets without wires, $partial nets with loads not joined to their driver"
  }
}

read_sdc $sdc
