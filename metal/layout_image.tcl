set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# HELD WIRING
# The routed scratch layout holds the fix's wiring as ordinary nets and
# every other wire as special wiring, which leaves this session. The
# database is not saved.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# NEW WIRES
# At the scale of the whole die a wire of 18 to 24 nm is far thinner than a
# pixel and vanishes among the cell outlines, so every segment of the new
# wiring is drawn again 0.5 um wide, as special wiring on its own layer.
set half_width 250
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set nets 0
set segments 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  set wide [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($y0 + $y1) / 2}]
        set y0 [expr {$middle - $half_width}]
        set y1 [expr {$middle + $half_width}]
      } else {
        set middle [expr {($x0 + $x1) / 2}]
        set x0 [expr {$middle - $half_width}]
        set x1 [expr {$middle + $half_width}]
      }
      odb::dbSBox_create $wide [odb::dbWirePathShape_layer_get $item] $x0 $y0 $x1 $y1 STRIPE
      incr segments
    }
  }
}
puts "nets with new wires: $nets, segments: $segments"

# WHOLE DIE
# Every placed cell stays as a grey outline under the new wires. Fill and tap
# cells, cell pins and names are hidden, because they would cover the wires.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} -display_option {Misc/Instances/Names false}]
save_image -resolution 0.2 {*}$options $::env(LAYOUT_IMAGE)
