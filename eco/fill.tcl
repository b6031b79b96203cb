read_db $::env(PNR_DIR)/6_timing.odb
source flow/settings.tcl
source eco/new_cells.tcl
set block [ord::get_db_block]

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# RELEASED CELLS
# Every released cell but fill must stand where it stood, with its master,
# unless the cone step removed it.
set removed_file [open $::env(ECO_CELLS)]
set expected {}
while {[gets $removed_file line] >= 0} {
  lassign [split $line ,] change name
  if {$change eq "removed"} {
    dict set expected [string map {[ \\[ ] \\]} $name] 1
  }
}
close $removed_file

set counts [dict create kept 0 removed 0 resized 0 moved 0 fill 0]
set listing [open $pnr_dir/released_cells.txt]
while {[gets $listing line] >= 0} {
  lassign [split $line " "] name master x y orient status
  if {[string match FILLER* $master]} {
    dict incr counts fill
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $expected $name]} {
      error "released cell $name is gone, and the cone step did not remove it"
    }
    dict incr counts removed
    continue
  }
  dict incr counts kept
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $master} {
    puts "fill: released cell $name is now a [[$inst getMaster] getName]"
    dict incr counts resized
  }
  if {[list [$box xMin] [$box yMin] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "fill: released cell $name moved"
    dict incr counts moved
  }
}
close $listing
if {[dict get $counts resized] || [dict get $counts moved]} {
  error "released cells changed: $counts"
}

set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set figures [open $pnr_dir/9_eco.figures w]
puts $figures "released_cells_kept [dict get $counts kept]"
puts $figures "released_cells_removed [dict get $counts removed]"
puts $figures "released_cells_resized [dict get $counts resized]"
puts $figures "released_cells_moved [dict get $counts moved]"
puts $figures "eco_cells [llength [eco_cells]]"
puts $figures "fill_cells_released [dict get $counts fill]"
puts $figures "fill_cells $fill"
puts $figures [join [cell_figures] \n]
close $figures
write_db $pnr_dir/9_eco.odb
