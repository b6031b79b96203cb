# NETLIST
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
source flow/settings.tcl
read_verilog $::env(NETLIST)
link_design rze

read_constraints $::env(FLOW_SDC)
check_constraints

# OUTLINE
source wide/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# MACRO BLOCK
# The macros stand upright along the north edge in buffer order, west to
# east, with their pin edges toward the channels. In pairs, the even buffer is
# mirrored (pins east) and faces the odd one (pins west) across a shared
# channel, and the last buffer, mirrored, has its channel at the block's east
# end. As singles, every macro is mirrored and has a channel of its own to
# its east.
set block [ord::get_db_block]
set macros [line_buffer_macros]
if {![info exists macro_channel]} {
  set macro_channel [expr {$macro_arrangement eq "pairs" ? $pair_channel : $single_channel}]
}

set master [[dict get $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set macro_y [expr {$core_y1 - $macro_height}]

set placements {}
set x 0.0
if {$macro_arrangement eq "pairs"} {
  foreach {first second} {0 1 2 3 4 5} {
    lappend placements $first MY $x $second R0 [expr {$x + $macro_width + $macro_channel}]
    set x [expr {$x + 2 * $macro_width + $macro_channel}]
  }
  lappend placements 6 MY $x
  set block_width [expr {$x + $macro_width + $macro_channel}]
} elseif {$macro_arrangement eq "single"} {
  foreach buffer {0 1 2 3 4 5 6} {
    lappend placements $buffer MY $x
    set x [expr {$x + $macro_width + $macro_channel}]
  }
  set block_width $x
} else {
  error "macro_arrangement is pairs or single, not $macro_arrangement"
}

# The block starts on a site, at the west edge of the core or centred in it.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
if {$macro_block eq "west"} {
  set block_x $core_x0
} elseif {$macro_block eq "centre"} {
  set block_x [expr {$core_x0 + $site_width * round(($core_x1 - $core_x0 - $block_width) / 2 / $site_width)}]
} else {
  error "macro_block is west or centre, not $macro_block"
}
if {$block_x + $block_width > $core_x1 + 1e-6} {
  error [format "the macro block (%.3f um) is wider than the core" $block_width]
}

set orientations {}
foreach {buffer orientation offset} $placements {
  set inst [dict get $macros $buffer]
  place_macro -macro_name [$inst getName] -location [list [format %.3f [expr {$block_x + $offset}]] $macro_y] \
    -orientation $orientation -exact
  dict set orientations $buffer $orientation
}
puts [format "macro block: %s, %s, channel %.3f um, %.3f to %.3f um" $macro_arrangement $macro_block \
  $macro_channel $block_x [expr {$block_x + $block_width}]]

# CHANNELS
# Each mirrored macro opens a channel to its east, which the next macro closes
# when it faces back. Later stages read the channels from this file.
set channel_file [open $pnr_dir/channels.csv w]
puts $channel_file "channel,buffers,x0,x1,y0,y1"
set channel 0
foreach {buffer orientation offset} $placements {
  if {$orientation ne "MY"} {
    continue
  }
  set x0 [expr {$block_x + $offset + $macro_width}]
  set buffers $buffer
  foreach {other other_orientation other_offset} $placements {
    if {$other_orientation eq "R0" && abs($other_offset - $offset - $macro_width - $macro_channel) < 1e-6} {
      lappend buffers $other
    }
  }
  puts $channel_file [format "%d,%s,%.3f,%.3f,%.3f,%.3f" $channel [join $buffers " "] $x0 \
    [expr {$x0 + $macro_channel}] $macro_y $core_y1]
  incr channel
}
close $channel_file

# HALOS AND ROWS
# The halo is kept small because the channels hold the input and read data
# registers, half selects, comparators and hold cells beside the macro pins.
set halo_x 0.54
set halo_y 0.54
set halo [list [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]]
dict for {buffer inst} $macros {
  odb::dbBox_create $inst {*}$halo {*}$halo
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Every piece of row left beside a macro must hold a tap.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    error "row [$row getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] has no tap"
  }
}

# MACRO LEGALITY
# place_macro refuses overlaps, so position, grid and orientation remain.
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
dict for {buffer inst} $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  if {[$inst getOrient] ne [dict get $orientations $buffer]} {
    error "[$inst getName] is [$inst getOrient], expected [dict get $orientations $buffer]"
  }
}

report_design_area
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
