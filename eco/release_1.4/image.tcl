# =============================================================================
# image.tcl : the ECO's spares and wires on the routed top
# =============================================================================

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# =============================================================================
# Cells and nets of the ECO
# =============================================================================

# One "cell NAME" or "net NAME" a line, as the stage lists them
set block [ord::get_db_block]
set cells [dict create]
set nets  [dict create]
set list [open $::env(ITEMS)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || [lindex $line 0] ni {cell net}} {
    error "unreadable line in $::env(ITEMS): $line"
  }
  lassign $line kind name

  # The database keeps bus brackets escaped, as the DEF writes them.
  set object NULL
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "cell" ? [$block findInst $form] : [$block findNet $form]}]
    if {$object ne "NULL"} {
      break
    }
  }
  if {$object eq "NULL"} {
    error "no $kind $name in $::env(DEF)"
  }
  dict set [expr {$kind eq "cell" ? "cells" : "nets"}] [$object getName] 1
}
close $list
if {![dict size $cells] && ![dict size $nets]} {
  error "$::env(ITEMS) lists no cell and no net"
}

# =============================================================================
# Picture
# =============================================================================

# Only the listed cells and the wires of the listed nets stay, over the
# macros and pins of the whole top.
foreach instance [$block getInsts] {
  if {![dict exists $cells [$instance getName]] && ![[$instance getMaster] isBlock]} {
    odb::dbInst_destroy $instance
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "kept [dict size $cells] cells and the wires of [dict size $nets] nets"

# AREA, in um, zooms onto the clusters that the ECO uses.
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area [list -area $::env(AREA)]
}
save_image -width $image_width {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
