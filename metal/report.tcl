set stage $::env(STAGE)
read_db $::env(PNR_DIR)/$stage.odb
source flow/settings.tcl
set mode $::env(MODE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/${stage}_$mode.spef
read_spef $pnr_dir/${stage}_$mode.spef
file delete $pnr_dir/${stage}_$mode.spef
check_constraints

# NEW PATHS
# Paths that end at a register input on a net of the fix, and paths that
# start at a spare flop that the fix takes
set ends {}
set starts {}
set nets_file [open $pnr_dir/1_patch.nets]
foreach line [split [string trim [read $nets_file]] \n] {
  if {[lindex $line 1] ni {new cut}} {
    continue
  }
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "the database lacks the net [lindex $line 0]"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL"} {
      lappend ends [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[string match spare_f* [$inst getName]]} {
        lappend starts [get_pins "[$inst getName]/CLK"]
      }
    }
  }
}
close $nets_file
if {![llength $ends]} {
  error "the fix's nets reach no register input"
}

proc worst {paths} {
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

set new_setup [worst [concat \
  [find_timing_paths -to $ends -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1] \
  [find_timing_paths -from $starts -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1]]]
set new_hold [worst [concat \
  [find_timing_paths -to $ends -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1] \
  [find_timing_paths -from $starts -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1]]]

# REPORTS
set figures [open $pnr_dir/${stage}_$mode.figures w]
puts $figures [join [timing_figures] \n]
puts $figures [format "new_paths_setup_slow_ps %.1f" $new_setup]
puts $figures [format "new_paths_hold_fast_ps %.1f" $new_hold]
puts $figures "new_path_ends [llength $ends]"
foreach kind {slew capacitance fanout} {
  puts $figures "max_${kind}_violations [sta::max_${kind}_violation_count]"
}
close $figures
report_checks -path_delay max -scenes slow -group_path_count 5 > $pnr_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $pnr_dir/${stage}_${mode}_hold.rpt
report_checks -to $ends -path_delay max -scenes slow -group_path_count 10 -fields {cap slew fanout} \
  > $pnr_dir/${stage}_${mode}_new_setup.rpt
report_checks -to $ends -path_delay min -scenes fast -group_path_count 10 > $pnr_dir/${stage}_${mode}_new_hold.rpt
