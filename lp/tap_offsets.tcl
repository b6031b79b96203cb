read_db $::env(PNR_DIR)/9_eco.odb
source flow/settings.tcl
set block [ord::get_db_block]

# TIMING
# Functional constraints with propagated clocks and extracted wires, as the
# routed stages are reported
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/tap_offsets.spef
read_spef $pnr_dir/tap_offsets.spef
file delete $pnr_dir/tap_offsets.spef

proc clock_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner $pin
  set text [utl::redirectStringEnd]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# PAIRS
# The chip enables stay on the free clock, while the address and write
# enable, and the write data, each stand behind a gate of their own.
set macros {}
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq $macro_master} {
    if {![regexp {g_pair\[(\d+)\]\.u_(lo|hi)\.u_macro$} $name -> pair half]} {
      error "macro $name is not a line buffer half"
    }
    dict lappend macros $pair $inst
  } elseif {[regexp {^u_linebuf\.g_pair\[(\d+)\]\.(ce_lo_q|ce_hi_q|we_q|addr_q|wdata_q)} $name -> pair register]} {
    set group [dict get {ce_lo_q enable ce_hi_q enable we_q address addr_q address wdata_q write_data} $register]
    dict lappend registers $pair $group [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}
if {[dict size $macros] != 7} {
  error "found [dict size $macros] macro pairs, expected 7"
}

# OFFSETS
# A pair's offset is the earliest clock of its input registers less the
# later of its two macro clocks, for all of them and for each group.
set figures [open $pnr_dir/tap_offsets.figures w]
foreach pair [lsort -integer [dict keys $macros]] {
  set macro_pins [lmap inst [dict get $macros $pair] {get_pins [$inst getName]/clk}]
  foreach corner {fast slow} {
    set macro_clock [tcl::mathfunc::max {*}[lmap pin $macro_pins {clock_arrival $pin $corner}]]
    set earliest {}
    foreach {group pin} [dict get $registers $pair] {
      set arrival [clock_arrival $pin $corner]
      if {![dict exists $earliest $group] || $arrival < [dict get $earliest $group]} {
        dict set earliest $group $arrival
      }
    }
    foreach group {enable address write_data} {
      if {![dict exists $earliest $group]} {
        error "pair $pair has no $group register"
      }
    }
    puts $figures [format "macro_clock_offset_%s_ps_pair%d %.1f" $corner $pair \
      [expr {[tcl::mathfunc::min {*}[dict values $earliest]] - $macro_clock}]]
    dict for {group arrival} $earliest {
      puts $figures [format "macro_clock_offset_%s_ps_pair%d_%s %.1f" $corner $pair $group \
        [expr {$arrival - $macro_clock}]]
    }
  }
}

# HOLD CELLS AT MACRO INPUTS
# Counted back from each macro input through the cells that hold repair
# added at the tree, after routing and in the ECO
set hold_cells {}
dict for {pair insts} $macros {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^hold\d+$} [[$driver getInst] getName]]} {
          break
        }
        dict set hold_cells [[$driver getInst] getName] 1
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
}
puts $figures "macro_hold_cells [dict size $hold_cells]"
close $figures
puts "tap offsets: [dict size $macros] pairs, [dict size $hold_cells] hold cells at macro inputs"
