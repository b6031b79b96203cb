set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# ROUTING OFF
# Every signal wire leaves this session, so that only the marks are drawn
# over the cells. The database is not saved.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# MARKED CELLS
set listed [open $::env(MARKED_CELLS)]
set marked [dict create]
foreach name [split [string trim [read $listed]] \n] {
  dict set marked $name 1
}
close $listed

# Highlights and outline colours do not reach an offscreen image, so each
# marked cell gets a filled box in M3 on a net made for the picture, whose
# green stands out from the grey cells and the pins. A cell is barely a
# pixel at this scale, so the box is at least 1.6 um on a side.
set layer [[ord::get_db_tech] findLayer M3]
set mark_net [odb::dbNet_create $block picture_marks]
set mark_wire [odb::dbSWire_create $mark_net ROUTED]
set half_size 800
set found 0
foreach inst [$block getInsts] {
  if {![dict exists $marked [$inst getName]]} {
    continue
  }
  incr found
  set box [$inst getBBox]
  set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {min([$box xMin], $x_mid - $half_size)}]
  set y0 [expr {min([$box yMin], $y_mid - $half_size)}]
  set x1 [expr {max([$box xMax], $x_mid + $half_size)}]
  set y1 [expr {max([$box yMax], $y_mid + $half_size)}]
  odb::dbSBox_create $mark_wire $layer $x0 $y0 $x1 $y1 STRIPE
}
puts "marked cells: $found of [dict size $marked] listed"
if {$found != [dict size $marked]} {
  error "[expr {[dict size $marked] - $found}] listed cells are not in $::env(LAYOUT_DEF)"
}

# WHOLE DIE
# Every other placed cell stays as a grey outline. Fill and tap cells, pins
# and names are hidden.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} -display_option {Misc/Instances/Names false}]
save_image -resolution 0.2 {*}$options $::env(LAYOUT_IMAGE)
