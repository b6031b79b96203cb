set stage $::env(STAGE)
read_db $::env(PNR_DIR)/$stage.odb
source flow/settings.tcl
set mode $::env(MODE)
set count $::env(PATH_COUNT)

# TIMING
# Routed stages only, with propagated clocks and extracted wires, as the
# sign-off times them.
set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/${stage}_${mode}_paths.spef
read_spef $pnr_dir/${stage}_${mode}_paths.spef
file delete $pnr_dir/${stage}_${mode}_paths.spef

# WORST PATHS
# One path an endpoint, the worst of every group, written for the classifier
report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
  -format json > $pnr_dir/${stage}_${mode}_worst_setup.json
report_checks -path_delay min -scenes fast -group_path_count $count -endpoint_path_count 1 \
  -format json > $pnr_dir/${stage}_${mode}_worst_hold.json
