# Cells, flip-flops and area by unit of a netlist whose cell names begin with their module path.
# A unit is the path down to its first instance named u_*, with generate indexes folded.

source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design mmvd_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units [dict create]
foreach inst [$block getInsts] {
  set path [string map {\\ {}} [$inst getName]]
  set unit "(top)"
  set parts [split $path .]
  for {set i 0} {$i < [llength $parts] - 1} {incr i} {
    if {[string match u_* [lindex $parts $i]]} {
      set unit [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 $i] .] {[*]}]
      set copy [join [lrange $parts 0 $i] .]
      break
    }
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set flop [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
  set macro [$master isBlock]
  foreach {key value} [list cells 1 flops $flop macros $macro area $area] {
    set sum [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] : 0}]
    dict set units $unit $key [expr {$sum + $value}]
  }
  if {$unit ne "(top)"} { dict set copies $unit $copy 1 }
}

set out [open $::env(COUNTS) w]
puts $out [format "%-34s %6s %8s %7s %7s %10s" unit copies cells flops macros "area um2"]
set total {cells 0 flops 0 macros 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  set count [expr {$unit eq "(top)" ? 1 : [dict size [dict get $copies $unit]]}]
  puts $out [format "%-34s %6d %8d %7d %7d %10.1f" $unit $count [dict get $entry cells] [dict get $entry flops] [dict get $entry macros] [dict get $entry area]]
  foreach key {cells flops macros area} { dict set total $key [expr {[dict get $total $key] + [dict get $entry $key]}] }
}
puts $out [format "%-34s %6s %8d %7d %7d %10.1f" total "" [dict get $total cells] [dict get $total flops] [dict get $total macros] [dict get $total area]]
close $out
