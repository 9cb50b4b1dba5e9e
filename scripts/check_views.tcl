# =============================================================================
# check_views.tcl : top abstract and timing views read back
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

foreach name {HANDOFF PLATFORM_DIR WORK} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set handoff  $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set work     $::env(WORK)
set design   attn_array
set views    {slow typical fast}

# =============================================================================
# Abstract
# =============================================================================

read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
read_lef [need $handoff/$design/$design.lef]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
  fail "$design is a [$master getType] of $width x $height um"
}

set lef_pins [dict create]
set supplies {}
set layers [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName] ([$mterm getSigType])"
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
set blockages [dict create]
foreach box [$master getObstructions] {
  dict incr blockages [[$box getTechLayer] getName]
}

puts ""
puts "Abstract $design.lef"
puts [format "  %-22s %s" class [$master getType]]
puts [format "  %-22s %.3f x %.3f um" size $width $height]
puts [format "  %-22s %d" "signal pins" [dict size $lef_pins]]
foreach direction {input output inout} {
  set count [llength [lsearch -all [dict values $lef_pins] $direction]]
  puts [format "  %-22s %d" "  $direction" $count]
}
puts [format "  %-22s %s" "supply pins" [join $supplies ", "]]
puts [format "  %-22s %s" "pin shapes by layer" $layers]
puts [format "  %-22s %s" "blockages by layer" $blockages]
if {![dict size $lef_pins] || ![llength $supplies]} {
  fail "$design.lef lacks signal or supply pins"
}

# =============================================================================
# Timing views
# =============================================================================

define_corners {*}$views
foreach view $views {
  read_liberty -corner $view [need $handoff/$design/${design}_$view.lib]
}

set failures 0
foreach view $views {
  set cell [get_lib_cells -quiet ${design}_$view/$design]
  if {$cell eq ""} {
    fail "${design}_$view.lib holds no cell $design in a library ${design}_$view"
  }
  set lib_pins [dict create]
  set buses 0
  set clocks {}
  foreach pin [get_lib_pins ${design}_$view/$design/*] {
    if {[$pin is_bus]} {
      incr buses
      continue
    }
    dict set lib_pins [get_name $pin] [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }

  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend turned "$name ($direction, [dict get $lib_pins $name])"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      lappend extra $name
    }
  }

  puts ""
  puts "Timing view ${design}_$view.lib"
  puts [format "  %-22s %.1f um2" area [get_property $cell area]]
  puts [format "  %-22s %d in %d buses" "pins" [dict size $lib_pins] $buses]
  puts [format "  %-22s %s" "clock pins" [join [lsort $clocks] ", "]]
  puts [format "  %-22s %d" "not in the abstract" [llength $extra]]
  puts [format "  %-22s %d" "missing" [llength $missing]]
  puts [format "  %-22s %d" "other direction" [llength $turned]]
  foreach list {extra missing turned} {
    foreach name [lrange [set $list] 0 9] {
      puts "    $list: $name"
    }
  }
  if {[llength $missing] || [llength $extra] || [llength $turned] || ![llength $clocks]} {
    incr failures
  }
}

# =============================================================================
# Wrapper netlist
# =============================================================================

# One port per bus or scalar of the abstract, tied straight to the block
set widths [dict create]
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 0]) : $index}]
    dict set widths $base [list $high $direction]
  } else {
    dict set widths $name [list "" $direction]
  }
}

file mkdir $work
set wrapper $work/${design}_wrapper.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join [lsort [dict keys $widths]] {, }]);"
foreach name [lsort [dict keys $widths]] {
  lassign [dict get $widths $name] high direction
  set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
  puts $file "  $direction $range$name;"
}
set connections [lmap name [lsort [dict keys $widths]] {format ".%s(%s)" $name $name}]
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
if {[catch {link_design ${design}_wrapper} result] || $result eq "0"} {
  fail "the wrapper does not link"
}

set instance [get_cells u_block]
set open 0
set bits 0
foreach pin [get_pins u_block/*] {
  incr bits
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    incr open
  }
}

puts ""
puts "Wrapper ${design}_wrapper"
puts [format "  %-22s %s" "instance" "[get_full_name $instance] of [get_property $instance ref_name]"]
puts [format "  %-22s %d" "pins" $bits]
puts [format "  %-22s %d" "unconnected" $open]
if {$bits != [dict size $lef_pins] || $open} {
  incr failures
}

puts ""
if {$failures} {
  fail "$failures views disagree with the abstract"
}
puts "PASS: $design abstract and timing views"
