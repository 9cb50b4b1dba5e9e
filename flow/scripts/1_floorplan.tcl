# =============================================================================
# 1_floorplan.tcl : die, rows, tracks, macros, pins and taps
# =============================================================================

source flow/scripts/load.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints

# =============================================================================
# Die and rows
# =============================================================================

# The top's outline follows from the tile's, read from its abstract.
if {$level eq "attn_array"} {
  set tile [[ord::get_db] findMaster $tile_master]
  set tile_width  [ord::dbu_to_microns [$tile getWidth]]
  set tile_height [ord::dbu_to_microns [$tile getHeight]]
  set die_width   [expr {2 * $side_margin + 8 * $tile_width + 6 * $tile_channel + $spine_width}]
  set die_height  [expr {$south_strip + 2 * $tile_height + $mid_channel + $north_strip}]
}

set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# =============================================================================
# Macros, pins and regions
# =============================================================================

source flow/scripts/floorplan_$level.tcl

# =============================================================================
# Taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# =============================================================================
# Checkpoint
# =============================================================================

report_design_area > $reports/1_floorplan.rpt
save_stage 1_floorplan
