# =============================================================================
# image.tcl : picture of a placed level from its DEF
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

# Cells, macros and pins, without the supply wiring that would hide them
save_image -width $image_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
