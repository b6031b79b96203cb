# A round times each mode in a session of its own, because one mode's
# constraints replace another's. Each session starts from the last one, the
# first from the routed patch.
set round $::env(ECO_ROUND)
set mode $::env(MODE)
set step 6_timing_${round}_$mode
read_db $::env(PNR_DIR)/[expr {[file exists $::env(PNR_DIR)/6_timing.odb] ? "6_timing" : "5_route"}].odb
source flow/settings.tcl
source eco/new_cells.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/$step.spef
read_spef $pnr_dir/$step.spef
file delete $pnr_dir/$step.spef

# RELEASED CELLS
# Repair may size and add the ECO's own cells only. Every released cell is
# left as it is, and repair moves no cell and changes no tree.
set new_cells {}
foreach inst [eco_cells] {
  dict set new_cells $inst 1
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  if {![dict exists $new_cells $inst]} {
    $inst setDoNotTouch 1
  }
}
set repair_options {-skip_cell_moves -skip_last_gasp -skip_buffer_removal -skip_remap -skip_placing_again}

# HOLD MARGIN
# The released rounds' margin, for the same reasons. Only the ends that miss
# it are padded, so that released ends that meet it keep their wires.
set hold_margin $eco_hold_margin

proc failing {} {
  set kinds {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0} {
      dict set kinds setup 1
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $::hold_margin} {
      dict set kinds hold 1
    }
  }
  foreach kind {slew capacitance fanout} {
    if {[sta::max_${kind}_violation_count] > 0} {
      dict set kinds electrical 1
    }
  }
  dict keys $kinds
}

set started 0
proc start_edits {} {
  global started
  if {!$started} {
    global_route -start_incremental
    set started 1
  }
}
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# REPAIR
# Shift runs at 100 MHz, so only its hold is mended.
set kinds [failing]
if {$mode eq "shift"} {
  set kinds [lsearch -all -inline -exact $kinds hold]
}
puts "$mode mode fails: [expr {[llength $kinds] ? [join $kinds {, }] : {nothing}}]"
if {"electrical" in $kinds} {
  start_edits
  repair_design
}
if {"setup" in $kinds} {
  start_edits
  repair_timing -setup -setup_margin 0 {*}$repair_options
}
if {"hold" in $kinds} {
  start_edits
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$repair_options
  set_dont_use $delay_cells
}

# NOTHING TO MEND
if {!$started} {
  set figures [open $pnr_dir/$step.figures w]
  puts $figures "eco_changed_cells 0"
  puts $figures [join [cell_figures] \n]
  close $figures
  if {![file exists $pnr_dir/6_timing.odb]} {
    write_db $pnr_dir/6_timing.odb
  }
  exit
}

# RELEASED CELLS UNCHANGED
set added {}
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    lappend added $inst
    lappend changed $inst
  } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
    if {![dict exists $new_cells $inst]} {
      error "released cell [$inst getName] was resized"
    }
    lappend changed $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_added $pnr_dir/$step.added $added

# LEGAL PLACEMENT
# Cells that kept their master are locked, so that only new and resized
# cells of the ECO move.
set is_changed {}
foreach inst $changed {
  dict set is_changed $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
dict for {net _} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/${step}_drc.rpt -verbose 1

set figures [open $pnr_dir/$step.figures w]
puts $figures "router_violations [router_violations $pnr_dir/${step}_drc.rpt]"
puts $figures "eco_changed_cells [llength $changed]"
puts $figures "eco_added_cells [llength $added]"
puts $figures "eco_rerouted_nets [dict size $touched]"
puts $figures [join [cell_figures] \n]
close $figures
write_db $pnr_dir/6_timing.odb
