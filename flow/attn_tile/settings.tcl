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
set macro_libs_tt       {}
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

# Each port that switches gets a buffer of its own after placement.
set port_buffer          BUFx4_ASAP7_75t_L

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
set scan_off_chain       {}

# =============================================================================
# Placement
# =============================================================================

set route_layers_signal  M2-M6
set route_layers_clock   M4-M6
set place_density        0.66
set setup_margin         0

# =============================================================================
# Spares
# =============================================================================

# Spare cells for metal-only fixes (doc/spares.rst), one cluster in each cell
# of a grid over the level's registers, centred on the registers and the
# logic that a fix is likely to touch in that cell. Each kind is named, with
# its cell and its count in one cluster; the flops' count is for each clock
# whose registers lie in the cluster's grid cell. The kit has no two-input
# multiplexer, so AO22 stands in, with a spare inverter for the select.
set spare_kinds {
  flop      SDFHx1_ASAP7_75t_L   1
  inverter  INVx2_ASAP7_75t_L    4
  buffer    BUFx2_ASAP7_75t_L    2
  nand2     NAND2x1_ASAP7_75t_L  3
  nor2      NOR2x1_ASAP7_75t_L   3
  aoi21     AOI21x1_ASAP7_75t_L  1
  oai21     OAI21x1_ASAP7_75t_L  1
  aoi22     AOI22x1_ASAP7_75t_L  1
  oai22     OAI22x1_ASAP7_75t_L  1
  mux2      AO22x1_ASAP7_75t_L   1
  xor2      XOR2x2_ASAP7_75t_L   1
  tiehi     TIEHIx1_ASAP7_75t_L  1
  tielo     TIELOx1_ASAP7_75t_L  1
}
set spare_logic       {g_row*.g_pe*.pe.select_q* g_row*.g_pe*.pe.drain_shift_q* g_row*.g_pe*.pe.clock_gate.*
                       g_row*.op_q* g_row*.load_q* g_row*.accumulate_q* g_row*.drain_* *valid_q*}
set spare_pitch       17.0
set spare_row_length  3.0
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_tie_fanout  12

# Goals of release 1.3, checked on the final layout
set spare_reach_goal  20.0
set spare_area_goal   {1.0 2.0}

# =============================================================================
# Clock
# =============================================================================

# The tile tree has 250 ps of insertion at SS and 40 ps of skew. The builder
# gets 30 ps, so that routing and extraction can take the rest. Clock wires
# are estimated on M5, where the tree is routed, since the platform's average
# clock wire has nearly three times the resistance.
set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_max_skew       30
set clock_insertion_max  250
set clock_skew_max       40

# Spare flops join the nearest ungated leaf after the tree is built. One
# farther than the reach gets a leaf buffer of its own beside that leaf's
# driver, on the driver's input, so that its clock arrives with the leaf's
# and its clock pin sees a leaf's slew. Beside the flop, on the leaf's net,
# the buffer made these flops the latest sinks (+45 ps) and doubled the
# top's skew at SS to 72.9 ps (run A33, 35.1 ps in A34).
set spare_leaf_reach     20.0
set spare_leaf_buffer    BUFx6f_ASAP7_75t_L

# The tile's repair leaves every port behind its buffer (run T17), so its
# port nets stay free and the layout stays T17's.
set port_nets_frozen     0

# Hold is repaired three times: after the tree on placement wires, after the
# global route, and on the routed layout as sign-off extracts it (8_hold),
# each time at the ends that miss the margin alone. The margins come from the
# gaps measured on release 1.1 and on the runs of the recovery
# (runs/recovery_1.2.rst): the later stages read about 3 ps less than the
# tree's placement wires, and the router's timer on sign-off's extraction
# reads about 2 ps less than sign-off. Delay cells pad in place of buffers.
# Setup repair after the tree and the global route aims 50 ps beyond 0: the
# recovery's goals ask sign-off's setup at SS to stay within 5 ps of 1.1's,
# and a tile repaired to 0 lost 9 ps there against T6 (run T9; run T10 with
# this margin read +51.7 ps on sign-off's extraction for 9 um2 more cells).
set setup_margin_routed  50
set hold_margin_cts      3
set hold_margin_route    3
set hold_margin_final    2
set hold_cells           {HB4xp67_ASAP7_75t_R}

# Ends that the final repair leaves under its margin, where no whole buffer
# fits into the setup slack at SS, are padded at their pin with one of these
# delay cells, stepped up while setup keeps the floor (ps).
set hold_fine_cells        {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set hold_fine_setup_floor  5

# Goal of the recovery of release 1.2 for the hold cells of the final
# layout (doc/recovery.rst, section 3), checked by make hold-buffers
set hold_buffer_goal     300

# =============================================================================
# Routing
# =============================================================================

# Detailed routing starts only within about 2% of the period at global
# route. ASAP7 has no antenna rules, so no diode is named.
set route_adjustments    {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
# The routing stage and the later ones time the shift mode beside the
# functional one, so that the scan-input hops are repaired in their own mode.
set shift_hold_sdc       constraints/attn_tile.shift.sdc
set route_wns_floor      -25
set route_seed           0
set antenna_diode        {}

# =============================================================================
# Finish
# =============================================================================

# The filler beside a cell takes its threshold flavour, so each flavour in
# use has its own.
set fill_cells           {FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                          FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R}

# =============================================================================
# Pictures
# =============================================================================

set image_width          400
