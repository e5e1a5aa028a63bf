# ECO on the routed database: timing on extracted parasitics at both corners, and repair of what misses

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/grant_loop.tcl
source $::env(FLOW_DIR)/repair.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Extraction with the kit's rules, one set for both corners
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}
extract $::env(STAGE_DIR)/routed.spef

# Each hold-repair cell on a setup path below the aim is bypassed in turn, its loads moved to its input net, and
# kept out where every hold path through that net still has the hold aim at the fast corner; else its loads go
# back.
# The port buffers are kept from repair, and move with the rest
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
proc trim_hold_cells {aim hold_aim handle} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $aim -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $name] && [lsearch -exact $candidates $name] < 0} { lappend candidates $name }
    }
  }
  set removed 0
  set kept 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength [$output getBTerms]] || [llength $loads] == 0} continue
    foreach iterm $loads { move_load $iterm $input }
    set paths [find_timing_paths -path_delay min -corner fast -through [get_nets [$input getName]]]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] >= $hold_aim} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      foreach iterm $loads { move_load $iterm $output }
      incr kept
    }
  }
  puts $handle [format "trim: %d hold-repair cells taken off setup paths under %.1f ps, %d kept for hold" $removed $aim $kept]
}

# Aims of the round, in ps. Sign-off extracts again and reads a few ps apart, so hold keeps a margin.
set setup_aim [expr {[info exists ::env(ECO_SETUP_AIM)] && $::env(ECO_SETUP_AIM) ne "" ? $::env(ECO_SETUP_AIM) : 0.0}]
set hold_aim 3.0
set setup_before [worst_slack -max -corner slow]
set loop_before [get_property [find_timing_paths -path_delay max -corner slow -from [grant_loop_requests]] slack]
set handle [open $reports/eco.txt w]
puts $handle [format "routed: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps (slow), grant loop %.1f ps" \
  $setup_before [worst_slack -min -corner fast] [worst_slack -min -corner slow] $loop_before]

# Port delays count from sign-off's reference register at each corner
ports_at_signoff_reference
set hold_before [worst_slack -min -corner fast]
set setup_before [worst_slack -max -corner slow]
set loop_before [get_property [find_timing_paths -path_delay max -corner slow -from [grant_loop_requests]] slack]
puts $handle [format "routed, ports at sign-off's reference: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps (slow)" \
  $setup_before $hold_before [worst_slack -min -corner slow]]

# With HOLD_TRIM_AIM set (ps), setup paths at the slow corner below that aim give up hold-repair cells that
# the fast corner no longer needs on the extracted layout. Hold repair after the tree padded them against
# estimated wires and a tree still to be routed, and on port paths at 800 ps the extra padding cost more setup
# than the path had.
set trim_aim [expr {[info exists ::env(HOLD_TRIM_AIM)] && $::env(HOLD_TRIM_AIM) ne "" ? $::env(HOLD_TRIM_AIM) : ""}]
if {$setup_before < $setup_aim || $hold_before < $hold_aim || [worst_slack -min -corner slow] < $hold_aim ||
    $loop_before < $grant_loop_reserve || ($trim_aim ne "" && $setup_before < $trim_aim)} {
  # Repair, then the changed nets routed again from their guides
  set nets_before [dict create]
  foreach net [$block getNets] { dict set nets_before [$net getName] [llength [$net getITerms]] }
  set places_before [dict create]
  foreach inst [$block getInsts] { dict set places_before [$inst getName] [$inst getLocation] }
  set cells_before [llength [$block getInsts]]

  global_route -start_incremental
  if {$trim_aim ne ""} { trim_hold_cells $trim_aim [expr {$hold_aim + 2.0}] $handle }
  unset_case_analysis [get_ports scan_en]
  grant_loop_tighten
  repair_setup $setup_aim
  grant_loop_release
  repair_hold [expr {$hold_aim + 2.0}]
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement -verbose

  # Wires of every net whose pins changed or moved go, so that the router lays them again
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set moved [[$iterm getNet] getName] 1 }
    }
  }
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] == [llength [$net getITerms]] &&
        ![dict exists $moved $name]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  global_route -end_incremental -allow_congestion -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts $handle [format "repair: %d cells added, %d nets routed again" \
    [expr {[llength [$block getInsts]] - $cells_before}] $touched]
  extract $::env(STAGE_DIR)/eco.spef
} else {
  puts $handle "repair: none needed"
  file copy -force $::env(STAGE_DIR)/routed.spef $::env(STAGE_DIR)/eco.spef
}

puts $handle [format "eco: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps (slow), grant loop %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
  [get_property [find_timing_paths -path_delay max -corner slow -from [grant_loop_requests]] slack]]
close $handle
puts [string trim [read [open $reports/eco.txt]]]

check_macros
check_supplies eco

write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def

check_endpoints
source $::env(FLOW_DIR)/stage_reports.tcl
stage_reports eco $reports
