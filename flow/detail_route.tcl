# Detailed route of the global route, and the router's own count of violations

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(GLOBAL_ROUTE_DB)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(STAGE_DIR)/routed.odb
write_def $::env(STAGE_DIR)/routed.def
