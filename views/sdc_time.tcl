set platform $::env(PLATFORM_DIR)
set sdc $::env(VIEW_SDC)
set report $::env(SDC_REPORT)
set spef $::env(VIEW_SPEF)
set standalone [expr {$::env(SDC_STANDALONE) eq "1"}]

# NETLIST AND LIBRARIES
# The grade's settings name the macro, so its LEF follows them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/settings.tcl
read_lef $platform/lef/$macro_master.lef
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)

# PARASITICS AND CONSTRAINTS
# The parasitics come before the constraints, as at sign-off, so that a
# reference pin that the helper picks counts from the extracted tree.
set routed [expr {$spef ne ""}]
if {$routed} {
  read_spef $spef
  set ::clock_tree_built 1
}
set out [open $report w]
puts $out "sdc $sdc"

# Every message of the reading goes into the report, where a stand-alone
# file may have none.
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} error]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR|Error|Warning|not found} $line]} {
    puts $out "message [string trim $line]"
  }
}
if {$failed} {
  puts $out "error [string map {\n { }} $error]"
  close $out
  error "$sdc: $error"
}

# The helper leaves its procs behind, so their presence shows that the file
# still sources it.
set helper [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] \
  [expr {[namespace exists ::clock_arrival] ? "::clock_arrival" : ""}]]
puts $out "helper [expr {[llength $helper] ? [join $helper ,] : "none"}]"
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
}
write_sdc -digits 6 $report.sdc

# CONSTRAINT CHECKS
if {[catch {check_constraints} error]} {
  puts $out "error [string map {\n { }} $error]"
  close $out
  error $error
}
puts $out "constraints complete"

# PORT SLACKS
# The worst slack through each signal port at each corner, in ps
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {[string match clk_* $port]} {
    continue
  }
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths $direction [get_ports $port] -path_delay $delay -scenes $corner]
      set slack none
      if {[llength $paths]} {
        set slack [format %.3f [expr {1e12 * [sta::time_ui_sta [get_property [lindex $paths 0] slack]]}]]
      }
      puts $out "slack $port $corner $delay $slack"
    }
  }
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "worst %s max %.3f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $out [format "worst %s min %.3f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts $out end
close $out
if {$standalone && [llength $helper]} {
  error "$sdc defines the sign-off helper's [join $helper {, }]"
}
