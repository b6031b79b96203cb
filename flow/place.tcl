read_db $::env(PNR_DIR)/5_global_place.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7
read_constraints $::env(FLOW_SDC)

# TIMING REPAIR
# Hold waits for the clock tree, because the macro clocks are tapped ahead
# of their pair registers and the padding is not known before.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_constraints
set block [ord::get_db_block]
set figures [open $pnr_dir/6_place.figures w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $figures [format "hold_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
puts $figures "placed_cells $cells"
puts $figures "utilization_pct [format %.1f [expr {100.0 * $cell_area / ([$core dx] * [$core dy])}]]"

# Static drop at the slow corner with default activities, fed over the M9
# straps. This is an estimate until sign-off reads the workload.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -corner slow
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  regexp {Percentage drop\s*:\s*(\S+)} $messages -> drop
  puts $figures "ir_drop_estimate_${net}_pct $drop"
}
close $figures
report_checks -path_delay max -scenes slow -group_path_count 5 > $pnr_dir/6_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $pnr_dir/6_place_hold.rpt
report_design_area

write_db $pnr_dir/6_place.odb
write_def $pnr_dir/6_place.def
write_verilog $pnr_dir/6_place.v
