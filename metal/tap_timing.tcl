set database $::env(REPORT_DB)
if {![file isfile $database]} {
  error "tap timing: database $database does not exist"
}
set net_file $::env(TAP_NETS)
if {![file isfile $net_file]} {
  error "tap timing: net list $net_file does not exist"
}
set stream [open $net_file]
set names {}
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend names $line
  }
}
close $stream
if {![llength $names]} {
  error "tap timing: net list $net_file names no net"
}

read_db $database
source flow/settings.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# NETS
set missing {}
foreach name $names {
  if {![llength [get_nets -quiet $name]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "tap timing: $database has no net [join $missing {, no net }]"
}

# PARASITICS
# The stage reports' extraction: the platform's rules and cut resistances,
# brought to the timer through a SPEF of this session's own.
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $pnr_dir/[file rootname [file tail $::env(TAP_OUT)]].spef
write_spef $spef
read_spef $spef
file delete $spef
check_constraints

# WORST SETUP PATH THROUGH EACH PIN
# A pin that no constrained path passes gets the slack "unconstrained".
proc worst_through {pin} {
  set slack unconstrained
  set endpoint -
  foreach path [find_timing_paths -through $pin -path_delay max -scenes slow \
                  -group_path_count 1 -endpoint_path_count 1] {
    set path_slack [get_property $path slack]
    if {$slack eq "unconstrained" || $path_slack < $slack} {
      set slack $path_slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack ne "unconstrained"} {
    set slack [format %.1f $slack]
  }
  return [list $slack $endpoint]
}

proc row {kind net pin master timing} {
  return [format "%-6s %-24s %-44s %-24s %14s %s" $kind $net $pin $master {*}$timing]
}

set lines [list "mode $mode" "database $database" "corner slow" \
  [format "%-6s %-24s %-44s %-24s %14s %s" kind net pin master slack_ps worst_endpoint]]
foreach name $names {
  set net [get_nets $name]
  set drivers {}
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [row driver $name [get_full_name $pin] $master [worst_through $pin]]
    } else {
      lappend sinks [row sink $name [get_full_name $pin] $master [worst_through $pin]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [row driver $name [get_full_name $port] port [worst_through $port]]
    } else {
      lappend sinks [row sink $name [get_full_name $port] port [worst_through $port]]
    }
  }
  if {[llength $drivers] != 1 || ![llength $sinks]} {
    error "tap timing: net $name has [llength $drivers] drivers and [llength $sinks] sinks"
  }
  lappend lines {*}$drivers {*}[lsort -dictionary $sinks]
}

set report [join $lines \n]
puts $report
set out [open $::env(TAP_OUT) w]
puts $out $report
close $out
