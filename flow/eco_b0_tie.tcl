# Revision B0, ECO 2: ring bit 146 (tie_distance_first) and the distance-first tie-break.
# The new bit's chain, holding, active and slot registers are copies of bit 144's, whose load logic is
# one gate each; a copy gets bit 146's own value and source where bit 144's had its own. The index
# enters the fourth stage as its key when the slot's bit is set, and the result path turns each slot's
# held key back into the index with that slot's bit.

source $::env(FLOW_DIR)/eco_lib.tcl

# Copy of a register of bit 144 for bit 146: the gate in front of its D with each input that comes from
# a register or port of the map taken from the new source, in the same polarity
proc copy_register {template name sources {neighbour ""}} {
  set near $template
  if {$neighbour eq ""} { set neighbour $template }
  set d_gate ""
  foreach iterm [[pin_net $template D] getITerms] { if {[$iterm isOutputSignal]} { set d_gate [$iterm getInst] } }
  if {$d_gate eq ""} { error "eco 2: no gate in front of [$template getName]" }
  set d_net [new_net eco2_d_[regsub -all {[^A-Za-z0-9]+} $name _]]
  set flop [new_flop $name $neighbour $d_net]
  dict set sources [$template getName] [list flop $flop]
  set connections [list Y $d_net]
  foreach iterm [$d_gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    lassign [trace_source $net] source inverted
    if {[dict exists $sources $source]} {
      lassign [dict get $sources $source] kind object parity
      if {$kind eq "flop"} {
        set net [expr {$inverted ? [complement_net $object] : [value_net $object]}]
      } elseif {$inverted == $parity} {
        set net $object
      } else {
        set net [gate INVx1_ASAP7_75t_R eco2_inv_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin [list A $object] $near]
      }
    }
    lappend connections $pin $net
  }
  new_cell [[$d_gate getMaster] getName] eco2_load_[regsub -all {[^A-Za-z0-9]+} $name _] $connections $near
  return $flop
}

proc register {name} { find_cell $name }

# Chain bit 146 shifts in from ring_sdi, and bit 145 now from bit 146
set chain144 [register {u_ring.chain\[144\]$_DFFE_PP_}]
set chain145 [register {u_ring.chain\[145\]$_DFFE_PP_}]
set d145 ""
foreach iterm [[pin_net $chain145 D] getITerms] { if {[$iterm isOutputSignal]} { set d145 [$iterm getInst] } }
set sdi ""
foreach iterm [$d145 getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  lassign [trace_source [$iterm getNet]] source inverted
  if {$source eq "port:ring_sdi"} { set sdi [list net [$iterm getNet] $inverted] }
}
if {$sdi eq ""} { error "eco 2: bit 145 does not take ring_sdi" }
set chain146 [copy_register $chain144 {u_ring.chain\[146\]$_DFFE_PP_} [dict create [$chain145 getName] $sdi]]
set moved_sdi 0
foreach iterm [$d145 getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  lassign [trace_source [$iterm getNet]] source inverted
  if {$source ne "port:ring_sdi"} continue
  set net [expr {$inverted ? [complement_net $chain146] : [value_net $chain146]}]
  $iterm disconnect
  $iterm connect $net
  incr moved_sdi
}
if {$moved_sdi != 1} { error "eco 2: bit 145 takes ring_sdi on $moved_sdi pins" }

# Holding register, active configuration and the two slots
set hold144 [register {u_ring.hold\[144\]$_DFFE_PP_}]
set hold146 [copy_register $hold144 {u_ring.hold\[146\]$_DFFE_PP_} [dict create [$chain144 getName] [list flop $chain146]]]
set cfg144 [register {u_cfg_sync.cfg\[144\]$_DFFE_PP_}]
set cfg146 [copy_register $cfg144 {u_cfg_sync.cfg\[146\]$_DFFE_PP_} [dict create [$hold144 getName] [list flop $hold146]]]
# The slot bits select the key in the cost unit's fourth stage, so they sit on a leaf beside it
estimate_parasitics -placement
set c3_cu [register {u_cost.c3_cu$_DFF_P_}]
set slot_neighbour [early_neighbour $c3_cu 20]
for {set slot 0} {$slot < 2} {incr slot} {
  set template [register "u_cost.slot_cfg\\\[$slot\\\]\\\[144\\\]\$_DFFE_PP_"]
  set slot146($slot) [copy_register $template "u_cost.slot_cfg\\\[$slot\\\]\\\[146\\\]\$_DFFE_PP_" [dict create [$cfg144 getName] [list flop $cfg146]] $slot_neighbour]
}

# Index into the fourth stage as its key: bits 5:2 become distance then base
set near $c3_cu
set slot0 [value_net $slot146(0)]
set slot1 [value_net $slot146(1)]
set key [gate AO22x2_ASAP7_75t_R eco2_key_select [list A1 $slot0 A2 [complement_net $c3_cu] B1 $slot1 B2 [value_net $c3_cu]] $near]
set key_n [gate INVx2_ASAP7_75t_R eco2_key_select_n [list A $key] $near]
foreach bit {5 4 3 2} from {4 3 2 5} {
  set index($bit) [register "u_cost.c4_index\\\[$bit\\\]\$_DFF_P_"]
  set d_old($bit) [pin_net $index($bit) D]
}
foreach bit {5 4 3 2} from {4 3 2 5} {
  set d_new [gate AO22x1_ASAP7_75t_R eco2_key_$bit [list A1 $d_old($bit) A2 $key_n B1 $d_old($from) B2 $key] $index($bit)]
  set iterm [$index($bit) findITerm D]
  $iterm disconnect
  $iterm connect $d_new
}

# Result path: loads of a slot's held index bits that lead only to the result registers take the index
# turned back from the key with that slot's bit
proc reaches {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found [$inst getName]; continue }
    if {$depth == 0} { lappend found deep; continue }
    set output ""
    foreach out [$inst getITerms] { if {[$out isOutputSignal]} { set output [$out getNet] } }
    if {$output ne "" && $output ne "NULL"} { lappend found {*}[reaches $output [expr {$depth - 1}]] }
  }
  return $found
}
proc result_only {iterm} {
  set inst [$iterm getInst]
  set output ""
  foreach out [$inst getITerms] { if {[$out isOutputSignal]} { set output [$out getNet] } }
  if {$output eq "" || $output eq "NULL"} { return 0 }
  set ends [reaches $output 6]
  if {[llength $ends] == 0} { return 0 }
  foreach end $ends { if {![string match u_res_out.* $end]} { return 0 } }
  return 1
}
set moved_loads 0
for {set slot 0} {$slot < 2} {incr slot} {
  set bit_n($slot) [complement_net $slot146($slot)]
  set bit_v($slot) [value_net $slot146($slot)]
  foreach bit {5 4 3 2} from {2 5 4 3} {
    set held($bit) [register "u_cost.best_index\\\[$slot\\\]\\\[$bit\\\]\$_DFFE_PP_"]
  }
  foreach bit {5 4 3 2} from {2 5 4 3} {
    # the index bit, complemented, from the held key's complements
    set turned_n [gate AO22x1_ASAP7_75t_R eco2_index_n_${slot}_$bit \
      [list A1 [complement_net $held($bit)] A2 $bit_n($slot) B1 [complement_net $held($from)] B2 $bit_v($slot)] $held($bit)]
    set turned [gate INVx1_ASAP7_75t_R eco2_index_${slot}_$bit [list A $turned_n] $held($bit)]
    # loads on the complement and on its inverters
    set stack [list [list [complement_net $held($bit)] 1]]
    while {[llength $stack]} {
      set stack [lassign $stack entry]
      lassign $entry net complemented
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match eco2_* [$inst getName]] || [string match SDFH* $master]} continue
        if {[regexp {^(CK)?INV} $master] || [regexp {^(BUF|HB)} $master]} {
          set flip [regexp {^(CK)?INV} $master]
          lappend stack [list [pin_net $inst Y] [expr {$complemented ^ $flip}]]
          continue
        }
        if {[result_only $iterm]} {
          $iterm disconnect
          $iterm connect [expr {$complemented ? $turned_n : $turned}]
          incr moved_loads
        }
      }
    }
  }
}
puts "eco2: $moved_loads result-path loads take the turned-back index"
if {$moved_loads < 8} { error "eco 2: only $moved_loads result-path loads found" }

eco_finish eco2
eco_timing eco2
eco_write eco2
