# =============================================================================
# image.tcl : the ECO's cells on the routed top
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

# Only the new cells stay, with the wires of their nets, over the macros and
# pins of the whole top
set block [ord::get_db_block]
set cells [dict create]
set list [open $::env(CELLS)]
foreach name [split [string trim [read $list]] \n] {
  dict set cells $name 1
}
close $list
set keep [dict create]
foreach instance [$block getInsts] {
  if {[dict exists $cells [string map {\\ {}} [$instance getName]]]} {
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set keep [[$iterm getNet] getName] 1
      }
    }
  } elseif {![[$instance getMaster] isBlock]} {
    odb::dbInst_destroy $instance
  }
}
foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width $image_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
