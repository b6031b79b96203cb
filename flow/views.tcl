read_db $::env(PNR_DIR)/9_eco.odb
source flow/settings.tcl
set final $pnr_dir/final

# LAYOUT AND NETLIST
write_def $final.def
write_verilog $final.v
write_abstract_lef -bloat_occupied_layers $final.lef

# PARASITICS
# The same extraction rules as at sign-off, for both corners.
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
