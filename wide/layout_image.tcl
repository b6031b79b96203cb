set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# OUTLINES
# Fill and tap cells leave this session, and wires and cell shapes stay off,
# so the picture shows the die, the macros with their names and the placed
# cells as faint outlines. The database is not saved.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
  }
}
set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.27 {*}$options $::env(LAYOUT_IMAGE)
