read_db $::env(PNR_DIR)/6_place.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of their input registers. Their clock pins are taken off the clock
# here and tapped from the register tree once it stands.
set macros [line_buffer_macros]
dict for {buffer inst} $macros {
  [$inst findITerm clk] disconnect
}

# Channels of the floorplan, with the buffers whose macros face them
set channels {}
set channel_file [open $pnr_dir/channels.csv]
gets $channel_file
while {[gets $channel_file line] >= 0} {
  lassign [split $line ,] channel buffers x0 x1 y0 y1
  dict set channels $channel [dict create buffers $buffers x0 $x0 x1 $x1 y0 $y0 y1 $y1]
}
close $channel_file

# CLOCK TREES
# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's default of 51 ohm/um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 25 -max_slew 60

# The ring registers sit behind the clock mux, and a clock of few registers
# may be left without a tree.
set ring_clock [[$block findInst u_ring_clock_mux.u_mux] findITerm Y]
set ring_net [$ring_clock getNet]
set direct 0
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
    incr direct
  }
}
if {$direct > 0} {
  insert_buffer -net [$ring_net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
    -buffer_name ring_clock_buffer -net_name ring_clock
}

# SPARE FLOPS ON LEAVES
# At most two spare flops share a leaf, as in release 1.3. The tree builder
# clusters sinks by place and can put the flops of two nearby clusters on
# one leaf, so those beyond two move to the nearest leaf of the same root
# that has room, before the clocks are timed and repaired.
source spare/clock_leaves.tcl
set spare_leaf_limit 2
set leaves {}
set spares_on {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict set leaves [lindex [leaf_root $leaf] 2] $leaf 1
  if {[string match spare_f* [$inst getName]]} {
    dict lappend spares_on $leaf $inst
  }
}

# From the flop to the nearest pin of a leaf, driver or sink, where its new
# wire would join
proc leaf_distance {leaf inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$leaf getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {[$iterm getInst] ne $inst && ($best eq "" || $distance < $best)} {
      set best $distance
    }
  }
  return $best
}

# The nearest other leaf of the same root with room, as {distance leaf}
proc spare_room {leaf inst} {
  global leaves spares_on spare_leaf_limit
  set best ""
  foreach other [dict keys [dict get $leaves [lindex [leaf_root $leaf] 2]]] {
    set count [expr {[dict exists $spares_on $other] ? [llength [dict get $spares_on $other]] : 0}]
    if {$other eq $leaf || $count >= $spare_leaf_limit || [$other getFirstOutput] eq "NULL"} {
      continue
    }
    set distance [leaf_distance $other $inst]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "no leaf of [lindex [leaf_root $leaf] 2] has room for [$inst getName]"
  }
  return $best
}

# The flops that find room nearest move, one at a time.
set moved 0
dict for {leaf insts} $spares_on {
  while {[llength [dict get $spares_on $leaf]] > $spare_leaf_limit} {
    set choice ""
    foreach inst [dict get $spares_on $leaf] {
      set room [spare_room $leaf $inst]
      if {$choice eq "" || [lindex $room 0] < [lindex $choice 0]} {
        set choice [list {*}$room $inst]
      }
    }
    lassign $choice distance other inst
    [$inst findITerm CLK] connect $other
    dict lappend spares_on $other $inst
    dict set spares_on $leaf [lsearch -all -inline -not -exact [dict get $spares_on $leaf] $inst]
    puts [format "spare flop %s: leaf %s to %s, %.1f um from its nearest pin" [$inst getName] [$leaf getName] \
      [$other getName] [ord::dbu_to_microns $distance]]
    incr moved
  }
}
puts "spare flops: [dict size $spares_on] leaves, $moved moved to keep $spare_leaf_limit a leaf"

# PROPAGATED CLOCKS
# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc earliest_arrival {pins corner} {
  tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin $corner}]
}

proc latest_arrival {pins corner} {
  tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin $corner}]
}

# MACRO CLOCK TAPS
# The macros of each channel are clocked from a trunk net of the register tree
# through a row of buffers, one every 50 um, that ends in their channel. The
# trunk net is the one that brings the macro clock closest above 40 ps at FF
# ahead of the earliest register that launches into the channel's macros. The
# macro inputs need 50 ps of hold plus 10 ps of uncertainty, the shortest path
# from an input register is about 45 ps at FF, and the derates on the
# unshared clock path take about 13 ps more. The read data registers bound the
# offset from above, since the macro's fastest access less 10% must stay
# behind their hold. Where no trunk net comes that early, the best tap is
# taken and hold repair pads what remains.
set macro_clock_offset 40.0
set macro_clock_offset_limit 120.0
set repeater_spacing [ord::microns_to_dbu 50]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Trunk nets drive buffers of the tree
set trunk_nets {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set feeds 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr feeds
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$feeds} {
    lappend trunk_nets $net
  }
}

proc build_tap {channel trunk x y macro_y} {
  global block tap_master repeater_spacing row_height
  set driver [$trunk getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [[lindex [$trunk getBTerms] 0] getBPins] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set start_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Up to below the macro row, across, then up the channel
  set bend_y [expr {min($start_y, $macro_y - 2 * $row_height)}]
  set legs [list [expr {abs($start_y - $bend_y)}] [expr {abs($x - $start_x)}] [expr {abs($y - $bend_y)}]]
  set length [tcl::mathop::+ {*}$legs]
  set count [expr {max(1, int(ceil(double($length) / $repeater_spacing)))}]
  set input $trunk
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / $count}]
    if {$along <= [lindex $legs 0]} {
      set point [list $start_x [expr {$start_y - $along * ($start_y > $bend_y ? 1 : -1)}]]
    } elseif {$along <= [lindex $legs 0] + [lindex $legs 1]} {
      set across [expr {$along - [lindex $legs 0]}]
      set point [list [expr {$start_x + $across * ($x > $start_x ? 1 : -1)}] $bend_y]
    } else {
      set point [list $x [expr {$bend_y + $along - [lindex $legs 0] - [lindex $legs 1]}]]
    }
    set cell [odb::dbInst_create $block $tap_master macro_clock_buffer_${channel}_$index]
    $cell setLocation {*}[lmap value $point {expr {int($value)}}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block macro_clock_${channel}_$index]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    lappend cells $cell
    set input $output
  }
  return $cells
}

proc remove_tap {cells} {
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

set taps {}
dict for {channel place} $channels {
  set macro_pins {}
  set macro_names {}
  set data_pins {}
  foreach buffer [dict get $place buffers] {
    set inst [dict get $macros $buffer]
    lappend macro_pins [$inst findITerm clk]
    lappend macro_names [get_pins [$inst getName]/clk]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend data_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }

  # Registers that launch into the channel's macros
  set register_pins {}
  foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[regexp {/CLK$} [get_full_name $pin]]} {
      lappend register_pins $pin
    }
  }
  if {![llength $register_pins]} {
    error "channel $channel has no input registers"
  }
  set earliest [earliest_arrival $register_pins fast]

  set channel_x [ord::microns_to_dbu [expr {([dict get $place x0] + [dict get $place x1]) / 2}]]
  set channel_y [expr {[ord::microns_to_dbu [dict get $place y1]] - 2 * $row_height}]
  set macro_y [ord::microns_to_dbu [dict get $place y0]]

  set best_trunk NULL
  set best_offset -1e9
  set closest 1e9
  foreach trunk $trunk_nets {
    set cells [build_tap $channel $trunk $channel_x $channel_y $macro_y]
    set last [[[lindex $cells end] findITerm Y] getNet]
    foreach pin $macro_pins {
      $pin connect $last
    }
    estimate_parasitics -placement
    set offset [expr {$earliest - [latest_arrival $macro_names fast]}]
    if {$offset >= $macro_clock_offset && $offset - $macro_clock_offset < $closest} {
      set best_trunk $trunk
      set closest [expr {$offset - $macro_clock_offset}]
    }
    if {$closest > 1e8 && $offset > $best_offset} {
      set best_trunk $trunk
      set best_offset $offset
    }
    remove_tap $cells
  }
  if {$best_trunk eq "NULL" || ($closest < 1e8 && $closest > $macro_clock_offset_limit - $macro_clock_offset)} {
    error "channel $channel: no trunk net brings the macro clock between $macro_clock_offset and $macro_clock_offset_limit ps ahead"
  }

  set cells [build_tap $channel $best_trunk $channel_x $channel_y $macro_y]
  set last [[[lindex $cells end] findITerm Y] getNet]
  foreach pin $macro_pins {
    $pin connect $last
  }
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
    set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
  }
  estimate_parasitics -placement
  set offset [expr {$earliest - [latest_arrival $macro_names fast]}]
  puts [format "channel %d (buffers %s): macro clock from %s through %d buffers, %.1f ps ahead of %d input registers at FF" \
    $channel [dict get $place buffers] [$best_trunk getName] [llength $cells] $offset [llength $register_pins]]
  if {$offset < 0} {
    error "channel $channel: the macro clock arrives after the input registers"
  }
  dict set taps $channel fast $offset

  # At SS the offset grows, and the macro inputs lose that much setup.
  set earliest_slow [earliest_arrival $register_pins slow]
  dict set taps $channel slow [expr {$earliest_slow - [latest_arrival $macro_names slow]}]
}
global_connect

# TIMING REPAIR
# Setup first, then hold in the functional mode and again in shift, where
# the ring registers take clk_core and the crossings between the ring node
# and the core have hold checks. Shift is last because its constraints
# replace the functional ones in this session. The HB delay cells are freed
# for hold alone.
repair_timing -setup -setup_margin 10

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0

set_mode shift
read_constraints $sdc_dir/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0
set_dont_use $delay_cells

# Hold cells in front of each macro input, counted back from the pin through
# the cells that hold repair added
set hold_cells 0
set macro_hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr hold_cells
  }
}
dict for {buffer inst} $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $before [[$driver getInst] getName]]} {
        break
      }
      dict set macro_hold_cells [[$driver getInst] getName] 1
      set net [[lindex [lmap it [[$driver getInst] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0] getNet]
    }
  }
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_constraints
set figures [open $pnr_dir/7_cts.figures w]
puts $figures [join [cell_figures] \n]
puts $figures "hold_cells $hold_cells"
puts $figures "macro_hold_cells [dict size $macro_hold_cells]"
dict for {channel offsets} $taps {
  dict for {corner offset} $offsets {
    puts $figures [format "macro_clock_offset_%s_ps_channel%d %.1f" $corner $channel $offset]
  }
}
close $figures
report_design_area

# PORT BUFFERS
# Hold repair after routing swapped stream input buffers for delay cells
# although no hold path through them needed it (out_ready's buffer, from
# 27 to 53 ps, which its setup path to the output FIFO then paid). The
# buffers keep their cells, and hold cells go behind them where needed.
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $pnr_dir/7_cts.odb
write_def $pnr_dir/7_cts.def
