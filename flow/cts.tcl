# Clock trees: the register tree on clk, the ring tree, the SRAMs' gates hung on the register tree,
# then constraints against the built tree, repair at both corners and legalization

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PLACED_DB)
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/grant_loop.tcl
source $::env(FLOW_DIR)/repair.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# SRAM clock gates off the tree
# The tree builder puts the SRAMs on a macro tree of their own, clocked well apart from the
# registers, so their gates wait off the clock until the register tree stands.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
    [$gate findITerm CLK] disconnect
    lappend sram_gates $gate
  }
}
if {[llength $sram_gates] != 20} { error "cts: found [llength $sram_gates] SRAM clock gates, expected 20" }

# Register and ring trees
# Clock wires are estimated on M5, which the router gives them, and not at the kit's average.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_buffer $clock_buffer \
  -apply_ndr none {*}$::env(CTS_ARGS)

# Leaf nets of the register tree, by the place of their driver
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {$registers} {
    lappend leaves [list $net {*}[center $driver]]
  } else {
    lappend trunk $net
  }
}

# SRAM clock gates onto the nearest leaf of the tree on clk
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $driver] != 1} { return "" }
    set net [[lindex $driver 0] findITerm A]
    if {$net eq "NULL"} { return "" }
    set net [$net getNet]
  }
  [lindex [$net getBTerms] 0] getName
}
set core_leaves [lmap leaf $leaves { expr {[clock_root [lindex $leaf 0]] eq "clk" ? $leaf : [continue]} }]
# Each gate joins four levels above its nearest leaf, so that the SRAM's clock arrives near or before
# the registers that write it. The SRAMs ask 50 ps of hold at every pin. Hung two levels above the
# leaf, their clocks came from 2 ps before to 33 ps after the mean at the fast corner, and hold repair
# put 3,189 cells on their pins (release 1.1, 2,903 of them on the write data). Four levels up they
# come from 36 ps before to 13 ps after it. Writes into the SRAMs lose setup and keep over 200 ps at
# the slow corner (reads gain it), and hold repair put 327 cells on their pins (runs/release_1_2.rst).
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] findITerm A] getNet] }
  }
  return $net
}
set sram_levels 4
set sram_groups [dict create]
foreach gate $sram_gates {
  lassign [center $gate] x y
  set best ""
  foreach leaf $core_leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
  for {set level 0} {$level < $sram_levels && [llength [$best getBTerms]] == 0} {incr level} { set best [parent_net $best] }
  [$gate findITerm CLK] connect $best
  dict lappend sram_groups $best $gate
}

# With SRAM_GATES_PER_NET set, the gates beyond that many on one net move, a few at a time by place, to
# new buffers beside the net's own driver on the same parent net, so that they keep its arrival. Ten
# gates on one net (release 1.2) loaded it with their wires and widened the skew of its registers.
set sram_cap [expr {[info exists ::env(SRAM_GATES_PER_NET)] && $::env(SRAM_GATES_PER_NET) ne "" ? $::env(SRAM_GATES_PER_NET) : 0}]
set sram_branches 0
dict for {net gates} $sram_groups {
  if {$sram_cap == 0 || [llength $gates] <= $sram_cap || [llength [$net getBTerms]]} continue
  set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  set parent [parent_net $net]
  set placed [lsort -integer -index 1 [lsort -integer -index 2 [lmap gate $gates { list $gate {*}[center $gate] }]]]
  for {set first $sram_cap} {$first < [llength $placed]} {incr first $sram_cap} {
    set chunk [lrange $placed $first [expr {$first + $sram_cap - 1}]]
    set name sram_branch_$sram_branches
    incr sram_branches
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set branch [odb::dbNet_create $block ${name}_clk]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    foreach entry $chunk {
      set gate [lindex $entry 0]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $branch
    }
    # Beside the net's own driver, so that the parent net carries no more wire than before
    $buffer setLocation {*}[center $driver]
    $buffer setPlacementStatus PLACED
  }
}
if {$sram_cap} {
  set loads {}
  foreach gate $sram_gates { dict incr loads [[[$gate findITerm CLK] getNet] getName] }
  puts "cts: SRAM gates a tree net [lsort -integer -decreasing [dict values $loads]], $sram_branches new branches"
}

# A clock buffer between each gate and its SRAM, because the SRAM's clock pin takes 25 fF: an ICGx1 gave
# it 170 ps of slew at the slow corner, and an ICGx4 still 86 ps.
set sram_buffer [[ord::get_db] findMaster $clock_buffer]
foreach gate $sram_gates {
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  set sram_pin ""
  foreach iterm [$gated getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set sram_pin $iterm } }
  set name [$gate getName]_sram_buffer
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $sram_pin disconnect
  $sram_pin connect $net
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[center $gate]
  $buffer setPlacementStatus PLACED
}
# Every input that meets logic or a register directly gets a port buffer.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -buffer_name port_buffer
  incr port_buffers
}
# Setup repair takes out buffers that it finds of no use, and these must stay.
if {$port_buffers} { set_dont_touch [get_cells port_buffer*] }
puts "cts: $port_buffers input ports buffered"

global_connect
detailed_placement
puts "cts: [llength $sram_gates] SRAM clock gates on the register tree, [llength $leaves] leaf and [llength $trunk] trunk nets"

# Trunk at double spacing. The router cannot draw wider wires on M2 to M7 of this kit (the cuts under
# them would have to be as wide as the metal), and wrote a double-width rule's wires at the least width
# and without the rule's spacing, so the rule asks for spacing alone, which shields the trunk from
# coupling.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk { assign_ndr -ndr clock_trunk -net [$net getName] }

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# scan_en is left free, so that the shift paths and the scan inputs get hold repair as well.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# With PORT_BRANCH_BOUND set (ps), a branch whose port registers arrive later than that after the mean
# at the fast corner loses the single-fanout buffers above it, lowest first. The tree builder strings
# such buffers in to even out the depth of its branches, and a branch of port registers at the edge of
# the block then comes late, which hold repair at the fast corner pays for on every port path.
if {[info exists ::env(PORT_BRANCH_BOUND)] && $::env(PORT_BRANCH_BOUND) ne ""} {
  set port_cells [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "output"} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  set bypassed 0
  for {set round 0} {$round < 6} {incr round} {
    set sinks [dict get [::clock_arrival::sinks clk] fast]
    set times [dict values $sinks]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set late_leaves [dict create]
    set worst 0.0
    dict for {pin time} $sinks {
      if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
      set worst [expr {max($worst, $time - $mean)}]
      if {$time - $mean > $::env(PORT_BRANCH_BOUND)} { dict set late_leaves [get_full_name [get_nets -of_objects $pin]] 1 }
    }
    puts [format "cts: round %d, port registers at most %.1f ps after the mean at the fast corner, %d late leaves" $round $worst [dict size $late_leaves]]
    set skipped [dict create]
    foreach leaf [dict keys $late_leaves] {
      set net [$block findNet $leaf]
      while {[llength [$net getBTerms]] == 0} {
        set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $driver] != 1 || [[lindex $driver 0] findITerm A] eq "NULL"} break
        set input [[[lindex $driver 0] findITerm A] getNet]
        set upper [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 2 && [llength $upper] == 1
            && [string match BUF* [[[lindex $upper 0] getMaster] getName]] && ![dict exists $skipped [[lindex $upper 0] getName]]} {
          set upper [lindex $upper 0]
          set above [[$upper findITerm A] getNet]
          dict set skipped [$upper getName] 1
          [[lindex $driver 0] findITerm A] disconnect
          odb::dbInst_destroy $upper
          odb::dbNet_destroy $input
          [[lindex $driver 0] findITerm A] connect $above
          incr bypassed
          break
        }
        set net $input
      }
    }
    if {[dict size $skipped] == 0} break
    estimate_parasitics -placement
  }
  puts "cts: $bypassed single-fanout clock buffers taken out above late port registers"
}

source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
ports_at_signoff_reference
report_clock_skew -digits 1 > $reports/skew_tree.txt
report_worst_slack -max -digits 1 > $reports/slack_tree.txt
report_worst_slack -min -digits 1 >> $reports/slack_tree.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold_tree_fast.txt
report_checks -path_delay min -corner fast -to [get_cells -filter "ref_name =~ fakeram*"] -group_path_count 3 -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/hold_tree_sram.txt

# Repair at both corners
set setup_margin 10
set hold_margin 5
repair_design
grant_loop_tighten
repair_setup $setup_margin
grant_loop_release
repair_hold $hold_margin
detailed_placement
check_placement -verbose

check_macros
check_supplies cts

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

# Timing, skew, latency and clock slew with scan_en held low again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_endpoints
source $::env(FLOW_DIR)/stage_reports.tcl
stage_reports cts $reports
