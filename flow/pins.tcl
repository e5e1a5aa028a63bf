# Pins by interface and edge

# A revision in another's slot copies that layout's signal pins, shapes and all, from its DEF (PINS_DEF).
if {[info exists ::env(PINS_DEF)] && $::env(PINS_DEF) ne ""} {
  set handle [open $::env(PINS_DEF)]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "pins: $::env(PINS_DEF) is not in [$block getDbUnitsPerMicron] units a micron"
  }
  set pattern {^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach entry [regexp -all -inline -line -- {^\s*- \S+ \+ NET [^;]*;} [regsub -all {\n\s+\+} $text { +}]] {
    if {![string match "* + USE SIGNAL *" $entry]} continue
    if {![regexp $pattern $entry -> name layer x1 y1 x2 y2 status x y]} { error "pins: cannot read '$entry'" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $::env(PINS_DEF) is no port of this netlist" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
  }
  set signal_ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
  if {$copied != $signal_ports} { error "pins: copied $copied pins from $::env(PINS_DEF) for $signal_ports signal ports" }
  puts "floorplan: $copied pins copied from $::env(PINS_DEF)"
  return
}

proc ports {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# West edge: descriptor in the lower half, reference fill in the upper half
set_io_pin_constraint -pin_names [ports {desc_valid desc_ready desc_data*}] \
  -region left:[expr {$margin + 2.0}]-[expr {$half_height - 2.0}]
set_io_pin_constraint -pin_names [ports {fill_valid fill_ready fill_data*}] \
  -region left:[expr {$half_height + 2.0}]-[expr {$height - $margin - 2.0}]

# South edge, east half: original rows under their banks, result toward the east corner
set split [expr {$half_width + 0.6 * $half_width}]
set_io_pin_constraint -pin_names [ports {org_valid org_ready org_data*}] \
  -region bottom:[expr {$half_width + 4.0}]-[expr {$split - 2.0}]
set_io_pin_constraint -pin_names [ports {res_valid res_ready res_data*}] \
  -region bottom:[expr {$split + 2.0}]-[expr {$width - $margin - 2.0}]

# North edge: register ring and scan enable toward the inner corner
set_io_pin_constraint -pin_names [ports {ring_clk ring_rst_n ring_sdi ring_shift ring_update ring_sdo scan_en}] \
  -region top:[expr {$half_width - 40.0}]-[expr {$half_width - $margin - 2.0}]

# Scan pins in chain order along the north edge west of the bank array, each input beside its
# output, because every chain starts and ends on the flip-flops nearest its pins. Chain 15 runs
# through the ring domain and sits with the ring pins.
proc m5_track {x} { expr {0.012 + round(($x - 0.012) / 0.048) * 0.048} }
set core_chains [expr {[llength [get_ports scan_in*]] - 1}]
set scan_west [expr {$margin + 2.0}]
set scan_pitch [expr {($array_west - $channel - 2.0 - $scan_west) / $core_chains}]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  if {$chain < $core_chains} {
    set x [expr {$scan_west + ($chain + 0.25) * $scan_pitch}]
  } else {
    set x [expr {$half_width - 46.0}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [m5_track $x] $height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [m5_track [expr {$x + 1.0}]] $height] -force_to_die_boundary
}

# Core clock and reset on the south edge at 0.42 W, where the tree starts
set clock_x [snap [expr {0.42 * $width}] 0.048]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5
