# =============================================================================
# 2_grid.tcl : supply nets, rails, straps and macro grids
# =============================================================================

source flow/scripts/load.tcl

read_stage 1_floorplan
read_constraints

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Cell rails and straps
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}

add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# Top straps and mesh
# =============================================================================

# The via arrays that the grid builder picks break cut spacing on V6 and V8,
# so both joins get an explicit cut pitch.
if {$level eq "attn_array"} {
  add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
  add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset $strap_m8_offset
  add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

  # Tiles join the M7 straps from their own M6 pins.
  define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

  # SRAM supply pins on M4 are crossed by the M5 straps.
  define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
  add_pdn_stripe -grid srams -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

# =============================================================================
# Checks
# =============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

report_design_area > $reports/2_grid.rpt
save_stage 2_grid
