# Repair after the clock tree: port delays against sign-off's reference register, setup repair, and
# hold repair with the kit's delay cells. Sourced by cts.tcl, route.tcl and eco.tcl.

# The constraints count every port delay from the register nearest the mean clock arrival. Sign-off
# loads one corner at a time and takes, at each, the rising-edge register (macros left out) whose
# arrival, midway between early and late, lies nearest that corner's mean; ties go to the first name.
# A stage reads the constraints before its parasitics are in, and loads both corners, so the
# constraints' own pick can arrive tens of picoseconds from either corner's pick (22 ps at the slow
# corner on release 1.1's routed layout). Hold binds at the fast corner and setup at the slow one, so
# once the parasitics of a stage are in, each port delay is moved by the difference between the clock
# arrival at the constraints' register and at sign-off's: -min delays by the arrivals at the fast
# corner, -max delays by those at the slow corner, early or late as the check takes them. The port
# then meets the clock as sign-off has it. The register that the delay names stays the same: with
# another register, or with -add_delay, the timer keeps the first delay beside the new one and times
# the worse of the two. Hold at the slow corner and setup at the fast one keep the constraints'
# register, a few picoseconds off sign-off's, where both have tens to hundreds of picoseconds in hand.

# {clock {corner register-clock-pin}}: sign-off's reference register of each clock at each corner
proc signoff_references {} {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
  }
  set picks [dict create]
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set ranked {}
      set sum 0.0
      dict for {pin time} $pins {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} continue
        lappend ranked [list $time [get_full_name $pin]]
        set sum [expr {$sum + $time}]
      }
      if {![llength $ranked]} { error "signoff_references: $clock reaches no register at $corner" }
      set mean [expr {$sum / [llength $ranked]}]
      set ranked [lmap entry $ranked { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]
      dict set picks $clock $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }
  }
  return $picks
}

# Clock arrival at a register's clock pin at one corner, early or late, as the timer has it
proc clock_pin_arrival {clock pin corner side} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_pin_arrival: no rising arrival of $clock at $pin ($corner): $text"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

# Moves every port delay that has a reference register to sign-off's pick, as above, and returns the
# picks. The delays are read back from write_sdc; a line that names a reference register and cannot be
# read stops the stage. Inputs launch at the reference (late arrival for -max, early for -min); outputs
# are required against it (early for -max, late for -min).
proc ports_at_signoff_reference {} {
  set picks [signoff_references]
  set file [file join $::env(STAGE_DIR) port_delays_before.sdc]
  write_sdc $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  set read 0
  set shifts [dict create]
  foreach line $lines {
    if {[string first -reference_pin $line] < 0} continue
    if {![regexp $pattern $line -> kind value clock side reference port]} {
      error "ports_at_signoff_reference: cannot read '$line'"
    }
    incr read
    set sides [expr {$side eq "" ? {min max} : [string range $side 2 end]}]
    foreach side $sides {
      set corner [expr {$side eq "min" ? "fast" : "slow"}]
      # With one corner loaded, as in a measurement at sign-off's corners, both sides take its pick.
      if {[dict exists $picks $clock] && [dict size [dict get $picks $clock]] == 1} { set corner [dict keys [dict get $picks $clock]] }
      if {![dict exists $picks $clock $corner]} { error "ports_at_signoff_reference: no reference for $clock at $corner" }
      set pick [dict get $picks $clock $corner]
      set edge [expr {($kind eq "input") == ($side eq "max") ? "late" : "early"}]
      set key [list $clock $reference $pick $corner $edge]
      if {![dict exists $shifts $key]} {
        dict set shifts $key [expr {[clock_pin_arrival $clock $pick $corner $edge] - [clock_pin_arrival $clock $reference $corner $edge]}]
      }
      set shift [dict get $shifts $key]
      set moved [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
      set_${kind}_delay $moved -clock [get_clocks $clock] -$side -reference_pin [get_pins $reference] [get_ports $port]
    }
  }
  if {$read == 0} { error "ports_at_signoff_reference: write_sdc gave no port delay with a reference register" }
  dict for {key shift} $shifts {
    lassign $key clock reference pick corner edge
    puts [format "ports: %s at %s (%s): sign-off's register %s arrives %+.1f ps from the constraints' %s" \
      $clock $corner $edge $pick $shift $reference]
  }
  puts "ports: $read port delays moved to sign-off's reference"
  return $picks
}

# Setup repair. SETUP_ARGS holds the layout tool's own options of setup repair (see the tools' folder);
# there they keep the repair to the cells of failing paths. Without them, a stage whose worst slack
# came within a few picoseconds of its aim had ten thousand cells sized at once, most of them on paths
# that met: on the layout with the SRAM clocks hung four levels up, 14,752 after the tree and 13,293 at
# global route, which raised the SLVT cells from 6% to 15%.
proc repair_setup {margin} {
  if {![info exists ::env(SETUP_ARGS)]} { error "repair_setup: SETUP_ARGS is not set" }
  repair_timing -setup -setup_margin $margin {*}$::env(SETUP_ARGS)
}

# Hold repair. The cell set bars every *xp* cell, among them the kit's delay cells HB1xp67 to HB4xp67
# (in each threshold flavour), which give more delay for their area than a chain of buffers. Hold
# repair alone may take them; setup repair and the other steps keep the common cell set. HOLD_ARGS
# holds the layout tool's own options of hold repair (see the tools' folder); there they keep ends that
# already meet the margin from further padding.
proc repair_hold {margin} {
  if {![info exists ::env(HOLD_ARGS)]} { error "repair_hold: HOLD_ARGS is not set" }
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[llength $delay_cells] == 0} { error "repair_hold: the libraries hold no delay cells" }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$::env(HOLD_ARGS)
  set_dont_use $delay_cells
}
