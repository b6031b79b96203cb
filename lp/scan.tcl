source flow/scan_swap.tcl
source lp/gate_enables.tcl

write_db $pnr_dir/4_scan.odb
write_def $pnr_dir/4_scan.def
