read_db $::env(RELEASED_PNR)/9_eco.odb
source flow/settings.tcl
source eco/new_cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASED CELLS
# The frozen check and the later steps compare against this list.
set listing [open $pnr_dir/released_cells.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $listing "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]"
}
close $listing

# EDITS
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

# Names of the netlist carry bit indices plain, the database's escaped,
# save the ports' nets.
proc find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    set object [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "no [string tolower $kind] $name in the database"
  }
  return $object
}

set added {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields -> name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    connect {
      lassign $fields -> name pin net_name
      set iterm [[find Inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      set net [find Net $net_name]
      $iterm connect $net
      touch $net
    }
    remove {
      set inst [find Inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits

# Nets that lost every pin go with their wires.
set kept {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept $name
  }
}

# CHECKS
# Every input of a new cell is driven, save the clocks of the new flops,
# which the next step connects.
global_connect
foreach name $added {
  set inst [find Inst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        error "supply pin $name/[$mterm getName] is unconnected"
      }
      continue
    }
    if {[$iterm getNet] eq "NULL" && [$mterm getName] ne "CLK" && [$iterm isInputSignal]} {
      error "input $name/[$mterm getName] is unconnected"
    }
  }
}

write_added $pnr_dir/1_cones.added [lmap name $added {find Inst $name}]
set nets_file [open $pnr_dir/1_cones.nets w]
puts $nets_file [join [lsort $kept] \n]
close $nets_file
puts "cones: [llength $added] cells added, [llength $kept] nets changed"
write_db $pnr_dir/1_cones.odb
