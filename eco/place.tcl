read_db $::env(PNR_DIR)/2_clocks.odb
source flow/settings.tcl
source eco/new_cells.tcl
set block [ord::get_db_block]

# FILL
remove_fillers

# LOCKED RELEASED CELLS
# Every released cell is locked while the new ones are legalized, and is
# set back to its own status afterwards.
set new_cells [eco_cells]
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    set box [$inst getBBox]
    dict set released $inst [list [$inst getPlacementStatus] [$box xMin] [$box yMin] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# NEW CELLS
# Each starts at the mean of its neighbours and goes to the nearest free
# sites, in the orientation of its row.
set estimates [estimate_positions $new_cells]
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $estimates $inst] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst state} $released {
  $inst setPlacementStatus [lindex $state 0]
}
check_placement -verbose

# CHECKS
# No released cell may have moved, and each new cell's distance from its
# estimate is reported.
set moved 0
dict for {inst state} $released {
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$inst getOrient]] ne [lrange $state 1 3]} {
    puts "place: released cell [$inst getName] moved"
    incr moved
  }
}
if {$moved} {
  error "$moved released cells moved"
}
set report [open $pnr_dir/3_place.csv w]
puts $report "cell,master,x_um,y_um,displacement_um"
set largest 0.0
foreach inst $new_cells {
  lassign [dict get $estimates $inst] x y
  lassign [center $inst] cell_x cell_y
  set distance [ord::dbu_to_microns [expr {round(hypot($cell_x - $x, $cell_y - $y))}]]
  set largest [expr {max($largest, $distance)}]
  puts $report [format "%s,%s,%.3f,%.3f,%.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y] $distance]
}
close $report
puts [format "place: %d new cells placed, largest displacement from the estimate %.2f um" [llength $new_cells] $largest]

set figures [open $pnr_dir/3_place.figures w]
puts $figures "released_cells_moved $moved"
puts $figures [format "largest_displacement_um %.2f" $largest]
puts $figures [join [cell_figures] \n]
close $figures
write_db $pnr_dir/3_place.odb
