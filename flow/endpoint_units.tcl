read_db $::env(PNR_DIR)/$::env(STAGE).odb
source flow/settings.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set limit_ps [expr {[info exists ::env(SLACK_PS)] ? $::env(SLACK_PS) : 0}]

set clocked [expr {[lindex [split $stage _] 0] >= 7}]
set routed [expr {[lindex [split $stage _] 0] >= 8}]
if {$clocked} {
  set ::clock_tree_built 1
}
read_constraints $sdc_dir/$mode.sdc
if {$clocked} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  set_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ENDPOINTS BY UNIT
# Slacks and the limit are in the constraints' unit, ps.
# A unit is the first level of the register's name; ports and cells that the
# layout added count as top.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $limit_ps]
set units {}
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set unit top
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> found]} {
    set unit $found
  }
  set slack [get_property $path slack]
  dict incr count $unit
  if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
    dict set units $unit $slack
  }
}
puts "endpoints with setup slack below $limit_ps ps at the slow corner, $mode, $stage: [llength $paths]"
puts [format "%-18s %9s %11s" unit endpoints worst_ps]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-18s %9d %11.1f" $unit [dict get $count $unit] [dict get $units $unit]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout} \
  > $pnr_dir/${stage}_${mode}_units.rpt
