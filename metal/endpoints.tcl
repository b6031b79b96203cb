set database $::env(REPORT_DB)
if {![file isfile $database]} {
  error "endpoints: database $database does not exist"
}
read_db $database
source flow/settings.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The stage reports' extraction: the platform's rules and cut resistances,
# brought to the timer through a SPEF of this session's own.
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $pnr_dir/endpoints_$mode.spef
write_spef $spef
read_spef $spef
file delete $spef
check_constraints

# SETUP ENDPOINTS
# Slacks and limits are in ps, the constraints' unit. An endpoint that more
# than one path group times counts once, with its worst slack and that
# slack's group.
set limits {65 165}
if {[info exists ::env(SLACK_LIMITS)]} {
  set limits $::env(SLACK_LIMITS)
}
set ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set name [get_full_name [get_property $path endpoint]]
  if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} {
    continue
  }
  set clock [get_name [get_property $path endpoint_clock]]
  set group [expr {[$path is_path_delay] ? "max_delay_to_$clock" : $clock}]
  dict set ends $name [list $slack $group]
}
if {![dict size $ends]} {
  error "endpoints: the timer found no constrained setup endpoint in $mode"
}

# Units are the first level of a register's name, ports and top-level cells
# stand apart, and a register is its name without bit and cell suffix.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return ports
  }
  return top
}

proc register_of {name} {
  regsub {/[^/]+$} $name {} register
  regsub {\$_.*$} $register {} register
  regsub -all {\[[0-9]+\]} $register {} register
  return $register
}

set worst 1e30
set counts {}
set worsts {}
dict for {name end} $ends {
  lassign $end slack group
  set worst [expr {min($worst, $slack)}]
  foreach kind {group unit register} key [list $group [unit_of $name] [register_of $name]] {
    if {![dict exists $worsts [list $kind $key]] || $slack < [dict get $worsts [list $kind $key]]} {
      dict set worsts [list $kind $key] $slack
    }
    foreach limit $limits {
      if {$slack < $limit} {
        dict incr counts [list $kind $key $limit]
      }
    }
  }
}

proc count {counts args} {
  return [expr {[dict exists $counts $args] ? [dict get $counts $args] : 0}]
}

# REPORT
# Groups, units and registers with an endpoint below the widest limit are
# listed by their counts below the first limit and then the widest.
set first [lindex $limits 0]
set widest [lindex [lsort -real $limits] end]
set lines [list "mode $mode" "database $database" "corner slow" \
  "setup_endpoints [dict size $ends]" [format "worst_setup_slack_ps %.1f" $worst]]
foreach limit $limits {
  set total 0
  dict for {name end} $ends {
    if {[lindex $end 0] < $limit} {
      incr total
    }
  }
  lappend lines "endpoints_below_${limit}_ps $total"
}
foreach kind {group unit register} most {0 0 12} {
  set rows {}
  dict for {item slack} $worsts {
    lassign $item item_kind key
    if {$item_kind eq $kind && [count $counts $kind $key $widest]} {
      lappend rows [list $key [count $counts $kind $key $first] [count $counts $kind $key $widest]]
    }
  }
  set rows [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $rows]]
  if {$most} {
    set rows [lrange $rows 0 $most-1]
  }
  set heading [format "%-32s" $kind]
  foreach limit $limits {
    append heading [format " %9s" below_$limit]
  }
  lappend lines "" [append heading [format " %9s" worst_ps]]
  foreach row $rows {
    set key [lindex $row 0]
    set line [format "%-32s" $key]
    foreach limit $limits {
      append line [format " %9d" [count $counts $kind $key $limit]]
    }
    lappend lines [append line [format " %9.1f" [dict get $worsts [list $kind $key]]]]
  }
}

set report [join $lines \n]
puts $report
set out [open $::env(ENDPOINTS_OUT) w]
puts $out $report
close $out
