# Each round starts from the last one, the first from the routed database.
set round $::env(ECO_ROUND)
read_db $::env(PNR_DIR)/[expr {$round == 1 ? "8_route" : "9_eco"}].odb
source flow/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction of the routed database when its folder is given,
# else the same rules here. Both corners use the kit's single set of rules.
set spef_dir $::env(ECO_SPEF_DIR)
if {$spef_dir ne "" && $round == 1} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $spef_dir/$name.spef
  }
} else {
  set_cut_resistances
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $pnr_dir/9_eco_$round.spef
  read_spef $pnr_dir/9_eco_$round.spef
  file delete $pnr_dir/9_eco_$round.spef
}

# HOLD MARGIN
# Hold is mended to a margin (5 ps unless a grade sets another) and not to
# zero. The timer here read hold up to 1.4 ps better than sign-off on the same
# layout, and the chip times the port paths flat, with its own wires at the
# pins, which the block cannot see.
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

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set started 0
proc start_edits {} {
  global started
  if {!$started} {
    remove_fillers
    global_route -start_incremental
    set started 1
  }
}
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# FUNCTIONAL MODE
set func_faults [failing]
puts "functional mode fails: [expr {[llength $func_faults] ? [join $func_faults {, }] : {nothing}}]"
if {"electrical" in $func_faults} {
  start_edits
  repair_design
}
if {"setup" in $func_faults} {
  start_edits
  repair_timing -setup -setup_margin 0
}
if {"hold" in $func_faults} {
  start_edits
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
}

# SHIFT MODE
# Its constraints replace the functional ones, so it comes last.
set_mode shift
read_constraints $sdc_dir/shift.sdc
set_propagated_clock [all_clocks]
set shift_faults [failing]
puts "shift mode fails: [expr {[llength $shift_faults] ? [join $shift_faults {, }] : {nothing}}]"
if {"hold" in $shift_faults} {
  start_edits
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
}

# NOTHING TO MEND
# The database is written unchanged, and the rounds end here.
if {!$started} {
  set figures [open $pnr_dir/9_eco_$round.figures w]
  puts $figures "eco_changed_cells 0"
  puts $figures [join [cell_figures] \n]
  close $figures
  write_db $pnr_dir/9_eco.odb
  write_def $pnr_dir/9_eco.def
  exit
}

# LEGAL PLACEMENT
# Cells that kept their master are locked, so that only new and resized
# cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Every net at a new or resized cell loses its wires and is routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/9_eco_drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set figures [open $pnr_dir/9_eco_$round.figures w]
puts $figures "router_violations [router_violations $pnr_dir/9_eco_drc.rpt]"
puts $figures "eco_changed_cells [llength $changed]"
puts $figures "eco_rerouted_nets [dict size $touched]"
puts $figures [join [cell_figures] \n]
close $figures
write_db $pnr_dir/9_eco.odb
write_def $pnr_dir/9_eco.def
