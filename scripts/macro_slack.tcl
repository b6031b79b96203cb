set mode $::env(MODE)
set limit_ps 40

proc fail {message} {
  puts "macro slack check $::mode: FAIL, $message"
  exit 1
}

# Worst setup path at the slow corner among those the options select, as
# slack in ps, startpoint and endpoint
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args] {
    set slack [expr {1e12 * [$path slack]}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                            [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# LINE BUFFER MACROS
set buffer_macro fakeram_256x64
if {[info exists ::env(BUFFER_MACRO)]} {
  set buffer_macro $::env(BUFFER_MACRO)
}
set buffer_macros 14
if {[info exists ::env(BUFFER_MACROS)]} {
  set buffer_macros $::env(BUFFER_MACROS)
}

# DESIGN
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$buffer_macro.lef
read_def $::env(DEF)
source flow/settings.tcl
set_thread_count 2

# CLOCKS
# A register or macro on the clk_core port net itself means that no tree
# stands yet, and the clocks stay ideal. Once the tree stands, the port
# budgets count from the mean register arrival, which the constraints take
# only when clock_tree_built is set before they are read.
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set direct_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
    incr direct_sinks
  }
}
set ::clock_tree_built [expr {$direct_sinks == 0}]
read_constraints $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated through the tree"
} else {
  puts "clocks: ideal, $direct_sinks sinks on the clk_core port net"
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
  puts "parasitics: SPEF $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# MACRO PINS
set inputs {}
set outputs {}
set macros 0
foreach inst [get_cells -hierarchical *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $buffer_macro} {
    fail "macro [get_full_name $inst] is a [$master getName], not a $buffer_macro"
  }
  incr macros
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![get_property $pin is_clock]} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
}
if {$macros != $buffer_macros} {
  fail "$macros macros in $::env(DEF), expected $buffer_macros"
}
if {![llength $inputs] || ![llength $outputs]} {
  fail "the macros show [llength $inputs] data inputs and [llength $outputs] outputs"
}
puts "macros: $macros, [llength $inputs] data inputs, [llength $outputs] outputs"

# WORST PATHS
set into [worst_path -to $inputs]
set out_of [worst_path -through $outputs]
foreach {side worst} [list "into a macro" $into "out of a macro" $out_of] {
  if {![llength $worst] || [lindex $worst 0] > 1e20} {
    fail "no timed path $side"
  }
  lassign $worst slack from to
  puts [format "worst path %s: %.1f ps, from %s to %s" $side $slack $from $to]
}

# VERDICT
set slack [expr {min([lindex $into 0], [lindex $out_of 0])}]
puts [format "macro_slack_%s_ps %.1f" $mode $slack]
if {$slack < $limit_ps} {
  fail [format "%.1f ps below %d ps" $slack $limit_ps]
}
puts "macro slack check $mode: PASS, limit $limit_ps ps"
