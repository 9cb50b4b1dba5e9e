# =============================================================================
# settings.tcl : layout settings of the attention array top
# =============================================================================

set design              attn_array
set tile_master         attn_tile
set sram_master         fakeram_256x64

# =============================================================================
# Libraries
# =============================================================================

set tile_views          [file join $::env(BUILD) attn_tile views]
set vt_flavours         {L SL R}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DLL* DHL*}
set macro_lefs          [list $::env(PLATFORM_DIR)/lef/$sram_master.lef $tile_views/$tile_master.lef]
set macro_libs_ss       [list $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib $tile_views/${tile_master}_slow.lib]
set macro_libs_tt       [list $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib $tile_views/${tile_master}_typical.lib]
set macro_libs_ff       [list $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib $tile_views/${tile_master}_fast.lib]

# =============================================================================
# Floorplan
# =============================================================================

# The die is built around the tiles, whose size comes from their abstract:
# width 2 x (4 tiles + 3 channels) + spine, height south strip + 2 tiles +
# mid channel + north strip. Both strips include the core margin of 1.08 um,
# so the north strip holds 6.48 um of rows and the south strip leaves
# 1.08 um of wiring room below the south tiles.
#
# The spine follows from the top's synthesized cell area at 54% starting
# utilization over the spine less its SRAMs: 5,416 um2 of standard cells
# (34,795 cells) / 0.54 = 10,029 um2, plus two SRAMs with 1.08 um halos
# (2 x 18.88 x 44.16 = 1,668 um2), over the core height of 149.58 um, gives
# 78.2 um, rounded up to 78.30 um (1,450 sites). The outer tiles stand 1.08 um
# inside the core, which leaves room for the ties of their outer pins.
set site                asap7sc7p5t
set core_margin         1.080
set side_margin         2.160
set south_strip         2.160
set north_strip         7.560
set mid_channel         8.100
set tile_channel        4.320
set spine_width         78.300
set utilization_start   54.0
set utilization_ceiling 70.0

set macro_halo          1.080
set sram_halo           1.080
set row_min_width       3.000
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# The query SRAM stands at the north end of the spine against its east side
# in R0, the output SRAM at the south end against the west side in MY, so
# both pin edges face the spine's logic.
set sram_query_pattern  {u_query_buf*}
set sram_output_pattern {u_out_buf*}

# =============================================================================
# Pins
# =============================================================================

set pin_layer_vertical   M5
set pin_layer_horizontal M4

set pins_column_buses    {key_data value_data}
set pins_north_centre    {clk rst_n key_valid key_scale* key_ready value_valid value_scale* value_ready
                          seq_* query_*}
set pins_south_centre    {out_* ring_* scan_en}

# Each port that switches gets a buffer of its own after placement.
set port_buffer          BUFx4_ASAP7_75t_L

# =============================================================================
# Grid
# =============================================================================

set grid_pin_layer       M9
set rail_width           0.018
set strap_m5_width       0.120
set strap_m5_spacing     0.072
set strap_m5_pitch       5.400
set strap_m5_offset      0.300
set strap_m6_width       0.288
set strap_m6_spacing     0.096
set strap_m6_pitch       5.400
set strap_m6_offset      0.513
set strap_m7_width       0.544
set strap_m7_spacing     0.544
set strap_m7_pitch       10.800
set strap_m7_offset      2.000
# No signal routes above M7, so the M8 and M9 mesh covers most of both
# layers, in straps near the grid builder's 2 um limit. With 21.6 and 25 um
# pitches and straps of 1.6 um the bump model of the IR run dropped 2.3% on
# VDD and 2.9% on VSS at the SRAMs (run A14), against 1.5% allowed.
set strap_m8_width       1.700
set strap_m8_spacing     1.000
set strap_m8_pitch       5.400
set strap_m8_offset      4.000
set strap_m9_width       2.000
set strap_m9_spacing     1.125
set strap_m9_pitch       6.250
set strap_m9_offset      4.000
set cut_pitch_m6_m7      0.078
set cut_pitch_m8_m9      0.114

# =============================================================================
# Scan
# =============================================================================

set scan_enable_port     scan_en
set scan_chains          {{clk scan_in[32] scan_out[32]} {clk scan_in[33] scan_out[33]}
                          {clk scan_in[34] scan_out[34]} {clk scan_in[35] scan_out[35]}
                          {ring_clk scan_in[36] scan_out[36]}}
set scan_sync_first      {*first_stage*}
set scan_block_chains    {{g_tile\[*\].u_tile} 2}
set scan_column_width    10.80

# The query buffer's scan_en register must take scan_en during the shift, so
# that it can bar the SRAM writes of the shifted state after it.
set scan_off_chain       {u_query_buf.shift_seen*}

# =============================================================================
# Placement
# =============================================================================

set route_layers_signal  M2-M7
set route_layers_clock   M4-M7
set place_density        0.60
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
set spare_logic       {u_seq.* u_ring.* u_entry.* g_edge*.u_edge.* u_norm.* u_out_buf.*}
set spare_pitch       28.0
set spare_pin_master  attn_tile
set spare_pin_pitch   67.0
set spare_row_length  3.0
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_tie_fanout  12

# Goals of release 1.3, checked on the final layout
set spare_reach_goal  30.0
set spare_pin_reach_goal 40.0
set spare_area_goal   {1.0 2.0}

# =============================================================================
# Clock
# =============================================================================

# The trunks are built by hand and the tree builder adds only the local
# trees below their taps. Clock wires are estimated on M5, where the local
# trees run, since the platform's average clock wire has nearly three times
# the resistance. The trunks are routed on M6 and M7 at double width and
# spacing.
set clock_wire_layer     M5
set clock_trunk_layers   M6-M7
set clock_trunk_buffer   BUFx16f_ASAP7_75t_L
set clock_tap_buffer     BUFx24_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx12f_ASAP7_75t_L

# Each trunk runs 2 um above the clock pins of its tile row, in the north
# strip or the mid channel. A run longer than the repeater span gets evenly
# spaced repeaters.
set clock_trunk_rise     2.0
set clock_repeater_span  100.0

# A local tree is padded at its root in steps of about 25 ps, the delay of
# one pad at SS, and the size of its last pad sets the remainder.
set clock_pad_buffer     BUFx12f_ASAP7_75t_L
set clock_pad_sizes      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                          BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_pad_step       25

# Budgets at SS: the trunk to the tile pins 300 ps with 20 ps of spread, the
# local trees 30 ps each, and 595 ps and 100 ps flat from the clk pin.
set clock_trunk_max      300
set clock_trunk_skew     20
set clock_max_skew       30
set clock_insertion_max  595
set clock_skew_max       100

# Spare flops join the nearest ungated leaf after the tree is built. One
# farther than the reach gets a leaf buffer of its own beside that leaf's
# driver, on the driver's input, so that its clock arrives with the leaf's
# and its clock pin sees a leaf's slew. Beside the flop, on the leaf's net,
# the buffer made these flops the latest sinks (+45 ps) and doubled the
# top's skew at SS to 72.9 ps (run A33, 35.1 ps in A34).
set spare_leaf_reach     20.0
set spare_leaf_buffer    BUFx6f_ASAP7_75t_L

# Repair after the tree moved a critical load of key_valid onto the port's
# own net, ahead of its buffer, so the nets between the ports and their
# buffers are frozen before it.
set port_nets_frozen     1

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
# The final margin is 5 ps at the top. With the spares in place sign-off read
# +1.4 ps at FF at the output SRAM's data inputs, 0.8 ps less than the flow,
# and with a margin of 3 ps flat timing read +1.5 ps on a query port path,
# whose budget counts from the flat mean arrival, against the goal of +2 ps
# (runs/spares_1.3.rst).
set setup_margin_routed  50
set hold_margin_cts      3
set hold_margin_route    3
set hold_margin_final    5

# At 1 GHz the top pads with SLVT alone. An RVT buffer or delay cell gives
# about twice its FF delay at SS, an SLVT one 1.7 times, and the rst_n path
# into each SRAM's ce_in, held 50 ps at FF against a budget from the mean,
# kept 0.2 ps of setup with RVT padding (run A34) and 14.5 ps with SLVT
# (run A35), for 2,985 hold cells.
set hold_cells           {HB4xp67_ASAP7_75t_SL}
set hold_barred_cells    {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}

# Ends that the final repair leaves under its margin, where no whole buffer
# fits into the setup slack at SS, are padded at their pin with one of these
# delay cells, stepped up while setup keeps the floor (ps).
set hold_fine_cells        {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set hold_fine_setup_floor  5

# Goal of the recovery of release 1.2 for the hold cells of the final
# layout (doc/recovery.rst, section 3), checked by make hold-buffers
set hold_buffer_goal     4000

# =============================================================================
# Routing
# =============================================================================

# Detailed routing starts only within about 2% of the period at global
# route. ASAP7 has no antenna rules, so no diode is named.
set route_adjustments    {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# repair_design on global-route wires did not come back at the top, so slew,
# capacitance and fanout are repaired on placement wires before the global
# route (runs A10 and A11).
set repair_design_on_placement 1

# The routing stage times the shift mode beside the functional one, so that
# shift-mode hold is repaired too: the first whole sign-off (A11) found
# scan_in[36] to the ring chain's first flop 10.5 ps short in shift mode.
set shift_hold_sdc       constraints/attn_array.shift.sdc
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

set image_width          2600
