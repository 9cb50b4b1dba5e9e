# =============================================================================
# attn_array.func.sdc : top constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is held low, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment and variation
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries twice the derate.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram

# -----------------------------------------------------------------------------
# Ports on clk
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set core [port_reference clk]

# Key, value and query streams
set stream_in [get_ports {key_valid key_data* key_scale*
                          value_valid value_data* value_scale*
                          query_valid query_slot* query_data* query_scale*}]
set_input_delay  {*}$core -max 530 $stream_in
set_input_delay  {*}$core -min 0   $stream_in

set stream_ready [get_ports {key_ready value_ready query_ready}]
set_output_delay {*}$core -max 590 $stream_ready
set_output_delay {*}$core -min 0   $stream_ready

# Output stream
set out_ready [get_ports out_ready]
set_input_delay  {*}$core -max 590 $out_ready
set_input_delay  {*}$core -min 0   $out_ready

set out_beat [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core -max 640 $out_beat
set_output_delay {*}$core -min 0   $out_beat

# Sequencer
set seq_in [get_ports {seq_start seq_slot* seq_keys*}]
set_input_delay  {*}$core -max 590 $seq_in
set_input_delay  {*}$core -min 0   $seq_in

set seq_out [get_ports {seq_ready seq_done}]
set_output_delay {*}$core -max 590 $seq_out
set_output_delay {*}$core -min 0   $seq_out

# Reset and scan. Chain 36 holds the ring slice's flops and shifts on
# ring_clk, so its two ports are timed there with the ring's ports.
set test_in_names  {rst_n scan_en}
set test_out_names {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend test_in_names  "scan_in\[$chain\]"
  lappend test_out_names "scan_out\[$chain\]"
}
set test_in  [get_ports $test_in_names]
set test_out [get_ports $test_out_names]

set_input_delay  {*}$core -max 590 $test_in
set_input_delay  {*}$core -min 0   $test_in
set_output_delay {*}$core -max 590 $test_out
set_output_delay {*}$core -min 0   $test_out

# -----------------------------------------------------------------------------
# Ports on ring_clk
# -----------------------------------------------------------------------------
set ring [port_reference ring_clk]

set ring_in [get_ports {ring_rst_n ring_id* ring_in_* scan_in[36]}]
set_input_delay  {*}$ring -max 4500 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in

set ring_out [get_ports {ring_out_* scan_out[36]}]
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# Every crossing is a four-phase handshake. Request and acknowledge pass a
# two-flop synchronizer, and the data register stays still from request to
# acknowledge, so each path is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
# Same handshake reason as above, in the ring_clk to clk direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held data registers and the synchronizer's first stage make hold meaningless across the clocks.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
# Same reason, ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
