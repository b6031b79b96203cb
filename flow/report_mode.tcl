set stage $::env(STAGE)
read_db $::env(PNR_DIR)/$stage.odb
source flow/settings.tcl
set mode $::env(MODE)

# Stages from the clock tree on time propagated clocks, and routed stages
# their extracted wires.
set clocked [expr {[lindex [split $stage _] 0] >= 7}]
set routed [expr {[lindex [split $stage _] 0] >= 8}]
if {$clocked} {
  set ::clock_tree_built 1
}
read_constraints $sdc_dir/$mode.sdc
if {$clocked} {
  set_propagated_clock [all_clocks]
}

# REPORTS
if {$routed} {
  set_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $pnr_dir/${stage}_$mode.spef
  read_spef $pnr_dir/${stage}_$mode.spef
  file delete $pnr_dir/${stage}_$mode.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
check_constraints
set figures [open $pnr_dir/${stage}_$mode.figures w]
puts $figures [join [timing_figures] \n]
foreach kind {slew capacitance fanout} {
  puts $figures "max_${kind}_violations [sta::max_${kind}_violation_count]"
}
close $figures
report_checks -path_delay max -scenes slow -group_path_count 5 > $pnr_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $pnr_dir/${stage}_${mode}_hold.rpt
