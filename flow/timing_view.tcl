read_db $::env(PNR_DIR)/9_eco.odb
source flow/settings.tcl
set corner $::env(CORNERS)

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $pnr_dir/final.spef

write_timing_model -corner $corner -library_name rze_$corner -cell_name rze $pnr_dir/final_$corner.lib
