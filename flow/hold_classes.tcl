# Hold-repair cells of a layout, each with the class of the hold paths that it serves.
#
# A hold-repair cell is one that hold repair inserted (named hold*). For each, the worst hold path
# through it at one corner (the fast one unless CORNER says otherwise), with scan_en left free as during repair, gives its class by start
# and end:
#   core_input   from desc_*, fill_*, org_* or res_ready
#   scan_input   from scan_in[*]
#   ring_input   from the ring's ports
#   output       to an output port
#   sram         to an SRAM pin
#   scan_shift   to a register's scan input (SI) from a register
#   register     to another register pin from a register
# Input: DB (the layout's database), CORNER (fast or slow; default fast), SPEF (that corner's parasitics),
# SDC_FILE, OUT (a TSV).

set ::env(CORNERS) [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
# Port delays from sign-off's reference register, picked with the parasitics in, as sign-off does
if {![info exists ::env(STAGE_DIR)]} { set ::env(STAGE_DIR) [file dirname [file normalize $::env(OUT)]] }
source $::env(FLOW_DIR)/repair.tcl
ports_at_signoff_reference
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "instance\tcell\tarea_um2\tclass\tslack_ps\tstartpoint\tendpoint"
set counted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getName] }
  }
  if {$input eq ""} { error "hold classes: $name has no input pin" }
  set paths [find_timing_paths -path_delay min -through [get_pins $input] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%s\t%s\t%.4f\tunconstrained\t\t\t" $name [$master getName] $area]
    incr counted
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_port [expr {[get_ports -quiet $end_name] ne ""}]
  if {$start_port && [regexp {^(desc_|fill_|org_|res_ready)} $start_name]} {
    set class core_input
  } elseif {$start_port && [string match scan_in* $start_name]} {
    set class scan_input
  } elseif {$start_port && [string match ring_* $start_name]} {
    set class ring_input
  } elseif {$start_port} {
    set class other_input
  } elseif {$end_port} {
    set class output
  } elseif {[string match fakeram* [get_property [get_cells -of_objects $end] ref_name]]} {
    set class sram
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    set class scan_shift
  } else {
    set class register
  }
  puts $out [format "%s\t%s\t%.4f\t%s\t%.1f\t%s\t%s" $name [$master getName] $area $class \
    [expr {[get_property $path slack]}] $start_name $end_name]
  incr counted
}
close $out
puts "hold classes: $counted hold-repair cells written to $::env(OUT)"
