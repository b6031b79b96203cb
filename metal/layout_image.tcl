set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# USED SPARES AND NEW WIRES
# The routed scratch layout holds the fix's wiring as ordinary nets and
# every other wire as special wiring. Highlights need the GUI, which cannot
# write an image offscreen here, so the special signal wiring and every
# standard cell but the used spares leave this session, and the picture
# shows the used spares and the new wires beside the macros. The database
# is not saved.
set listed [open $::env(USED_CELLS)]
set used [dict create]
foreach name [split [string trim [read $listed]] \n] {
  dict set used $name 1
}
close $listed
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $used [$inst getName]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "kept $kept of [dict size $used] used spares"

set wires 0
set area {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr wires
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $used [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![llength $area]} {
    set area $corners
  }
  set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
                 [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
}
puts "nets with new wires: $wires"

# The picture shows the used spares with 10 um around them, in microns.
set area [lmap value $area offset {-10000 -10000 10000 10000} {expr {max(0, $value + $offset) / 1000.0}}]
puts "area $area"
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -area $area -resolution 0.06 {*}$options $::env(LAYOUT_IMAGE)
