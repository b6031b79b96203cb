set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# ADDED CELLS ALONE
# Highlights need the GUI, which cannot write an image offscreen here, so
# every standard cell that the ECO did not add leaves this session, and the
# picture shows the added cells beside the macros. The database is not saved.
set listed [open $::env(ADDED_CELLS)]
set added [dict create]
foreach name [split [string trim [read $listed]] \n] {
  dict set added $name 1
}
close $listed
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $added [$inst getName]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "kept $kept of [dict size $added] added cells"

set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 0.27 {*}$options $::env(LAYOUT_IMAGE)
