read_db $::env(PNR_DIR)/6_place.odb
source flow/settings.tcl
set mode $::env(MODE)
read_constraints constraints/$mode.sdc

# REPORTS
estimate_parasitics -placement
check_constraints
set figures [open $pnr_dir/6_place_$mode.figures w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $figures [format "hold_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $figures
report_checks -path_delay max -scenes slow -group_path_count 5 > $pnr_dir/6_place_${mode}_setup.rpt
