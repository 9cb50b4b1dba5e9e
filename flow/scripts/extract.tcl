# =============================================================================
# extract.tcl : parasitics of the routed layout, as sign-off extracts them
# =============================================================================

# The router's own extraction reads about a tenth more capacitance than the
# open extractor that sign-off runs, and no via resistance, so a clock tree
# balanced by one is skewed by some picoseconds in the other. The hold stage
# that follows repairs on this extraction: the open extractor with the
# platform's rules and via resistances.
set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance; the platform's values
# (setRC.tcl) are in kilohms.
set rc_file [open $platform/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]]
close $rc_file
if {![llength $cuts]} {
  error "no via resistance in $platform/setRC.tcl"
}
foreach {-> cut kohms} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
