set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# ROUTING OFF
# Signal wires, fill and taps leave this session, so that the die, the
# macros, the pins, the placed cells and the spares show. The database is
# not saved.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
  }
}

# SPARES
# Highlights do not reach an offscreen image, so each spare gets a filled
# M3 box of at least 1.6 um on a side, on a net made for the picture.
set layer [[ord::get_db_tech] findLayer M3]
set mark_wire [odb::dbSWire_create [odb::dbNet_create $block picture_spares] ROUTED]
set half_size 800
set marked 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $mark_wire $layer [expr {min([$box xMin], $x_mid - $half_size)}] \
    [expr {min([$box yMin], $y_mid - $half_size)}] [expr {max([$box xMax], $x_mid + $half_size)}] \
    [expr {max([$box yMax], $y_mid + $half_size)}] STRIPE
  incr marked
}
puts "spare cells marked: $marked"
if {$marked == 0} {
  error "$::env(LAYOUT_DEF) holds no spare cells"
}

# WHOLE DIE
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false}]
save_image -resolution 0.2 {*}$options $::env(LAYOUT_IMAGE)
