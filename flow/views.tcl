# Hand-off views of the final layout, one kind or corner a session: VIEW is abstract, liberty or sdc

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FINAL_DB)
set top [[ord::get_db_block] getName]

# Physical abstract and parasitics, the same RC rules at every corner
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow typical fast} { write_spef $views/${top}_$corner.spef }
  set fillers [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match FILLER* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
  }]]
  write_verilog -remove_cells $fillers $views/$top.v

# Constraints of one mode against the built tree
} elseif {$view eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $views/${top}_$::env(MODE).sdc

# Timing model of one corner, from the functional SDC without its driving cells, which would add the
# clock port's driver to every arc of the model
} elseif {$view eq "liberty"} {
  if {[llength $corners] != 1} { error "views: a timing model takes one corner, got $corners" }
  set text [read [open $::env(SDC_FILE)]]
  regsub -all -line {^\s*set_driving_cell .*$} $text {} text
  set model_sdc $::env(STAGE_DIR)/model_[lindex $corners 0].sdc
  set handle [open $model_sdc w]
  puts $handle $text
  close $handle
  set ::clock_tree_built 1
  read_sdc_strict $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $views/${top}_[lindex $corners 0].spef
  write_timing_model -library_name ${top}_[lindex $corners 0] -cell_name $top $views/${top}_[lindex $corners 0].lib

} else {
  error "views: unknown view $view"
}
