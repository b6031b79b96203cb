set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# The supply grid would hide the cells, so it is left out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 0.27 {*}$options $::env(LAYOUT_IMAGE)
