read_db $::env(PNR_DIR)/9_eco.odb
source flow/settings.tcl
set corner $::env(CORNERS)
set tag $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

# TYPICAL LIBRARIES
# The layout stages know the slow and fast corners only.
if {$corner eq "typical"} {
  foreach vt {L SL} {
    foreach name [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                      OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                      SEQ_${vt}VT_TT_nldm_220123.lib] {
      read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty -corner typical $platform/lib/NLDM/$macro_master.lib
}

# CONSTRAINTS AND PARASITICS
# The parasitics come first, so that the port budgets count from the clock
# arrivals of the extracted tree, as at sign-off.
read_spef $views/rze_$tag.spef
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name rze_${mode}_$tag -cell_name rze $views/rze_${mode}_$tag.lib

# PORT PATHS
# The block's own worst paths at each signal port, for comparison with the
# model's arcs
set report $pnr_dir/views/${mode}_$tag.ports
close [open $report w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match clk_* $name]} {
    continue
  }
  set direction [get_property $port direction]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set file [open $report a]
      puts $file "port $name $direction $edge $delay"
      close $file
      if {$direction eq "input"} {
        report_checks -${edge}_from $port -path_delay $delay -format full_clock_expanded -digits 3 >> $report
      } else {
        report_checks -${edge}_to $port -path_delay $delay -format full_clock_expanded -digits 3 >> $report
      }
    }
  }
}
