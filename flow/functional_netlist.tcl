# Functional copy of a synthesized netlist for the equivalence check: the scan outputs left out, because
# the check compares functional mode and the RTL ties them low. Input: NETLIST, OUT

source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design mmvd_top
set block [ord::get_db_block]
foreach port [get_ports scan_out*] {
  odb::dbBTerm_destroy [$block findBTerm [get_full_name $port]]
}
write_verilog $::env(OUT)
