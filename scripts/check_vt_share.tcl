# =============================================================================
# check_vt_share.tcl : share of SLVT cells in one level
# =============================================================================

source scripts/read_layout.tcl

set slvt_limit 35.0

set counts [dict create L 0 R 0 SL 0]
foreach instance [$block getInsts] {
  if {![logic_cell $instance]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$instance getMaster] getName] -> flavour]} {
    fail "[$instance getName] is no cell of the kit"
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  fail "no cells"
  finish vt_share
}
dict for {flavour count} $counts {
  puts [format "%-6s %8d %6.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit} {
  fail [format "SLVT share %.1f%% above %.0f%%" $share $slvt_limit]
}

finish vt_share
