# Global route: signals on M2 to M7, clocks on M4 to M7, then timing on the routes' parasitics

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/grant_loop.tcl
source $::env(FLOW_DIR)/repair.tcl
set_propagated_clock [all_clocks]
# M1 is left to the cells' pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
ports_at_signoff_reference
report_worst_slack -max -digits 1 > $reports/slack_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/slack_before_repair.txt

# Repair on the routes' parasitics, scan_en free as after the tree, and the changed nets routed again
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
grant_loop_tighten
repair_setup 5
grant_loop_release
# With a margin of 5 ps, sign-off's extraction left one scan input 0.7 ps short of hold at the fast corner.
repair_hold 10
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -verbose
set_case_analysis 0 [get_ports scan_en]

check_macros
check_supplies route

write_db $::env(STAGE_DIR)/global_route.odb
write_def $::env(STAGE_DIR)/global_route.def

estimate_parasitics -global_routing
check_endpoints
source $::env(FLOW_DIR)/stage_reports.tcl
stage_reports global_route $reports
