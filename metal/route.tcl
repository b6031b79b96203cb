set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)

# LAYOUT
# The patched DEF with the tie nets trimmed, read as sign-off reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $pnr_dir/2_trim.def
set block [ord::get_db_block]

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_iterm {name} {
  lassign [split $name /] inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $name"
  }
  return [$inst findITerm $pin]
}

# CHANGED NETS
set rerouted {}
set new_pins [dict create]
set branch_pins [dict create]
set nets_file [open $pnr_dir/1_patch.nets]
foreach line [split [string trim [read $nets_file]] \n] {
  set name [lindex $line 0]
  set what [lindex $line 1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "1_patch.nets names the net $name, which the patched layout lacks"
  }
  switch $what {
    new - cut - tie {
      lappend rerouted $net
    }
    tapped {
      dict set new_pins $name [lmap pin [lrange $line 3 end] {find_iterm $pin}]
      if {[lindex $line 2] ne "-"} {
        foreach item [split [lindex $line 2] ,] {
          lassign [split $item :] action pin
          dict lappend branch_pins $name $action [find_iterm $pin]
        }
      }
    }
    trimmed {}
    default {
      error "1_patch.nets: unknown kind $what of $name"
    }
  }
}
close $nets_file

# BRANCHES OF TAPPED NETS
# A tapped net keeps its wiring. The new pins and the released pin of the
# net nearest to them form a branch net of the scratch layout, whose wiring is
# added to the tapped net's afterwards. The change list may avoid a pin or
# name the one to start from.
set branches [dict create]
set candidates_of [dict create]
dict for {name iterms} $new_pins {
  set net [$block findNet $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x0 [expr {$sum_x / [llength $iterms]}]
  set y0 [expr {$sum_y / [llength $iterms]}]
  set ranked {}
  foreach iterm [$net getITerms] {
    if {$iterm in $iterms} {
      continue
    }
    lassign [center $iterm] x y
    lappend ranked [list $iterm [expr {abs($x - $x0) + abs($y - $y0)}]]
  }
  set ranked [lsort -integer -index 1 $ranked]
  if {[dict exists $branch_pins $name]} {
    foreach {action pin} [dict get $branch_pins $name] {
      set others [lsearch -all -inline -not -index 0 $ranked $pin]
      if {$action eq "avoid"} {
        set ranked $others
      } else {
        set ranked [concat [lsearch -all -inline -index 0 $ranked $pin] $others]
      }
    }
  }
  if {![llength $ranked]} {
    error "tapped net $name has no released pin to branch from"
  }
  set branch [odb::dbNet_create $block branch_$name]
  foreach iterm [concat [list [lindex $ranked 0 0]] $iterms] {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set branches [$branch getName] $name
  dict set candidates_of [$branch getName] $ranked
  lappend rerouted $branch
}

# HELD NETS
# Every other routed net becomes a special net whose shapes stand as special
# wires, so that the router treats them as fixed and cannot move them.
set routed_names [lmap net $rerouted {$net getName}]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed_names} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# ROUTE
# Only the changed nets are routed, on the layers that the fix may change. A
# released pin whose only way in is taken by held wiring cannot start a
# branch: the router stops on it, and it gives way to the next nearest pin
# of its net.
source flow/settings.tcl
set_thread_count 4
set_routing_layers -signal M2-M5
global_route -verbose

while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
                       -output_drc $pnr_dir/3_route_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [lsort -unique [regsub -all {\S*No access point for (\S+) [^\n]*\n?} \
                               [join [regexp -all -inline {No access point for \S+ } $text] \n] {\1 }]]
  if {![llength $blocked]} {
    error "detailed routing stopped: $message"
  }
  foreach name $blocked {
    set iterm [find_iterm $name]
    set branch [$iterm getNet]
    if {$branch eq "NULL" || ![dict exists $candidates_of [$branch getName]]} {
      error "the pin $name has no access point"
    }
    set ranked [dict get $candidates_of [$branch getName]]
    if {[lindex $ranked 0 0] ne $iterm} {
      error "the new pin $name of [$branch getName] has no access point"
    }
    set ranked [lrange $ranked 1 end]
    if {![llength $ranked]} {
      error "no released pin of [dict get $branches [$branch getName]] can start its branch"
    }
    $iterm disconnect
    $iterm connect [$block findNet [dict get $branches [$branch getName]]]
    [lindex $ranked 0 0] disconnect
    [lindex $ranked 0 0] connect $branch
    dict set candidates_of [$branch getName] $ranked
    puts "branch [$branch getName]: $name has no access point, [[[lindex $ranked 0 0] getInst] getName]/[[[lindex $ranked 0 0] getMTerm] getName] takes its place"
  }
  global_route -verbose
}
dict for {branch ranked} $candidates_of {
  lassign [lindex $ranked 0] iterm distance
  puts "branch of [dict get $branches $branch]: from [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [format %.1f [expr {$distance / 1000.0}]] um from the new pins"
  puts "  next: [lmap item [lrange $ranked 1 3] {format %s/%s [[[lindex $item 0] getInst] getName] [[[lindex $item 0] getMTerm] getName]}]"
}

set unrouted {}
foreach net $rerouted {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "changed nets without wires: $unrouted"
}
write_def $pnr_dir/3_route.def

set branch_file [open $pnr_dir/3_route.branches w]
dict for {branch name} $branches {
  puts $branch_file "$branch $name"
}
close $branch_file

set figures [open $pnr_dir/3_route.figures w]
puts $figures "held_nets $held"
puts $figures "routed_nets [llength $rerouted]"
puts $figures "scratch_router_violations [router_violations $pnr_dir/3_route_drc.rpt]"
close $figures
