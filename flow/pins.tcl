read_db $::env(PNR_DIR)/1_floorplan.odb
source flow/settings.tcl

# SOUTH EDGE PINS
source $pnr_dir/pin_plan.tcl

# Every signal port must be in the plan, and no pin may end up elsewhere.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    error "port [$bterm getName] is not placed by the pin plan"
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getDirection] ne "VERTICAL"} {
      error "port [$bterm getName] is not on a vertical layer at the south edge"
    }
  }
}

write_db $pnr_dir/2_pins.odb
write_def $pnr_dir/2_pins.def
