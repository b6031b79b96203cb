set_thread_count 4

set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set macro_master fakeram_256x64
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# LIBRARIES
# A hand-off timing view is written in a session of one corner, which
# CORNERS names.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach vt {L SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                      OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The macro has a typical view only, so both corners read it and the
  # constraints derate it.
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}

# Repair keeps to LVT cells, so that the SLVT share stays what synthesis made it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_SL}

# WIRES
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The extraction rules hold no via resistance, so the cuts get the platform's
# values in ohms, as at sign-off, before any extraction.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $cut] setResistance $ohms
  }
}

# PLACEMENT, SCAN AND ECO
set global_place_options {}
set scan_chain_options {}
set eco_hold_margin 5

# CONSTRAINTS
# Each speed grade's constraints stand in a folder of their own.
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_dir $::env(SDC_DIR)
}

# CONSTRAINT CHECKS
proc read_constraints {sdc} {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# An endpoint that only a set_max_delay times (the reset synchronizers'
# first stages) counts as constrained, as it does at sign-off.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set faults {}
  set listing ""
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb listing]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {$listing eq "unconstrained endpoints" || $listing eq "unconstrained endpoint"} {
      set pins [get_pins -quiet $item]
      if {![llength $pins]} {
        set pins [get_ports -quiet $item]
      }
      set paths [find_timing_paths -to $pins -path_delay max]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} {
        continue
      }
    }
    lappend faults "$listing: $item"
  }
  if {[llength $faults]} {
    error "check_setup found gaps in the constraints:\n[join $faults \n]"
  }
}

# STAGE FIGURES
# Each returns "name value" lines for a stage's figures file.
proc timing_figures {} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "setup_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    lappend lines [format "setup_tns_%s_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    lappend lines [format "hold_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  return $lines
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
    }
    if {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [list "placed_cells $cells" \
    "utilization_pct [format %.1f [expr {100.0 * $cell_area / ([$core dx] * [$core dy])}]]"]
}

# Markers that the router left, counted in its report, which it writes even
# when empty
proc router_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# SPEED GRADE
# A grade's own layout settings come last and may replace any of the above.
if {[info exists ::env(GRADE_TCL)] && $::env(GRADE_TCL) ne ""} {
  source $::env(GRADE_TCL)
}
