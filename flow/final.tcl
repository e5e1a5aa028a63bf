# Final database: filler in every free site, supplies joined, and the layout's netlists

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Filler in every row, in the flavour of its neighbours. Taps stay where they are.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

check_macros
check_supplies final

write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $fillers $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(STAGE_DIR)/final_pg.v

# Counts of the final layout
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [expr {[string match FILLER* $master] ? "filler" : [string match TAPCELL* $master] ? "tap" :
                  [[$inst getMaster] isBlock] ? "macro" : "cell"}]
  dict incr counts $kind
}
puts "final: [dict get $counts cell] cells, [dict get $counts macro] macros, [dict get $counts tap] taps, [dict get $counts filler] fillers"

# A copy for the equivalence check leaves out taps and the scan outputs, because the check compares
# functional mode and the RTL ties them low. The database is not written again after this.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(STAGE_DIR)/final_functional.v
