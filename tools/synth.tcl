# =============================================================================
# synth.tcl : gatesyn synthesis of one level, slow corner
# =============================================================================

set option [dict create macros {} boxes {} keep {} loops {} loop_ps 0]
foreach {key value} $argv { dict set option $key $value }

set top [dict get $option top]
set out [dict get $option out]
file mkdir $out
file delete $out/loops.txt
set_thread_count [dict get $option threads]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT comes first, so it sets the units and is the only source of flops and
# clock gates. SLVT adds combinational cells only.
read_liberty [dict get $option lvt]
read_liberty [dict get $option slvt]

# The port driver of the constraints is an RVT buffer, read for timing alone.
read_liberty -dont_use {*_ASAP7_75t_R} [dict get $option driver]

foreach library [dict get $option macros] { read_liberty $library }

# Weak cells, flops without a scan twin, latches and cells that scan insertion
# or the clock tree own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names, values and polarity, so that the layout can be
# compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

foreach module [dict get $option keep] { set_keep_hierarchy -in_place $module }

# -----------------------------------------------------------------------------
# Read and constrain
# -----------------------------------------------------------------------------
foreach module [dict get $option boxes] { read_rtl -blackbox $module }
read_rtl -top $top -ignore_assertions [dict get $option rtl]
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Port budgets count from the mean clock arrival at the registers, which the
# clock tree does not move, so no tree latency is charged against them.
set_layout_estimate -figures {latency 0}

# The one-cycle loops are held well inside the period here, so that they still
# close once placed under the SLVT cap.
foreach loop [dict get $option loops] {
    set_max_delay [dict get $option loop_ps] -from [get_cells -hierarchical $loop] -to [get_cells -hierarchical $loop]
}

# Clock gates stay as instantiated, also where reset holds them open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# -----------------------------------------------------------------------------
# Synthesize
# -----------------------------------------------------------------------------
# -provable leaves out the rewrites that are hardest to prove. A top built
# before run A12 took its p FIFO head word apart from the RTL in pointer
# states that reset never reaches, which the register check of sign-off
# reports; today's netlists of both levels are the same with or without it.
synthesize -effort high -provable -stages $out/stages

write_netlist $out/$top.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                > $out/results.txt
report_cell_usage             > $out/cells_by_module.txt
report_cell_usage -flat       > $out/cells.txt
report_estimate               > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_check_types -violators > $out/electrical.txt
write_register_record           $out/registers.tsv

foreach loop [dict get $option loops] {
    report_checks -from [get_cells -hierarchical $loop] -to [get_cells -hierarchical $loop] >> $out/loops.txt
}

# Threshold mix over standard cells, macros and boxes left out. The slack is
# the one with ideal clocks; the log's FLOW-040 note gives the layout estimate.
set total 0
set slvt  0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} { continue }
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} { continue }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [format "cells %d slvt %d slvt_pct %.1f ideal_wns_ps %.1f" $total $slvt $share [worst_slack]]
puts $summary
set channel [open $out/summary.txt w]
puts $channel $summary
close $channel
