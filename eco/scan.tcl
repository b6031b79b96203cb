read_db $::env(PNR_DIR)/3_place.odb
source flow/settings.tcl
source eco/new_cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each new DFFHQN becomes the SDFH of the same drive and Vt, as in the
# released scan step, rebuilt under its own name at its own place.
set swapped {}
foreach inst [eco_cells] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  lappend swapped $scan
}
global_connect

# The scan flop is wider, so the new cells are legalized again with every
# released cell locked.
set is_new {}
foreach inst [eco_cells] {
  dict set is_new $inst 1
}
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    set box [$inst getBBox]
    dict set released $inst [list [$inst getPlacementStatus] [$box xMin] [$box yMin]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
set moved 0
dict for {inst state} $released {
  $inst setPlacementStatus [lindex $state 0]
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin]] ne [lrange $state 1 2]} {
    incr moved
  }
}
if {$moved} {
  error "$moved released cells moved"
}
check_placement -verbose

# CHAIN ORDER
set flop_file [open $pnr_dir/4_scan_flops.csv w]
puts $flop_file "name,x,y"
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    puts $flop_file "[$inst getName],[ord::dbu_to_microns $x],[ord::dbu_to_microns $y]"
  }
}
close $flop_file
write_added $pnr_dir/4_scan_new.txt $swapped
puts [exec $::env(PYTHON) eco/scan_splice.py --chains $::env(RELEASED_PNR)/scan_chains.csv \
  --flops $pnr_dir/4_scan_flops.csv --new $pnr_dir/4_scan_new.txt --output $pnr_dir/scan_chains.csv \
  --top $::env(TOP) --rtl {*}$::env(RTL_FILES)]

# STITCHING
# The flop or port whose output reaches a net through the chain's buffers.
# Repair may have put inverter pairs into a link, which keep its polarity.
proc chain_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "scan net [$net getName] is driven by [$inst getName], a $master"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chains {}
set chain_file [open $pnr_dir/scan_chains.csv]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line ,] chain position name
  dict lappend chains $chain $name
}
close $chain_file

# Each link is read before any is changed. A new flop that follows a
# released one takes the scan net of that flop's old successor, with its
# hold buffers, and the flop after it takes the new flop's output.
set scan_net {}
dict for {chain names} $chains {
  foreach name $names {
    set flop [$block findInst $name]
    set net [[$flop findITerm SI] getNet]
    if {$net ne "NULL"} {
      dict set scan_net [chain_source $net] $net
    }
  }
}

set touched {}
set relinked {}
dict for {chain names} $chains {
  set previous "scan_in\[$chain\]"
  foreach name $names {
    set flop [$block findInst $name]
    set scan_input [$flop findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL" || [chain_source $net] ne $previous} {
      if {[dict exists $is_new $flop] && [dict exists $scan_net $previous]} {
        set source [dict get $scan_net $previous]
      } else {
        set source [[[$block findInst $previous] findITerm QN] getNet]
      }
      if {$net ne "NULL"} {
        $scan_input disconnect
        dict set touched [$net getName] 1
      }
      $scan_input connect $source
      dict set touched [$source getName] 1
      lappend relinked $flop
    }
    set previous $name
  }
}

# SCAN ENABLE
# A new flop takes the scan enable net of the released flop before it.
foreach flop $swapped {
  set name [$flop getName]
  dict for {chain names} $chains {
    set index [lsearch -exact $names $name]
    if {$index >= 0} {
      break
    }
  }
  while {[dict exists $is_new [$block findInst [lindex $names $index]]]} {
    incr index -1
  }
  set enable [[[$block findInst [lindex $names $index]] findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set touched [$enable getName] 1
}

# LINK BUFFERS
# A new flop can lie far from its neighbours in the chain, because each
# chain takes its share. Such a link gets a buffer beside the net's driver,
# so that the driver's own loads see no long wire and the far scan input
# keeps its slew.
set buffer_distance [ord::microns_to_dbu 10]
set buffers {}
foreach flop $relinked {
  set scan_input [$flop findITerm SI]
  set net [$scan_input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [center $driver] driver_x driver_y
  lassign [center $flop] flop_x flop_y
  if {hypot($driver_x - $flop_x, $driver_y - $flop_y) < $buffer_distance} {
    continue
  }
  set index [expr {[llength $buffers] + 1}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_scan_buffer_$index]
  set link [odb::dbNet_create $block eco_scan_net_$index]
  $scan_input disconnect
  $scan_input connect $link
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  dict set touched [$link getName] 1
  lappend buffers $buffer
}
global_connect
write_added $pnr_dir/4_scan.added $buffers

set is_buffer {}
foreach buffer $buffers {
  dict set is_buffer $buffer 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_buffer $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHECK
# Every chain is traced back from its scan output and must read the order
# of the chain file.
dict for {chain names} $chains {
  set traced {}
  set source [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {![string match scan_in* $source]} {
    lappend traced $source
    set source [chain_source [[[$block findInst $source] findITerm SI] getNet]]
  }
  if {[lreverse $traced] ne $names} {
    error "chain $chain does not follow the chain file"
  }
}
puts "scan: [llength $swapped] flops swapped, [llength $relinked] links changed, [llength $buffers] link buffers"

set nets_file [open $pnr_dir/4_scan.nets w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
write_db $pnr_dir/4_scan.odb
