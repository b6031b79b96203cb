# CELLS OF THE ECO
# The cone step lists the cells it adds, and each later step the cells that
# its repair adds, one name a line.
proc eco_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach list [glob -nocomplain $::pnr_dir/*.added] {
    set file [open $list]
    foreach name [split [string trim [read $file]] \n] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        dict set cells $inst 1
      }
    }
    close $file
  }
  return [dict keys $cells]
}

proc write_added {path insts} {
  set file [open $path w]
  foreach inst $insts {
    puts $file [$inst getName]
  }
  close $file
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# POSITION ESTIMATES
# Each unplaced cell sits at the mean of its nets' centres, taken over the
# placed cells and ports of each net and the estimates of its other new
# cells, repeated until the estimates settle. Clock, supply and wide nets
# are left out, because their centres say nothing of a cell's place.
proc estimate_positions {cells} {
  set block [ord::get_db_block]
  set unplaced {}
  foreach inst $cells {
    dict set unplaced $inst 1
  }
  set estimates {}
  for {set pass 0} {$pass < 30} {incr pass} {
    set moved 0
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set net_count 0
        foreach other $pins {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $unplaced $other_inst]} {
            if {![dict exists $estimates $other_inst]} {
              continue
            }
            lassign [dict get $estimates $other_inst] x y
          } else {
            lassign [center $other_inst] x y
          }
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr net_count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
          set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
          incr net_count
        }
        if {$net_count} {
          set sum_x [expr {$sum_x + $net_x / $net_count}]
          set sum_y [expr {$sum_y + $net_y / $net_count}]
          incr count
        }
      }
      if {$count} {
        set position [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        if {![dict exists $estimates $inst] || [dict get $estimates $inst] ne $position} {
          incr moved
        }
        dict set estimates $inst $position
      }
    }
    if {!$moved} {
      break
    }
  }
  foreach inst $cells {
    if {![dict exists $estimates $inst]} {
      error "[$inst getName] reaches no placed cell"
    }
  }
  return $estimates
}
