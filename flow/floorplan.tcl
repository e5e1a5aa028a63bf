# Floorplan: L-shaped outline, macro placement, keep-outs, pins, taps, power grid, scan cells

source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design mmvd_top
source $::env(FLOW_DIR)/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
proc snap {value step} { expr {round($value / $step) * $step} }

# Measured area, and what the scan twins of the flip-flops will add
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
  puts "floorplan: cell area taken as $::env(CELL_AREA) um2 in place of the netlist's [format %.0f $cell_area]"
  set cell_area $::env(CELL_AREA)
}

# Outline: a W x H rectangle, W = 1.2 H, less its north-east quarter, sized for 46% utilization
# once the scan cells, taps and placement repair are in. The scan twins are counted exactly; taps
# and repair added 6% of the synthesized cells on the placed runs of this netlist.
set repair_growth 0.06
set utilization 0.46
set l_area [expr {($cell_area * (1.0 + $repair_growth) + $scan_area + $macro_area) / $utilization}]
set height [expr {sqrt($l_area / 0.9)}]
set half_width [snap [expr {0.6 * $height}] [expr {4 * $site_width}]]
set half_height [snap [expr {0.5 * $height}] [expr {2 * $row_height}]]
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]
# A revision that takes another's slot in the core gives that outline's W and H in OUTLINE.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  lassign $::env(OUTLINE) width height
  set half_width [expr {$width / 2.0}]
  set half_height [expr {$height / 2.0}]
  puts "floorplan: outline given as $width x $height um"
}
set margin [expr {8 * $row_height}]
puts [format "floorplan: cells %.0f um2, scan twins %.0f um2, macros %.0f um2, L %.0f um2, W x H %.3f x %.3f um, notch %.3f x %.3f um" \
  $cell_area $scan_area $macro_area [expr {0.75 * $width * $height}] $width $height $half_width $half_height]

set die [list 0 0  $width 0  $width $half_height  $half_width $half_height  $half_width $height  0 $height]
set core [list $margin $margin  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$height - $margin}]  $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
# Signals stop at M7, leaving M8 and M9 to the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Macros by master and instance name
set macro_width 16.72
set bank_height 42.0
set channel 8.0
set banks {}
set originals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} { dict set banks $index $inst }
  if {$master eq "fakeram7_128x64" && [regexp {g_org\\?\[(\d+)\\?\]} [$inst getName] -> index]} { dict set originals $index $inst }
}
if {[dict size $banks] != 18 || [dict size $originals] != 2} {
  error "floorplan: found [dict size $banks] reference and filtered banks and [dict size $originals] original banks, expected 18 and 2"
}
proc place_bank {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round([snap $x 0.054] * $dbu)}]
  # The SRAMs' M4 pins lie on the M4 tracks (0.048 um apart) only with the origin on that grid;
  # on the row grid alone the router finds no access to them.
  set y [expr {round([snap $y 0.048] * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# West array west of the notch, four columns of three banks, pins facing west onto their channels.
# Set 0 takes the top row and the west half of the middle row, the filtered banks the rest.
set array_order {0 1 2 3  4 5 12 13  14 15 16 17}
set column_pitch [expr {$macro_width + $channel}]
set row_gap 10.0
set top_gap 6.0
set east_gap 2.0
set array_east [expr {$half_width - $margin - $east_gap}]
set array_top [expr {$height - $margin - $top_gap}]
set array_west [expr {$array_east - 4 * $macro_width - 3 * $channel}]
set array_bottom [expr {$array_top - 3 * $bank_height - 2 * $row_gap}]
if {$array_west - $channel < $margin + 20.0} { error "floorplan: the west array does not fit the outline" }
set slot 0
foreach index $array_order {
  set column [expr {$slot % 4}]
  set row [expr {$slot / 4}]
  set x [expr {$array_west + $column * $column_pitch}]
  set y [expr {$array_top - $bank_height - $row * ($bank_height + $row_gap)}]
  place_bank [dict get $banks $index] $x $y R0
  incr slot
}

# Set 1 south of the notch, three back-to-back pairs whose pin channels open to the south band
set row_west [expr {$array_east + $channel + 1.0}]
set row_east [expr {$width - $margin - $channel}]
set pair_gap [expr {($row_east - $row_west - 6 * $macro_width) / 2}]
if {$pair_gap < 1.5 * $channel} { error "floorplan: set 1 does not fit south of the notch ($pair_gap um between pairs)" }
set row_y [expr {$half_height - $margin - 2.0 - $bank_height}]
foreach pair {0 1 2} {
  set x [expr {$row_west + $pair * (2 * $macro_width + $pair_gap)}]
  place_bank [dict get $banks [expr {6 + 2 * $pair}]] $x $row_y R0
  # Two sites between the backs, because the banks' M4 obstructions one site apart break the M4 spacing rule.
  place_bank [dict get $banks [expr {7 + 2 * $pair}]] [expr {$x + $macro_width + 2 * $site_width}] $row_y MY
}

# Original banks in the south band east of the elbow, beside the original-row pins
set original_x [expr {$half_width + 0.25 * $half_width}]
set original_y [expr {$margin + 12.0}]
foreach index {0 1} {
  place_bank [dict get $originals $index] [expr {$original_x + $index * ($macro_width + $channel + 2.0)}] $original_y R0
}

# Soft blockages over the pin channels and their mouths, so that global placement leaves
# them to the hold buffers and the crossbar wires.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$array_west + $column * $column_pitch}]
  create_blockage -soft -region [list [expr {$x - $channel}] [expr {$array_bottom - 4.0}] $x $array_top]
}
foreach pair {0 1 2} {
  set x [expr {$row_west + $pair * (2 * $macro_width + $pair_gap)}]
  create_blockage -soft -region [list [expr {$x - $channel}] [expr {$row_y - 4.0}] $x [expr {$row_y + $bank_height}]]
  set east [expr {$x + 2 * $macro_width}]
  create_blockage -soft -region [list $east [expr {$row_y - 4.0}] [expr {$east + $channel}] [expr {$row_y + $bank_height}]]
}

# Density caps: the elbow below the inner corner carries the lanes and the crossbar wires, and
# the arbiter and cost compare keep a fifth of their area free for later changes.
set elbow [list [expr {$array_west + 2 * $column_pitch}] $margin [expr {$half_width + 20.0}] [expr {$array_bottom - 4.0}]]
create_blockage -region $elbow -max_density 70
set cost_area [list [expr {$half_width + 0.6 * $half_width}] $margin [expr {$width - $margin}] [expr {$row_y - 4.0}]]
create_blockage -region $cost_area -max_density 80

source $::env(FLOW_DIR)/pins.tcl

# Taps within 30 um of every cell; rows stop 1 um short of each macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/scan_swap.tcl

# Grant loop region in the elbow, below the west array's inner columns and west of set 1's first
# channel. It holds the arbiter's registers, the lanes' and the fill writer's request registers
# that feed them, the lanes' registers that the grants load, and the logic between these. The
# reference banks' data registers stay out, so that each is placed beside its bank. Other cells
# may share the region.
set loop_box [list [expr {$array_east - 50.0}] [expr {$array_bottom - 54.0}] \
  [expr {$row_west - $channel - 1.0}] [expr {$array_bottom - 4.0}]]
set arbiter {}
foreach cell [get_cells u_bank_arb.*] {
  if {![get_property $cell is_sequential]} continue
  if {[regexp {bank_wdata\[(\d+)\]} [get_full_name $cell] -> bit] && $bit < 64 * 12} continue
  lappend arbiter $cell
}
set requests {}
foreach pin [get_fanin -to [get_pins -of_objects $arbiter -filter "direction == input"] -startpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.|^u_fill_wr\.} [get_full_name $cell]]} { lappend requests $cell }
}
set requests [lsort -unique $requests]
set ahead [dict create]
foreach cell [get_fanout -from [get_pins -of_objects $requests -filter "direction == output"] -only_cells] {
  dict set ahead [get_full_name $cell] 1
}
set members [concat $arbiter $requests]
set logic {}
foreach cell [get_fanin -to [get_pins -of_objects $members -filter "direction == input"] -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && [dict exists $ahead $name] && ![get_property $cell is_sequential]} { lappend logic $cell }
}

# The lanes' registers that the grants load in the same cycle, with the logic on the way
set granted {}
foreach pin [get_fanout -from [get_pins -of_objects $logic -filter "direction == output"] -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} [get_full_name $cell]] && [get_property $cell is_sequential]
      && ![string match ICG* [get_property $cell ref_name]]} { lappend granted $cell }
}
set granted [lsort -unique $granted]
set behind [dict create]
foreach cell [get_fanout -from [get_pins -of_objects $logic -filter "direction == output"] -only_cells] {
  dict set behind [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_pins -of_objects $granted -filter "direction == input"] -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && [dict exists $behind $name] && ![get_property $cell is_sequential]} { lappend logic $cell }
}
set members [concat $members $granted $logic]
set region [odb::dbRegion_create $block grant_loop]
odb::dbBox_create $region {*}[lmap value $loop_box { expr {round($value * $dbu)} }]
set group [odb::dbGroup_create $region grant_loop]
set loop_area 0.0
foreach cell [lsort -unique $members] {
  set inst [$block findInst [get_full_name $cell]]
  $group addInst $inst
  set loop_area [expr {$loop_area + [master_area [$inst getMaster]]}]
}
lassign $loop_box x0 y0 x1 y1
puts [format "floorplan: grant loop of %d cells, %.0f um2 (%d request, %d granted and %d arbiter registers), in %.1f x %.1f um at (%.1f, %.1f)" \
  [llength [$group getInsts]] $loop_area [llength $requests] [llength $granted] [llength $arbiter] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]

source $::env(FLOW_DIR)/power_grid.tcl

check_macros
check_supplies floorplan
check_endpoints

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
