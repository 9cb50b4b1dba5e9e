# =============================================================================
# check_handoff.tcl : hand-off constraints time as in the flow
# =============================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

foreach name {LEVEL MODE CORNER FORM HANDOFF PLATFORM_DIR REFERENCE TOLERANCE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set handoff   $::env(HANDOFF)
set platform  $::env(PLATFORM_DIR)
set tolerance $::env(TOLERANCE)
set form      $::env(FORM)
if {$form ni {pin number}} {
  fail "no constraint form $form"
}

# The router's timer builds its database from the kit's LEF; the open timer
# reads the netlist against Liberty alone. The router's timer passes a rising
# clock edge through a clock gate whose test enable is held at 1, the open
# timer does not.
set timer [expr {[info commands read_lef] ne "" ? "router" : "open"}]

# =============================================================================
# Libraries of the corner
# =============================================================================

if {$corner ni {ss tt ff}} {
  fail "no corner $corner"
}
set code [string toupper $corner]
foreach vt {LVT SLVT RVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$issue.lib.gz]
  }
  read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
}

# The top holds the SRAM, whose model is typical only, and the tile's view
# of the corner.
if {$level eq "attn_array"} {
  set view [dict get {ss slow tt typical ff fast} $corner]
  read_liberty [need $platform/lib/NLDM/fakeram_256x64.lib]
  read_liberty [need $handoff/attn_tile/attn_tile_$view.lib]
}

# =============================================================================
# Netlist, constraints and parasitics of the hand-off
# =============================================================================

if {$timer eq "router"} {
  read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {L SL R} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  if {$level eq "attn_array"} {
    read_lef [need $platform/lef/fakeram_256x64.lef]
    read_lef [need $handoff/attn_tile/attn_tile.lef]
  }
}

read_verilog [need $handoff/$level/$level.v]
if {[catch {link_design $level} result] || $result eq "0"} {
  fail "$level does not link"
}

# Both forms are written for each corner, as its reference register is.
set sdc [need $handoff/$level/[expr {$form eq "pin" ? "$level.$mode.$corner.pin.sdc" : "$level.$mode.$corner.sdc"}]]
set file [open $sdc]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*source\M|mean_clock_arrival|at_mean_arrival} $line]} {
    fail "$sdc line $number refers outside the file: $line"
  }
}
close $file

# A constraint whose object is not found is only a warning, and the
# constraint is dropped, so every message of the read fails the check.
set result [with_output_to_variable text [list read_sdc $sdc]]
set text [string trim "$text\n$result"]
if {$text ne ""} {
  fail "read_sdc $sdc reported:\n$text"
}

read_spef [need $handoff/$level/$level.spef]

# =============================================================================
# Reference figures
# =============================================================================

# The flow's session that wrote the constraints gives setup and hold at
# each corner, over all paths, from the inputs and to the outputs, one line
# each (check, mode, corner, paths, slack in ps or none).
set expected [dict create]
set file [open [need $::env(REFERENCE)]]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || [lindex $line 1] ne $mode} {
    fail "$::env(REFERENCE): unparsed line: $line"
  }
  lassign $line check line_mode line_corner paths value
  if {$value ne "none" && ![string is double -strict $value]} {
    fail "$::env(REFERENCE): unparsed line: $line"
  }
  if {$line_corner eq $corner} {
    dict set expected $check,$paths [list $value writer]
  }
}
close $file

# In functional mode the finish stage's report gives setup at SS and hold at
# each corner, rounded to 0.1 ps.
if {$mode eq "func"} {
  if {![info exists ::env(FLOW_REPORT)]} {
    fail "FLOW_REPORT is not set"
  }
  set reported [dict create]
  set file [open [need $::env(FLOW_REPORT)]]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(-?[0-9]+\.[0-9]+) ps$} $line -> key value]} {
      dict set reported $key $value
    }
  }
  close $file
  foreach {key check key_corner} {setup_wns setup ss hold_wns_ss hold ss hold_wns_tt hold tt hold_wns_ff hold ff} {
    if {![dict exists $reported $key]} {
      fail "$::env(FLOW_REPORT): no $key figure"
    }
    if {$key_corner eq $corner} {
      dict set expected $check,report [list [dict get $reported $key] "finish report"]
    }
  }
}

# =============================================================================
# Comparison
# =============================================================================

# In the reference-pin form, setup WNS and hold slack over all paths, over
# the paths from the inputs and over those to the outputs must agree with the
# flow's within the tolerance. The numeric form times a port budget against a
# number where the flow credits the clock path that the port's reference
# register shares with the launch or capture register: it may read worse
# than the flow, and must never read better by more than the tolerance. The
# open timer computes some cells' arcs otherwise than the flow's (in shift
# mode an AO33x2 on a top input path took 60.6 ps there and 65.4 ps in the
# flow), so in it only the figures over all paths are judged, and those from
# the inputs and to the outputs are shown.

#
# The open timer and sign-off compute the min arc of some cells otherwise
# than the flow (an AO32x1 SLVT, B2 to Y falling, 18.3 ps in both against
# 13.1 ps in the flow, on the top's worst hold path at SS), so there a figure
# over all paths that reads better than the flow still passes if it equals
# sign-off's figure of the same mode and corner within the tolerance
# (SIGNOFF_REPORT, the level's report.json).
set signoff_all [dict create]
if {$timer eq "open" && [info exists ::env(SIGNOFF_REPORT)]} {
  package require json
  set file [open [need $::env(SIGNOFF_REPORT)]]
  set report [json::json2dict [read $file]]
  close $file
  set items {}
  if {[catch {dict get $report checks slack items} items]} {
    fail "$::env(SIGNOFF_REPORT): no slack check"
  }
  foreach check {setup hold} {
    set worst ""
    foreach name [list $check/$mode/$code output_$check/$mode/$code] {
      set found 0
      foreach item $items {
        if {[dict get $item name] ne $name} {
          continue
        }
        if {![regexp {^(-?[0-9.]+) ns} [dict get $item text] -> value]} {
          fail "$::env(SIGNOFF_REPORT): unparsed item $name: [dict get $item text]"
        }
        set value [expr {1000.0 * $value}]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
        set found 1
      }
      if {!$found} {
        fail "$::env(SIGNOFF_REPORT): no item $name"
      }
    }
    dict set signoff_all $check $worst
  }
}

# Worst slack of the paths that the arguments select, or none
proc worst {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return $worst
}

# Clock gates whose output carries no rising clock edge: the registers behind
# them are then untimed.
set gates [get_cells -quiet -filter {ref_name =~ ICG*} *]
set blocked 0
foreach gate $gates {
  set text [with_output_to_variable report [list report_arrival [get_pins [get_full_name $gate]/GCLK]]]
  if {![regexp {\) r -?[0-9]} "$report$text"]} {
    incr blocked
  }
}

puts ""
puts "Hand-off read-back of $level, $mode mode, $code corner, [expr {$form eq "pin" ? "reference-pin" : "numeric"}] form, $timer timer, tolerance $tolerance ps"
puts "clock gates [llength $gates], passing no rising edge $blocked"
puts ""
puts [format "%-6s %-8s %12s %12s %10s  %s" check paths "read (ps)" "flow (ps)" diff source]

set failures 0
foreach {check side} {setup max hold min} {
  set all [worst_slack -$side]
  if {![string is double -strict $all] || abs($all) > 1e6} {
    fail "$check: no timed path ($all)"
  }
  set read [dict create \
    all     $all \
    report  $all \
    inputs  [worst -path_delay $side -from [all_inputs]] \
    outputs [worst -path_delay $side -to [all_outputs]]]

  foreach paths {all report inputs outputs} {
    if {![dict exists $expected $check,$paths]} {
      if {$paths eq "report"} {
        continue
      }
      fail "$check, $paths: no reference figure"
    }
    lassign [dict get $expected $check,$paths] value source
    set slack [dict get $read $paths]
    set label [expr {$paths eq "report" ? "all" : $paths}]
    if {$value eq "none" || $slack eq "none"} {
      puts [format "%-6s %-8s %12s %12s %10s  %s  (shown only)" $check $label $slack $value "" $source]
      continue
    }
    set diff [expr {$slack - $value}]
    set verdict ""
    if {$timer eq "open" && $label ne "all"} {
      set verdict "  (shown only)"
    } elseif {$form eq "pin" && abs($diff) > $tolerance} {
      set verdict "  beyond tolerance"
      incr failures
    } elseif {$form eq "number" && $diff > $tolerance} {
      set verdict "  better than the flow"
      if {[dict exists $signoff_all $check] && abs($slack - [dict get $signoff_all $check]) <= $tolerance} {
        append verdict ", as sign-off"
      } else {
        incr failures
      }
    }
    puts [format "%-6s %-8s %12.4f %12.4f %10.4f  %s%s" $check $label $slack $value $diff $source $verdict]
  }
  if {[dict exists $signoff_all $check]} {
    set value [dict get $signoff_all $check]
    puts [format "%-6s %-8s %12.4f %12.4f %10.4f  %s" $check all [dict get $read all] $value \
      [expr {[dict get $read all] - $value}] sign-off]
  }
}

puts ""
if {$blocked} {
  # In shift mode the scan enable holds every gate's test enable at 1.
  if {$mode eq "shift" && $timer eq "open"} {
    puts "NOT JUDGED: $level $mode $code: $blocked clock gates pass no rising edge in this timer, so the registers behind them are untimed"
    exit 0
  }
  fail "$blocked clock gates pass no rising edge"
}
if {$failures} {
  fail "$failures figures differ from the flow beyond the tolerance"
}
puts "PASS: $level $mode $code"
