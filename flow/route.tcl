read_db $::env(PNR_DIR)/7_cts.odb
source flow/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# M8 and M9 carry power alone. The clock keeps to M4 and up, close to the M5
# of its estimate.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow, and the
# router accepts a few overflowing edges without an error, so the total of
# its last report is checked here.
utl::redirectStringBegin
global_route -congestion_report_file $pnr_dir/8_route_congestion.rpt -verbose
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $messages] end]
if {$overflow eq "" || $overflow > 0} {
  error "global route ends with an overflow of '$overflow'"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
# Hold was met at the tree, so only ends that now miss it are padded. A
# margin just under zero keeps the router from padding the thousands of ends
# that meet hold narrowly, which the extracted timing of the ECO judges.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin -0.1
set_dont_use $delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set global_figures [lmap line [timing_figures] {string cat global_route_ $line}]

# Detailed routing rarely wins back more than a few percent of the period,
# so a clock missed by more stops the stage before it.
set period [expr {1e-12 * [get_property [get_clocks clk_core] period]}]
set setup_worst [sta::worst_slack_scene [sta::find_scene slow] max]
if {$setup_worst < -0.05 * $period} {
  error [format "setup misses by %.1f ps on the global routes" [expr {-1e12 * $setup_worst}]]
}

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/8_route_drc.rpt -verbose 1

# FILL
# Plain fillers only, because decap cells placed after routing can break the
# spacing to the wires. Each Vt's rows take their own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
# The kit's technology LEF has no antenna rules, so this finds nothing by
# construction and is kept to show that.
check_antennas -report_file $pnr_dir/8_route_antenna.rpt

set figures [open $pnr_dir/8_route.figures w]
puts $figures [join $global_figures \n]
puts $figures "global_route_overflow $overflow"
puts $figures "router_violations [router_violations $pnr_dir/8_route_drc.rpt]"
puts $figures [join [cell_figures] \n]
close $figures
report_design_area
write_db $pnr_dir/8_route.odb
write_def $pnr_dir/8_route.def
