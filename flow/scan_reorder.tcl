# Scan chains reordered against the built tree. The chains were stitched by location before the tree
# existed, so neighbours often sat on different leaves, and a hop into a later leaf needed hold buffers.
# Each chain keeps its cells, its ends and its length. Inside it the cells are grouped by clock net, the
# groups run from the latest clock arrival at the fast corner to the earliest, and each group is walked
# from the cell nearest the previous one. A hop between groups then goes from a later clock to an
# earlier one, which adds to hold slack.

set block [ord::get_db_block]

proc scan_cell {inst} { string match SDFH* [[$inst getMaster] getName] }

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan cell or port that drives a net, through buffers and pairs of inverters that repair put in
proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : "port:[$bterm getName]"}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    if {[scan_cell $driver]} { return [expr {$inverted ? "" : $driver}] }
    set master [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Chains as lists of cells, from the scan inputs
set next_cell [dict create]
set heads [dict create]
set scan_cells 0
foreach inst [$block getInsts] {
  if {![scan_cell $inst]} continue
  incr scan_cells
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} { error "scan reorder: no scan source for [$inst getName]" }
  if {[string match port:* $source]} {
    if {![regexp {^port:scan_in\[(\d+)\]$} $source -> chain]} { error "scan reorder: [$inst getName] shifts from $source" }
    dict set heads $chain $inst
  } else {
    if {[dict exists $next_cell $source]} { error "scan reorder: [$source getName] feeds two scan inputs" }
    dict set next_cell $source $inst
  }
}

set reordered 0
set chains {}
foreach chain [lsort -integer [dict keys $heads]] {
  set cells [list [dict get $heads $chain]]
  while {[dict exists $next_cell [lindex $cells end]]} { lappend cells [dict get $next_cell [lindex $cells end]] }
  lappend chains $chain $cells
  incr reordered [llength $cells]
}
if {$reordered != $scan_cells} { error "scan reorder: $reordered of $scan_cells scan cells found on chains" }

# Groups of one clock net, latest first
proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} { error "scan reorder: no clock pin on [$inst getName]" }
  get_property $pin arrival_min_rise
}

set hops_later_before 0
set hops_later_after 0
foreach {chain cells} $chains {
  set head [lindex $cells 0]
  set tail [lindex $cells end]
  set arrival [dict create]
  set groups [dict create]
  foreach inst $cells {
    dict set arrival $inst [clock_arrival $inst]
    if {$inst ne $head && $inst ne $tail} { dict lappend groups [[$inst findITerm CLK] getNet] $inst }
  }
  foreach a [lrange $cells 0 end-1] b [lrange $cells 1 end] {
    if {[dict get $arrival $b] > [dict get $arrival $a] + 1.0} { incr hops_later_before }
  }

  set order {}
  foreach {net members} $groups {
    set total 0.0
    foreach inst $members { set total [expr {$total + [dict get $arrival $inst]}] }
    lappend order [list $net [expr {$total / [llength $members]}]]
  }
  set order [lsort -real -decreasing -index 1 $order]

  set new_cells [list $head]
  lassign [cell_center $head] px py
  foreach entry $order {
    set left [lmap inst [dict get $groups [lindex $entry 0]] { list $inst {*}[cell_center $inst] }]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach item $left {
        lassign $item inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      lassign [lindex $left $best] inst px py
      lappend new_cells $inst
      set left [lreplace $left $best $best]
    }
  }
  lappend new_cells $tail
  if {[llength $new_cells] != [llength $cells]} { error "scan reorder: chain $chain lost cells" }

  # Restitch the scan inputs after the head
  foreach a [lrange $new_cells 0 end-1] b [lrange $new_cells 1 end] {
    set si [$b findITerm SI]
    $si disconnect
    $si connect [[$a findITerm QN] getNet]
    if {[dict get $arrival $b] > [dict get $arrival $a] + 1.0} { incr hops_later_after }
  }
}

# Buffers and inverters left without loads by the restitch go
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
puts "scan reorder: [expr {[llength $chains] / 2}] chains, $scan_cells cells, hops into a later clock $hops_later_before before and $hops_later_after after, $removed unloaded buffers and inverters removed"
