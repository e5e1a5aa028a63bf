# Timing, clock and port-register figures of a stage, at each corner

source $::env(FLOW_DIR)/grant_loop.tcl

proc stage_reports {stage reports} {
  set handle [open $reports/summary.txt w]
  foreach corner {slow fast} {
    puts $handle [format "%s %-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }

  # Latency and skew at the registers of each clock, midway between early and late
  foreach clock {clk ring_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $handle [format "%s %-4s %-8s latency mean %6.1f  min %6.1f  max %6.1f ps over %d registers" $stage $corner $clock \
        $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
      dict set latency $corner $clock $pins
      dict set mean_of $corner $clock $mean
    }
  }

  # Registers on port paths against the mean of their clock
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "output"} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
  }
  foreach corner [dict keys $latency] {
    dict for {clock pins} [dict get $latency $corner] {
      set worst 0.0
      set count 0
      dict for {pin time} $pins {
        if {[get_full_name [get_cells -of_objects $pin]] ni $port_registers} continue
        set worst [expr {max($worst, abs($time - [dict get $mean_of $corner $clock]))}]
        incr count
      }
      puts $handle [format "%s %-4s %-8s port registers %d, farthest %.1f ps from the mean" $stage $corner $clock $count $worst]
    }
  }

  # Slew at register and SRAM clock pins, worst corner
  foreach kind {registers SRAMs} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
      set macro [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
      if {$macro != ($kind eq "SRAMs")} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
    }
    puts $handle [format "%s clock pin slew of %s at most %.1f ps (%s)" $stage $kind $worst $where]
  }
  # Grant loop, which keeps 150 ps for the B0 priority change
  set requests [grant_loop_requests]
  set path [find_timing_paths -path_delay max -corner slow -from $requests]
  puts $handle [format "%s grant loop: worst slack %.1f ps from %d request registers (%s to %s)" $stage \
    [get_property $path slack] [llength $requests] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -corner slow -from $requests -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $reports/grant_loop.txt
  close $handle

  file delete $reports/skew.txt $reports/latency.txt
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $reports/skew.txt
    report_clock_latency -corner $corner -digits 1 >> $reports/latency.txt
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold_paths_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_design_area > $reports/area.txt
  foreach line [split [string trim [read [open $reports/summary.txt]]] \n] { puts $line }
}
