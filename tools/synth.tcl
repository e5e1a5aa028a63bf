# Synthesis of mmvd_top at the slow corner: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [units]
# With units, the cells are grouped into the modules that hold them, for counts by unit.
lassign $argv out_dir file_list sdc mode
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries, slow corner, three threshold flavours
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Cells: flip-flops only where a scan twin exists, no latches; clock gates only where instantiated
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Sources
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $handle
read_rtl -top mmvd_top {*}$files

# Registers stay as written, with the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)
if {$mode eq "units"} { set_keep_hierarchy -all -across }

read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check of the flow's netlists. SYNTH_HIGH_EFFORT=1 takes the
# higher effort, about twice the time for some 0.6% of period times area.
set effort {}
if {[info exists ::env(SYNTH_HIGH_EFFORT)] && $::env(SYNTH_HIGH_EFFORT) eq "1"} { set effort {-effort high} }
if {$mode eq "units"} {
  synthesize {*}$effort
} else {
  file delete -force $out_dir/stages
  synthesize {*}$effort -stages $out_dir/stages
}

if {$mode eq "units"} {
  write_netlist -flat -paths $out_dir/synth.v
} else {
  write_netlist $out_dir/synth.v
}
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_self_check > $out_dir/self_check.txt
