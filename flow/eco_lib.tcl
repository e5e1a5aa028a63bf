# Steps shared by revision B0's functional ECOs on a routed database: new cells beside their logic,
# new flip-flops on an existing leaf and chain, then legalization of the new cells alone and routing
# of the touched nets.

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers

# State before the change, to count what moved, changed size or lost its wires
set eco_places [dict create]
set eco_masters [dict create]
foreach inst [$block getInsts] {
  dict set eco_places [$inst getName] [$inst getLocation]
  dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}
set eco_pins [dict create]
foreach net [$block getNets] { dict set eco_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]] }
set eco_new {}
set eco_removed 0

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

# A new cell, its pins joined to nets (objects), placed at a cell of the logic it joins
proc new_cell {master name connections near} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} { error "eco: cell $name exists already" }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect $net
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco_new $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco: net $name exists already" }
  return $net
}

# A gate with a new output net named after it
proc gate {master name inputs near} {
  set net [new_net ${name}_y]
  new_cell $master $name [concat $inputs [list Y $net]] $near
  return $net
}

# The flip-flop or port behind a net through buffers and inverters, and the count of inversions
proc trace_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port:[$bterm getName] $inverted] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [list none $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list [$inst getName] [expr {!$inverted}]] }
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list gate:[$inst getName] $inverted]
    }
    set net [pin_net $inst A]
  }
  error "eco: no source within 24 buffers of [$net getName]"
}

# Nets that carry a flip-flop's value and its complement. The scan flip-flops have only QN.
proc value_net {flop} {
  set name [$flop getName]
  if {[dict exists $::value_nets $name]} { return [dict get $::value_nets $name] }
  set net [gate INVx2_ASAP7_75t_R eco_value_[regsub -all {[^A-Za-z0-9]+} $name _] [list A [pin_net $flop QN]] $flop]
  dict set ::value_nets $name $net
  return $net
}
set value_nets [dict create]
proc complement_net {flop} { pin_net $flop QN }

# The flip-flop within a radius of a cell whose clock arrives first at the slow corner. A new flip-flop
# that launches into a tight path joins its leaf, since a later leaf costs the path its skew.
# Where a flip-flop's clock comes from, through the tree's buffers and inverters: a clock gate's
# output pin or a port
proc clock_source {flop} {
  set net [pin_net $flop CLK]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} { error "eco: clock net [$net getName] has no driver" }
      return "port [[lindex $bterms 0] getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [pin_net $inst A]
  }
}

# The flip-flop within a radius whose clock arrives first, among those on the same clock source as near,
# so that a new register never lands behind another register's clock gate
proc early_neighbour {near radius_um} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [[$near getBBox] xMin] x
  set y [[$near getBBox] yMin]
  set source [clock_source $near]
  set best $near
  set best_arrival [get_property [sta::find_pin "[$near getName]/CLK"] arrival_max_rise]
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $radius_um * $dbu} continue
    if {[clock_source $inst] ne $source} continue
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival < $best_arrival} { set best $inst; set best_arrival $arrival }
  }
  return $best
}

# A new flip-flop on the leaf and scan enable of a neighbour, stitched into the chain after it
proc new_flop {name neighbour d_net {master SDFHx1_ASAP7_75t_R}} {
  set flop [new_cell $master $name [list CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] D $d_net] $neighbour]
  scan_insert $neighbour $flop
  return $flop
}

# The load on a cell's QN net that leads, through buffers, to the next scan input of its chain
proc scan_successor_pin {flop} {
  set net [pin_net $flop QN]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} { return $iterm }
    if {[regexp {^(BUF|HB)} $master]} {
      set stack [list [pin_net $inst Y]]
      while {[llength $stack]} {
        set stack [lassign $stack next]
        foreach load [$next getITerms] {
          if {[$load isOutputSignal]} continue
          set cell [$load getInst]
          if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[$cell getMaster] getName]]} { return $iterm }
          if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} { lappend stack [pin_net $cell Y] }
        }
      }
    }
  }
  foreach bterm [[pin_net $flop QN] getBTerms] { error "eco: [$flop getName] drives a port directly" }
  return ""
}

proc scan_insert {after flop} {
  set successor [scan_successor_pin $after]
  if {$successor eq ""} {
    # the chain's last cell feeds the scan output buffer
    foreach iterm [[pin_net $after QN] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match scan_out* [[pin_net $inst Y] getName]]} { set successor $iterm }
    }
  }
  if {$successor eq ""} { error "eco: no scan successor of [$after getName]" }
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} { $qn connect [new_net [regsub -all {[^A-Za-z0-9]+} [$flop getName] _]_qn] }
  $successor disconnect
  $successor connect [$qn getNet]
  [$flop findITerm SI] connect [pin_net $after QN]
}

# Load pins of a net that are not scan inputs
proc functional_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} continue
    # A buffer or inverter that also leads to a scan input stays on the net, so that the chain keeps the
    # register's value; its logic loads are listed in its place, with their polarity.
    if {[regexp {^((CK)?INV|BUF|HB)} $master] && [leads_to_scan [pin_net $inst Y]]} {
      set flip [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
      set loads [concat $loads [functional_loads [pin_net $inst Y] $flip]]
      continue
    }
    lappend loads [list $iterm $inverted]
  }
  return $loads
}

# Whether a net reaches a scan input through buffers and inverters alone
proc leads_to_scan {net {depth 0}} {
  if {$depth > 24} { error "eco: no end within 24 buffers of [$net getName]" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} { return 1 }
    if {[regexp {^((CK)?INV|BUF|HB)} $master] && [leads_to_scan [pin_net $inst Y] [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

# Legalization of the new cells alone, the touched nets routed again, filler, and the counts
proc eco_finish {tag} {
  set block $::block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new $inst] < 0} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  check_placement -verbose

  set moved 0
  set resized 0
  set touched_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_places $name]} {
      foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { dict set touched_nets [[$iterm getNet] getName] 1 } }
      continue
    }
    set is_moved [expr {[dict get $::eco_places $name] ne [$inst getLocation]}]
    set is_resized [expr {[dict get $::eco_masters $name] ne [[$inst getMaster] getName]}]
    incr moved $is_moved
    incr resized $is_resized
    if {$is_moved || $is_resized} {
      foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { dict set touched_nets [[$iterm getNet] getName] 1 } }
    }
  }
  global_route -start_incremental
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq $pins && ![dict exists $touched_nets $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  global_route -end_incremental -allow_congestion -verbose
  detailed_route -output_drc $::reports/${tag}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  filler_placement $::fillers
  global_connect
  check_placement -verbose
  check_macros
  check_supplies $tag

  set handle [open $::reports/${tag}_counts.txt w]
  puts $handle [format "%s: %d cells added, %d removed, %d moved, %d resized, %d nets routed again" \
    $tag [llength $::eco_new] $::eco_removed $moved $resized $rerouted]
  close $handle
  puts [string trim [read [open $::reports/${tag}_counts.txt]]]

  # New cells by name, for the frozen check's exceptions and the layout picture
  set handle [open $::reports/${tag}_new_cells.txt w]
  foreach inst $::eco_new { puts $handle [$inst getName] }
  close $handle
}

# Extracted timing at both corners after the change
proc eco_timing {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$tag.spef
  foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_DIR)/$tag.spef }
  set_case_analysis 0 [get_ports scan_en]
  source $::env(FLOW_DIR)/grant_loop.tcl
  # Port delays from sign-off's reference register at each corner, as in A0's repair stages
  source $::env(FLOW_DIR)/repair.tcl
  ports_at_signoff_reference
  set handle [open $::reports/${tag}_timing.txt w]
  puts $handle [format "%s: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps (slow), grant loop %.1f ps" $tag \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [get_property [find_timing_paths -path_delay max -corner slow -from [grant_loop_requests]] slack]]
  close $handle
  puts [string trim [read [open $::reports/${tag}_timing.txt]]]
  report_checks -path_delay max -corner slow -from [grant_loop_requests] -format full -digits 1 > $::reports/${tag}_grant_loop.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full -digits 1 > $::reports/${tag}_setup_slow.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full -digits 1 > $::reports/${tag}_hold_fast.txt
}

# Scan chains as the stitching's record has them, traced from the scan inputs
proc chain_record {path} {
  set next [dict create]
  set heads [dict create]
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # a chain runs from QN to SI, so a cell's value arrives inverted and a port's as it is
    lassign [trace_source [pin_net $inst SI]] source inverted
    if {$inverted != ![string match port:* $source]} { error "eco: [$inst getName] shifts an inverted value" }
    if {[regexp {^port:scan_in\[(\d+)\]$} $source -> chain]} {
      dict set heads $chain $inst
    } elseif {[string match port:* $source] || [string match gate:* $source] || $source eq "none"} {
      error "eco: [$inst getName] shifts from $source"
    } else {
      dict set next $source $inst
    }
  }
  set handle [open $path w]
  foreach chain [lsort -integer [dict keys $heads]] {
    set cells [list [dict get $heads $chain]]
    while {[dict exists $next [[lindex $cells end] getName]]} { lappend cells [dict get $next [[lindex $cells end] getName]] }
    set clock [expr {$chain < 15 ? "clk" : "ring_clk"}]
    puts $handle "chain $chain clock $clock cells [llength $cells] first [[lindex $cells 0] getName] last [[lindex $cells end] getName]"
  }
  close $handle
}

proc eco_write {tag} {
  write_db $::env(STAGE_DIR)/$tag.odb
  write_def $::env(STAGE_DIR)/$tag.def
  write_verilog -remove_cells $::fillers $::env(STAGE_DIR)/$tag.v
  write_verilog -include_pwr_gnd -remove_cells $::fillers $::env(STAGE_DIR)/${tag}_pg.v
  chain_record $::env(STAGE_DIR)/scan_chains.txt

  # A copy for the equivalence check without taps and scan outputs, as for A0. The database is not
  # written again after this.
  foreach bterm [$::block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
  }
  write_verilog -remove_cells [concat $::fillers TAPCELL_ASAP7_75t_R] $::env(STAGE_DIR)/${tag}_functional.v
}
