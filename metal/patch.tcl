set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)

# LAYOUT
# The fix starts from release 1.3's final DEF, read as sign-off reads it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(START_DEF)
set block [ord::get_db_block]

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "change list: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change list: $inst_name has no pin $pin"
  }
  return $iterm
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The metal shapes of a pin, in the layout's coordinates. The rows hold
# cells in N and FS only.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x0 y0
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "[$inst getName] has the orientation $orient"
  }
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {![string match M* $layer]} {
        continue
      }
      if {$orient eq "R0"} {
        lappend boxes [list $layer [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                            [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
      } else {
        lappend boxes [list $layer [expr {$x0 + [$box xMin]}] [expr {$y0 + $height - [$box yMax]}] \
                            [expr {$x0 + [$box xMax]}] [expr {$y0 + $height - [$box yMin]}]]
      }
    }
  }
  if {![llength $boxes]} {
    error "[$inst getName]/[[$iterm getMTerm] getName] has no metal shape"
  }
  return [lmap box $boxes {join $box " "}]
}

# CHANGE LIST
# Each line cuts a released pin from its net or connects a pin to a net. A
# spare's input leaves its tie net when it is connected, and a net that the
# list names but the layout lacks is made.
set kind [dict create]
set new_pins [dict create]
set freed [dict create]
set branch_pins [dict create]
set list_file [open $::env(CHANGES)]
set number 0
foreach line [split [read $list_file] \n] {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {cut connect avoid from}} {
    error "change list line $number: '$line' is not 'cut', 'connect', 'avoid' or 'from', with INST PIN NET"
  }
  lassign $line action inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  if {$action in {avoid from}} {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      error "change list line $number: the pin $inst_name/$pin is not on $net_name"
    }
    dict lappend branch_pins $net_name "$action:$inst_name/$pin"
    continue
  }
  set old [$iterm getNet]
  if {$action eq "cut"} {
    if {$old eq "NULL" || [$old getName] ne $net_name} {
      error "change list line $number: $inst_name/$pin is not on $net_name"
    }
    $iterm disconnect
    dict set kind $net_name cut
    continue
  }
  if {$old ne "NULL"} {
    if {![tie_net $old]} {
      error "change list line $number: $inst_name/$pin is on the released net [$old getName], which no line cuts"
    }
    $iterm disconnect
    dict set kind [$old getName] trimmed
    dict lappend freed [$old getName] $iterm freed
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set kind $net_name new
  } elseif {![dict exists $kind $net_name]} {
    dict set kind $net_name tapped
  }
  $iterm connect $net
  if {[dict get $kind $net_name] eq "tapped"} {
    dict lappend new_pins $net_name $iterm
  }
}
close $list_file
dict for {name pin} $branch_pins {
  if {![dict exists $kind $name] || [dict get $kind $name] ne "tapped"} {
    error "change list: a pin to avoid is given for $name, which is not a tapped net"
  }
}

# New and cut nets are routed in full, and so is a tie net whose wiring
# lies within M1 to M5, the layers that the fix may change. A tie net with
# wiring above M5 keeps it and is trimmed back to its kept pins, which needs
# the boxes of the pins that it keeps and frees.
proc above_m5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 5} {
      return 1
    }
  }
  return 0
}

dict for {name what} $kind {
  if {$what eq "trimmed" && ![above_m5 [$block findNet $name]]} {
    dict set kind $name tie
  }
}

set pins_file [open $pnr_dir/1_patch.pins w]
dict for {name what} $kind {
  set net [$block findNet $name]
  if {$what in {new cut tie}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$what eq "trimmed"} {
    foreach {iterm state} [concat {*}[lmap iterm [$net getITerms] {list $iterm kept}] [dict get $freed $name]] {
      foreach box [pin_boxes $iterm] {
        puts $pins_file "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $state $box"
      }
    }
  }
}
close $pins_file

set nets_file [open $pnr_dir/1_patch.nets w]
dict for {name what} $kind {
  set pins {}
  if {$what eq "tapped"} {
    set from -
    if {[dict exists $branch_pins $name]} {
      set from [join [dict get $branch_pins $name] ,]
    }
    set pins [concat [list $from] [lmap iterm [dict get $new_pins $name] {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  puts $nets_file [string trim "$name $what $pins"]
}
close $nets_file
write_def $pnr_dir/1_patched.def

