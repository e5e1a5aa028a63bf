# Stop rules of the flow, run after each stage

# An SDC query that matches nothing stops the flow. Queries by -of_objects, -filter or -quiet, which the
# sign-off command's SDC procedures make, may come back empty and are left alone.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && ![regexp -- {-(of_objects|filter|quiet)} $args]} {
        set ::sdc_misses [linsert $::sdc_misses end "QUERY $args"]
      }
      return $found
    }]
  }
  set ::sdc_misses {}
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error "constraints: $file: $message" }
  if {[llength $::sdc_misses]} {
    foreach miss $::sdc_misses { puts "constraints: no object matches: $miss" }
    error "constraints: [llength $::sdc_misses] queries in $file match nothing"
  }
}

# Scan inputs that no chain reaches yet have no net; they are no endpoint and are counted apart.
proc check_endpoints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set faults {}
  set unstitched 0
  set unloaded 0
  set block [ord::get_db_block]
  foreach line [split $text \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Warning:*" $pin_name]} continue
    # An input port that drives nothing (unused descriptor bits) starts no path. After the tree the
    # timer lists such ports, whose delays then name a reference pin, among the unconstrained endpoints.
    set port [$block findBTerm $pin_name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      incr unloaded
      continue
    }
    if {[regexp {^(.*)/SI$} $pin_name -> inst_name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
        continue
      }
    }
    lappend faults $pin_name
  }
  if {$unstitched} { puts "timing: $unstitched scan inputs wait for their chains" }
  if {$unloaded} { puts "timing: $unloaded input ports drive nothing" }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 49] \n]
    error "timing: [llength $faults] unconstrained endpoints"
  }
}

# Macros: placed and fixed, inside the die and clear of each other, on the grid, upright
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} { set grid 1 }
  set die [$block getDieAreaPolygon]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name stands [$inst getOrient]" }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 % $grid || $y1 % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {x y} [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
      if {![polygon_holds $die $x $y]} { lappend faults "$name reaches outside the die at $x $y"; break }
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { lappend faults "$name overlaps $other" }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
  }
  if {[llength $boxes] == 0} { lappend faults "no macro found" }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "macros: [llength $faults] faults"
  }
}

# Point in the die polygon, boundary included
proc polygon_holds {polygon x y} {
  set points [$polygon getPoints]
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} { return 1 }
    if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} { return 1 }
    if {($ay > $y) != ($by > $y)} {
      set cross [expr {$ax + double($y - $ay) * ($bx - $ax) / ($by - $ay)}]
      if {$x < $cross} { set inside [expr {!$inside}] }
    }
  }
  return $inside
}

# Every supply pin of every instance is on a supply net, and each supply net is whole
proc check_supplies {stage} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 19] \n]
    error "supplies: [llength $open] supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}
