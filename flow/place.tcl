# Placement: first global placement, scan stitching, timing-driven placement, repair, legalization

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOORPLAN_DB)
source $::env(FLOW_DIR)/constraints.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Chains follow a first placement
set density 0.60
global_placement -density $density
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Timing-driven placement with the chains in, clocks ideal
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, so its tree is built on request.
repair_design -case_ports

# The density caps steer global placement only. The legalizer takes any blockage that is
# not soft as a hard one, so they go before it.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
improve_placement
check_placement -verbose

check_macros
check_supplies place
check_endpoints

write_db $::env(STAGE_DIR)/placed.odb
write_def $::env(STAGE_DIR)/placed.def

# Timing at the slow corner
estimate_parasitics -placement
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/setup_slack.txt
report_tns -max -digits 1 >> $reports/setup_slack.txt
report_worst_slack -min -digits 1 >> $reports/setup_slack.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt
report_design_area > $reports/area.txt
report_cell_usage -verbose > $reports/cell_usage.txt
foreach line [split [string trim [read [open $reports/setup_slack.txt]]] \n] { puts "place: $line" }

# Congestion from a global route, which is not kept
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
