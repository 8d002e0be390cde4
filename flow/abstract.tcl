source flow/common.tcl
source flow/checks.tcl

read_db $results/$::env(ABSTRACT_STAGE).odb
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  # one corner in each session, and constraints without driving cells, so
  # that every arc carries this corner's own delays
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $results/${design}_$::env(VIEW).lib
}
