read_db $::env(PNR_DIR)/5_global_place.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7
read_constraints $::env(FLOW_SDC)

# PORT BUFFERS
# Every port that switches meets a buffer of its own rather than logic, and
# the buffer stands by its pin.
buffer_ports -inputs -outputs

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
set figures [open $pnr_dir/6_place.figures w]
puts $figures [join [concat [timing_figures] [cell_figures]] \n]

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
