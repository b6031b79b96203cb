# NETLIST
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
source flow/settings.tcl
read_verilog $::env(NETLIST)
link_design rze

read_constraints $::env(FLOW_SDC)
check_constraints

# OUTLINE
source flow/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# MACRO ROW
# Seven pairs along the north edge in buffer order. The lo macro is mirrored
# so that both macros of a pair face their channel, and neighbouring pairs
# stand back to back.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {g_pair\\?\[(\d+)\\?\][./]u_(lo|hi)[./]u_macro$} [$inst getName] -> pair half]} {
    error "macro [$inst getName] is not a line buffer half"
  }
  dict set macros $pair $half $inst
}
if {[dict size $macros] != 7} {
  error "found [dict size $macros] macro pairs, expected 7"
}

set master [[dict get $macros 0 lo] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set macro_y [expr {$core_y1 - $macro_height}]
set pair_pitch [expr {2 * $macro_width + $macro_channel}]

foreach pair [lsort -integer [dict keys $macros]] {
  set x_lo [format %.3f [expr {$core_x0 + $pair * $pair_pitch}]]
  set x_hi [format %.3f [expr {$x_lo + $macro_width + $macro_channel}]]
  place_macro -macro_name [[dict get $macros $pair lo] getName] -location [list $x_lo $macro_y] \
    -orientation MY -exact
  place_macro -macro_name [[dict get $macros $pair hi] getName] -location [list $x_hi $macro_y] \
    -orientation R0 -exact
}

# HALOS AND ROWS
# The halo is kept small because the channel must hold the pair's registers,
# comparators and hold cells beside 280 macro pins.
set halo_x 0.54
set halo_y 0.54
set halo [list [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]]
dict for {pair halves} $macros {
  foreach inst [dict values $halves] {
    odb::dbBox_create $inst {*}$halo {*}$halo
  }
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
foreach pair [dict keys $macros] {
  foreach half {lo hi} {
    set inst [dict get $macros $pair $half]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "[$inst getName] lies outside the die"
    }
    set expected [expr {$half eq "lo" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      error "[$inst getName] is [$inst getOrient], expected $expected"
    }
  }
}

report_design_area
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
