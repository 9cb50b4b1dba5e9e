# =============================================================================
# attn_tile.shift.sdc : tile constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# -----------------------------------------------------------------------------
# Port budgets on clk
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set core [port_reference clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$core -max 4000 $inputs
set_input_delay  {*}$core -min 0    $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0    $outputs
