# =============================================================================
# stall_edits.tcl : ECO 2 pin assignments on the 1.3 top
# =============================================================================

# Each row moves one pin onto a net. A pin that leaves a net cuts that
# connection; a net that does not exist yet is created with the given name.

# =============================================================================
# Routing layers of the new wires
# =============================================================================

set eco_route_layers M2-M3

# =============================================================================
# Flag, sequencer cluster c27
# =============================================================================

set eco_pins {
  spare_c27_oai22_0    A1  _10625_
  spare_c27_oai22_0    A2  eco_key_valid
  spare_c27_oai22_0    B1  _10591_
  spare_c27_oai22_0    B2  eco_value_valid
  spare_c27_oai22_0    Y   eco_stall_set
  spare_c27_inverter_0 A   eco_stall_set
  spare_c27_inverter_0 Y   eco_stall_set_n
  spare_c27_aoi21_0    A1  eco_stall_n
  spare_c27_aoi21_0    A2  eco_stall_set_n
  spare_c27_aoi21_0    B   net3363
  spare_c27_aoi21_0    Y   eco_stall_next
  spare_c27_flop_0     D   eco_stall_d
  spare_c27_flop_0     QN  eco_stall_n
  spare_c27_inverter_1 A   eco_stall_n
  spare_c27_inverter_1 Y   eco_stall
}

# =============================================================================
# Hold delay, port paths and the flag's data input
# =============================================================================

# The flag's clock leaf arrives about 36 ps after the port budgets'
# reference register at FF, so the paths from key_valid and value_valid
# (input delay 0 ps at hold) need delay. Two buffers on the data input serve
# every path into the flag, the key side takes one beside its input buffer,
# which also keeps the long new wire off the port's net, and the value side
# two of the next cluster west.
lappend eco_pins \
  spare_c27_buffer_0 A eco_stall_next \
  spare_c27_buffer_0 Y eco_stall_delay \
  spare_c27_buffer_1 A eco_stall_delay \
  spare_c27_buffer_1 Y eco_stall_d \
  spare_c15_buffer_0 A net8371 \
  spare_c15_buffer_0 Y eco_key_valid \
  spare_c21_buffer_0 A net9248 \
  spare_c21_buffer_0 Y eco_value_valid_delay \
  spare_c21_buffer_1 A eco_value_valid_delay \
  spare_c21_buffer_1 Y eco_value_valid

# =============================================================================
# Scan, chain 34 between group_value_scale[1] and credits_used[1]
# =============================================================================

lappend eco_pins \
  spare_c27_flop_0 SE net683 \
  spare_c27_flop_0 SI _10268_ \
  {u_seq.credits_used[1]$_DFF_P_} SI eco_stall_n

# =============================================================================
# Snapshot bit 3, ring cluster c22
# =============================================================================

lappend eco_pins \
  spare_c22_mux2_0 A1 _25518_ \
  spare_c22_mux2_0 A2 net3348 \
  spare_c22_mux2_0 B1 eco_stall \
  spare_c22_mux2_0 B2 net3005 \
  spare_c22_mux2_0 Y  eco_snapshot_stall \
  {u_ring.snapshot_data[67]$_DFFE_PP_} D eco_snapshot_stall
