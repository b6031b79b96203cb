set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

# LAYOUT
# The final DEF is read as sign-off reads it, with the kit's LEFs. The
# settings want a linked design, so the macro is named by VIEW_MACRO.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(VIEW_MACRO).lef
read_def $::env(PNR_DIR)/final.def
source flow/settings.tcl

# NETLIST
# Fill, tap and decap cells have no signal pins and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/rze.v

# PARASITICS
# The rules hold one process model, which sign-off extracts once and reads at
# SS, TT and FF alike, so each corner gets the same extraction.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $views/rze_$corner.spef
}
