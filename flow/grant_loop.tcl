# Grant loop: every path from the lanes' request registers (and the fill's, where the grant reads it)
# through the conflict check and priority, to the bank registers and the lanes' next requests.

proc grant_loop_requests {} {
  set requests {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(queue_head|rd_valid|wr_valid|wr_bank)(\[|\$)} $name] ||
        [regexp {^u_bank_arb\.(fill_valid|fill_bank)(\[|\$)} $name] ||
        ($::grant_loop_ages && [regexp {^u_bank_arb\.read_age(\[|\$)} $name])} {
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
# A revision with the refusal ages in its RTL (GRANT_LOOP_AGES=1) counts them among the requests, and may
# give its own reserve in ps (GRANT_LOOP_RESERVE).
set ::grant_loop_ages [expr {[info exists ::env(GRANT_LOOP_AGES)] && $::env(GRANT_LOOP_AGES) eq "1"}]
if {[info exists ::env(GRANT_LOOP_RESERVE)] && $::env(GRANT_LOOP_RESERVE) ne ""} {
  set ::grant_loop_reserve $::env(GRANT_LOOP_RESERVE)
}
proc grant_loop_tighten {} {
  set_max_delay -from [grant_loop_requests] [expr {[get_property [get_clocks clk] period] - $::grant_loop_reserve}]
}
proc grant_loop_release {} {
  unset_path_exceptions -setup -from [grant_loop_requests]
}
