# Setup slack of every failing endpoint of a layout at one corner, on given parasitics, with port delays
# from sign-off's reference register. Used to time a layout against another clock period.
# Input: DB, CORNER (default slow), SPEF, SDC_FILE, OUT (a TSV), SLACK_MAX (ps, default 0)

set ::env(CORNERS) [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {![info exists ::env(STAGE_DIR)]} { set ::env(STAGE_DIR) [file dirname [file normalize $::env(OUT)]] }
source $::env(FLOW_DIR)/repair.tcl
ports_at_signoff_reference
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(OUT) w]
puts $out "endpoint\tslack_ps\tstartpoint\tend_clock\tlevels"
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set clock [get_name [get_property $path endpoint_clock]]
  puts $out [format "%s\t%.1f\t%s\t%s\t" $end $slack $start $clock]
}
close $out
puts "endpoint slack: [llength $paths] endpoints at or below $slack_max ps written to $::env(OUT)"
report_tns
report_wns
