# =============================================================================
# settings.tcl : layout settings of the attention tile
# =============================================================================

set design              attn_tile

# =============================================================================
# Libraries
# =============================================================================

set vt_flavours         {L SL R}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DLL* DHL*}
set macro_lefs          {}
set macro_libs_ss       {}
set macro_libs_ff       {}

# =============================================================================
# Floorplan
# =============================================================================

# The core follows from the synthesized cell area at 58% starting
# utilization: 2,492 um2 (18,201 cells) / 0.58 = 4,296 um2, a square of
# 65.5 um. It is rounded to 65.88 um, an even number of rows (244 x 0.27 um)
# and a whole number of sites (1,220 x 0.054 um), which gives 57.4%. A margin
# of two rows on each side makes the die 66.96 um, so the tile steps onto the
# top-level row grid in either orientation.
set site                asap7sc7p5t
set core_margin         0.540
set die_width           66.960
set die_height          66.960
set utilization_start   58.0
set utilization_ceiling 70.0
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25
set macro_halo          0
set row_min_width       0

# PE j of row r stands at column j counted from the inner (west) edge, row 0
# at the north.
set rows                2
set pe_columns          8
set pe_region_regexp    {^g_row\[([0-9]+)\]\.g_pe\[([0-9]+)\]\.}
set pe_region_gap       0.12
set pe_regions          1

# =============================================================================
# Pins
# =============================================================================

set pin_layer_vertical   M5
set pin_layer_horizontal M4

# North edge, above the PE column of each byte; the south partners take the
# same x.
set pins_north_bytes     {key_in value_in}
set pins_north_single    {key_in_valid value_in_valid}
set pins_clock           clk
set pins_south_partner   {key_in key_out value_in value_out key_in_valid key_out_valid value_in_valid value_out_valid}
set pins_south_spread    {rst_n scan_en scan_in* scan_out*}

# Inner (west) and outer (east) edges, by row, each port's bits in the band
# of its row; each outer port takes the y of its inner partner.
set pins_inner_rows      {score_out 44 bcast_in 17 score_out_valid 1}
set pins_outer_partner   {score_out score_in bcast_in bcast_out}

# =============================================================================
# Grid
# =============================================================================

set grid_pin_layer       M6
set rail_width           0.018
set strap_m5_width       0.120
set strap_m5_spacing     0.072
set strap_m5_pitch       5.400
set strap_m5_offset      0.300
set strap_m6_width       0.288
set strap_m6_spacing     0.096
set strap_m6_pitch       5.400
set strap_m6_offset      0.513

# =============================================================================
# Scan
# =============================================================================

set scan_enable_port     scan_en
set scan_chains          {{clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]}}
set scan_sync_first      {}
set scan_block_chains    {}
set scan_column_width    8.37

# =============================================================================
# Placement
# =============================================================================

set route_layers_signal  M2-M6
set route_layers_clock   M4-M6
set place_density        0.66
set setup_margin         0

# =============================================================================
# Pictures
# =============================================================================

set image_width          400
