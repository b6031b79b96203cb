read_db $::env(PNR_DIR)/4_scan.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7
read_constraints $::env(FLOW_SDC)

# A grade that reuses this stage names its own pin plan and spare plan
# options in its settings.
if {![info exists pin_plan]} {
  set pin_plan wide/pin_plan.csv
}
if {![info exists spare_plan_options]} {
  set spare_plan_options {}
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 {*}$global_place_options
source wide/spares.tcl

# SCAN CHAINS
# Sixteen chains are cut from the placed flops by location, each starting and
# ending beside its own pins. scan_out is tied low in the RTL until here, so
# each port leaves its tie for the chain's end. Each flop's clock net goes
# along for a grade that orders its chains by clock.
set block [ord::get_db_block]
set flop_file [open $pnr_dir/scan_flops.csv w]
puts $flop_file "name,x,y,clock"
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    puts $flop_file "[$inst getName],$x,$y,[$clock getName]"
  }
}
close $flop_file
puts [exec $::env(PYTHON) wide/scan_chains.py --flops $pnr_dir/scan_flops.csv --chains 16 --pins $pin_plan \
  --output $pnr_dir/scan_chains.csv --top $::env(TOP) {*}$scan_chain_options --rtl {*}$::env(RTL_FILES)]

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set cell [$driver getInst]
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
}

set chain_file [open $pnr_dir/scan_chains.csv]
gets $chain_file
set chains {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line ,] chain position name
  dict lappend chains $chain $name
}
close $chain_file

dict for {chain names} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $names {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_drivers $tie
}

# SCAN ENABLE TREE
# Case analysis on scan_en leaves a constant net that no repair buffers, so
# it is lifted while the repair builds the tree for the shift mode.
estimate_parasitics -placement
set held [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$held ne "X"} {
  unset_case_analysis [get_ports scan_en]
}
repair_design
if {$held ne "X"} {
  set_case_analysis $held [get_ports scan_en]
}
set scan_en [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_en getITerms]]
if {$fanout > 64} {
  error "scan_en still drives $fanout pins directly"
}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS
check_constraints
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $pnr_dir/5_global_place_$net.rpt
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

report_design_area
write_db $pnr_dir/5_global_place.odb
write_def $pnr_dir/5_global_place.def
write_verilog $pnr_dir/5_global_place.v
