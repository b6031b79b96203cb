read_db $::env(PNR_DIR)/6_place.odb
source flow/settings.tcl
set block [ord::get_db_block]

# BUS LENGTHS
# A bus runs from the registers of one unit through logic to the registers
# of another. Synthesis names registers and macros by unit but not the logic
# between them, so each register's fanout is followed through up to four
# levels of logic, and the nets found count once for each pair of units at
# its ends. The length is the half perimeter of each net.
proc unit_of {inst} {
  if {[regexp {^(u_[a-z_]+)[0-9]*[.\\]} [$inst getName] -> unit]} {
    return $unit
  }
  return glue
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc half_perimeter {net} {
  set box [$net getTermBBox]
  expr {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}
}

set units_of_interest {u_linebuf u_stripe_ctrl u_writer u_mbist u_window}
set bus_nets {}
foreach inst [$block getInsts] {
  set from [unit_of $inst]
  if {![is_sequential $inst] || $from ni $units_of_interest} {
    continue
  }
  set nets {}
  set sinks {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $nets $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_sequential $load]} {
        dict set sinks [unit_of $load] 1
      } elseif {$depth < 4} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  foreach to [dict keys $sinks] {
    if {$to ne $from && ($from eq "u_linebuf" || $to eq "u_linebuf")} {
      foreach net [dict keys $nets] {
        dict set bus_nets "$from $to" $net 1
      }
    }
  }
}

set report [open $pnr_dir/6_place.buses w]
set total 0.0
foreach key [lsort [dict keys $bus_nets]] {
  lassign $key from to
  set length 0.0
  foreach net [dict keys [dict get $bus_nets $key]] {
    set length [expr {$length + [half_perimeter $net]}]
  }
  set line [format "%-14s to %-14s %6d nets %10.0f um" $from $to [dict size [dict get $bus_nets $key]] $length]
  puts $line
  puts $report $line
  set total [expr {$total + $length}]
}
set line [format "line buffer buses %.0f um" $total]
puts $line
puts $report $line

# DATAPATH SPREAD
# The centre of each unit's registers and the box that holds the middle 80%
# of them in each direction.
proc middle {values} {
  set values [lsort -real $values]
  set count [llength $values]
  list [lindex $values [expr {int(0.1 * $count)}]] [lindex $values [expr {int(0.9 * $count)}]]
}

foreach unit {u_window u_direction u_recon u_interp u_out_fifo u_stripe_ctrl u_writer u_mbist u_linebuf} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[unit_of $inst] ne $unit || [[$inst getMaster] isBlock] || ![is_sequential $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [middle $xs] x0 x1
  lassign [middle $ys] y0 y1
  set line [format "%-14s %5d registers, centre %6.1f %6.1f um, middle 80%% in x %6.1f to %6.1f, y %6.1f to %6.1f" $unit \
    [llength $xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $x0 $x1 $y0 $y1]
  puts $line
  puts $report $line
}
close $report
