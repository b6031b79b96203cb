read_db $::env(PNR_DIR)/1_cones.odb
source flow/settings.tcl
source eco/new_cells.tcl
set block [ord::get_db_block]

# REFERENCES
# Each new flop lists the released registers of its unit and clock enable
# whose clock it may take.
set references {}
set file [open $::env(ECO_FLOPS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] flop reference
  dict lappend references $flop $reference
}
close $file

# LEAF CHOICE
# A flop joins the clock net of the nearest reference whose net has taken
# fewer than four new flops, so that leaf buffers keep their slew. Where
# every reference's net has four, the nearest takes one more, and the slew
# check of the timing step judges it.
set leaf_limit 4
set estimates [estimate_positions [eco_cells]]
set joined {}
set report [open $pnr_dir/2_clocks.csv w]
puts $report "flop,clock_net,reference,distance_um"
set touched {}
dict for {name names} $references {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "new flop $name is not in the database"
  }
  lassign [dict get $estimates $flop] x y
  set candidates {}
  foreach reference_name $names {
    set reference [$block findInst $reference_name]
    if {$reference eq "NULL"} {
      error "reference $reference_name of $name is not in the database"
    }
    set net [[$reference findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "reference $reference_name has no clock"
    }
    lassign [center $reference] reference_x reference_y
    lappend candidates [list [expr {hypot($reference_x - $x, $reference_y - $y)}] $net $reference_name]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance net reference_name
    if {[dict get [dict merge [list [$net getName] 0] $joined] [$net getName]] < $leaf_limit} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex [lsort -real -index 0 $candidates] 0]
    puts "clocks: [[lindex $chosen 1] getName] takes more than $leaf_limit new flops with $name"
  }
  lassign $chosen distance net reference_name
  [$flop findITerm CLK] connect $net
  dict incr joined [$net getName]
  dict set touched [$net getName] 1
  puts $report [format "%s,%s,%s,%.2f" $name [$net getName] $reference_name [ord::dbu_to_microns [expr {round($distance)}]]]
}
close $report

# CHECK
foreach inst [eco_cells] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
}

set nets_file [open $pnr_dir/2_clocks.nets w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
puts "clocks: [dict size $references] flops on [dict size $touched] clock nets"
write_db $pnr_dir/2_clocks.odb
