read_db $::env(PNR_DIR)/6_place.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7

# CONGESTION
# A trial global route of the placed design; nothing of it is kept.
global_route -congestion_report_file $pnr_dir/congestion.rpt -allow_congestion -verbose
