# Placement: first global placement, scan stitching, timing-driven placement, repair, legalization

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOORPLAN_DB)
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/grant_loop.tcl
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

# Setup repair with ideal clocks keeps 20 ps in hand for the skew of the tree still to come.
set setup_margin 20
grant_loop_tighten
repair_timing -setup -setup_margin $setup_margin

# The density caps steer global placement only. The legalizer takes any blockage that is
# not soft as a hard one, so they go before it.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
improve_placement

# Legalization can move a repair buffer far from its loads (an INVx1 was left driving 27 fF at 450 ps of
# slew), so slew, capacitance and setup are mended once more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
grant_loop_release
detailed_placement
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

# Worst endpoints with their logic depth, counting buffers and inverters apart
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  set logic 0
  set buffers 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} { incr buffers } else { incr logic }
  }
  lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [expr {$logic - 1}] $buffers]
}
set handle [open $reports/setup_worst.txt w]
puts $handle [format "%8s  %-56s  %-56s  %6s  %7s" slack startpoint endpoint levels buffers]
foreach row [lrange [lsort -real -index 0 $worst] 0 99] {
  puts $handle [format "%8.1f  %-56s  %-56s  %6d  %7d" {*}$row]
}
close $handle

report_design_area > $reports/area.txt
report_cell_usage -verbose > $reports/cell_usage.txt
foreach line [split [string trim [read [open $reports/setup_slack.txt]]] \n] { puts "place: $line" }

# Congestion from a global route, which is not kept, and the crowded places, worst first
global_route -allow_congestion -verbose
check_routability -allow_congestion -report_file $reports/congestion.rpt

# Netlists of the placed layout, without taps. The copy for the equivalence check leaves out the
# scan outputs, because the check compares functional mode and the RTL ties them low.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(STAGE_DIR)/placed.v
foreach port [get_ports scan_out*] {
  odb::dbBTerm_destroy [$block findBTerm [get_full_name $port]]
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(STAGE_DIR)/placed_functional.v
