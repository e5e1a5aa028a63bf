# Grant loop: every path from the lanes' request registers (and the fill's, where the grant reads it)
# through the conflict check and priority, to the bank registers and the lanes' next requests.

proc grant_loop_requests {} {
  set requests {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(queue_head|rd_valid|wr_valid|wr_bank)(\[|\$)} $name] ||
        [regexp {^u_bank_arb\.(fill_valid|fill_bank)(\[|\$)} $name]} {
      lappend requests $cell
    }
  }
  if {[llength $requests] == 0} { error "grant loop: no request registers found" }
  return $requests
}

# The loop must keep 150 ps of setup slack for the B0 priority change, which no repair aims at by
# itself. During repair its paths get a maximum delay of the period less 150 ps, which the timer
# checks like the clock's own requirement, and the bound is taken off again afterwards.
set grant_loop_reserve 150.0
proc grant_loop_tighten {} {
  set_max_delay -from [grant_loop_requests] [expr {[get_property [get_clocks clk] period] - $::grant_loop_reserve}]
}
proc grant_loop_release {} {
  unset_path_exceptions -setup -from [grant_loop_requests]
}
