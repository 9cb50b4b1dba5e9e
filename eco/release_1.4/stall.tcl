# =============================================================================
# stall.tcl : ECO 2, metal-only STATUS.STALL on the 1.3 top
# =============================================================================

# The stage runs in three sessions of the layout tool, which this script
# starts itself (ECO_PHASE): the edits on the 1.3 top, the route of the
# changed nets in a scratch copy where every other wire is held, and the
# final database: the 1.3 database with the same edits and the spliced wires
# of the changed nets.

set script   [file normalize [info script]]
set phase    [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "main"}]
set results  $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set work     $results/eco
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $work $results/final $results/reports $results/logs

source $::env(EDITS)

proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/attn_tile/views/attn_tile.lef
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# =============================================================================
# Wiring of a DEF net statement, element by element
# =============================================================================

# A net's routing is split into elements: a segment between two points, a
# via at a point and a patch at a point, each written as a path of its own
# with absolute coordinates. The stage keeps the 1.3 elements as they are and
# only adds or removes whole elements.
proc routing_elements {routing} {
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
  set elements {}
  set layer ""
  set taper ""
  set x ""
  set y ""
  set count [llength $tokens]
  for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    switch -regexp -- $token {
      {^\+$} {
        continue
      }
      {^(ROUTED|NEW)$} {
        set layer [lindex $tokens [incr index]]
        set taper ""
        set x ""
        set y ""
      }
      {^TAPER$} {
        set taper " TAPER"
      }
      {^\($} {
        set new_x [lindex $tokens [incr index]]
        set new_y [lindex $tokens [incr index]]
        if {[lindex $tokens [incr index]] ne ")"} {
          error "unexpected point in $routing"
        }
        if {$new_x eq "*"} {
          set new_x $x
        }
        if {$new_y eq "*"} {
          set new_y $y
        }
        if {$x ne ""} {
          lappend elements "$layer$taper ( $x $y ) ( $new_x $new_y )"
        }
        set x $new_x
        set y $new_y
      }
      {^RECT$} {
        set offsets [lrange $tokens $index+2 $index+5]
        if {[lindex $tokens $index+1] ne "(" || [lindex $tokens $index+6] ne ")"} {
          error "unexpected patch in $routing"
        }
        lappend elements "$layer ( $x $y ) RECT ( $offsets )"
        incr index 6
      }
      {^VIA\d+} {
        lappend elements "$layer ( $x $y ) $token"
        set via [[ord::get_db_tech] findVia $token]
        if {$via eq "NULL"} {
          error "unknown via $token"
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      default {
        error "unexpected word $token in the routing of a changed net"
      }
    }
  }
  return $elements
}

# Shapes of a pin as placed, {layer x1 y1 x2 y2} each
proc terminal_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 { }
        MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
        default { error "orientation $orient of [$inst getName] is not handled" }
      }
      lappend shapes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $shapes
}

proc point_in_shapes {layer x y shapes} {
  foreach shape $shapes {
    lassign $shape shape_layer x1 y1 x2 y2
    if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# The elements of a net that still serve its pins. The wire is taken as a
# graph of points: a segment joins its two ends, a via its two layers at one
# point, and a point inside another segment of its layer joins that
# segment's ends. Points that are no pin of the net and join at most one
# other are dead ends, such as the branch to a pin that left, and are dropped
# with their segments, vias and patches until none is left. A net left with
# fewer than two pins keeps no wire.
proc pruned_elements {net elements joined} {
  set terminals {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $joined} {
      lappend terminals [terminal_shapes $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals $shapes
  }
  if {[llength $terminals] < 2} {
    return {}
  }
  set tech [ord::get_db_tech]

  # Edges between points; patches hang on a point
  set edges {}
  set patches {}
  set points {}
  set segments {}
  set index 0
  foreach element $elements {
    set words [regexp -all -inline {\S+} [string map {TAPER ""} $element]]
    set layer [lindex $words 0]
    set first "$layer [lindex $words 2] [lindex $words 3]"
    if {[lindex $words 5] eq "RECT"} {
      dict lappend patches $first $index
      dict set points $first 1
    } elseif {[string match VIA* [lindex $words 5]]} {
      set via [$tech findVia [lindex $words 5]]
      set other [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      lappend edges [list $index $first "$other [lindex $words 2] [lindex $words 3]"]
      dict set points $first 1
      dict set points "$other [lindex $words 2] [lindex $words 3]" 1
    } else {
      set second "$layer [lindex $words 6] [lindex $words 7]"
      lappend edges [list $index $first $second]
      lappend segments [list $layer [lindex $words 2] [lindex $words 3] [lindex $words 6] [lindex $words 7]]
      dict set points $first 1
      dict set points $second 1
    }
    incr index
  }
  foreach point [dict keys $points] {
    lassign $point layer x y
    foreach segment $segments {
      lassign $segment segment_layer x1 y1 x2 y2
      if {$segment_layer ne $layer || "$layer $x $y" in [list "$layer $x1 $y1" "$layer $x2 $y2"]} {
        continue
      }
      if {($x == $x1 && $x == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
          ($y == $y1 && $y == $y2 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend edges [list -1 $point "$layer $x1 $y1"]
        lappend edges [list -1 $point "$layer $x2 $y2"]
      }
    }
  }

  set pinned {}
  foreach point [dict keys $points] {
    lassign $point layer x y
    foreach terminal $terminals {
      if {[point_in_shapes $layer $x $y $terminal]} {
        dict set pinned $point 1
      }
    }
  }

  # Drop dead ends until none is left
  set alive [lrepeat [llength $edges] 1]
  set changed 1
  while {$changed} {
    set changed 0
    set degree {}
    foreach edge $edges is_alive $alive {
      if {$is_alive} {
        dict incr degree [lindex $edge 1]
        dict incr degree [lindex $edge 2]
      }
    }
    set position 0
    foreach edge $edges is_alive $alive {
      if {$is_alive} {
        foreach point [lrange $edge 1 2] {
          if {![dict exists $pinned $point] && [dict get $degree $point] <= 1} {
            lset alive $position 0
            set changed 1
            break
          }
        }
      }
      incr position
    }
  }

  set kept {}
  set live_points {}
  foreach edge $edges is_alive $alive {
    if {$is_alive} {
      if {[lindex $edge 0] >= 0} {
        dict set kept [lindex $edge 0] 1
      }
      dict set live_points [lindex $edge 1] 1
      dict set live_points [lindex $edge 2] 1
    }
  }
  dict for {point indices} $patches {
    if {[dict exists $live_points $point]} {
      foreach i $indices {
        dict set kept $i 1
      }
    }
  }
  set result {}
  set index 0
  foreach element $elements {
    if {[dict exists $kept $index]} {
      lappend result $element
    }
    incr index
  }
  return $result
}

# Elements of a new route that the old wire does not already hold: neither
# the same element nor a piece of an old segment on the same track
proc added_elements {old new} {
  set segments {}
  foreach element $old {
    set words [regexp -all -inline {\S+} [string map {TAPER ""} $element]]
    if {[llength $words] == 9} {
      lappend segments $words
    }
  }
  set result {}
  foreach element $new {
    if {$element in $old} {
      continue
    }
    set words [regexp -all -inline {\S+} [string map {TAPER ""} $element]]
    set covered 0
    if {[llength $words] == 9} {
      lassign $words layer - x1 y1 - - x2 y2
      foreach segment $segments {
        lassign $segment old_layer - a1 b1 - - a2 b2
        if {$old_layer ne $layer} {
          continue
        }
        if {$x1 == $x2 && $a1 == $a2 && $x1 == $a1 &&
            min($y1, $y2) >= min($b1, $b2) && max($y1, $y2) <= max($b1, $b2)} {
          set covered 1
        } elseif {$y1 == $y2 && $b1 == $b2 && $y1 == $b1 &&
            min($x1, $x2) >= min($a1, $a2) && max($x1, $x2) <= max($a1, $a2)} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend result $element
    }
  }
  return $result
}

proc routing_text {elements} {
  if {![llength $elements]} {
    return ""
  }
  set text "+ ROUTED [lindex $elements 0]"
  foreach element [lrange $elements 1 end] {
    append text "\n      NEW $element"
  }
  return $text
}

# =============================================================================
# Phase 1: pin assignments on the 1.3 top
# =============================================================================

# Moves each pin of the edit list onto its net, creating the nets that do not
# exist, and returns the new nets, the pins that left each net, the pins that
# joined each net and the cells touched
proc apply_pins {block} {
  global eco_pins
  set new_nets {}
  set lost {}
  set gained {}
  set joined {}
  set cells {}
  foreach {name pin net_name} $eco_pins {
    set inst [find_inst $block $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }

    # The spares and their tie nets are dont_touch in the 1.3 database; the
    # mark is lifted for the move and set again after it.
    set held {}
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    foreach object [list $inst $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    if {$old ne "NULL"} {
      if {[$old getName] eq $net_name} {
        error "$name/$pin is already on $net_name"
      }
      dict lappend lost [$old getName] "$name $pin"
      $iterm disconnect
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      lappend new_nets $net_name
    }
    $iterm connect $net
    foreach object $held {
      $object setDoNotTouch 1
    }
    dict lappend gained $net_name "$name $pin"
    dict lappend joined $net_name $iterm
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  set new_nets [lsort -unique $new_nets]
  list $new_nets $lost $gained $joined $cells
}

# A net that loses a pin keeps its 1.3 wire less the dead ends that led to
# that pin. A net that gains a pin keeps its wire too, and the route phase
# extends it.
proc edit_phase {} {
  global work
  read_views
  read_def $::env(START_DEF)
  set block [ord::get_db_block]

  lassign [apply_pins $block] new_nets lost gained joined cells

  # Nets that lost a pin: the old wire less its dead ends
  lassign [def_nets $::env(START_DEF)] - - - start_nets
  set pruned {}
  set report {}
  dict for {net_name pins} $lost {
    set net [$block findNet $net_name]
    set elements [routing_elements [routing_of [dict get $start_nets $net_name]]]
    set kept [pruned_elements $net $elements [expr {[dict exists $joined $net_name] ? [dict get $joined $net_name] : {}}]]
    dict set pruned $net_name [routing_text $kept]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend report "net $net_name cut: [join $pins {, }]; [expr {[llength $elements] - [llength $kept]}] of [llength $elements] wire elements dropped"
  }

  # Nets that gained a pin and existed before
  set branches {}
  dict for {net_name pins} $gained {
    if {$net_name ni $new_nets} {
      lappend branches $net_name
      lappend report "net $net_name joined: [join $pins {, }]"
    }
  }
  foreach net_name $new_nets {
    lappend report "net $net_name new: [join [dict get $gained $net_name] {, }]"
  }
  foreach name $cells {
    lappend report "cell $name"
  }

  write_def $work/edited_raw.def
  set file [open $work/pruned.tcl w]
  puts $file [list set pruned $pruned]
  close $file
  write_lines $work/new_nets.txt $new_nets
  write_lines $work/branches.txt $branches
  write_lines $work/edits.txt $report
  write_lines $::env(RESULTS)/reports/eco_nets.txt [concat \
    [lmap name $cells { string cat "cell " $name }] \
    [lmap name [lsort -unique [concat $new_nets $branches [dict keys $lost]]] { string cat "net " $name }]]
}

# =============================================================================
# Phase 2: route in a scratch copy with every other wire held
# =============================================================================

# A held net becomes special, with its wire as special shapes, so the router
# neither moves nor crosses it. A net that gained pins keeps its wire as a
# regular one, which the router loads and extends to the new pins.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

proc route_phase {} {
  global work eco_route_layers threads
  read_views
  read_def $work/edited.def
  set block [ord::get_db_block]

  # Nets with no wire and no part in the change, such as open tile outputs,
  # are set special too, so the router takes none of them.
  set targets [concat [read_lines $work/new_nets.txt] [read_lines $work/branches.txt]]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $targets} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      hold_net $net
      incr held
    } else {
      $net setSpecial
    }
  }
  puts "held nets: $held"

  # The level's own layers let the router load the old wire of a joined net
  # as it stands, since a net with wire above the top layer is routed anew.
  # The new wire keeps to the planned layers.
  set_thread_count $threads
  set_routing_layers -signal M2-M7
  set_net_routing -layers $eco_route_layers [get_nets $targets]
  global_route -verbose
  detailed_route -output_drc $work/route_drc.rpt -verbose 1
  write_def $work/routed.def
}

# =============================================================================
# Splice
# =============================================================================

# Net statements of a DEF's NETS section by name, each as its text up to the
# closing semicolon
proc def_nets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  set body [string range $text [string first \n $text [expr {$start + 1}]] $end]
  set nets {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[regexp {^- (\S+)} $statement -> name]} {
      dict set nets $name $statement
    }
  }
  list $text $start $end $nets
}

proc routing_of {statement} {
  set at [string first "+ ROUTED" $statement]
  if {$at < 0} {
    return ""
  }
  string range $statement $at end
}

proc write_def_nets {path text start end nets} {
  set body "NETS [dict size $nets] ;\n"
  dict for {name statement} $nets {
    append body "    $statement ;\n"
  }
  set file [open $path w]
  puts -nonewline $file [string range $text 0 $start]
  puts -nonewline $file $body
  puts -nonewline $file [string range $text [expr {$end + 1}] end]
  close $file
}

proc with_routing {statement routing} {
  set at [string first "+ ROUTED" $statement]
  if {$at >= 0} {
    set statement [string trimright [string range $statement 0 [expr {$at - 1}]]]
  }
  if {$routing eq ""} {
    return $statement
  }
  return "$statement\n      $routing"
}

# The pruned wires of the nets that lost a pin, into the edited DEF
proc splice_pruned {} {
  global work
  source $work/pruned.tcl
  lassign [def_nets $work/edited_raw.def] text start end nets
  dict for {net_name routing} $pruned {
    dict set nets $net_name [with_routing [dict get $nets $net_name] $routing]
  }
  write_def_nets $work/edited.def $text $start $end $nets
}

# The new routes into the edited DEF: a new net takes its route, and a net
# that gained pins keeps its wire and takes the elements that the route added
proc splice_routes {} {
  global work
  lassign [def_nets $work/edited.def] text start end nets
  lassign [def_nets $work/routed.def] - - - routed
  set report {}
  foreach net_name [read_lines $work/new_nets.txt] {
    set elements [routing_elements [routing_of [dict get $routed $net_name]]]
    if {![llength $elements]} {
      error "new net $net_name has no route"
    }
    dict set nets $net_name [with_routing [dict get $nets $net_name] [routing_text $elements]]
    lappend report "$net_name [llength $elements] elements, new"
  }
  foreach net_name [read_lines $work/branches.txt] {
    set old [routing_elements [routing_of [dict get $nets $net_name]]]
    set added [added_elements $old [routing_elements [routing_of [dict get $routed $net_name]]]]
    if {![llength $added]} {
      error "no route reached the new pins of $net_name"
    }
    dict set nets $net_name [with_routing [dict get $nets $net_name] [routing_text [concat $old $added]]]
    lappend report "$net_name [llength $added] elements added to [llength $old]"
  }
  write_def_nets $work/spliced.def $text $start $end $nets
  write_lines $work/spliced.txt $report
}

# =============================================================================
# Phase 3: final database
# =============================================================================

# The wire of each changed net, written element by element into the net's
# new wire, as the DEF reader would
proc encode_routing {net elements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $elements]} {
    return
  }
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $elements {
    set words [regexp -all -inline {\S+} $element]
    if {"TAPER" in $words} {
      error "tapered wire on [$net getName]: $element"
    }
    $encoder newPath [$tech findLayer [lindex $words 0]] ROUTED
    $encoder addPoint [lindex $words 2] [lindex $words 3]
    if {[lindex $words 5] eq "RECT"} {
      $encoder addRect {*}[lrange $words 7 10]
    } elseif {[string match VIA* [lindex $words 5]]} {
      $encoder addTechVia [$tech findVia [lindex $words 5]]
    } else {
      $encoder addPoint [lindex $words 6] [lindex $words 7]
    }
  }
  $encoder end
}

# The final database is the 1.3 database with the same pin moves and the
# changed nets' wires from the splice. Read from a DEF, the database would
# list the supply pins first, and the abstract of the top would then differ
# from that of 1.3 in the order of its pins.
proc finish_phase {} {
  global work results threads
  read_views
  read_db [file rootname $::env(START_DEF)].odb
  set block [ord::get_db_block]
  apply_pins $block
  source $work/pruned.tcl
  lassign [def_nets $work/spliced.def] - - - spliced
  set changed [lsort -unique [concat [read_lines $work/new_nets.txt] [read_lines $work/branches.txt] \
    [dict keys $pruned]]]
  foreach net_name $changed {
    encode_routing [$block findNet $net_name] [routing_elements [routing_of [dict get $spliced $net_name]]]
  }

  set_thread_count $threads
  set faults [check_wiring -verbose]
  puts "wiring faults: $faults"
  set violations [detailed_route -check_only -output_drc $results/reports/eco_drc.rpt]
  puts "routing violations: $violations"
  write_db $results/final/attn_array.odb
  write_def $results/final/attn_array.def

  # The written wire of every changed net must be the spliced one.
  lassign [def_nets $results/final/attn_array.def] - - - written
  foreach net_name $changed {
    set want [lsort [routing_elements [routing_of [dict get $spliced $net_name]]]]
    set have [lsort [routing_elements [routing_of [dict get $written $net_name]]]]
    if {$want ne $have} {
      error "the final wire of $net_name differs from the spliced one"
    }
  }

  # As in the finish stage, the netlist leaves out the cells that have no
  # function.
  source flow/attn_array/settings.tcl
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/final/attn_array.v
}

# =============================================================================
# Stage
# =============================================================================

proc run_phase {name} {
  global results script
  set log $results/logs/eco_$name.log
  set ::env(ECO_PHASE) $name
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $script > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    error "phase $name failed: $message"
  }
}

switch $phase {
  main {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    run_phase edit
    splice_pruned
    run_phase route
    splice_routes
    run_phase finish
  }
  edit {
    edit_phase
  }
  route {
    route_phase
  }
  finish {
    finish_phase
  }
}
