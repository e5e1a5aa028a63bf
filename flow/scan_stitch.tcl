# Scan chains by location: 0 to 14 on clk in strips from west to east, 15 through the ring domain.
# A chain never ends on the first stage of a synchronizer, whose output would then leave the block.

set core_chains 15

# Clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flip-flops and ports in the fan-in of a net, through a few gates
proc net_sources {net depth} {
  if {$net eq "NULL"} { return {} }
  set found {}
  foreach bterm [$net getBTerms] { lappend found port:[$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      lappend found $cell
    } elseif {$depth > 0} {
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} { lappend found {*}[net_sources [$input getNet] [expr {$depth - 1}]] }
      }
    }
  }
  return $found
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} { error "scan: [$inst getName] is clocked from '$port'" }
  dict lappend domains $port $inst
  dict set domain_of $inst $port
}

# First stages: flip-flops loaded from the other domain or from a reset port, within three gates
set first_stages [dict create]
foreach {port cells} $domains {
  foreach inst $cells {
    foreach source [net_sources [[$inst findITerm D] getNet] 3] {
      if {[string match port:*rst_n $source] ||
          (![string match port:* $source] && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $port)} {
        dict set first_stages $inst 1
      }
    }
  }
}

puts "scan: [dict size $first_stages] synchronizer first stages kept off the chain ends"

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]] }
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest free flip-flop to a point, from a list of {inst x y}; first stages only where allowed
proc nearest {entries taken_name point allow_first} {
  upvar $taken_name taken
  lassign $point px py
  set best ""
  set best_distance 0
  foreach entry $entries {
    lassign $entry inst x y
    if {[dict exists $taken $inst]} continue
    if {!$allow_first && [dict exists $::first_stages $inst]} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "scan: no flip-flop left for a chain end near $point" }
  dict set taken $best 1
  return $best
}

# Serpentine through a strip: down its west half and back up its east half
proc serpentine {entries} {
  set entries [lsort -integer -index 1 $entries]
  set middle [expr {[llength $entries] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $entries 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 2 [lrange $entries $middle end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

# Each chain starts and ends on the flip-flops nearest its own pins, because the scan ports keep the
# core port budget in functional mode and a long wire to the pin would not fit it. The rest of the core
# flip-flops are cut into strips of equal count from west to east, one a chain, each walked as a serpentine.
set core_cells [lmap inst [dict get $domains clk] { list $inst {*}[location $inst] }]
set ring_cells [lmap inst [dict get $domains ring_clk] { list $inst {*}[location $inst] }]
set taken [dict create]
set ends {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set cells [expr {$chain < $core_chains ? $core_cells : $ring_cells}]
  set head [nearest $cells taken [port_location "scan_in\[$chain\]"] 1]
  set tail [nearest $cells taken [port_location "scan_out\[$chain\]"] 0]
  lappend ends [list $head $tail]
}

set middle_cells {}
foreach entry $core_cells {
  if {![dict exists $taken [lindex $entry 0]]} { lappend middle_cells $entry }
}
set middle_cells [lsort -integer -index 1 $middle_cells]
set count [llength $middle_cells]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lassign [lindex $ends $chain] head tail
  lappend chains [concat [list $head] [serpentine [lrange $middle_cells $first $last]] [list $tail]]
}
set ring_middle {}
foreach entry $ring_cells {
  if {![dict exists $taken [lindex $entry 0]]} { lappend ring_middle $entry }
}
lassign [lindex $ends $core_chains] head tail
lappend chains [concat [list $head] [serpentine $ring_middle] [list $tail]]

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain_report [open $::env(STAGE_DIR)/scan_chains.txt w]
set chain 0
foreach cells $chains {
  if {[llength $cells] == 0} { error "scan: chain $chain is empty" }
  if {[dict exists $first_stages [lindex $cells end]]} { error "scan: chain $chain ends on a first stage" }

  set scan_in [$block findNet "scan_in\\\[$chain\\\]"]
  if {$scan_in eq "NULL"} { set scan_in [$block findNet "scan_in\[$chain\]"] }
  set previous $scan_in
  foreach inst $cells {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output port keeps its buffer, now fed from the chain
  set scan_out [$block findNet "scan_out\\\[$chain\\\]"]
  if {$scan_out eq "NULL"} { set scan_out [$block findNet "scan_out\[$chain\]"] }
  set driver ""
  foreach iterm [$scan_out getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tied [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne ""} { set tied [$driver getNet]; $driver disconnect }
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $scan_out
    set location [location [lindex $cells end]]
    $port_buffer setLocation {*}$location
    $port_buffer setPlacementStatus PLACED
  }
  puts "scan: chain $chain holds [llength $cells] cells"
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  puts $chain_report "chain $chain clock $clock cells [llength $cells] first [[lindex $cells 0] getName] last [[lindex $cells end] getName]"
  incr chain
}
close $chain_report

# Tie cells left without loads go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}
