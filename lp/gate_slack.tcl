set stage $::env(STAGE)
read_db $::env(PNR_DIR)/$stage.odb
source flow/settings.tcl
set mode $::env(MODE)
set limit_ps 40

# TIMING
# As the stage reports time it: ideal clocks and placement wires before the
# tree, propagated clocks from the tree on, and extracted wires once routed.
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
  write_spef $pnr_dir/${stage}_${mode}_gates.spef
  read_spef $pnr_dir/${stage}_${mode}_gates.spef
  file delete $pnr_dir/${stage}_${mode}_gates.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# NEW GATES
# The pair gates, window slot gates and stripe queue gate of the RTL, and
# the gates that synthesis inferred for enable registers
set groups {
  address {^u_linebuf\.g_pair\[\d+\]\.u_addr_gate\.u_cell$}
  write_data {^u_linebuf\.g_pair\[\d+\]\.u_wdata_gate\.u_cell$}
  window_slot {^u_window\.g_row\[\d+\]\.g_slot\[\d+\]\.u_slot_gate\.u_cell$}
  stripe_queue {^u_stripe_ctrl\.u_queue_gate\.u_cell$}
  inferred {^clockgate\$_\d+$}
}
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend pins $group [get_pins -of_objects [get_cells [$inst getName]] -filter "name == ENA"]
    }
  }
}

# PLANTED CASE
# The fault run gives the net into one pair address gate's enable the delay
# GATE_PLANT_NS, which must leave that enable under the limit.
if {[info exists ::env(GATE_PLANT_NS)]} {
  set planted [lindex [dict get $pins address] 0]
  set planted_driver [get_pins -of_objects [get_nets -of_objects $planted] -filter "direction == output"]
  set planted_delay [expr {$::env(GATE_PLANT_NS) * 1e-9 / [sta::unit_scale time]}]
  set_assigned_delay -scene slow -net -from $planted_driver -to $planted $planted_delay
  puts "gate slack $mode: planted [get_full_name $planted], driven by [get_full_name $planted_driver], net delay $::env(GATE_PLANT_NS) ns"
}

# SLACK
# The worst path of every enable pin at SS, the group's worst with its
# start, and the pins under the limit. The memory test holds the pair gates'
# enables high, which leaves them no path.
set report [open $pnr_dir/${stage}_${mode}_gates.rpt w]
set figures [open $pnr_dir/${stage}_${mode}_gates.figures w]
set failed 0
set timed {}
foreach {group pattern} $groups {
  if {![dict exists $pins $group]} {
    error "no gate of group $group"
  }
  set group_pins {}
  set held 0
  foreach pin [dict get $pins $group] {
    if {[sta::pin_sim_logic_value $pin] eq "X"} {
      lappend group_pins $pin
    } else {
      incr held
    }
  }
  if {![llength $group_pins]} {
    puts "gate slack $mode $group: $held gates, every enable held constant"
    continue
  }
  lappend timed {*}$group_pins
  set paths [find_timing_paths -path_delay max -scenes slow -to $group_pins \
    -group_path_count [llength $group_pins] -endpoint_path_count 1]
  if {[llength $paths] != [llength $group_pins]} {
    error "$group: [llength $paths] timed paths for [llength $group_pins] enable pins"
  }
  set worst ""
  set below 0
  foreach path $paths {
    set slack [expr {1e12 * [$path slack]}]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $report [format "%-12s %9.1f  %s  %s" $group $slack $from $to]
    if {$slack < $limit_ps} {
      incr below
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $from $to]
    }
  }
  lassign $worst slack from to
  puts $figures [format "gate_enable_slack_%s_ps %.1f" $group $slack]
  puts [format "gate slack %s %s: %d gates, %d held constant, worst %.1f ps from %s to %s, %d under %d ps" \
    $mode $group [expr {[llength $group_pins] + $held}] $held $slack $from $to $below $limit_ps]
  if {$below} {
    set failed 1
  }
}
close $report
close $figures
report_checks -path_delay max -scenes slow -to $timed -group_path_count 5 \
  > $pnr_dir/${stage}_${mode}_gates_paths.rpt
if {$failed} {
  error "gate slack $mode: FAIL, some enables under $limit_ps ps"
}
puts "gate slack $mode: every enable at $limit_ps ps or more"
