read_db $::env(PNR_DIR)/6_place.odb
source flow/settings.tcl

# CONGESTION
# A trial global route of the placed design with the routing stage's layers
# and adjustment, which keeps its guides and crowded gcells for the count at
# the channel mouths. Nothing of it is kept in the database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
global_route -guide_file $pnr_dir/congestion.guide -congestion_report_file $pnr_dir/congestion.rpt \
  -allow_congestion -verbose
