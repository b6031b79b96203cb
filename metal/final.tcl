set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $pnr_dir/4_splice.def
source flow/settings.tcl
set block [ord::get_db_block]

# CHANGED AREA
# The rules are checked over the box of every changed net, with 2 um
# around it, as the router checks them.
set nets_file [open $pnr_dir/1_patch.nets]
set boxes {}
foreach line [split [string trim [read $nets_file]] \n] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "the spliced layout has no wiring for [lindex $line 0]"
  }
  set box [[$net getWire] getBBox]
  lappend boxes [list [$net getName] [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
                   [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
}
close $nets_file

set violations 0
file delete -force $pnr_dir/5_final_drc
file mkdir $pnr_dir/5_final_drc
foreach box $boxes {
  set report $pnr_dir/5_final_drc/[lindex $box 0].rpt
  drt::check_drc -output_file $report -box [lrange $box 1 4]
  set count [router_violations $report]
  puts "rules around [lindex $box 0]: $count violations"
  incr violations $count
}
check_antennas -report_file $pnr_dir/5_final_antenna.rpt

set figures [open $pnr_dir/5_final.figures w]
puts $figures "changed_area_violations $violations"
close $figures
write_db $pnr_dir/9_metal.odb
