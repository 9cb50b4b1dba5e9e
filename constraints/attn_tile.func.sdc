# =============================================================================
# attn_tile.func.sdc : tile constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# -----------------------------------------------------------------------------
# Port budgets on clk
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set core [port_reference clk]

# North edge: key and value rows in
set north_in [get_ports {key_in* value_in*}]
set_input_delay  {*}$core -max 500 $north_in
set_input_delay  {*}$core -min 0   $north_in

# South edge: key and value rows out
set south_out [get_ports {key_out* value_out*}]
set_output_delay {*}$core -max 500 $south_out
set_output_delay {*}$core -min 0   $south_out

# Inner edge: broadcast in, score out
set bcast_in [get_ports bcast_in*]
set_input_delay  {*}$core -max 500 $bcast_in
set_input_delay  {*}$core -min 0   $bcast_in

set score_out [get_ports score_out*]
set_output_delay {*}$core -max 800 $score_out
set_output_delay {*}$core -min 0   $score_out

# Outer edge: score in, broadcast out
set score_in [get_ports score_in*]
set_input_delay  {*}$core -max 200 $score_in
set_input_delay  {*}$core -min 0   $score_in

set bcast_out [get_ports bcast_out*]
set_output_delay {*}$core -max 500 $bcast_out
set_output_delay {*}$core -min 0   $bcast_out

# Reset and scan
set test_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$core -max 500 $test_in
set_input_delay  {*}$core -min 0   $test_in

set test_out [get_ports scan_out*]
set_output_delay {*}$core -max 500 $test_out
set_output_delay {*}$core -min 0   $test_out
