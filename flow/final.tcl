# Final database: filler in every free site, supplies joined, and the layout's netlists

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Filler in every row, in the flavour of its neighbours. Taps stay where they are.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

check_macros
check_supplies final

write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/final_pg.v

# Counts of the final layout
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [expr {[string match FILLER* $master] ? "filler" : [string match TAPCELL* $master] ? "tap" :
                  [[$inst getMaster] isBlock] ? "macro" : "cell"}]
  dict incr counts $kind
}
puts "final: [dict get $counts cell] cells, [dict get $counts macro] macros, [dict get $counts tap] taps, [dict get $counts filler] fillers"
