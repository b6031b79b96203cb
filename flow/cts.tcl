read_db $::env(PNR_DIR)/6_place.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of their pair registers. Their clock pins are taken off the clock
# here and tapped from the register tree once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  regexp {g_pair\\?\[(\d+)\\?\][./]u_(lo|hi)[./]u_macro$} [$inst getName] -> pair half
  dict set macros $pair $half $inst
  [$inst findITerm clk] disconnect
}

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
# Each pair's macros are clocked from a trunk net of the register tree through
# a row of buffers, one every 50 um, that ends in their channel. The trunk net
# is the one that brings the macro clock closest above 40 ps at FF ahead of
# the pair's earliest input register. The macro inputs need 50 ps of hold
# plus 10 ps of uncertainty, the shortest path from a pair register is about
# 45 ps at FF, and the derates on up to 130 ps of unshared clock path take
# about 13 ps more. The read data registers bound the offset from above,
# since the macro's fastest access (218 ps less 10%) must stay behind their
# hold. At the ends of the macro row no trunk net comes that early, because
# the tree reaches the corners nearly as fast as a buffered wire, so the best
# tap is taken and hold repair pads what remains.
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

proc build_tap {pair trunk x y macro_y} {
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
    set cell [odb::dbInst_create $block $tap_master macro_clock_buffer_${pair}_$index]
    $cell setLocation {*}[lmap value $point {expr {int($value)}}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block macro_clock_${pair}_$index]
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
foreach pair [lsort -integer [dict keys $macros]] {
  set lo [dict get $macros $pair lo]
  set hi [dict get $macros $pair hi]
  set macro_pins [list [$lo findITerm clk] [$hi findITerm clk]]
  set macro_names [list [get_pins [$lo getName]/clk] [get_pins [$hi getName]/clk]]

  set register_pins {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_linebuf\\.g_pair\\\\?\\\[$pair\\\\?\\\]\\.(ce_lo_q|ce_hi_q|we_q|addr_q|wdata_q)" [$inst getName]]} {
      lappend register_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    }
  }
  if {![llength $register_pins]} {
    error "pair $pair has no input registers"
  }
  set earliest [earliest_arrival $register_pins fast]

  set channel_x [expr {([[$lo getBBox] xMax] + [[$hi getBBox] xMin]) / 2}]
  set channel_y [expr {[[$lo getBBox] yMax] - 2 * $row_height}]
  set macro_y [[$lo getBBox] yMin]

  set best_trunk NULL
  set best_offset -1e9
  set closest 1e9
  foreach trunk $trunk_nets {
    set cells [build_tap $pair $trunk $channel_x $channel_y $macro_y]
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
    error "pair $pair: no trunk net brings the macro clock between $macro_clock_offset and $macro_clock_offset_limit ps ahead"
  }

  set cells [build_tap $pair $best_trunk $channel_x $channel_y $macro_y]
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
  puts [format "pair %d: macro clock from %s through %d buffers, %.1f ps ahead of the pair registers at FF" \
    $pair [$best_trunk getName] [llength $cells] $offset]
  if {$offset < 0} {
    error "pair $pair: the macro clock arrives after the pair registers"
  }
  dict set taps $pair fast $offset

  # At SS the offset grows, and the macro inputs lose that much setup.
  set earliest_slow [earliest_arrival $register_pins slow]
  dict set taps $pair slow [expr {$earliest_slow - [latest_arrival $macro_names slow]}]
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
dict for {pair halves} $macros {
  foreach inst [dict values $halves] {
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
dict for {pair offsets} $taps {
  dict for {corner offset} $offsets {
    puts $figures [format "macro_clock_offset_%s_ps_pair%d %.1f" $corner $pair $offset]
  }
}
close $figures
report_design_area

write_db $pnr_dir/7_cts.odb
write_def $pnr_dir/7_cts.def
