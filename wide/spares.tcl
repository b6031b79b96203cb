# SPARE CELLS
# Release 1.3's clusters and spare scan flops, placed before the chains are
# cut so that the flops join them and the tree and repair stages see them.
source spare/clock_leaves.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set spare_masters {INVx3 BUFx4 HB1xp67 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 TIELOx1 SDFHx1}

# SITE LISTING
# Rows, every placed cell, the macros' halos and each register with its
# clock net before the tree, for the planner
set listing [open $pnr_dir/spares.listing w]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  puts $listing "row [$row getName] $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $listing "cell [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [$inst getPlacementStatus]"
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    puts $listing "block [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}]\
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]"
  }
  if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    lassign [leaf_root $net] domain gate
    puts $listing "register [$inst getName] [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
      [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName] $domain $gate"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $listing "block placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach name $spare_masters {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  puts $listing "master [$master getName] [$master getWidth] [$master getHeight]"
}
close $listing

puts [exec $::env(PYTHON) wide/spare_plan.py --listing $pnr_dir/spares.listing --channels $pnr_dir/channels.csv \
  --macro $macro_master --pins $pin_plan --top $::env(TOP) --rtl {*}$::env(RTL_FILES) \
  --output $pnr_dir/spares.csv --report $pnr_dir/spares.plan {*}$spare_plan_options]

# PLACEMENT
# The spares are locked on their planned sites, and the legalizer moves
# the design's cells around them.
set file [open $pnr_dir/spares.csv]
gets $file
set clusters {}
set spare_flops {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] name master x y orient cluster region clock_net
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spare $name could not be made"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict lappend clusters $cluster $inst
  if {$clock_net ne ""} {
    lappend spare_flops $inst $clock_net
  }
}
close $file

# TIES
# Each cluster's gate inputs and flop data pins share its two ties, half
# each, in the order the cells stand.
set tie_limit 16
dict for {cluster insts} $clusters {
  set pins {}
  set ties {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] ? $pin eq "D" : [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $ties] != 2} {
    error "cluster $cluster has [llength $ties] ties"
  }
  set half [expr {([llength $pins] + 1) / 2}]
  foreach tie $ties group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    if {[llength $group] > $tie_limit} {
      error "[$tie getName] would take [llength $group] pins"
    }
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
  }
}

# SPARE FLOPS
# Each flop takes its planned clock net, the scan enable and an output net
# of its own, which the chain cut then carries on to the next stage.
set scan_en [[$block findBTerm scan_en] getNet]
foreach {inst clock_net} $spare_flops {
  set net [$block findNet $clock_net]
  if {$net eq "NULL"} {
    error "[$inst getName]: no clock net $clock_net"
  }
  [$inst findITerm CLK] connect $net
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm QN] connect [odb::dbNet_create $block "[$inst getName]_qn"]
}

# DON'T TOUCH
# Repair must neither size nor remove the spare gates. The flops stay free,
# because the tree builder stops at a sink that is don't touch.
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
global_connect
puts "spares: [dict size $clusters] clusters, [expr {[llength $spare_flops] / 2}] spare flops"

# Four spare flops join each chain, in the strip where they stand.
lappend scan_chain_options --spare-prefix spare_f --spares-per-chain 4
