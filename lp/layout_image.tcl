set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# ROUTING OFF
# Signal wires, fill and taps leave this session, so that the die, the
# macros, the pins and the placed cells show. The database is not saved.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
  }
}

# GATED GROUPS
# A flop belongs to the group of the first clock gate found up its clock
# net through the tree's buffers and inverters. Each group kind gets its own
# layer, since highlights do not reach an offscreen image.
set group_layers {pair M2 slot M3 queue M4 inferred M5}
set group_patterns {
  pair     {u_linebuf.g_pair*.u_addr_gate* u_linebuf.g_pair*.u_wdata_gate*}
  slot     {u_window.g_row*.g_slot*.u_slot_gate*}
  queue    {u_stripe_ctrl.u_queue_gate*}
  inferred {clockgate*}
}

proc gate_group {inst} {
  foreach {group patterns} $::group_patterns {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        return $group
      }
    }
  }
  return ""
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

proc flop_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [gate_group $driver]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc mark {wire layer inst half_size} {
  set box [$inst getBBox]
  set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $wire $layer [expr {$x_mid - $half_size}] [expr {$y_mid - $half_size}] \
    [expr {$x_mid + $half_size}] [expr {$y_mid + $half_size}] STRIPE
}

set tech [ord::get_db_tech]
foreach {group layer_name} $group_layers {
  set wires($group) [odb::dbSWire_create [odb::dbNet_create $block picture_$group] ROUTED]
  set layers($group) [$tech findLayer $layer_name]
  set counts($group) 0
  set gates($group) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set group [gate_group $inst]
    if {$group ne ""} {
      mark $wires($group) $layers($group) $inst 1400
      incr gates($group)
    }
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set group [flop_group $inst]
  if {$group ne ""} {
    mark $wires($group) $layers($group) $inst 800
    incr counts($group)
  }
}
foreach {group layer_name} $group_layers {
  puts "gated group $group on $layer_name: $gates($group) gates, $counts($group) flops"
  if {$gates($group) == 0 || $counts($group) == 0} {
    error "$::env(LAYOUT_DEF) has no gated group $group"
  }
}

# WHOLE DIE
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false}]
save_image -resolution 0.2 {*}$options $::env(LAYOUT_IMAGE)
