# mmvd_top, scan shift mode (times in ps, capacitance in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl

# Core clock ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {desc_valid desc_data* fill_valid fill_data* org_valid org_data* res_ready}]
set core_outputs [get_ports {desc_ready fill_ready org_ready res_valid res_data*}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Ring clock ports, with scan chain 15
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_sdi ring_shift ring_update scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_sdi ring_shift ring_update scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_sdo scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_sdo scan_out[15]}]

# Resets
# Both resets arrive at the clock edge, so that the bounds below count from there.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n is asynchronous to clk and enters through a reset synchronizer, so it is bounded to one core period.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the hold risk of rst_n.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous to ring_clk and enters through a reset synchronizer, so it is bounded to one core period.
set_max_delay 840 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer takes the hold risk of ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Ring to core goes through synchronizers and a qualified hold register, so each path is bounded to one core period.
set_max_delay 840 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold across the crossing is not timed.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring carries ack and want, both from registers, bounded to one core period.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold across the crossing is not timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
