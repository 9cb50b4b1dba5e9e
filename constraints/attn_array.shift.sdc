# =============================================================================
# attn_array.shift.sdc : top constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is held high, so every flop shifts its chain.
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set core [port_reference clk]
set ring [port_reference ring_clk]

# Chain 36 holds the ring slice's flops and shifts on ring_clk
set ring_in  [get_ports {ring_rst_n ring_id* ring_in_* scan_in[36]}]
set ring_out [get_ports {ring_out_* scan_out[36]}]

set core_in  [all_inputs -no_clocks]
set core_out [all_outputs]
foreach port $ring_in  { set core_in  [delete_from_list $core_in  $port] }
foreach port $ring_out { set core_out [delete_from_list $core_out $port] }

set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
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
