# =============================================================================
# 9_finish.tcl : fill, final database, netlist and constraints
# =============================================================================

set corners {ss tt ff}
source flow/scripts/load.tcl

read_stage 8_hold
set ::clock_tree_built 1

# =============================================================================
# Fill
# =============================================================================

# Fillers hold only the M1 rails that the grid already draws, so they go in
# after routing and disturb no wire.
filler_placement $fill_cells
global_connect
check_placement

# Every site of every row must be taken, or the wells and implants break.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set taken 0
set fillers 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isCore]} {
    set taken [expr {$taken + [$master getWidth] * [$master getHeight]}]
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "fillers placed: $fillers"
if {$taken != $row_area} {
  error "rows are [format %.3f [expr {100.0 * $taken / $row_area}]]% filled"
}

# =============================================================================
# Final views
# =============================================================================

save_stage 9_finish

set final $results/final
file mkdir $final
write_db  $final/$design.odb
write_def $final/$design.def
file copy -force $::env(SDC) $final/$design.sdc

# The netlist leaves out the cells that have no function.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final/$design.v
